.. ============================================================================
.. r36_intake_grids.rst
.. Intake grant, mirrored M5 and M7 grids, first layouts
.. ============================================================================

=================================================
R36 Intake Grant, Mirrored Grids, First Layouts
=================================================

Two faults of release 1.7 needed changes to the RTL and to the floorplan of
every configuration. A header whose handshake completed could be dropped, and
a tile mirrored about its east edge had its M7 tracks 4 nm off the first
tile's grid. This record covers the testbench runs that show the first, the
layouts that the changes took, and the runs that failed on the way. The
sign-off of the six layouts is R37.

Intake
======

``query_ready`` is a register, computed a cycle before the transfer from the
gate ``CTRL.enable`` and no load pending. The intake judged a header a cycle
after its transfer against that gate as it stood then, so a header
transferred as the gate closed, or one that ended an open query while the
gate was shut, completed its handshake and was dropped. Its beats then came
as strays, and no frame followed. Commit 0b4f316 keeps the grant of the
cycle that raised ``query_ready`` with the captured beat, and a header that
ends an open query is taken whatever the gate, into the lowest free slot
once the open query's slot is freed.

The intake run of the testbench (*vse_tile Specification*, 9.3) covers it in
four parts. On the intake before the mend each part failed, at 1.0 and
0.833 ns. The first failing lines are below.

.. code-block:: text

   cut_load    1416.5 ns: ERROR: bitmap load started while a slot holds a query
   cut_clear   ERROR: header 5a ending a query of 1 vector beats after CTRL was written 000
               was transferred and got no frame in 20000 cycles, 7 beats still queued
   gate_clear  ERROR: header 5a offered at F-2 with CTRL written 000 was transferred and
               got no frame in 20000 cycles
   gate_load   9148.5 ns: ERROR: bitmap load started while a slot holds a query

On the mended intake every list passes on the base, eco1 to eco4, the speed
grade and the low-power revision, in Verilator and in four states, and the
faulty copy ``intake_header_dropped`` (the old intake) fails each part. The
sweep counts from F, the first cycle in which ``query_ready`` is low after
the same write alone. A CTRL write in cycle *W* closes the gate at F = *W* +
2 when it clears enable and at F = *W* + 3 when it requests a load, which a
probe build showed once and the bench does not measure. The table below
gives what each offer saw, the same on every configuration.

=====================  =====================  ==================  ==============  ===========
Header offered at      Write of 0             Write of 0x101      First beat      Old intake
=====================  =====================  ==================  ==============  ===========
F - 6 to F - 3         Transferred            Transferred         No wait         Answered
F - 2                  Transferred (*W*)      Transferred         No wait         Dropped
F - 1                  Transferred (*W* + 1)  Transferred         Waits 1 cycle   Dropped
                                              (*W* + 2)
F to F + 3             Refused, then taken    Refused, then       No wait         Answered
                       after enable is set    taken after the
                                              load
=====================  =====================  ==================  ==============  ===========

A header that ended a query left open after its seventh vector beat, with
the gate shut, also waited one cycle for its first vector beat. After one to
six beats it did not. *vse_tile Interface*, 3 lists both cases.

The stream figures of the workload run do not change with the memory
latency: ``stream_cycles`` 2428 and ``stream_distances`` 605 (1.003) at a
fixed latency of 1, 10, 30 and 50 cycles (``+latency=N``), on the mended
base.

Grids
=====

The M7 tracks started 0.016 um from the west edge, and 299.538 um modulo
0.032 um is 0.018 um. The floorplan now takes the offset of the M5 and M7
tracks from the die width modulo half their pitch, 0.018 um for both in the
base, and 0.012 um (M5) and 0.036 um (M7) in the derivative, so that the
tile and its mirror share one grid.

The first try left M5 at 0.012 um and widened each north pin by 12 nm toward
the mirrored grid's track. Its detailed route left 618 markers, two at each
of the 309 north pins, and the mend stage stopped on them:

.. code-block:: text

   violation type: RightWayOnGridOnly  srcs: net:axi_arvalid  bbox = (24.0960, 188.9160) - (24.1320, 189.0000) on Layer M5
   drc_mend: 618 violations left, 0 cells moved, 0 fill cells cleared
   Error: drc_mend.tcl, 177 drc_mend: 618 violations are left

The kit allows M5 shapes only on tracks and at the wire width, so the M5
tracks moved instead (d1e6e32). The floorplan check's new part judges the
tile and its mirror on one chip grid:

.. code-block:: text

   PASS  mirror  M7 on one grid, chip routes keep 1560 of 4680 tracks (33.3%) in R0 and MX
                 and 1560 of 4680 tracks (33.3%) in MY and R180, 309 north pins hold a 24 nm M5
                 wire in both

A copy of the floorplan with the tracks and blockages moved back to the old
offset fails it: the tracks are 4 nm off the grid in MY, where chip routes
keep 1365 of 4680 tracks (29.2%, 7 a band). The figures hold for an array of
pairs that abut on their east edges and stand at an x pitch that is a
multiple of 0.192 um (*vse_tile Integration Notes*, 6). A third column at
twice the die width would be 28 nm off the M7 grid, and in a tile mirrored
about its south edge the west pins on M4 lie 24 nm off the M4 grid. Neither
was changed.

Placement
=========

With the new RTL and grids, the first global routes of eco3 and the
derivative left 1 and 3 gcells over capacity, where the project's route stage
stops:

.. code-block:: text

   eco3     M2  1 gcells over  capacity:27 usage:26 congestion:1 at (149.34, 87.21) - (149.91, 87.78)
   compact  M4  3 gcells over  at (156.18, 87.21), (155.61, 91.77), (155.61, 98.61)

Each lies at the north mouth of a bitmap channel where it meets the band
under the banks: eco3's at the north-east corner of bitmap 3 (x 133.06 to
149.78, top at 87.24 um), the derivative's at the west edge of bitmap 4 under
its second bank. It is the hot spot of the speed grade's first route (R25),
whose soft blockage over the band already passed on the same floorplan. The
blockage became a setting of every configuration on the base's outline, and
the derivative got its own band under its queues and first five banks
(8ea692b). Both global routes then left no gcell over capacity, with the
tightest area at 121% and 122% of what detailed routing can fill.

Layouts
=======

Every configuration was then built from its RTL to GDS with ``THREADS`` at 8,
each flow in 2 to 5 minutes. The table below gives the global routes and the
flow's own final timing, before sign-off. Placed slack is the placement
stage's, with ideal clocks and wires from its global routes.

============  ==============  =========  ===========  ===========  ===========  ===========
Layout        Placed slack    Overflow   Final setup  Final hold   Final setup  Final hold
              (ps)                       SS (ps)      SS (ps)      FF (ps)      FF (ps)
============  ==============  =========  ===========  ===========  ===========  ===========
Base          +34.7           0          +87.1        +28.2        +251.3       +9.8
Eco3          +38.6           0          +109.4       +19.5        +253.2       +10.1
Eco4          +10.5           0          +52.2        +17.1        +216.4       +10.1
Compact       -18.0           0          +44.5        +27.9        +226.7       +10.1
Fast          -15.0           0          +6.6         +19.1        +112.9       +9.7
Low power     +4.7            0          +94.7        +26.9        +242.4       +9.9
============  ==============  =========  ===========  ===========  ===========  ===========

The speed grade's placed slack is at 833 ps, within its 42 ps (5%).

Not Run
=======

The bench does not measure the cycle *W* of the CTRL write, and each sweep
holds one phase of ``hclk``. The M4 west pins of a tile mirrored about its
south edge and arrays that mix the base and the derivative were not changed,
and are limits of *vse_tile Release Notes*, 2.1.
