.. ============================================================================
.. r28_low_power.rst
.. Low-power revision vse_tile_low_power from RTL to sign-off
.. ============================================================================

=================================================
R28 Low-Power Revision with Gated Macro Clocks
=================================================

The low-power revision ``vse_tile_low_power`` was built with ``make
REVISION=low_power`` from a patched copy of eco3's sources (Spec 12), on the
base's floorplan with every pin copied from it, at 8 threads. The trial
layouts below were built from the working copy of commit 55154b0 before it
was committed, and the signed-off layout from the commit itself. The
synthesis and placement of the drafted patch ran while the review of the plan
(*vse_tile Design Review*, R5) was under way, to try the flow's new stages.
The tree stages ran after its findings, and the patch was committed after
the review's rows. Power
figures are the sign-off command's power check at the workload, broken down
by ``make power-breakdown``.

Before
======

Eco3 carries the same function on the same workload, so its final layout of
R26 was broken down the same way as the base's in R27. Its SRAM views draw
81.6 mW and its standard cells 9.9 mW, 141.57 mW with the fixed macro power.
Its bitmaps are enabled in 65.0% of the cycles and the query store in 39.1%,
and the breakdown's estimate for views whose clocks are gated by their
enables is 22.2 mW.

First Tree
==========

Eco3's RTL with the power patch synthesized to 38,296 cells and placed with
+34.8 ps at SS before the tree (ideal clocks, scan flops, clock gates, OCV
and uncertainty in), within the 50 ps (5%) of Spec 12. The 29 gates stood
1.2 to 14.5 um from their macro clock pins after global placement.

With the RTL's ``ICGx1`` the tree stage stopped at its check of the macro
clock pins against their launching registers (Spec 8.9), which allows 25 ps.
The gated pins came 9.3 to 25.3 ps after their registers, against -17.6 to
+6.2 ps in the base, and the first candidate queue was over. The gate drives
a 25 fF pin, where the kit's ``ICGx1`` gives about 190 ps and a 360 ps slew at
SS, as Design Review R5-1 had worked out. The lines of the tree stage's table
are below.

.. code-block:: text

   macro                                pin     arrival    target   offset  flops
   u_scan.u_bitmap3.u_mem               clk       371.6     350.8     20.8    156
   u_walker.u_cand_queue0.u_mem         clk       364.3     339.0     25.3     87
   u_walker.u_cand_queue1.u_mem         clk       364.0     339.3     24.7     87
   u_walker.u_list_buffer1.u_mem        clk       368.8     348.3     20.6    279

Fix
===

A stage before the tree (``flow/macro_gates.tcl``) gives the 29 gates whose
output reaches macro clock pins alone the widest gate cell, ``ICGx8DC``,
about 50 ps and a 53 ps slew into the pin at SS, and legalizes the placement.
The cell has the same function and pins, so the netlists stay equal to the
RTL. The stage fails unless it finds exactly 29 such gates. With it the tree
stage put every macro pin within -4.2 to +10.8 ps of its launching
registers, global routing ended with no overflow, and the layout reached GDS
in 77 s of stage time. This layout is the one signed off.

Sign-off
========

``make REVISION=low_power signoff-revision SIGNOFF_FLAGS=--record`` on commit
55154b0 gave SIGNOFF PASS, wrote the revision's 20 record figures to
``runs/signoff.csv``, and passed every project check: the scan shift through
16 chains, ``check_final``, the hand-off check, the four-state reset check on
the revision's RTL, the port list against eco3's (39 ports, 629 bits), the
die and 631 pins against the base's final DEF, the floorplan at the base's
targets, the proof against eco3's RTL outside the memory wrappers, and the
bump sweep. The lines are in ``runs/signoff/r28_low_power_signoff.txt``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 420 s
   PASS  ir           2 of 2 items passed, 564 s
   SIGNOFF PASS vse_tile_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives the figures before and after.

=================================  ==============  ==================
Figure                             eco3 (R26)      Low power (R28)
=================================  ==============  ==================
Power at the workload, TT          141.57 mW       81.77 mW
SRAM views                         81.62 mW        22.14 mW
Standard cells                     9.95 mW         9.64 mW
Setup slack, SS                    +83.8 ps        +61.6 ps
Hold slack, FF                     +8.0 ps         +7.5 ps
Skew, ``check_final``, SS          26.6 ps         24.6 ps
Insertion, latest leaf, SS         374.3 ps        391.4 ps
``clock_skew_ns``                  23.8 ps         23.1 ps
Drop, centred bumps, VDD and VSS   2.02%, 1.58%    0.84%, 1.07%
Placed cells                       45,126          44,840
SLVT share                         4.2%            4.9%
=================================  ==============  ==================

The measured view power, 22.14 mW, is within 0.1 mW of the estimate that the
breakdown made from eco3's duties. The breakdown by kind of the signed-off
layout is below.

.. code-block:: text

   1  Power by kind
   
   kind                              count   internal  switching    leakage      fixed      total
   SRAM fakeram7_64x256                  3      1.171      0.230      0.387      6.000      7.787
   SRAM fakeram_256x128                  8     14.010      0.596      1.031     24.000     39.636
   SRAM fakeram_256x64                   2      0.620      0.002      0.258      4.000      4.879
   SRAM fakeregfile_128x64               8      2.802      0.002      1.031     16.000     19.835
   clock network                       468      0.895      1.393      0.005          -      2.293
   registers                          8767      3.678      0.361      0.005          -      4.044
   combinational logic               35446      0.918      2.358      0.023          -      3.299
   rest (fill, taps, decaps, ties)  132208      0.000      0.000      0.000          -      0.000
   total                            176910     24.093      4.941      2.740     50.000     81.774
   sign-off power_mw                                                                       81.774
   difference                                                                               0.000

The revision's hold at FF, +7.5 ps in sign-off, is under the flow's 10 ps
repair margin, as the flow's own extraction read +10.1 ps. The insertion
delay rose by 17.1 ps against eco3's, to 8.6 ps inside the 400 ps target.
The latest leaf is a beam register behind its clock gate, as in the base.

Bump Sweep
==========

``make REVISION=low_power bump-sweep`` ran the sign-off command's ir check at
the 16 alignments of the bump grid in steps of 12.5 um (Spec 9.4). None is
over 3%. The worst offsets are below, and the whole table is in
``runs/signoff/r28_vse_tile_low_power_offsets.txt``.

.. code-block:: text

   worst VDD: 1.232% at x012.5_y012.5, u_scan.u_bitmap7.u_mem (289.0, 45.3)
   worst VSS: 1.269% at x037.5_y000.0, u_scan.u_bitmap7.u_gate.u_icg (278.2, 3.8)
   0 of 16 offsets over 3%

The drop is judged at the workload's power, which the gates cut to 81.8 mW
with both macro figures. At full load the macros draw what eco3's drew, and
eco3's drop on the same mesh, at 141.6 mW, was 2.02% at the centred bumps.

Not Run
=======

The locked testbench ran in the sign-off command's bench and gate-level
checks on the revision's RTL and netlists. The revision was not yet part of a
release run.
