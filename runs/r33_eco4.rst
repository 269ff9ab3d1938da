.. ============================================================================
.. r33_eco4.rst
.. Late change 4, stream flags of ERROR, placed-cell change
.. ============================================================================

=========================================
R33 Late Change 4 (eco4), Placed Cells
=========================================

Change 4 gives ERROR a write-1-to-clear flag for the bitmap load and for each
slot's reads, set in the cycle of ERROR.axi, and the ID version 4
(``eco/eco4/rtl.patch``, *vse_tile Interface*, 6.5). The spare cells left
after eco3 could not hold it in any mapping tried (R32), so the stage ``9_eco`` applies
``eco/eco4/edit.tcl`` to eco3's routed database as a placed-cell change,
with ``METAL_ONLY`` off. The figures below are from commit 4218e9e and the
working copy that followed it, whose flow files and patches equal the
release commit of 1.7 but for the check of R7-3 in the edit, which leaves
the final DEF, GDS and netlist byte for byte as they were.

Edit
====

The edit checks every term of R32 by its driver and fan-in, renames six
spare flops to their RTL registers and wires eleven spare gates, moves
eco3's ID XOR from bit 1 to bit 0 and takes the second XOR of the AHB group
for bit 2. It adds 13 gates beside the flags and the read data drivers,
which the stage legalizes with every other cell locked. After extraction,
the routed repair of the stage ran because ``u_filter.any_q[1][4]``, eco3's
worst hold endpoint at the fast corner, read just under the 10 ps margin.
It added a hold buffer there and three buffers on the 125 um nets from the
streams' flops to the flags.

.. code-block:: text

   eco: spare_u_walker_20 renamed u_axi.axi_error_kind\[0\]$_DFF_P_
   eco: spare_u_result_21 renamed u_ahb.u_regs.error_kind\[0\]$_DFF_P_
   eco: eco_error_select_and (AND4x1_ASAP7_75t_R) added beside u_ahb.u_regs.error_kind\[0\]$_DFF_P_
   eco: after, slow setup 76.4 hold 30.4
   eco: after, fast setup 233.7 hold 10.0
   eco: after repair, slow setup 76.4 hold 30.4
   eco: after repair, fast setup 233.7 hold 10.1
   eco: 0 violations left for the mend stage, 40 fill cells removed or added

The table below gives the spare cells that the change took and what each
group has left.

=============  ===================================================  =======================================
Group          Taken by eco4                                        Left
=============  ===================================================  =======================================
Walker         3 SDFH, 1 NAND2, 1 NOR2, 1 AO21, 2 OA21              3 NAND2, 3 NOR2, 4 INV, 1 AO21, 2 XOR2,
                                                                    2 BUF, 1 SDFH
Result         3 SDFH, 1 NAND2, 1 NOR2, 3 INV, 2 OA21               2 NAND2, 2 XOR2, 2 BUF
AHB            1 XOR2 (and eco3's XOR2 moved to ID bit 0)           3 NAND2, 2 BUF, 2 SDFH
=============  ===================================================  =======================================

The stage's figures are below, from ``reports/9_eco_figures.txt``.

=================================  ============  ============
Figure                             eco3          eco4
=================================  ============  ============
Setup, slow, flow (ps)             +76.4         +76.4
Hold, slow, flow (ps)              +30.4         +30.4
Setup, fast, flow (ps)             +233.8        +233.7
Hold, fast, flow (ps)              +10.1         +10.1
Cells added                        --            17
Cells moved, resized, removed      --            0, 0, 0
Fill cells changed                 --            40
Nets routed again (stage)          --            64, one removed
Router markers                     0             0
Setup, SS, sign-off (ps)           +83.8         +83.8
Hold, FF, sign-off (ps)            +8.0          +8.0
Power (mW)                         141.57        141.57
Static IR drop, VDD and VSS        2.02%, 1.58%  2.02%, 1.58%
clk skew and insertion, SS (ps)    26.6, 374.3   26.4, 374.3
=================================  ============  ============

The slack at the endpoints that the change adds or feeds is in R32, section
5. At ``u_filter.any_q[1][4]`` hold at the fast corner went from +10.1 ps on
eco3 to +21.7 ps with the buffer, and setup at the slow corner from +797.7
to +764.1 ps (``make REVISION=eco4 eco-paths``). The new registers lie on
clock leaves 114 (streams) and 38 and 40 (flags) of ``clk``, and on their
scan chains as before.

Masks
=====

A placed-cell change costs the base layers too. ``make REVISION=eco4
eco-masks`` lists 19 layers whose shapes differ from eco3's GDS: the cell
layers of the added cells and the fill around them, M1 to M7 and V0 to V6.
M8, M9 and V7, V8 are unchanged, and the hand-off check finds every reserved
M7 track of the abstract free.

.. code-block:: text

   Layer    Name                  Removed um2    Added um2   Pieces
   11/0     Active drawing             0.3915       0.4635       71
   19/0     M1 drawing                 0.1720       0.3868      186
   40/0     M4 drawing                 3.4139       7.9235      122
   60/0     M6 drawing                 1.6897      15.3647       44
   70/0     M7 drawing                 0.0079       1.3552       22
   mask_diff: 19 of 42 layers differ

Sign-off
========

The whole sign-off of ``signoff/vse_tile_eco4.toml`` ran as ``make
REVISION=eco4 signoff-revision SIGNOFF_FLAGS=--record`` after the base and
eco1 to eco3 were built, from 21:06 to 21:23 on 2026-12-24. It gave SIGNOFF
PASS with 29 checks passed. The frozen table kept ports, pins, pin order,
outline, clock tree and placement against eco3's final DEF, with the six
renamed spare flops excepted. The goal read 23 added and moved cells (the
17 new ones and the six flops under their new names) against 250, and the
command counted 72 rerouted nets. The scan shift through all 16 chains,
``check_final``, the hand-off check and the four-state reset check on the
patched RTL passed. The figures are recorded in ``runs/signoff.csv``, and the
lines are in ``runs/signoff/r33_eco4_signoff.txt``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 414 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vse_tile_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco4, the command and every project check passed

The equivalence checker proved the final netlist equal to the patched RTL
(``make REVISION=eco4 eco-equiv``). Its first run failed on ``ahb_hrdata[0]``
with an edit that left the ID at version 3, so the proof sees the ID bits.
Coverage is 99.007% of lines and 97.222% of branches, and the mutant draw of
eco4 kept the same two survivors as eco3's (*vse_tile Specification*, 9.6).
The 16-lane and four-state lists of eco4 pass (``make tb-lanes16-eco4``,
``make tb-four-state-eco4``), and the twelve faulty copies of eco4's RTL
each fail first on their own check (``make faults``, *vse_tile
Specification*, 9.3).

The check that R7-3 added to the edit was seen failing on a copy of the edit
that compares ``_41553_`` with the copies of the write strobe:
``eco: _41553_ does not take a true copy of _11229_``.

What failed on the way:

* The first edit built the flags and left ID at version 3. The equivalence
  checker gave NOT-EQUIVALENT at ``ahb_hrdata[0]``, and a diff of the two
  final netlists showed no gate on the ID bits. The edit now moves eco3's XOR
  and adds the second.

Not checked: an error beat in the cycle before or after ``rst_n`` changes,
and beats of ARID 1, 6 and 7 (Release Notes, 2.6).
