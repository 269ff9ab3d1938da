.. ============================================================================
.. r18_compact_floorplans.rst
.. Floorplans of the compact derivative
.. ============================================================================

=====================================
R18 Floorplans of the Compact Tile
=====================================

The derivative ``vse_tile_compact`` (Spec 10) puts eco3's RTL on a core of
277.668 x 173.610 um at 52% starting utilization. Each floorplan below was
built with ``make REVISION=compact groute`` and judged at placement and at
global route: overflow by layer and where it lay, placed timing at SS with
scan flops, clock gates, OCV and uncertainty in, and the placement picture.
Only the last was routed. The runs before commit ce881f7 ran on the working
copy ahead of it, and the last three on the working copy after 6ea1651. The
settings that differ are given in the table.

The band between the bitmaps and the north row is 36.96 um high, which holds
a visited bank but not a candidate queue. The first plan (F1) kept the base's
north row and put the queues into it beside the list buffers, with the banks
centred in the band. The banks then stood 3.48 um above the bitmaps, and the
global route overflowed on M2 and M4 at the banks' pin-edge corners, where
every wire that runs east or west under a bank must pass
(x 123.7 to 124.3 and 157.9 to 158.5 um, y 87.2 to 90.6 um).

The second plan (F2) mirrors the north row, so that the queues stand in the
band beside the list buffers, where no macro caps it, and the banks and the
filter east of them. Queues and banks were lifted 9.72 um above the
bitmaps, which left one gcell over on M2 at a bank corner above the mouth of
the third bitmap channel, and at 11.88 um two gcells over on M4 at the corner
of bitmap 4, in the same mouth. The overflow was horizontal wiring where the
channel's read data leaves northward, so the channels were widened from the
18.25 um of Spec 8.2's formula to its upper end. The first try gave 20.03 um,
over the limit by a site, because the width was rounded up after the clamp.
The floorplan now rounds down at the upper limit, and 19.98 um routed with no
overflow. This layout (ce881f7) reached GDS with no router marker, but its
sign-off (R19) read 5.00% of drop on VDD at the slot 1 banks by the east edge.

The drop estimate of the power-grid stage had read 1.58% for that layout,
because it held each macro at the power of Spec 8.7 alone, while sign-off adds
the power of the SRAM views, 5.5 mW for each visited bank. With that power
added the estimate read 4.83%, and it now always adds it. Two ways were
tried. F3 moved the queues beside the query store and the banks west of them,
which still read 3.38%. F3f returned to the base's north row with the queue
channel over the gap of the filter and the banks centred, which read 2.61%
but overflowed one gcell on M4 at a bank corner and placed with more
congestion. F2 was kept, and its M8 and M9 straps were made 2.0 um wide every
6.0 um, which read 2.50%. A plan that keeps every raised macro under the lane
row, as suggested in review R3-4, needs 194 um of band for the queues, both
bank groups, the filter and the hold rooms, against 166 um, and was not
built.

The table below gives the figures. Slacks are in ps at SS, on global routes
before and after repair. Estimates with macro power only are marked (m).

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 9 22 14 12

   * - Plan
     - Settings
     - Placement overflow
     - Placed WNS
     - Global-route overflow
     - Slack, global routes
     - Drop estimate VDD, VSS
   * - F1
     - Queues in the north row, banks centred 3.48 um above the bitmaps,
       channels 18.25 um
     - 1,458 (M6 799)
     - +30.6
     - 17 (M2 6, M4 11), bank corners
     - not reached
     - 1.17%, 1.17% (m)
   * - F2
     - North row mirrored, queues in the band, banks and filter east,
       ``SOUTH_GAP`` 9.72 um, channels 18.25 um
     - 694 (M6 212)
     - -0.0
     - 1 (M2), bank 0_2 corner over channel 3
     - not reached
     - 1.50%, 1.12% (m)
   * - F2
     - ``SOUTH_GAP`` 11.88 um
     - --
     - --
     - 2 (M4), bitmap 4 corner at channel 3
     - +20.0 before repair, overflow allowed
     - 1.51%, 1.11% (m)
   * - F2
     - Channels 20.03 um
     - --
     - --
     - 0
     - -68.5, +56.6
     - --
   * - F2
     - Channels 19.98 um (ce881f7)
     - --
     - --
     - 0
     - -3.5, +56.9, hold FF +9.8
     - 1.58%, 1.16% (m); 4.83%, 2.39%
   * - F3
     - Queues beside the query store, banks west of them
     - --
     - --
     - not run
     - not run
     - 3.38%, 2.30%
   * - F3f
     - Base north row, queue channel over the filter gap, banks centred
     - 1,397 (M6 654)
     - -7.1
     - 1 (M4), bank 0_3 corner
     - not reached
     - 2.61%, 2.39%
   * - F2
     - Channels 19.98 um, M8 and M9 straps 2.0 um every 6.0 um
     - --
     - --
     - 0
     - +34.6 after repair, hold FF +9.9
     - 2.50%, 1.53%

No M7 gcell overflowed in any run, and the reserved M7 tracks stayed free.
The routed F2 with the denser mesh read +40.6 ps of setup and +10.1 ps of
fast hold in the flow's final report, against +84.4 and +10.1 ps with the
base's mesh. Its sign-off is R19. Which of the placements' near-full gcells
lie in each bitmap channel was read from the router's congestion report only
where it overflowed; no map of usage by region was drawn.

R23 traces the fall from +84.4 to +40.6 ps. The denser mesh leaves every
signal track over the worst paths as it was, but it lengthens the VSS M7
straps at the north edge, which changed the placement from its first
routability estimate on, and the router's repair on global routes then
settled 22 ps lower on the new placement. R23 also estimates a mesh that is
dense over the slot 1 banks alone, at 3.03% on VDD.
