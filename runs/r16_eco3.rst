.. ============================================================================
.. r16_eco3.rst
.. Late change 3, ID version 3, metal only
.. ============================================================================

=====================================
R16 Late Change 3 (eco3), Metal Only
=====================================

Change 3 gives the ID register version 3 (0x0565_2003 with 32 lanes), so
that a driver can tell eco3 from the revisions before it, which all read
version 1 (``eco/eco3/rtl.patch``). The base layers of eco2 are kept: every
cell stays as it is and where it is, the fill too, and only wires and vias
change. The stage ``9_eco`` applies ``eco/eco3/edit.tcl`` to the routed
database of eco2 with ``METAL_ONLY`` set.

Version 3 needs one bit, ID[1], to read 1 under the ID select. The bit reads
0 there in every earlier revision, so an XOR of the old read data with the
select gives it. The select of ID with no core reset already exists as the
AND3 output ``_28929_`` that feeds the other set bits of the ID, and the edit
checks that it reads all four ``held_index`` registers and a true copy of the
core-running term. The spare ``spare_u_ahb_16`` (XOR2x1, 23 um from the read
data register ``acknowledge_rdata[1]``) takes the old D net and the select,
and drives the register's D. Its inputs leave the tie net
``spare_u_ahb_low4``.

.. code-block:: text

   eco: spare_u_ahb_16/A to _28880_
   eco: spare_u_ahb_16/B to _28929_
   eco: spare_u_ahb_16/Y to eco_id_version1
   eco: u_ahb.u_bridge.acknowledge_rdata\[1\]$_DFF_P_/D to eco_id_version1
   eco: metal-only nets guided up to M5
   eco: nets rerouted 4 _28880_ _28929_ eco_id_version1 spare_u_ahb_low4
   eco: 0 violations left for the mend stage, 0 fill cells removed or added

No timing or slew repair was needed, and the stage would have stopped with
the failing paths if it had been, since repair adds or resizes cells.

The table below gives the stage's figures from the flow's extraction, and the
sign-off figures of eco2 (R14) and eco3 from their whole runs.

=================================  ============  ============
Figure                             eco2          eco3
=================================  ============  ============
Setup, slow, flow (ps)             +76.4         +76.4
Hold, slow, flow (ps)              +30.4         +30.4
Setup, fast, flow (ps)             +233.9        +233.8
Hold, fast, flow (ps)              +10.1         +10.1
Spare cells used                   --            1 XOR2
Cells added, removed               --            0, 0
Cells moved, resized               --            0, 0
Fill cells changed                 --            0
Nets routed again (stage)          --            4
Router markers                     0             0
Stage time (s)                     27            14
Setup, SS, sign-off (ps)           +84.8         +83.8
Hold, SS, sign-off (ps)            +29.7         +29.7
Setup, FF, sign-off (ps)           +238.2        +238.2
Hold, FF, sign-off (ps)            +8.0          +8.0
Nets rerouted (sign-off)           51            4
Power (mW)                         141.57        141.57
Static IR drop, VDD and VSS        2.02%, 1.58%  2.02%, 1.58%
clk skew, slow and fast (ps)       26.7, 21.1    26.6, 21.1
=================================  ============  ============

The worst setup path is eco2's, from the input ``result_ready`` to
``u_result.data_fallback``, and the change does not touch it. It lost 1.0 ps
because its input budget counts from the mean clock arrival at the port
registers, which moved by that much. The rerouted wires lie beside the clock
trunk net ``clkbuf_3_0__f_clk``, whose load went from 12.064 to 12.060 fF.

The layers whose shapes differ from eco2's GDS are the masks that the change
costs. ``make REVISION=eco3 eco-masks`` lists them
(``scripts/mask_diff.py``): eight layers, M2 to M5 and V1 to V4. M1 and the
layers below it, V5 and up, and the reserved M7 tracks are unchanged.

.. code-block:: text

   Layer    Name                  Removed um2    Added um2   Pieces
   20/0     M2 drawing                 0.0075       0.2052        8
   21/0     V1 drawing                 0.0006       0.0006        4
   25/0     V2 drawing                 0.0016       0.0019       11
   30/0     M3 drawing                 0.0143       0.0805       11
   35/0     V3 drawing                 0.0022       0.0030       12
   40/0     M4 drawing                 0.3407       0.3609       10
   45/0     V4 drawing                 0.0012       0.0023        6
   50/0     M5 drawing                 0.0184       0.1335        3
   mask_diff: 8 of 42 layers differ

The whole sign-off of ``signoff/vse_tile_eco3.toml`` ran in a clean clone of
commit ee5d2c1 after the base, eco1 and eco2 were built, as
``make REVISION=eco3 signoff-revision SIGNOFF_FLAGS=--record``. It gave
SIGNOFF PASS with 29 checks passed. The frozen table kept ports, pins, pin
order, outline, clock tree, placement and the base layers, and the layers
M8, M9 and V8 of the power mesh, with no exception. The goals read 0 cells
added, removed, resized or moved against 0, and 4 rerouted nets against 250.
The scan shift through all 16 chains, ``check_final``, the hand-off check and
the four-state reset check on the patched RTL passed. The figures are
recorded in ``runs/signoff.csv``, and the lines are in
``runs/signoff/r16_eco3_signoff.txt``.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 428 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS vse_tile_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco3, the command and every project check passed

The equivalence checker proved the final netlist equal to the patched RTL
(``make REVISION=eco3 eco-equiv``). The same job with eco2's final netlist in
its place fails on ``ahb_hrdata[1]``, so the proof sees the change. Both
verdict lines are in ``tools/excerpts/eco3_equiv.txt``. The final DEF, GDS
and netlist of the clean clone equal those of the working copy byte for byte.

The testbench of eco3 expects the new ID in its reset checks and adds
``id_version``, run ahead of ``registers`` (``+test=id_version
+then=registers``), since the sign-off command takes at most twelve runs. Run
on eco2's RTL, it fails in ``id_version``, ``por`` and ``fallback`` with
``ID reads 05652001 after the power-on reset, expected 05652003``.

What failed on the way:

* The first route of the four nets used every signal layer and changed ten
  masks, M2 to M6 and V1 to V5, where the old wires of the nets reached only
  M5.
* Setting the signal layers to M2 to M5 for the incremental route also set
  them for the detailed router, which then took every wire above M5 as a
  violation and began routing the whole design again (148,594 markers after
  its first pass). The run was stopped. With the layer range set only ahead
  of the global route the same happened, with about 3,000 markers after 12
  minutes, and the stage then failed in extraction.
* The stage now takes the global-route capacity of M6 and M7 away before the
  incremental route, so that the guides of the changed nets stay at or below
  the highest layer of their old wires. The detailed router then routed the
  four nets with no marker, and M6 and V5 kept their shapes.

Not checked: an ID read during a core reset that lands in mid-traffic, since
the new test applies the core reset with the tile idle. The bench picks the
expected ID by the lanes field of the first read, so a 32-lane build that read
the 16-lane value would pass.
