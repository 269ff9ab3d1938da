.. ============================================================================
.. r14_eco2.rst
.. Late change 2, the fallback flags, on top of change 1
.. ============================================================================

==============================
R14 Late Change 2 (eco2)
==============================

Change 2 adds a sticky fallback flag for each slot, set by a brute-scan
decision, read and cleared in STATUS[4:3], and carried in bit 53 of every
result beat (``eco/eco2/rtl.patch``). The stage ``9_eco`` applies
``eco/eco2/edit.tcl`` to the routed database of eco1.

Three spare scan flops take the new registers: ``spare_u_ahb_20`` and
``spare_u_ahb_21`` the two flags beside the AHB logic, and
``spare_u_result_20`` bit 53 of the result output register. Each keeps its
place, its ``clk`` leaf and its place in its scan chain, and is renamed to the
RTL register that it implements, since the equivalence checks pair registers
by name. The gates are spares too: 1 NAND2, 4 NOR2, 4 inverters, 2 OA21 and
2 AO21 beside the AHB logic, and 1 NAND2, 3 NOR2, 2 AO21 and 1 inverter beside
the result logic. The tie cell in front of the port buffer of
``result_data[53]`` gave way to the new register.

.. code-block:: text

   eco: spare_u_ahb_20 renamed u_ahb.u_regs.fallback\[0\]$_DFF_P_
   eco: spare_u_ahb_21 renamed u_ahb.u_regs.fallback\[1\]$_DFF_P_
   eco: spare_u_result_20 renamed u_result.data_fallback$_DFFE_PP_
   eco: after, fast setup 233.9 hold 9.7
   eco: after repair, fast setup 233.9 hold 10.1
   eco: added 2 load_slew9209 hold9210

Repair added a BUFx2 on the 120 um net that carries ``count_brute[0]`` from
the scan logic to the AHB spares, whose slew was over the limit, and one delay
cell on ``u_filter.any_q[1][5]``, at 9.7 ps of hold.

The table below gives the stage's figures, from the flow's extraction, and
the sign-off figures where the whole run gave them.

=================================  ============  ============
Figure                             eco1 (R13)    eco2
=================================  ============  ============
Setup, slow, flow (ps)             +76.4         +76.4
Hold, slow, flow (ps)              +30.4         +30.4
Setup, fast, flow (ps)             +248.9        +233.9
Hold, fast, flow (ps)              +10.1         +10.1
Spare cells used                   --            3 SDFH, 20 gates
Cells added (repair)               --            2
Cells moved, resized               --            0, 0
Nets routed again (stage)          --            48
Router markers                     0             0
Stage time (s)                     --            39
Setup, SS, sign-off (ps)           +92.3         +84.8
Hold, FF, sign-off (ps)            +8.0          +8.0
Cells added, removed (sign-off)    2, 0          5, 3
Cells moved, resized (sign-off)    0, 0          0, 0
Nets rerouted (sign-off)           7             51
Power (mW)                         141.57        141.57
Static IR drop, VDD and VSS        2.02%, 1.58%  2.02%, 1.58%
clk skew, slow and fast (ps)       26.8, 21.1    26.7, 21.1
=================================  ============  ============

The whole sign-off of ``signoff/vse_tile_eco2.toml`` ran in the same clean
clone of commit 08e1852 after eco1, as
``make REVISION=eco2 signoff-revision SIGNOFF_FLAGS=--record``. It gave
SIGNOFF PASS with 29 checks passed. The frozen table kept ports, pins, pin
order, outline, clock tree and placement, with the three renamed flops as its
only exceptions, and the goal on cells added and moved read 5 against 250.
The scan shift through all 16 chains, with the three new registers in their
chains, ``check_final``, the hand-off check and the four-state reset check on
the patched RTL passed. The figures are recorded in ``runs/signoff.csv``, and
the lines are in ``runs/signoff/r14_eco2_signoff.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 259 s
   PASS  frozen       7 of 7 items passed, 295 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vse_tile_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco2, the command and every project check passed

Setup at the slow corner fell from +92.3 to +84.8 ps. The worst path now runs
from the input ``result_ready`` to ``u_result.data_fallback``, whose load
enable the change built from spare gates, where the other result registers
take theirs through the clock gate.

The equivalence checker proved the final netlist equal to the patched RTL
(``make REVISION=eco2 eco-equiv``; its verdict line is in
``tools/excerpts/eco2_equiv.txt``).

The sign-off command counts each renamed spare flop as one cell removed and
one added, so its frozen figures for this change are 5 cells added and 3
removed. The ``[frozen]`` table of ``signoff/vse_tile_eco2.toml`` lists the
three with that reason.

What failed on the way:

* The RTL patch first placed ``data_fallback`` in the result's gated register
  block. No spare flop sits behind that clock gate, so the layout loads it on
  the free clock with the gate's enable in its D logic. The two are equal, but
  the equivalence checker found no relation for that register and stopped
  undecided after 500 s. The patch now loads ``data_fallback`` on ``clk``
  with its own enable, and the final netlist proved equal to it in 15 s.
* The renamed flops first showed as changed clock nets and were routed again,
  until the stage mapped their old names to the new ones.
* Figures read inside the stage differed from the final stage's, until the
  stage wrote a SPEF and read it once for each corner, as the final stage does.
