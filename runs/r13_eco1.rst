.. ============================================================================
.. r13_eco1.rst
.. Late change 1, the starvation count, on the routed base
.. ============================================================================

==============================
R13 Late Change 1 (eco1)
==============================

Change 1 counts only passing entries that were not visited before their test
toward MIN_PASS. In RTL it adds ``!decision_visited`` to the enable of each
slot's ``pass_count`` (``eco/eco1/rtl.patch``). The stage ``9_eco`` applies
``eco/eco1/edit.tcl`` to the routed base database of the netlist freeze
(a1cd9bd), routes the touched nets again, repairs hold, and then the base's
mend, final and GDS steps follow.

The path was read at the slow corner before any gate was chosen. The enable
gate of each slot (``_70322_``, OA21x2, in slot 0 and ``_70306_``, AO21x2, in
slot 1) reads the registered pass bit, and each slot already forms the
push-vector term (valid, pass and not visited) in the same polarity from the
same registers, with 285 ps of setup slack. Moving the enable's pass input
onto that term adds the visited condition with no new gate, so no spare cell
was needed:

.. code-block:: text

   eco: u_walker.u_slot0 pass count enable _70322_ (OA21x2_ASAP7_75t_L), push_vector _41914_ (OR3x1_ASAP7_75t_SL)
   eco: u_walker.u_slot1 pass count enable _70306_ (AO21x2_ASAP7_75t_SL), push_vector _42091_ (AND3x2_ASAP7_75t_SL)
   eco: after, fast setup 248.9 hold -5.8
   eco: after repair, fast setup 248.9 hold 10.1
   eco: added 2 hold9207 hold9208

Taking the load off the pass register's output made its scan path into
``u_filter.dec_tag[0]`` faster, and hold at the fast corner fell to -5.8 ps.
Routed repair added two delay cells, one on that path and one on a base path
that stood at 9.5 ps, below the 10 ps repair margin.

The table below gives the stage's figures, from the flow's extraction, and
the sign-off figures where the whole run gave them.

=================================  ============  ============
Figure                             Base (R12)    eco1
=================================  ============  ============
Setup, slow, flow (ps)             +76.4         +76.4
Hold, slow, flow (ps)              +28.5         +30.4
Setup, fast, flow (ps)             +248.9        +248.9
Hold, fast, flow (ps)              +9.5          +10.1
Cells added                        --            2
Cells moved, resized, removed      --            0, 0, 0
Nets routed again (stage)          --            4 and 2 new
Router markers                     0             0
Stage time (s)                     --            36
Setup, SS, sign-off (ps)           +92.3         +92.3
Hold, FF, sign-off (ps)            +8.0          +8.0
Cells added, moved (sign-off)      --            2, 0
Nets rerouted (sign-off)           --            7
Power (mW)                         141.37        141.57
Static IR drop, VDD and VSS        2.02%, 1.57%  2.02%, 1.58%
Walk cycles per distance           16.617        13.138
clk skew, slow and fast (ps)       26.8, 21.1    26.8, 21.1
=================================  ============  ============

The whole sign-off of ``signoff/vse_tile_eco1.toml`` ran in a clean clone of
commit 08e1852, after the base's ``make backend handoff``, as
``make REVISION=eco1 signoff-revision SIGNOFF_FLAGS=--record``. It gave
SIGNOFF PASS with 29 checks passed, the frozen table kept ports, pins, pin
order, outline, clock tree and placement unchanged, and the scan shift through
all 16 chains, ``check_final``, the hand-off check and the four-state reset
check on the patched RTL passed. The figures are recorded in
``runs/signoff.csv``, and the lines are in ``runs/signoff/r13_eco1_signoff.txt``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 408 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vse_tile_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco1, the command and every project check passed

The walk phase of the workload run finishes 340 distances in 4,467 cycles
under the change, against 175 in 2,908 in the base, since more lists fall
below MIN_PASS and are expanded two hops. Cycles per distance fall from 16.6
to 13.1.

The equivalence checker proved the final netlist equal to the patched RTL in
15 s (``make REVISION=eco1 eco-equiv``; its verdict line is in
``tools/excerpts/eco1_equiv.txt``). Before the stage, the base's final
netlist against the same reference gave no answer after about 8 minutes,
which the target counts as a failure.

Nothing failed on the way in this change.
