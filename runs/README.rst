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
stage column says. Overflow is in global-route tracks. Area is the standard
cell area without the macros, in um2.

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

.. _r01: r01_trial_synthesis.rst
.. _r02: r02_first_placement.rst
.. _r03: r03_bench_stream.rst
.. _r04: r04_lanes.rst
.. _r05: r05_floorplan_ir.rst
.. _r06: r06_placement.rst
