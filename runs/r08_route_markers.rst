.. ============================================================================
.. r08_route_markers.rst
.. Router markers on two pins, and their cure
.. ============================================================================

=====================================
R08 Router Markers on Two Cell Pins
=====================================

Two routes with the new spare cell stage and port buffers from
``buffer_ports`` did not close. They ran on working edits of the flow that
became commit 1bb23fb. The first left 7 markers
after the route stage, and the mend stage left 2 of them after four rounds of
about 270 s each. The second, with a free site beside each delay cell and
BUFx2 port buffers, left 6 markers and one M5 short, on which extraction
stopped.

Every M1 marker was a corner spacing of 17 by 7 nm on an input pin, listed
below from the DRC reports and the placed cells under each box.

==========================  =====================  ===========================
Net                         Pin at the marker      Seen in
==========================  =====================  ===========================
``_18045_``                 AOI221x1 ``B2``        R07, both R08 routes
``_01789_``                 AOI221x1 ``B2``        second route
``net5446``, ``net5486``    HB4xp67 ``A``          first route, after mending
``net5427``, ``net5382``    HB4xp67 ``A``          second route
==========================  =====================  ===========================

The nets on HB4xp67 run from a north-edge input buffer to the first delay cell
of the hold chain in front of an ``axi_rdata`` register, where the cells stand
close together. The padding alone did not help, since the marker lies on the
pin itself. AOI221x1 was therefore barred from synthesis and HB4xp67 taken off
the hold cells; HB1xp67 to HB3xp67 still serve hold repair. The next route
(R09) ended with no violation.

=========================  ==========  ==========  ===========
Figure                     Route 1     Route 2     R09
=========================  ==========  ==========  ===========
Markers after the route    7           6 and 1     0
Markers after mending      2           not run     0
First detailed pass        541 s       66 s        74 s
Cells                      44,409      44,712      45,089
=========================  ==========  ==========  ===========

Timing on these routes was not signed off. The first route's own extraction
gave +21.4 ps setup at the slow corner and +10.1 ps hold at the fast one.
