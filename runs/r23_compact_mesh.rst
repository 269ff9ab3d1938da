.. ============================================================================
.. r23_compact_mesh.rst
.. Setup and the M8 and M9 mesh of the compact derivative
.. ============================================================================

==================================================
R23 Setup and the Power Mesh of the Compact Tile
==================================================

The derivative's M8 and M9 straps were made 2.0 um wide every 6.0 um over the
whole die at 4301fb4 (Spec 10.4), after sign-off had read 5.00% of drop at the
slot 1 banks by the east edge (R19). With that mesh the flow's final setup at
SS fell from +84.4 to +40.6 ps (R18). This run traces the cause and estimates
the drop of a mesh that is dense over the east banks alone.

The layout with the base's mesh was built again in a clean clone of 6ea1651,
the commit before 4301fb4, with ``make REVISION=compact backend THREADS=4``
and the build folder in its own place. Synthesis and the floorplan came out
byte for byte equal to those of the build signed off in R19, and the flow's
final report read +84.4 ps of setup and +10.1 ps of fast hold, as R18 gives.
That build was compared with the R19 build of 4301fb4, read only. The worst
paths were traced with the router's timer on each final database and SPEF, the
gcell capacity and usage were read from the global-route grid stored in each
database, and the power grid and the routed nets were compared in the DEF
files. The router's log lines that are cited stand in
``tools/excerpts/r23_compact_mesh.txt``.

The worst paths of the two layouts are given below, with the path to the dense
mesh's worst endpoint in each, from the start flip-flop's output to the end
flip-flop's input. The gates of both lie in and above the channel of the first
bitmap pair (x 34.9 to 54.9 um), where the placer puts the beams (Spec 10.3),
about 175 um west of the east banks.

==========================  ===========================  ================================
Figure                      Base mesh (6ea1651)          Dense mesh (4301fb4)
==========================  ===========================  ================================
Worst setup path, SS        ``query_valid`` to           ``u_walker.u_slot1``
                            ``u_intake.u_gate_capture``  ``.insert_id[0]`` to ``u_beam1``
                            ``.u_icg``, +84.4 ps         ``.pending_below[0]``, +40.6 ps
Slack at the same endpoint  +143.1 ps                    +40.6 ps
Gates after the start       24, x 38.9 to 47.8 um,       23, x 37.5 to 41.7 um,
                            y 65.9 to 101.5 um           y 69.7 to 100.7 um
Delay, start to end         723.5 ps                     816.6 ps
Threshold flavors           24 SLVT                      7 SLVT, 13 LVT, 3 RVT
Routed wire                 47.1 um: M2 9.6, M3 30.5,    45.5 um: M2 10.9, M3 32.3,
                            M4 7.1, 219 vias             M4 2.3, 141 vias
Worst beam endpoint         +105.8 ps (``u_beam0``)      +40.6 ps (``u_beam1``)
==========================  ===========================  ================================

In both layouts the path to ``u_beam1.pending_below[0]`` is the beam's compare
of all 16 entries, a chain of AO and OA gates that is almost all cell delay,
with under 2 fF on each net after the first. Its wires stay on M2 to M4 and
are about as long in both layouts. The dense mesh's path is slower because its
gates are mostly LVT and RVT where the other's are all SLVT.

The mesh does not reach these wires. Below M7 the two power grids are
identical, shape for shape and via for via, and so are the M7 straps over the
path. The dense mesh nearly doubles the M7 to M8 vias, which lie inside the M7
straps and take no track, and lengthens the 30 VSS M7 straps by 3.24 um at the
north edge, from y 172.92 to 176.16 um, to reach its topmost M8 strap. Each of
those ends, with its 0.5 um wide-metal spacing, blocks about 24 M7 tracks over
about three of the router's gcells, which accounts for the 2,160 tracks by
which its M7 resources fell. No other signal resource changed but 61 tracks of
M2, which were not located. The table below gives the grids, with the capacity
and usage of the gcells over the path read from the global-route grid over x
36 to 49 um and y 64 to 103 um, and the congestion markers from the placement
stage's report.

======================================  ===============  ==============
Power grid and routing resources        Base mesh        Dense mesh
======================================  ===============  ==============
M8 and M9 straps (width, pitch, um)     1.6, 10.8        2.0, 6.0
Share of the core, M8 and M9            29.4%, 30.0%     66.3%, 66.3%
M7 to M8 vias, M8 to M9 vias            976, 832         1,769, 2,668
M1 to M6 grid shapes and vias           equal            equal
VSS M7 straps, north end (um)           172.92           176.16
Router's M7 resources at placement      692,814          690,654
Router's M2 resources at placement      1,070,521        1,070,460
Gcell capacity over the path, M2 to M7  22,110, 23,664,  equal
                                        17,776, 17,748,
                                        13,310, 13,328
Usage there after global-route repair   13,350, 9,942,   13,408, 9,807,
                                        10,856, 6,078,   10,937, 6,101,
                                        5,788, 7,539     5,867, 7,586
Congestion markers over the path        0 of 499         0 of 339
======================================  ===============  ==============

That small loss of M7 is what set the two layouts apart. The
routability-driven global placement ran identically in both up to iteration
180, where it first asked the router for an estimate. The estimate differed in
the third digit (top 1% at 1.106 of the target against 1.103), and from there
the placements diverged. The base mesh's placement took two more rounds of
routability and ended at iteration 362 with 512,729 um of wire, the dense
mesh's ended at iteration 291 with 507,955 um. Each stage after that ran on a
different layout, as the table below shows with setup at SS.

======================================  =========  ==========
Figure                                  Base mesh  Dense mesh
======================================  =========  ==========
Setup on placement wires (ps)           -4.9       +54.7
Setup at placement, global routes (ps)  +28.8      +46.2
Congestion of that global route         613        381
Setup after clock-tree repair (ps)      +28.8      +28.5
Setup on global routes (ps)             -3.5       +14.4
Same, after repair (ps)                 +56.9      +34.6
Setup routed, final report (ps)         +84.4      +40.6
Hold at FF, final report (ps)           +10.1      +10.1
Cells                                   44,849     44,998
SLVT share of cells                     5.4%       3.1%
======================================  =========  ==========

The final slack was set by the router's setup repair on global routes, which
sizes every cell of the design for slack and area. Its first step, which swaps
threshold flavors and sizes, gave +75.7 ps with the base mesh and +62.3 ps
with the dense one. Its third step rebuilds logic. With the base mesh that
step was taken back, but with the dense mesh it was kept although it took the
worst slack from +62.3 to +33.4 ps at ``u_beam1.pending_below[0]``, still
above the 10 ps margin that the repair keeps in hand. It changed 2,420 cells
against 1,567 and left the beam's compare chain with slower flavors. Routing
then added 6 ps, against 28 ps with the base mesh.

The loss is therefore not the mesh's use of routing. The dense mesh changed
the placement through a small loss of M7 at the north edge, and the repair on
the new placement settled 22 ps lower on global routes. To see how far the
placement alone moves the result, the flow was run again with placement seeds
2 and 3 in clean clones of both commits, as the table below gives with the
placed setup on placement wires and on global routes. Three of the four runs
stopped at global route with 2 to 6 gcells over capacity, which the flow does
not allow, and the dense mesh with seed 3 routed with +75.0 ps of setup, then
stopped in the clock balance stage on 3 router markers.

=========  ===================  ===================  ==============================
Seed       Placed setup (ps)    Clock trees (ps)     Result
=========  ===================  ===================  ==============================
Base, 2    -15.1, +53.8         +27.2                Global route, 6 gcells over
Dense, 2   +53.2, +51.0         +28.4                Global route, 2 gcells over
Base, 3    +5.0, +34.5          +29.5                Global route, 3 gcells over
Dense, 3   +5.5, +24.5          +28.0                Repair on global routes +67.1,
                                                     routed +75.0, 3 router markers
                                                     at clock balance
=========  ===================  ===================  ==============================

The drop estimate of a mesh that is dense over the east banks alone is made by
``make REVISION=compact estimate-local``, which writes into
``build/vse_tile_compact_local``. It sources the power-grid stage's script
whole, with its feed points and its estimate, on the derivative's floorplan
and the base's mesh, and splits the core's M8 and M9 straps so that the dense
straps fill one area. The area holds the slot 1 banks (x 221.5 to 277.6 um, y
90.7 to 133.0 um) with a few microns around them, as x 215.0 to 279.8 um and y
88.0 to 136.0 um. A strap of the grid cannot stop at both edges of the area,
so the dense M9 straps run over the full height of the die from x 208.6 um to
the east edge, and the dense M8 straps over its full width from y 79.0 to
132.0 um, the two patterns meeting at the base's spacing. The same script with
the base's straps in the area, and with the dense straps over the whole core,
reads the figures of the power-grid stage to within 0.03 points, so the split
itself moves the estimate by no more than that. These checks and the larger
areas were run with ``LOCAL_MESH``, ``LOCAL_MESH_AREA`` and ``LOCAL_BUILD``
given on the command line. The macro grid was a first version of the script
(``define_pdn_grid -macro`` over the four banks with a 0.54 um halo), which
was not kept. The estimates are given below with the power-grid stage's own.

=============================================  =======  =======  ==========  ==========
Mesh                                           VDD      VSS      M8 share    M9 share
=============================================  =======  =======  ==========  ==========
Base's mesh over the die (R18)                 4.83%    2.39%    29.4%       30.0%
Dense mesh over the die (R18, 4301fb4)         2.50%    1.53%    66.3%       66.3%
Script, base's straps in the area              4.83%    2.41%    29.4%       30.0%
Script, dense straps over the whole core       2.53%    1.52%    66.3%       67.0%
Dense over the east banks                      3.03%    1.73%    40.8%       39.2%
Same, M8 area from y 60.0 to 140.0 um          2.85%    1.82%    45.4%       39.2%
Same, M8 dense over the whole die              2.71%    1.71%    66.5%       39.2%
Macro grid over the four banks, M8 only        6.50%    4.60%    --          --
=============================================  =======  =======  ==========  ==========

Dense straps over the east banks alone read 3.03% on VDD at
``u_filter.u_visited1_3.u_mem``, just over the 3% limit, against 2.50% for the
whole die and 4.83% for the base's mesh. VSS reads 1.73%, worst now at the
slot 0 bank ``u_filter.u_visited0_3.u_mem``. The straps then cover 40.8% of M8
and 39.2% of M9, against two thirds with the dense mesh and 30% with the
base's. The area must grow to meet the limit: with the M8 rows widened to y 60
um, which takes in the VDD bump row at y 76.5 um, VDD reads 2.85%. A macro
grid over the four banks, as Spec 7.2 describes, made the drop worse, because
the grid cuts the core's M8 and M9 over each bank and joins its own straps to
the rest only through the M7 straps beneath. With M9 in it too, the VSS straps
over the third bank found no VSS M7 strap and the grid could not be built. The
row halo of the floorplan keeps a macro grid from reaching past its bank.

``make REVISION=compact estimate-local-place`` then ran the scan swap and the
placement on that grid. The placement made the same first routability estimate
as the dense mesh's and also ended at iteration 291. It read +54.4 ps of setup
on placement wires and +36.3 ps on global routes, with 430 units of congestion
and no congestion marker over the path region of the table above. The M7
resources fell by 1,440 tracks against the base's mesh, again at the north
edge, where the 30 VSS M7 straps now reach 2.24 um further.

Not checked: the local mesh was neither routed nor signed off, so its drop is
the floorplan estimate alone, and R19 found sign-off 0.11 points under that
estimate for the dense mesh. The seed runs give one routed result, not a
spread, and their clock balance miss was not mended. The 61 tracks of M2 that
the dense mesh took were not located. Whether the repair's rebuilt logic
should be kept when it costs slack was not tried on the flow, since the
derivative is not rebuilt in this release.
