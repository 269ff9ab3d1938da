.. ============================================================================
.. README.rst
.. Run table of vse_tile
.. ============================================================================

==============
vse_tile Runs
==============

1 Run Table
===========

Every run that decided something is listed below, failed ones too, with the
commit that it ran on. Slacks are at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 30 ps setup uncertainty, in ps. Before the clock tree they use ideal
clocks, and wires are estimated from the placement or the global routes, as the
stage column says. Hold is at the fast corner. Overflow is in global-route
tracks. DRC counts the router's markers, or after a sign-off run the deck's
markers of rules that stock blocks do not break. Area is the standard cell
area without the macros, in um2.

.. list-table::
   :header-rows: 1
   :widths: 6 9 22 8 8 8 10 6 9 9 6

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - R01
     - bff00c8
     - Synthesis, 32 and 16 lanes
     - --
     - --
     - --
     - --
     - --
     - 34,484
     - --
     - `r01`_
   * - R02
     - 67163c9
     - Global placement
     - +11.5 (routes)
     - 0
     - --
     - 173
     - --
     - 37,580
     - --
     - `r02`_
   * - R03
     - ecaa5f8
     - Testbench, 11 runs
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `r03`_
   * - R04
     - ecaa5f8
     - Synthesis, 32 and 16 lanes
     - --
     - --
     - --
     - --
     - --
     - 37,845
     - 5,476
     - `r04`_
   * - R05
     - ecaa5f8
     - Floorplan, power grid
     - --
     - --
     - --
     - --
     - --
     - 37,845
     - 5,476
     - `r05`_
   * - R06
     - ecaa5f8
     - Global placement
     - +30.2 (routes)
     - 0
     - --
     - 638
     - --
     - 41,400
     - 6,394
     - `r06`_
   * - R07
     - fd901bf
     - Routed, whole sign-off
     - +96 (sign-off)
     - 0
     - -2.85
     - 0
     - 1
     - --
     - --
     - `r07`_
   * - R08
     - 1bb23fb
     - Two detailed routes, not closed
     - +21.4 (routed)
     - --
     - +10.1
     - 0
     - 7, 6
     - 44,409
     - --
     - `r08`_
   * - R09
     - 1bb23fb
     - Routed, whole sign-off
     - +85.6 (sign-off)
     - 0
     - +8.3
     - 0
     - 2
     - 45,089
     - 6,709
     - `r09`_
   * - R10
     - f7a036c
     - Routed from M2, whole sign-off passes
     - +92.3 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 45,122
     - 6,723
     - `r10`_
   * - R11
     - 806e871
     - Clock balance after routing, timing groups of sign-off pass
     - +92.3 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 45,122
     - --
     - `r11`_
   * - R12
     - 5c50dcf
     - Clean rebuild, whole sign-off and project checks pass, rebuild repeats
     - +92.3 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 45,122
     - 6,722
     - `r12`_
   * - R13
     - 08e1852
     - eco1 on the routed base, whole sign-off and project checks pass
     - +92.3 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 45,124
     - 6,722
     - `r13`_
   * - R14
     - 08e1852
     - eco2 on eco1, whole sign-off and project checks pass
     - +84.8 (sign-off)
     - 0
     - +8.0
     - 0
     - 0
     - 45,126
     - 6,722
     - `r14`_
   * - R15
     - cc2002d, 0ea6b31
     - Release runs: base passes, late changes fail on the base RTL, repeat passes
     - +92.3, +92.3, +84.8
     - 0
     - +8.0
     - 0
     - 0
     - 45,126
     - 6,722
     - `r15`_
   * - R16
     - ee5d2c1
     - Eco3, metal only: ID version 3, one spare XOR, 4 nets, 8 masks
     - +83.8
     - 0
     - +8.0
     - 0
     - 0
     - 45,126
     - 6,722
     - `r16`_
   * - R17
     - 76e7c6a
     - Release 1.1: one release run of all four revisions passes
     - +92.3, +92.3, +84.8, +83.8
     - 0
     - +8.0
     - 0
     - 0
     - 45,126
     - 6,722
     - `r17`_

   * - R18
     - ce881f7, 4301fb4
     - Derivative, floorplans F1 to F3f to global route, F2 kept
     - +56.9, GRT
     - 0
     - +9.8
     - 17, 1, 2, 0, 1
     - --
     - 44,806
     - --
     - `r18`_
   * - R19
     - 4301fb4
     - Derivative sign-off, drop missed at 5.00%, then SIGNOFF PASS
     - +52.9
     - 0
     - +8.7
     - 0
     - 0
     - 44,998
     - 6,721
     - `r19`_
   * - R20
     - e8a3e8d
     - Release 1.2: one release run of all five configurations passes
     - +92.3, +92.3, +84.8, +83.8, +52.9
     - 0
     - +8.0, +8.7
     - 0
     - 0
     - 45,126, 44,998
     - 6,722, 6,721
     - `r20`_
   * - R21
     - 8fca7fe
     - Testbench: hclk at its own 2.5 ns, whole list at 0.833 and 1.0 ns on base and eco3, resets in traffic, ID from the testbench's settings; coverage, mutants and gate-level runs of all five configurations pass
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `r21`_
   * - R22
     - 8fca7fe
     - Static drop with the bump grid shifted over one pitch, 16 offsets on base and derivative: worst 2.30%, 2.56% and 2.39%, 2.35%, none over 3%
     - --
     - --
     - --
     - --
     - --
     - 45,122, 44,998
     - --
     - `r22`_
   * - R23
     - 6ea1651, 4301fb4, 8fca7fe
     - Derivative's mesh: base mesh rebuilt and routed, setup fall traced to placement and repair, local-mesh drop estimate 3.03%
     - +84.4, +40.6
     - 0
     - +10.1
     - 0
     - 0
     - 44,849, 44,998
     - --
     - `r23`_

   * - R24
     - 7d2d811
     - Release 1.3: one release run of all five configurations passes, layouts equal R20's
     - +92.3, +92.3, +84.8, +83.8, +52.9
     - 0
     - +8.0, +8.7
     - 0
     - 0
     - 45,126, 44,998
     - 6,722, 6,721
     - `r24`_
   * - R25
     - e175786
     - Speed grade at 833 ps: placed lists, two RTL changes, pins, band, mesh, tree, port nets; SIGNOFF PASS with ``--record``
     - +28.1
     - 0
     - +6.0
     - 0
     - 0
     - 46,259
     - 6,845
     - `r25`_
   * - R26
     - 21f3422
     - Release 1.4: one release run of all six configurations passes, five layouts equal R24's, the speed grade's figures equal R25's
     - +92.3, +92.3, +84.8, +83.8, +52.9, +28.1
     - 0
     - +8.0, +8.7, +6.0
     - 0
     - 0
     - 45,126, 44,998, 46,259
     - 6,722, 6,721, 6,845
     - `r26`_
   * - R27
     - 373767d
     - Base power breakdown at the workload: 141.37 mW, SRAM views 81.5 mW, access duties for the low-power plan
     - --
     - --
     - --
     - --
     - --
     - 45,126
     - --
     - `r27`_
   * - R28
     - 55154b0
     - Low-power revision: macro clocks gated, ICGx8DC on the 29 macro gates after a first tree stopped on them, SIGNOFF PASS with --record at 81.77 mW
     - +61.6
     - 0
     - +7.5
     - 0
     - 0
     - 44,840
     - 6,733
     - `r28`_
   * - R29
     - 965b1bd
     - Release 1.5: one release run of all seven configurations passes, six layouts equal R26's, the low-power revision's equals R28's
     - +92.3, +92.3, +84.8, +83.8, +52.9, +28.1, +61.6
     - 0
     - +8.0, +8.7, +6.0, +7.5
     - 0
     - 0
     - 45,126, 44,998, 46,259, 44,840
     - 6,722, 6,721, 6,845, 6,733
     - `r29`_
   * - R30
     - c16b4f8
     - Testbench of release 1.6: 22 faulty copies each caught first by their own check, mutant draws of four RTLs, the speed grade's beam survivor caught
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `r30`_
   * - R31
     - 167084c
     - Release 1.6: one release run of all seven configurations passes with the new bench, every layout equal to R29's
     - +92.3, +92.3, +84.8, +83.8, +52.9, +28.1, +61.6
     - 0
     - +8.0, +8.7, +6.0, +7.5
     - 0
     - 0
     - 45,126, 44,998, 46,259, 44,840
     - 6,722, 6,721, 6,845, 6,733
     - `r31`_
   * - R32
     - e47df4f
     - Eco4's plan: terms of eco3's netlist by net signature, spare count that rules out the metal-only mappings tried, endpoint slack
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `r32`_
   * - R33
     - 4218e9e
     - Eco4 as a placed-cell change on eco3: 17 cells added, proved equal to its RTL, whole sign-off passes
     - +83.8
     - 0
     - +8.0
     - 0
     - 0
     - 45,143
     - 6,724
     - `r33`_
   * - R34
     - f5dcee4
     - Release 1.7: one release run of all eight configurations passes, the seven of 1.6 equal to R31's
     - +92.3, +92.3, +84.8, +83.8, +83.8, +52.9, +28.1, +61.6
     - 0
     - +8.0, +8.7, +6.0, +7.5
     - 0
     - 0
     - 45,126, 45,143, 44,998, 46,259, 44,840
     - 6,722, 6,724, 6,721, 6,845, 6,733
     - `r34`_
   * - R35
     - fa957bf
     - CI side by side passes in 638 s and 672 s on clean clones; the four-state reset check passes on all eight final netlists, equal to R34's
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `r35`_
   * - R36
     - 7f7ad66, 8ea692b
     - Intake run fails on the old intake, passes on the mend; widened north pins leave 618 M5 markers; eco3 and compact global routes overflow by 1 and 3 gcells until the band under the banks is kept free
     - --
     - --
     - --
     - 1, 3, then 0
     - 618, then 0
     - --
     - --
     - `r36`_
   * - R37
     - b825cb0
     - Six layouts signed off: SIGNOFF PASS for each, every project check but the base's skew (32.3 ps); eco4 and the speed grade bound the tree builder at 20 ps
     - +93.6, +117.0, +71.3, +56.0, +19.0, +105.9
     - 0
     - +3.8, +8.1, +2.0, +9.1, +8.3, +8.3
     - 0
     - 0
     - 43,566, 43,963, 43,896, 43,778, 45,662, 45,166
     - 6,618, 6,648, 6,661, 6,645, 6,807, 6,750
     - `r37`_

   * - R38
     - 95ffb80
     - Balance stage with larger buffers for large early groups and a faster driver for the latest group: base clk skew 32.3 -> 28.1 ps at SS, SIGNOFF PASS and every project check; the derivative's layout changes, the others' final DEFs do not
     - +93.6
     - 0
     - +3.8
     - 0
     - 0
     - 43,566
     - 6,618
     - `r38`_

   * - R39
     - 8e66e6b
     - The derivative's layout of 95ffb80 signed off: SIGNOFF PASS and every project check (skew 28.0 ps, hold +7.8 ps); a release run of 95ffb80 stopped after the base's sign-off with the release bars passed
     - +56.0
     - 0
     - +7.8
     - 0
     - 0
     - 43,778
     - 6,645
     - `r39`_

   * - R40
     - 0dbf525
     - Bump sweeps of eco3 and eco4: worst 2.30% VDD, 2.55% VSS, no offset over 3%; the sweep joins their project checks
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `r40`_

.. _r01: r01_trial_synthesis.rst
.. _r02: r02_first_placement.rst
.. _r03: r03_bench_stream.rst
.. _r04: r04_lanes.rst
.. _r05: r05_floorplan_ir.rst
.. _r06: r06_placement.rst
.. _r07: r07_first_route.rst
.. _r08: r08_route_markers.rst
.. _r09: r09_clean_route.rst
.. _r10: r10_signoff_pass.rst
.. _r11: r11_clock_balance.rst
.. _r12: r12_clean_signoff.rst
.. _r13: r13_eco1.rst
.. _r14: r14_eco2.rst
.. _r15: r15_release.rst
.. _r16: r16_eco3.rst
.. _r17: r17_release.rst
.. _r18: r18_compact_floorplans.rst
.. _r19: r19_compact_signoff.rst
.. _r20: r20_release.rst
.. _r21: r21_bench_clocks.rst
.. _r22: r22_bump_offsets.rst
.. _r23: r23_compact_mesh.rst
.. _r24: r24_release.rst
.. _r25: r25_speed_grade.rst
.. _r26: r26_release.rst
.. _r27: r27_power_breakdown.rst
.. _r28: r28_low_power.rst
.. _r29: r29_release.rst
.. _r30: r30_bench_closure.rst
.. _r31: r31_release.rst
.. _r32: r32_eco4_plan.rst
.. _r33: r33_eco4.rst
.. _r34: r34_release.rst
.. _r35: r35_ci_xcheck_netlist.rst
.. _r36: r36_intake_grids.rst
.. _r37: r37_signoff_six.rst
.. _r38: r38_balance_skew.rst
.. _r39: r39_signoff_compact.rst
.. _r40: r40_sweep_eco.rst
