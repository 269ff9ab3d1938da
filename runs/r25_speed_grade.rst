.. ============================================================================
.. r25_speed_grade.rst
.. Speed grade vse_tile_fast from placement to sign-off
.. ============================================================================

=============================================
R25 Speed Grade at 1.2 GHz from Eco3's RTL
=============================================

The speed grade ``vse_tile_fast`` was built with ``make REVISION=fast`` from
a patched copy of eco3's sources, with the constraints' ``clk`` at 833 ps
(Spec 11). Every layout below was built from the working copy of the commit
that adds the speed grade, in a build folder of its own, at 8 threads. The
placed endpoint lists come from ``make REVISION=fast paths`` (ideal clocks,
wires estimated from the placement), and the routed slacks from the flow's
final timing on the extracted layout.

First Placement
===============

The very first placement took the west-edge pins from the floorplan's own
placer, which assigns them by their connections, and 204 of the 320 west pins
then stood elsewhere than the base's. The port check of Spec 9.4 found them
(230 locations at the final layout). That placement is not used, and the
floorplan now copies every pin from the base's (Spec 11.4).

Eco3's RTL, synthesized unchanged at 833 ps and placed on the base's
floorplan and pins, read -39.2 ps at placement and +13.9 ps on the
placement's global routes, within the 42 ps (5%) that Spec 11 allows before
the tree. The list by unit and kind is below (``5_place_groups.txt``).

::

    Unit         Kind                   Clock  Endpoints  Worst(ps)  Worst path
    u_scan       macro read             clk            1      -39.2  u_scan.u_bitmap7.u_mem/rd_out[125] -> u_scan.lookup_terms[7]$_DFFE_PP_/D
    u_result     register to register   clk           22       -6.3  u_beam1.count[1]$_DFFE_PP_/QN -> u_result.data_dist[16]$_DFFE_PP_/D
    u_dist       register to register   clk           21       15.2  u_dist.group_slot$_DFF_P_/QN -> u_dist.accumulator[1][21]$_DFFE_PP_/D
    u_result     input to register      clk           27       26.0  result_ready -> u_result.rank[3]$_DFFE_PP_/D
    u_beam1      register to register   clk            2       33.5  u_walker.u_slot1.insert_id[1]$_DFFE_PP_/QN -> u_beam1.pending_below[14]$_DFF_P_/D
    73 endpoints below 42.0 ps in 5 groups, of 73 read

In the layouts with the first pins, the worst register path after routing was
the beam's compare of 16 entries into ``pending_below``, a chain of 16 AO and
OA gates with 730 ps from the launching clock pin to the D pin, at +16.2 ps.
The reset of ``u_axi``'s read registers read -95.9 ps at one placement and
vanished at the next, and the distance magnitude read -55.1 ps after the
first RTL change. The placed groups move by tens of picoseconds between
placements, so each change below was judged on its own cone.

RTL Changes
===========

The speed patch (``fast/rtl.patch``) changes two cones and keeps every
register (8,755 in both syntheses):

* The beam's key compare is a tree of bit-pair results, six levels deep, in
  place of ``<``.
* The magnitude of each lane's difference takes both subtractions side by side
  and picks one by the sign, in place of negating the difference after it.

The speed grade's synthesized netlist was proved equal to eco3's RTL by the
equivalence job of ``make REVISION=fast rtl-equiv``, and its placed and final
netlists to its own RTL (``tools/excerpts/fast_equiv.txt``). The references of
the two RTL copies could not be compared directly, and a pairing of registers
found no partner in the reference. The same job on a copy whose tree combine
was turned from OR of AND into AND of OR ended without a proof (exit 2) after
497 s, so the target failed. Eco3's testbench passed on the patched RTL at
0.833 ns and at 1.0 ns with ``hclk`` at 2.5 ns (``make fast-bench``, 12 runs
each).

The table below compares the final layouts of eco3's RTL and of the speed
patch, both on the base's pins with the band blockage and the dense mesh
below. The layout of eco3's RTL was built before the balance margin and the
held port nets of this record.

==============================  ==================  ==================
Figure                          Eco3's RTL          Speed patch
==============================  ==================  ==================
Synthesized cells               38,270              39,588
Worst beam compare, routed      +57.3 ps            +70.4 ps
Worst magnitude, routed         +98.2 ps            +121.0 ps
Setup, SS, flow                 +11.5 ps            +22.1 ps
SLVT cells                      3,139 (7.0%)        2,640 (5.7%)
==============================  ==================  ==================

Floorplan, Grid and Tree
========================

The first global route of the speed patch on the base's pins stopped on one
gcell edge over on M4 at the south-east corner of ``u_filter.u_visited0_3``
(132.8, 96.9 um), where 13 nets of the scan unit's bitmap read data crossed
the band between the bitmaps and the banks. That band held 1,699 placed cells
between x 110 and 150 um against 1,348 in the base. A partial blockage failed
the placement check, since the rows' taps lie under it, so a soft blockage
keeps global placement out of the band under the banks (x 77.0 to 222.5 um,
y 88.32 to 96.12 um), and every later global route had no overflow.

With the base's mesh the sign-off drop read 2.43% at the centred bumps, and
the flow's estimate 2.87% on VDD. The M8 rows and M9 columns over the bank
row take the derivative's dense straps (Spec 11.6), and the estimate fell to
2.05% on VDD and 1.65% on VSS. The placement did not change with the mesh.

The balance stage left the skew at 32.6 ps. Two early groups, 15 leaves of
``u_ahb`` and a single leaf, had drivers that brought them to 27.5 and 28.0 ps
from the latest leaf with hold at 10.0 ps, but the base's 3 ps margin refused
them. The lines below are from the stage with each candidate's result printed.

::

    clkbuf_leaf_32_clk BUFx3_ASAP7_75t_L slew 53.6 setup 22.0 hold 10.0
      slow low 325.9 high 327.0 floor 326.4 last 353.4
    clkbuf_leaf_149_clk BUFx6f_ASAP7_75t_L slew 42.7 setup 22.0 hold 10.0
      slow low 325.4 high 325.4 floor 326.4 last 353.4

The speed grade's margin is 1 ps, and the skew came to 29.5 ps. The margin
setting first had no effect, because the back-end settings file assigned the
base's value after the speed grade's, and it now gives the base's only as a
default.

The first whole sign-off run of this layout failed ``electrical``:
``query_valid`` met logic with no buffer. Placement had buffered the port
itself, the tree stage's port buffering passed it over, and repair after the
tree took the buffer out. The port nets whose one load is a buffer (74 of
them) are now held before the tree stage.

Sign-off
========

``signoff run signoff/vse_tile_fast.toml --record`` on the final layout gave
SIGNOFF PASS in both modes (excerpt in ``runs/signoff/r25_fast_signoff.txt``).
The table below gives its figures and those of the project's checks.

=================================  ==================
Figure                             vse_tile_fast
=================================  ==================
Setup slack, SS                    +28.1 ps
Hold slack, FF                     +6.0 ps
``clock_skew_ns``                  25.8 ps
Skew, ``make check-final``, SS     29.5 ps
Insertion, latest leaf, SS         352.5 ps
SLVT share                         2,236 of 46,259 (4.8%)
Drop, centred bumps                1.68%
Power at the workload, TT          169.3 mW
``stream_distances_per_ns``        0.299
=================================  ==================

``make REVISION=fast bump-sweep`` ran the ir check on the final layout for the
16 alignments of the bump grid in 12.5 um steps, eight at a time (table in
``runs/signoff/r25_vse_tile_fast_offsets.txt``). The worst VDD drop is 1.71%
with the grid shifted 12.5 um in x, and the worst VSS drop 2.22% at a shift
of 37.5 um in x, against 2.30% and 2.56% on the base with its mesh and
power (R22). No offset is over 3%, so ``signoff/pending`` gains no row.

Not Checked
===========

The mutation check kept a survivor in the new compare, ``~(a[i] ^ b[i])`` held
at 0 in ``u_beam1``, which reduces the compare to the top key bit. The locked
testbench does not catch it, which shows that slot 1's beam order is barely
compared there. A unit testbench of the beam (``verif/beam``, ``make
beam-test-selftest``) catches it and nine other mutants. The macro timing
rests on typical-only views. The drop between the sweep's 12.5 um steps was
not computed.
