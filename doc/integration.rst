.. ============================================================================
.. integration.rst
.. Chip integration notes for vse_tile
.. ============================================================================

============================
vse_tile Integration Notes
============================

1 Design
========

``vse_tile`` is the filtered vector search engine of the vector-database search
accelerator, and sixteen copies are placed on the chip. Each copy is a hard
macro in ASAP7 with a core of 295.218 x 184.680 um, fixed at RTL freeze. From
release 1.2 a compact layout of the same function, ``vse_tile_compact``, is
shipped for denser tile arrays (section 9), and from release 1.4 a speed
grade at 1.2 GHz, ``vse_tile_fast``, on the base's outline and pins
(section 10). Its AXI4
read master faces the network-on-chip router on the north edge, and its query
link, result link and AHB-Lite slave face the west edge. The south and east
edges abut other tiles. The ports are defined in *vse_tile Interface*, and the
design in *vse_tile Specification*.

2 AXI4 Fields That Are Not Ports
================================

The tile only reads, with fixed burst attributes, so those fields are not
ports. The chip ties them at the router as below.

===========================  ====================  ===============================
Field                        Tie value             Meaning
===========================  ====================  ===============================
ARSIZE                       5 (``3'b101``)        32 bytes per beat
ARBURST                      INCR (``2'b01``)      Incrementing burst
ARLOCK                       0                     Normal access
ARCACHE                      0 (``4'b0000``)       Device, non-bufferable
ARPROT                       0 (``3'b000``)        Unprivileged, secure, data
ARQOS                        0 (``4'b0000``)       No priority
ARREGION, ARUSER             0                     Where the router has them
AWVALID, WVALID              0                     No write is ever issued
BREADY                       1                     No response is expected
AW and W payload fields      0                     Unused
===========================  ====================  ===============================

The router's AWREADY, WREADY, BVALID, BID and BRESP are left unconnected. The
router must return ``axi_rid`` as issued, and it may interleave the beats of
different IDs. The ARIDs, burst lengths and outstanding counts are given in
*vse_tile Interface*, section 5.1.

3 Clocks
========

The tile takes two clocks on the west edge, listed below.

=========  ===========  =============================================
Clock      Frequency    Use
=========  ===========  =============================================
``clk``    1.0 GHz      Core, macros, AXI port, query and result links (1.2 GHz in the speed grade)
``hclk``   400 MHz      AHB-Lite slave
=========  ===========  =============================================

The two clocks are asynchronous, and no phase relation between them is assumed.
In scan shift both run at 100 MHz. The tile builds its own clock tree from each
clock pin. Its port budgets count from the mean clock arrival at its port
registers, and the chip times the tile's ports with the insertion delay given
in the hand-off timing views (section 8).

4 Resets
========

The tile has three active-low reset inputs. Each is sampled by two-flop
synchronizers inside the tile on both edges, so its clock must run while it is
asserted, and its release needs no timing from the chip. The chip must keep the
rules below.

=============  ==========================================================================
Reset          Rule
=============  ==========================================================================
``por_n``      Asserted only together with the reset of the router that serves the
               tile's AXI port, and the router stays in reset while ``por_n`` is low.
               Both clocks run while it is low, for at least four ``hclk`` cycles.
``rst_n``      May be asserted alone at any time, for at least four ``clk`` cycles with
               ``clk`` running. Software then programs the registers again and sets
               CTRL.enable before sending queries.
``hresetn``    May be asserted alone at any time, for at least four ``hclk`` cycles with
               ``hclk`` running. The AHB master waits for ``ahb_hreadyout`` high.
=============  ==========================================================================

``por_n`` alone clears the read address register, the burst tracking and the
register bridge. If it were asserted while the router still held bursts for the
tile, their beats would arrive at a tile that no longer expects them. The tile's
AXI outputs are also undefined until the reset has reached its registers. The
router must therefore be in reset whenever ``por_n`` is low. ``rst_n`` and ``hresetn`` may overlap in any way without
``por_n``. The effect of each reset at the ports is given in *vse_tile
Interface*, section 8.

5 Power
=======

The tile's power mesh is on M8 and M9. Until the chip's bump plan is given, the
bumps are assumed on a 50 um grid for each rail, 18 per rail over the
tile. Each bump is modeled as the piece of M9 strap that lies under its pad,
taken as 20 um wide, and the tile's power-grid analysis feeds each rail at
these pieces.

The static drop limit is 3% of the supply on each rail, 21 mV at 0.70 V. The
tile spends the whole 3% from the M9 pieces under the pads down to the cell
rails and macro pins. The drop in the bumps, the package and any chip metal
above the pads is not part of it and must be held by the chip's own budget. A
coarser bump grid than assumed invalidates the tile's drop figure, which must
then be computed again.

The die's sides are not multiples of 50 um, so each tile of the array meets
the chip's bump grid at another offset. The drop was therefore computed with
the grid shifted over one pitch in x and in y, in steps of 12.5 um, VSS
keeping its half-pitch offset (R38, R39, R40, ``make bump-sweep``). Every offset keeps
both rails within the limit, so a tile can be placed at any alignment to the
grid without a new analysis. The table below gives the worst offset of each
layout and rail, as the grid's shift in +x and +y from the grid centred on
the die.

==========  ====  ==================  =========  =================
Layout      Rail  Worst offset (um)   Drop       Centred grid
==========  ====  ==================  =========  =================
Base        VDD   x 0, y 25.0         2.30%      2.02%
Base        VSS   x 12.5, y 25.0      2.56%      1.58%
Eco3        VDD   x 0, y 25.0         2.30%      2.02%
Eco3        VSS   x 12.5, y 25.0      2.55%      1.58%
Eco4        VDD   x 0, y 25.0         2.30%      2.02%
Eco4        VSS   x 12.5, y 25.0      2.55%      1.58%
Derivative  VDD   x 0, y 0            2.38%      2.38%
Derivative  VSS   x 25.0, y 25.0      2.35%      1.39%
==========  ====  ==================  =========  =================

Between the steps the drop was not computed. Over a tile the grid gives 15 to
24 bumps for each rail, depending on the offset.

The table below gives the tile's power on the sustained workload of the
testbench (``+test=workload``, both slots busy, ``clk`` at 1.0 GHz), at the
typical corner (TT), from the sign-off runs of R37. The sign-off command
counts the macros twice: the power that *vse_tile Specification*, 8.7,
assumes for them at full load, and the power that the SRAM views' own tables
give at the workload. Eco3 and eco4 differ from the base by less than
0.3 mW.

==============================  ==============  ==============
Part                            Base (mW)       Derivative (mW)
==============================  ==============  ==============
Macros, assumed power           50.0            50.0
Macros, SRAM view tables        81.5            81.8
Standard cells                  9.7             9.6
Sign-off total                  141.2           141.5
==============================  ==============  ==============

The two macro figures are two estimates of the same memories, so the chip's
power budget takes the macros once, at the views' 81.5 mW (81.8 mW for the
derivative). That figure is the larger, so it bounds the other, and it is
the one that the chip's own power analysis will read from the same views.
Neither is a measured figure of the memories. A tile then draws 91.2 mW at
full load, or 91.4 mW for the derivative, and 16 tiles about 1.46 W. The
tile's drop analysis is fed with the sign-off total, both macro figures
added, so its drop is an upper estimate.

6 Routing over the Tile
=======================

The tile routes its signals on M1 to M7. A third of the M7 tracks, 1,560 of
4,680 across the tile in 195 bands of 8, is reserved for chip routes that
cross the tile from north to south. The reserved tracks are spread evenly
across the width and are free of the tile's wires and obstructions in the
abstract view. M7 runs vertically at 0.064 um pitch, on tracks at 0.018 +
0.064 *n* um from the die's west edge. The offset is the die width modulo
half the pitch, so the east neighbour, which is the tile mirrored about the
shared edge, has its tracks and reserved bands on the same grid, and the
south neighbour, mirrored about its north edge, keeps them in x. One chip
grid on these tracks therefore gives every reserved track its full spacing
in every tile of the array. The M5 tracks follow the same rule at their own
pitch, at 0.018 + 0.048 *n* um, so the north pins stand on one chip M5 grid
in either orientation. The west pins on M4 do not: in the south neighbour
they stand half an M4 pitch, 24 nm, off the grid of the tile above it.
Tiles that abut on their east edges form a pair, and the channel at the
pairs' west edges carries their pins. The one chip grid holds across the
array where the pairs stand at an x pitch that is a multiple of 0.192 um,
the common multiple of the M5 and M7 pitches. M8 and M9
over the tile belong to its power mesh, and the chip does not route signals
on them there.

7 Pins and Abutment
===================

The table below gives the pin edges.

=======  ==============================================================================
Edge     Ports
=======  ==============================================================================
North    ``axi_*``, centered, with ``axi_rdata`` in the order of the lanes below it
West     ``query_*``, ``result_*``, ``ahb_*``, ``scan_*``, ``test_mode``, ``clk``,
         ``hclk``, ``rst_n``, ``hresetn``, ``por_n``
South    none, abuts another tile
East     none, abuts another tile
=======  ==============================================================================

Each port is budgeted for a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load
outside the tile. The pin shapes and positions are given in the abstract view.

8 Hand-off Views
================

The base, eco3, eco4, the derivative, the speed grade and the low-power
revision are shipped, each laid out from its own RTL. Eco1 and eco2 are the
steps of RTL between the base and eco3 and have no layout. The table below
gives what each shipped layout carries.

==========  ==================================================================  ==========================
Revision    Content                                                             Views in
==========  ==================================================================  ==========================
base        The frozen design                                                   ``build/vse_tile/handoff``
eco3        The base with the walk's pass count over passing entries not yet    ``build/vse_tile_eco3/handoff``
            visited (eco1), a sticky fallback flag per slot in STATUS[4:3] and
            result bit 53 (eco2), and ID version 3
eco4        Eco3 with the stream flags in ERROR[3:1] and ID version 4           ``build/vse_tile_eco4/handoff``
compact     Eco3's function on the compact outline of section 9                 ``build/vse_tile_compact/handoff``
fast        Eco3's function at 1.2 GHz on the base's outline and pins           ``build/vse_tile_fast/handoff``
low_power   Eco3's function with the macro clocks gated, on the base's outline  ``build/vse_tile_low_power/handoff``
            and pins
==========  ==================================================================  ==========================

Eco3 and eco4 keep the base's outline, pins and macro places, so that an
abstract or a pin plan taken from the base serves them too. Their clock
trees and timing views are their own. The functional changes are given in
*vse_tile Interface*, section 1, and *vse_tile Specification*, section 4.6.

A driver must read ID before it uses ERROR bits 1 to 3. They exist only where
ID.version is 4 or more, and read 0 in every other revision and in the
derivative, the speed grade and the low-power revision. Where they exist, a
driver that finds ERROR.axi set reloads the bitmaps only if bit 1 is set and
discards the results of a slot only if that slot's flag is set, and clears
each flag that it has handled by writing 1 to it (*vse_tile Interface*,
6.5).

``make handoff`` builds the views of the six shipped layouts, each in its own
folder, and ``scripts/check_handoff.py`` checks in each that every view is
there, that the abstract leaves every reserved M7 track free, and that a chip
grid over the tile and over its mirror about the east edge keeps every
reserved track clear of the abstract's M7 obstructions. Each folder holds the views
below.

=========================  ====================================================================
View                       Content
=========================  ====================================================================
GDS                        Full layout with the macros merged
Abstract (LEF)             Outline, pins, obstructions, reserved M7 tracks left free
Timing (Liberty)           Port timing at the slow, typical and fast corners
Netlist (Verilog)          Final netlist with scan
Parasitics (SPEF)          Extracted parasitics of the final layout
Constraints (SDC)          Clocks, port budgets and modes of the tile
=========================  ====================================================================

The sign-off reports of each revision are written by ``make signoff`` to
``build/signoff``, and their excerpts and the run records are in ``runs/``.
The equivalence of each late change with its patched RTL is proved by
``make eco-equiv``, and that of the derivative with eco3's patched RTL by
``make REVISION=compact eco-equiv``.

The macro timing inside these views rests on typical-only SRAM models, so the
timing figures are estimates. The timing models are written one corner to a
session, from the functional constraints without their port driving cell, so
that the chip's own drivers are not counted twice.

Hold inside the tile is met at the fast corner with +3.8 ps on the base,
+8.1 ps on eco3, +2.0 ps on eco4, +7.8 ps on the derivative, and +8.3 ps on
the speed grade and the low-power revision (R37, R38, R39). The timing models carry the port arcs only, so a chip that times the
tile flat from its netlist and parasitics must time hold inside it again with
its own clock arrival at ``clk``, because that margin is small.

9 Compact Derivative
====================

``vse_tile_compact`` carries exactly eco3's function, ports, registers and
port timing on a smaller outline, with its own layout (*vse_tile
Specification*, 10). Its ID register reads eco3's value. It is a hard macro
of its own, and the chip's floorplan takes the figures below for it.

.. image:: vse_tile_compact.png
   :alt: Layout of vse_tile_compact

The table below gives its outline against the base's.

=======================  ======================  ======================
Figure                   Base                    Derivative
=======================  ======================  ======================
Die (um)                 299.538 x 189.000       281.988 x 177.930
Die area (um2)           56,613                  50,174
Core margin (um)         2.16                    2.16
M7 tracks, reserved      1,560 of 4,680          1,472 of 4,406
Bumps for each rail      18                      15
M8 and M9 straps         1.6 um every 10.8 um    2.0 um every 6.0 um
Insertion, ``clk``, SS   352.6 ps                392.7 ps
=======================  ======================  ======================

Its pins keep the edges of section 7. The 309 AXI pins stand on M5 at 0.576
um pitch, from 62.0 to 239.4 um from the west edge, with ``axi_rdata`` in lane
order from 87.9 to 234.8 um. The other 320 ports stand on M4 on the west edge
below 126.4 um. The exact pin shapes are in its abstract view. The south and
east edges carry no pins, so either can abut another tile. The derivative is
17.55 um narrower and 11.07 um lower than the base, so an array that mixes the
two aligns them by an edge and leaves the difference free.

A third of the M7 tracks is reserved across the whole width as in section 6,
1,472 tracks in 184 strips, and the abstract leaves each free. The tracks lie
at 0.036 + 0.064 *n* um and the M5 tracks at 0.012 + 0.048 *n* um from the
west edge, by the rule of section 6 for its die width, so its mirrored
neighbours share its grids and its north pins stand on the M5 grid in either
orientation. In an array that mixes the two layouts no shift puts both of the
derivative's grids on the base's: its M7 grid meets the base's where its west
edge stands 0.046 um, or that plus a multiple of 0.064 um, east of a base
tile's west edge, and its north pins then lie off the base's M5 grid. M8 and M9 over
the tile belong to its denser power mesh. The drop limit and the bump
assumption of section 5 apply, with 15 bumps for each rail over the smaller
die, and its sign-off drop is 2.38% on VDD and 1.39% on VSS (R37). The
grid centred on the die is its worst alignment for VDD, and at any offset
the drop stays within 2.38% on VDD and 2.35% on VSS (R37). A bump grid
coarser than assumed needs the drop computed again.

10 Speed Grade
==============

``vse_tile_fast`` carries exactly eco3's function, ports, registers and ID at
``clk`` 1.2 GHz (833 ps), with ``hclk`` at 400 MHz and both clocks at 10 ns in
scan shift (*vse_tile Specification*, 11). It stands in for the base: the die,
every signal pin with its layer, shape and place, the abutment, the M7
reservation and the bump grid are the base's, so a tile of either grade fits
any place of the array. Only the M8 and M9 straps differ. They are denser over
the visited banks, in full-width M8 rows and full-height M9 columns, and the
supply pins of its abstract follow them.

.. image:: vse_tile_fast.png
   :alt: Layout of vse_tile_fast

The port budgets of section 3 keep their absolute delays at this grade, so the
chip's paths to the router, to the dispatch links and to the fabric must meet
the same outside delays (400, 550 and 1,250 ps) as for the base. The tile's
inside time is 167 ps shorter on every ``clk`` port. The table below gives
the figures that the chip takes for a tile of this grade, from its sign-off
run and bump sweep (R37), and the base's clock figures from R38.

=====================================  ==============  ==============
Figure                                 Base            Speed grade
=====================================  ==============  ==============
``clk`` period                         1.000 ns        0.833 ns
Insertion, ``clk``, latest leaf, SS    352.6 ps        378.6 ps
Skew, ``clk``, SS (``check-final``)    28.1 ps         27.1 ps
Macros, SRAM view tables               81.5 mW         97.5 mW
Standard cells                         9.7 mW          11.9 mW
Tile budget, macros once               91.2 mW         109.4 mW
16 tiles                               1.46 W          1.75 W
Drop, centred bumps, VDD               2.02%           1.68%
=====================================  ==============  ==============

The power is the sign-off command's at the typical corner on the sustained
workload of the testbench at the grade's own period, counted as in section 5.
The sign-off total is 169.4 mW, with the macros' assumed power of 60.0 mW at
1.2 times the base's. The chip's power grid and its bumps must carry 1.2 times
the base's current for each tile of this grade. The drop at every alignment of
the bump grid is given in the table below, as in section 5.

===========  ====  ==================  =========  =================
Layout       Rail  Worst offset (um)   Drop       Centred grid
===========  ====  ==================  =========  =================
Speed grade  VDD   x 12.5, y 0         1.71%      1.68%
Speed grade  VSS   x 37.5, y 25.0      2.29%      1.46%
===========  ====  ==================  =========  =================

The chip's clock tree must match the insertion delay above at each tile of
this grade. The views are those of section 8, in ``build/vse_tile_fast/handoff``,
and their timing models are written with ``clk`` at 833 ps.

11 Low-Power Revision
=====================

``vse_tile_low_power`` carries exactly eco3's function, ports, registers and
ID at ``clk`` 1.0 GHz (*vse_tile Specification*, 12). The clock of each SRAM
macro is gated inside its wrapper by the macro's own access enables, so a
macro draws its clock power only in the cycles that it reads or writes. The
die, every pin with its layer, shape and place, the abutment, the M7
reservation, the M8 and M9 mesh and the bump grid are the base's, so a tile
of this revision fits any place of the array and its abstract equals the
base's outside the cells. The port budgets and the clocks of section 3 are
unchanged.

.. image:: vse_tile_low_power.png
   :alt: Layout of vse_tile_low_power

The table below gives the figures that the chip takes for a tile of this
revision beside the base's of section 10, from the sign-off runs of R37, and the
base's clock figures from R38. The power is
counted as in section 5, with the macros taken once at their views' tables.

=====================================  ==============  ==============
Figure                                 Base            Low power
=====================================  ==============  ==============
Insertion, ``clk``, latest leaf, SS    352.6 ps        378.0 ps
Skew, ``clk``, SS (``check-final``)    28.1 ps         25.8 ps
Macros, SRAM view tables, workload     81.5 mW         22.2 mW
Standard cells, workload               9.7 mW          9.7 mW
Tile budget at the workload            91.2 mW         31.9 mW
16 tiles at the workload               1.46 W          0.51 W
Macros, SRAM view tables, full load    81.5 mW         81.5 mW
Tile budget at full load               91.2 mW         91.2 mW
16 tiles at full load                  1.46 W          1.46 W
Drop, centred bumps, VDD               2.02%           0.86%
Drop, worst bump offset, VDD and VSS   2.30%, 2.56%    1.23%, 1.32%
=====================================  ==============  ==============

At full load every macro is read or written on every cycle, so each of the
29 macro clock pins sees every edge, as every pin did before the gating. Its
views' figure is then the 29 clock pins at 2.69 mW each with the leakage and
the pin switching of the workload. The standard cells are taken at their
workload figure in both rows. The sign-off total at the workload is 82.0 mW,
with the specification's assumed macro power of 50.0 mW unchanged.

The gating saves power only while the macros are idle, and a query mix of
back-to-back scans keeps the bitmaps busy on every cycle. The chip's power
grid, its bumps and its supply budget must therefore take the full-load
figure, 91.2 mW a tile and 1.46 W for 16, the same as for the base. The
workload figure, 31.9 mW a tile, serves for the chip's energy per query and
its average power. The tile's drop was judged at the workload's power, and
the base's drop analysis at 141.2 mW, with both macro figures added, bounds
this revision at full load on the same mesh.

The chip's clock tree must match the insertion delay above at each tile of
this revision, 22.8 ps later than the base's. The views are those of section 8,
in ``build/vse_tile_low_power/handoff``.
