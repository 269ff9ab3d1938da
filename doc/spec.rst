.. ============================================================================
.. spec.rst
.. Specification of the vse_tile filtered search engine
.. ============================================================================

=============================
vse_tile Specification
=============================

1 Design
========

``vse_tile`` is a filtered vector search engine. Sixteen copies sit in a
vector-database search accelerator, and each copy serves a graph partition of
32768 nodes. A query carries a vector of 128 INT8 elements and a predicate over
eight attribute terms. The tile walks the partition's proximity graph from an
entry node, keeps only the neighbors that pass the predicate, and returns the
16 nearest passing nodes. When the predicate passes too few nodes for a walk,
the query runs as a brute scan over the passing nodes instead. Two queries are
served at once, one in each of two slots.

The tile is implemented flat, as the single level ``vse_tile``, in ASAP7 at
1.0 GHz. It contains about 50,000 placed standard cells and 21 SRAM macros. A
partition boundary would cut the filter loop and the fan-out of the read data
to the distance lanes, which are the two tightest parts of the design, and a
flat layout of this size takes only minutes.

The ports, registers and memory formats are defined in *vse_tile Interface*.

2 Units
=======

2.1 Unit List
-------------

Each unit is one module in its own file. The instance names are fixed, because
the floorplan, the constraints and the late-change scripts find cells by them.
The table below lists the units with planning estimates of their synthesized
cells, before scan, clock tree and repair.

===============  ===========================================================  ========================  ==========
Instance         Function                                                     Macros                    Est. cells
===============  ===========================================================  ========================  ==========
``u_intake``     Query link, slot allocation, header registers, query store   Query store               1,500
``u_scan``       Selectivity scan, combine chain, count tree, brute-scan IDs  8 term bitmaps            5,000
``u_filter``     Bit select, predicate, visited test-and-set, pass count      8 visited banks           2,500
``u_walker``     Walk control for each slot, two-hop expansion, brute mode    2 list buffers, 2 queues  4,000
``u_axi``        AXI4 read master, arbitration, burst tracking, data routing  none                      2,000
``u_dist``       Squared-difference lanes, adder tree, accumulator per slot   none                      13,000
``u_beam0``      Sorted beam of 16 entries for slot 0, in flip-flops          none                      3,000
``u_beam1``      Sorted beam of 16 entries for slot 1, in flip-flops          none                      3,000
``u_result``     Result link, one frame per finished query                    none                      800
``u_ahb``        AHB-Lite slave, register bridge, registers                   none                      2,500
``u_reset``      Reset synchronizers for both domains                         none                      50
===============  ===========================================================  ========================  ==========

The units add up to about 37,000 cells. Placement adds hold buffers at the
macro inputs, the clock tree and repair buffers, which brings the placed count
near 50,000 (8.8). SRAMs, clock gates and synchronizers are instantiated only
through wrapper modules (``vse_sram_*``, ``vse_clock_gate``, ``vse_sync``).

The lane count ``LANES`` is the sizing parameter and is 32 or 16. A vector is
always four beats of 32 elements. At 32 lanes a beat is consumed in one cycle.
At 16 lanes it takes two cycles, with ``axi_rready`` low in the second and the
query word used again. A distance therefore takes 128 / ``LANES`` cycles.

2.2 Filter
----------

The filter tests one ID per cycle. An ID must be tested and set, with its
predicate result, within 5 cycles, while the next ID follows one cycle later,
because a later list may carry the same node. The filter has four stages: ID
register, macro read, bit select and decision, visited write.

The visited write sets one bit through the bank's write mask, so no
read-modify-write is needed. A read of a word in the cycle it is written
returns the old data. The decision therefore compares the ID with the up to two
older IDs of the same slot whose writes are not yet visible. Each tested ID is
set whatever its result, so the comparison does not depend on earlier decisions
and forms no timing loop.

The filter stalls only at its ID register. The stages behind it do not stall,
so the forwarding window stays at two IDs. Each ring of the candidate queue
reports full while its free entries are no more than the IDs in flight behind
the ID register, so an ID that has passed the ID register finds room.

2.3 Walker and Candidate Queues
-------------------------------

The walker runs each slot's query as section 4 defines. It takes one beam entry
per decision, and chooses the next entry only when every distance of the
current expansion is in the beam.

Each slot's candidate queue is one macro split into two rings. The list ring
holds 64 entries, the two-hop candidates waiting for a list fetch. The vector
ring holds 192 entries, the new nodes and brute-scan IDs waiting for a vector
fetch. A vector fetch needs only the read port and the lanes, and the beam does
not stall an insert, so the vector ring drains and a stall on a full ring ends.
One expansion finds at most 32 two-hop candidates, which fit in the list ring.

In a brute scan the second pass of the scan writes the passing IDs into the
vector ring ahead of the vector fetches, until the ring is full. At 32 lanes
the 192 entries hold 768 cycles of distance work, three times the other slot's
256-cycle count pass, so a query start in the other slot does not idle the
lanes.

2.4 Distance Stream
-------------------

The AXI read channel is registered at the north edge before any use, and vector
beats go from that register into the lanes. The query store is read with the
registered ``axi_rid`` and beat count, and one more register stage on the
vector word aligns the two. The query word and the vector word then travel the
lane row through equal pipeline stages. Each slot has its own accumulator, so
beats of the two slots may interleave. A finished distance is inserted into its
slot's beam. A write from the intake into the query store takes priority over a
lane read, and the lanes hold ``axi_rready`` low for that cycle.

2.5 Read Port
-------------

``u_axi`` issues the bursts of *vse_tile Interface*, section 5.1, with one ARID
for each slot and transfer kind, and arbitrates between requests in the fixed
order of section 7 of that document. It tracks the outstanding bursts of each
ARID in order and routes each beat by its ARID. The read address register and
the burst tracking are reset by ``por_n`` alone. During and after a core reset
the port takes and discards each beat of the bursts that were outstanding at
the reset or accepted during it, before it issues a new request.

2.6 Registers and Bridge
------------------------

``u_ahb`` serves the AHB-Lite slave in the ``hclk`` domain. FABRIC_STATUS lives
in that domain, and all other registers live in the ``clk`` domain behind a
bridge. The bridge passes each access with a four-phase request and acknowledge
through two-flop synchronizers. Address and data are held stable while the
request is high, and the acknowledge carries an error bit, so a core in reset
can refuse an access without touching a register. The bridge handshake is reset
by ``por_n`` alone.

3 Memories
==========

The 21 macros are the kit's abstract SRAMs listed below. Their Liberty views
are typical-only, so the figures that depend on their timing or power are
estimates.

==================  ========================  =====  ===========  ===========================================================
Role                Macro                     Count  Size (um)    Use
==================  ========================  =====  ===========  ===========================================================
Query store         ``fakeram7_64x256``       1      33.25x46.80  Query vectors, four words for each slot
List buffer         ``fakeram7_64x256``       2      33.25x46.80  Adjacency lists of one slot, two words per list
Candidate queue     ``fakeram_256x64``        2      16.72x42.00  List ring and vector ring of one slot (2.3)
Term bitmap         ``fakeram_256x128``       8      16.72x84.00  One term, row ``id[14:7]``, bit ``id[6:0]``
Visited bank        ``fakeregfile_128x64``    8      8.36x33.60   Four per slot, bank ``id[14:13]``, word ``id[12:6]``, bit ``id[5:0]``
==================  ========================  =====  ===========  ===========================================================

A node ID has 16 bits, and an ID with bit 15 set is an empty list entry. Each
macro has its signal pins on M4 along its west edge in R0, so the macros are
placed in R0, MY, MX or R180 only. The pin edge then faces west or east. The
read-data pins lie at the south end of the edge in R0, and MX or R180 put them
at the north end.

The kit's simulation models cannot be used. The 64x256 has no usable model, the
256x128 and 256x64 models OR each write into the old word, and the register
file's model does not have the LEF's ports. The project writes a model for each
of the four types with the LEF's pins and a plain overwrite. In the register
file model a write changes only the bits whose ``wmask_in`` bit is set, and a
read of the word being written in the same cycle returns the old data.

4 Operation
===========

This section defines the results exactly. The reference model in ``model/``
follows it step for step, and the testbench compares every frame with it.

4.1 Definitions
---------------

``bits(n)`` is the 8-bit vector of node *n*'s term bits, bit *t* from bitmap
*t*. A node passes the query's predicate when all three conditions hold:

* ``bits(n) & require == require``
* ``bits(n) & exclude == 0``
* ``any == 0`` or ``bits(n) & any != 0``

The distance ``d(n)`` is the sum over the 128 elements of
``(q[i] - v_n[i])**2``, with both operands signed INT8. It is at most
128 * 255**2 = 8,323,200 and fits in 23 bits.

The beam holds up to 16 entries of distance, ID and an expanded flag, sorted
by distance and then by ID, both ascending. An insert with the beam full
replaces the last entry when the new pair (distance, ID) is smaller, and is
dropped otherwise. No ID is inserted twice in one query.

4.2 Query Start
---------------

The header reserves a slot, and the intake writes the vector into the slot's
four words of the query store. The scan then counts the passing nodes over all
32768 nodes, a row of the eight bitmaps per cycle, while the slot's visited set
is cleared. With one slot waiting, the scan serves it as soon as the port is
free. When the count is below BRUTE_THRESHOLD the query runs as a brute scan
(4.3), otherwise as a graph walk (4.4). The registers are read when the count
completes.

4.3 Brute Scan
--------------

A second pass of the scan reads the rows again in ascending order and writes
the ID of every passing node into the slot's candidate queue, in ascending ID
order. The second passes of both slots run at once and take bitmap rows in
turn, one row per cycle in all. Each slot has its own queue of four rows and
its own ID extractor, so a slot with a full candidate queue or with sparse rows
never holds back the other. The walker fetches each vector and inserts each distance into the beam.
The query ends when every passing node has been inserted. The result is the 16
passing nodes with the smallest (distance, ID), or all of them when fewer pass.

4.4 Graph Walk
--------------

The walk keeps a visited set and an expansion count. To *test* an entry *n* is
to note whether *n* was already visited, then add *n* to the set. To *expand*
node *x* is the following.

1. Fetch the list of *x*. Skip each empty entry. Test the others in list
   order (entry 0 first).
2. An entry that passes and was not visited is *new*.
3. An entry that fails and was not visited is a *two-hop candidate*.
4. The pass count is the number of new entries of step 2 in revisions eco1,
   eco2 and eco3 (4.6). A passing entry that was visited before its test, by an
   earlier list or by an earlier copy in the same list, does not count. In the
   base revision the pass count is the number of tested entries that pass,
   whether visited or not, and an entry that appears twice counts twice.
5. When the pass count is below MIN_PASS, fetch the list of each two-hop
   candidate in the order it was found, and test its entries in list order.
   Entries that pass and were not visited are new. Nothing found in these
   lists is expanded two hops again.
6. Fetch the vector of each new node and insert its distance into the beam,
   unexpanded.

The walk runs as below.

1. Test the entry node E. If it passes, its distance is inserted into the beam
   with the expanded flag set.
2. Expand E. The expansion count is then 1.
3. Once every distance of the last expansion is in the beam, take the first
   unexpanded beam entry. Stop when there is none, or when the count has
   reached ``max_expand`` + 1.
4. Set the entry's expanded flag, expand it, add one to the count, and go to
   step 3.

The result is the beam at the stop, best first.

4.5 Properties
--------------

The result does not depend on memory latency, on the order in which read
data returns, or on the other slot, because every expansion decision waits for
all of its distances and the beam order is total. The reference model can
therefore predict every frame exactly.

A walk is bound by memory latency. A brute scan is bound by the lanes, at one
distance per 128 / LANES cycles, because the second pass runs ahead of the
vector fetches into the candidate queue.

4.6 Revisions
-------------

The tile is built in five revisions. The base, eco3 and eco4 are shipped,
and eco1 and eco2 are steps of eco3's RTL. The table below gives what each
one contains and what its ID register reads with 32 lanes.

=========  ============================================================  ===========
Revision   Content                                                       ID
=========  ============================================================  ===========
base       The design as frozen                                          0x0565_2001
eco1       The base with the pass count of 4.4 taken over new entries    0x0565_2001
           only
eco2       Eco1 with a sticky fallback flag for each slot                0x0565_2001
eco3       Eco2 with ID version 3                                        0x0565_2003
eco4       Eco3 with a sticky flag in ERROR for each read stream, and    0x0565_2004
           ID version 4
=========  ============================================================  ===========

In eco2 the decision of 4.2 also sets the slot's fallback flag when the query
runs as a brute scan. Software reads and clears the flags in STATUS, and each
result beat carries the flag of its slot. Their timing, clearing and resets
are given in *vse_tile Interface*, sections 4, 6.4 and 8. The flag does not
change the search, so eco2 returns the same nodes and distances as eco1.
Eco3 behaves exactly as eco2 but for the version field of ID, so that a driver
can tell whether the flags exist (*vse_tile Interface*, 6.2).

In eco4 a read beat with an error response also sets the flag of its stream
in ERROR: the bitmap load, slot 0 or slot 1, in the cycle in which it sets
ERROR.axi. The flags are cleared as ERROR.axi is, and their resets and races
are given in *vse_tile Interface*, sections 6.5, 7 and 8. They do not change
the search, and ID version 4 tells a driver that they exist. The compact
derivative, the speed grade and the low-power revision keep eco3's function
and ID.

Each late revision is built from the frozen sources with its patches applied
in a copy of its own, and its testbench reads that copy's cases (9.3). Eco3
and eco4 are laid out from their patched RTL by the base's flow, on the base's
outline with every pin copied from the base's floorplan.

The compact derivative of 10 is no revision but a second layout of eco3's
RTL. It contains exactly eco3's function and reads eco3's ID. From release
1.2 it is shipped beside the base and eco3.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

The table below lists the clocks. The names are fixed, because the constraints
and the locked sign-off limits use them.

=========  ========  ========  ==================================================
Clock      Port      Period    Domain
=========  ========  ========  ==================================================
``clk``    ``clk``   1.0 ns    Core, all macros
``hclk``   ``hclk``  2.5 ns    AHB-Lite slave, FABRIC_STATUS, bridge fabric half
=========  ========  ========  ==================================================

The two clocks are asynchronous. Signals cross between the domains in the
bridge handshake (2.6) and in the core reset flag of FABRIC_STATUS.

5.2 Resets
----------

The tile has three active-low reset inputs: ``rst_n`` for the core,
``hresetn`` for the fabric side, and ``por_n`` for both. Each input passes
through a two-flop synchronizer in each domain that it resets, and both its
assertion and its release are synchronized. Assertion is synchronized so that
no register, the burst tracking in particular, can change state away from a
clock edge. A reset therefore takes effect only while its clock runs.

All flip-flops other than the synchronizer stages have a synchronous reset,
because the kit's scan flip-flops have no asynchronous reset. Each clock gate's
enable includes its domain's reset, so gated registers also see the reset. The
macro clock gates of the low-power revision take the macro's enable alone,
since a macro holds no state that a reset clears (12.3).

The table below gives the state that each reset clears. The behavior seen at
the ports during and after each reset, and the minimum widths, are given in
*vse_tile Interface*, section 8.

==========================================  ==============  ===========  =========
State                                       ``rst_n``       ``hresetn``  ``por_n``
==========================================  ==============  ===========  =========
Slots, intake, scan, filter, walker, lanes  cleared         kept         cleared
Beams, result link                          cleared         kept         cleared
Core registers, CTRL.enable included        cleared         kept         cleared
AXI read address register, burst tracking   kept            kept         cleared
Bridge handshake, both halves               kept            kept         cleared
AHB slave                                   kept            cleared      cleared
FABRIC_STATUS                               core_reset set  cleared      cleared
==========================================  ==============  ===========  =========

CTRL.enable gates the query intake, so after a core reset no query is accepted
until software has programmed the registers and set it again. The AHB slave
holds ``ahb_hreadyout`` low from the assertion of the fabric reset until its
release has passed the synchronizer. ``por_n`` is asserted only together with
the reset of the network-on-chip router that serves the AXI port, which is why
it alone may clear the read address register and the burst tracking.

5.3 Modes and Scan
------------------

The two modes are below. The mode names are fixed.

=========  ==================================  ====================================
Mode       Clocks                              Case analysis
=========  ==================================  ====================================
``func``   ``clk`` 1.0 ns, ``hclk`` 2.5 ns     ``scan_en`` = 0, ``test_mode`` = 0
``shift``  ``clk`` and ``hclk`` at 10 ns       ``scan_en`` = 1, ``test_mode`` = 1
=========  ==================================  ====================================

Every flip-flop is on a scan chain except the synchronizer stages. There are 16
chains. Chains 0 to 14 are in the ``clk`` domain and chain 15 is in the
``hclk`` domain, so no chain crosses clocks, and no chain ends on the first
stage of a synchronizer. ``test_mode`` holds the synchronized resets inactive
and forces the test enable of the clock gates. Units with an idle state are
clock gated through ICG cells with a test enable. The macro clock gates of
the low-power revision have their test enable tied low, since no macro is on
a chain (12.3).

6 Ports
=======

The ports are defined in *vse_tile Interface*, section 2. They are grouped by
interface below. The prefixes are fixed, because the locked port budgets match
ports by them.

==================  ====================================================  =====  ===================
Interface           Ports                                                 Edge   Clock
==================  ====================================================  =====  ===================
AXI4 read master    ``axi_*``                                             North  ``clk``
Query link          ``query_*``                                           West   ``clk``
Result link         ``result_*``                                          West   ``clk``
AHB-Lite slave      ``ahb_*``                                             West   ``hclk``
Scan                ``scan_*``, ``test_mode``                             West   ``clk``, ``hclk``
Clocks and resets   ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``por_n``  West   none
==================  ====================================================  =====  ===================

The south and east edges abut other tiles and carry no pins. The AXI fields
that never change are not ports. Their tie values are given in *vse_tile
Integration Notes*, section 2.

7 Floorplan
===========

7.1 Outline and Macros
----------------------

The outline is a rectangle of 1.6:1 with the long edge north. The plan sized
the core at about 305 x 190 um, and RTL freeze fixed it at 295.218 x
184.680 um from the frozen netlist (8.1).

The eight bitmaps stand along the south edge in four facing pairs, one macro in
R180 and the other in MX. Each pair's pin edges face a common channel of 15 to
20 um (8.2), with the read-data pins at its north end. The term bit select of
the filter is placed in each channel. The combine chain between the pairs runs
on M5 and M6 over the macros, which block only M1 to M4. The scan and filter
band lies directly north of the bitmaps. The visited banks stand in two groups
of four, one group per slot, on either side of the filter, with their pins
facing it.

The AXI pins are centered on the north edge, and the lane row runs under them
with ``axi_rdata`` in lane order. The list buffers stand in the north-east. The
query store stands in the north-west with its pins facing east toward the lane
row, and the intake's writes are routed around it. The candidate queues stand
beside the walker in the middle of the die. The intake, result, beams and AHB
slave are placed along the west edge next to their pins. Spare cells are placed
near the walker, result and AHB logic for the late changes.

Each macro's clock pin is balanced to the register leaves that drive its
inputs, and room is left along each pin edge for hold buffers (8.5).

The band between the bitmaps' halos and the banks' halos carries the scan
unit's read data east and west on M4, and the placer packs it with the scan
unit's logic. Global routes overflowed by one to three tracks at the north
mouths of the bitmap channels where they meet it (R25, R36). Global placement
therefore keeps the band under the banks (x 77.0 to 222.5 um, y 88.32 to
96.12 um) free of cells, while legalization and repair may still use it.

7.2 Layers and Power Grid
-------------------------

Signals are routed on M1 to M7. A third of the M7 tracks is reserved for chip
routes that cross the tile from north to south, as routing blockages spread
evenly across the width (8.6). M8 and M9 carry the power mesh. The cell rails
are on M1 and M2. Straps on M5, M6 and M7 join the rails and the macros' M4
supply pins to the mesh. The M7 straps are needed because M6 and M8 both run
horizontally, and they lie only on tracks that are not reserved.

The mesh is fed at the chip's bumps. Until the chip's bump plan is given, the
bumps are assumed on a 50 um grid for each rail, and each bump is modeled as
the piece of M9 strap under its pad, taken as 20 um wide. The straps are made
denser over the macros where the drop estimate needs it (8.7).

Sign-off takes the grid centred on the die. The tiles of the array meet the
chip's grid at different offsets, so the drop limit must also hold with the
grid shifted over one pitch in x and in y, in steps of at most 12.5 um
(*vse_tile Integration Notes*, 5).

8 Budgets
=========

8.1 Outline
-----------

The core is sized for 46% starting utilization, counting standard cells and
macros over the core. The table below gives the areas.

=======================================  ==========  ===============
Item                                     Count       Area (um2)
=======================================  ==========  ===============
``fakeram7_64x256``, 33.25 x 46.80 um    3           4,668
``fakeram_256x64``, 16.72 x 42.00 um     2           1,404
``fakeram_256x128``, 16.72 x 84.00 um    8           11,236
``fakeregfile_128x64``, 8.36 x 33.60 um  8           2,247
Macros                                   21          19,556
Standard cells, 0.142 um2 each           50,000      7,100
Total                                                26,656
Core at 46%                                          57,950
=======================================  ==========  ===============

The average cell area is an estimate until the first synthesized netlist gives
the real one. A core of 57,950 um2 at 1.6:1 is 305 um wide and 190 um high,
snapped to sites and rows. Macros take 34% of it.

The outline was fixed at RTL freeze from the frozen netlist, whose 38,218
cells cover 5,494 um2. With the macros that is 25,050 um2, which at 46% and
1.6:1 gives the outline below, snapped to the site and row grid. The margin
between core and die is 2.16 um on each side.

=========  ======================  ===========
Outline    Size (um)               Area (um2)
=========  ======================  ===========
Core       295.218 x 184.680       54,521
Die        299.538 x 189.000       56,613
=========  ======================  ===========

8.2 Bitmap Channels
-------------------

Each channel serves 534 macro pins, 267 on each bitmap (128 read data, 128
write data, 8 address, write enable, chip enable and clock). Their wires leave
the channel northward or climb to M5 and M6 over the macros. Counting all 534
on the channel's own vertical tracks, M3 at 0.036 um and M5 at 0.048 um pitch
give 48.6 tracks per um of width, so the bare need is 11 um. With 55 to 75% of
those tracks usable beside the cells in the channel (bit select, hold buffers,
taps), a channel is 15 to 20 um wide. The width is set in that range from the
global-route overflow map of the channels. The four pairs then take at most
214 um of the 305 um south edge.

8.3 Timing
----------

Setup is budgeted at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup
uncertainty and a 5% derate, early and late, on cells and nets. Instances with
only a typical view, the macros, take a 10% derate instead. The table below
gives the figures that the paths are built from. The flip-flop is
``SDFHx1_ASAP7_75t_R`` at 20 ps clock slew and 3 fF.

================================================  =============  ==========
Item                                              Nominal (ps)   Used (ps)
================================================  =============  ==========
Period                                            1000           1000
Setup uncertainty                                 30             30
Scan flip-flop clock to output                    98             103
Scan flip-flop setup                              36             36
Macro clock to read data                          218            240
Macro input setup                                 50             55
================================================  =============  ==========

The table below gives what is left for logic and wire on each kind of path,
with the derate already applied. The derate on the clock paths below their
common point reduces these further. No macro is on a port path, and no path
runs from one macro to another.

==========================  ==========
Path                        Left (ps)
==========================  ==========
Flip-flop to flip-flop      831
Macro to flip-flop          694
Flip-flop to macro          812
==========================  ==========

The macro figures come from typical-only views and are estimates. Hold is
checked at the slow and the fast corner (FF) with 10 ps hold uncertainty.

8.4 Ports
---------

Each port delay counts from the mean clock arrival at the tile's registers, so
the registers at the ports are placed on the clock tree near that mean. Each
port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF, and the minimum
input and output delays are 0. The table below gives the delay outside the tile
and what is left inside it after the setup uncertainty.

=============  ========  =============  =============  ===================  ====================
Ports          Clock     Outside (ps)   Inside (ps)    Input to D (ps)      Clock to pin (ps)
=============  ========  =============  =============  ===================  ====================
``axi_*``      ``clk``   400            570            534                  467
``query_*``    ``clk``   550            420            384                  317
``result_*``   ``clk``   550            420            384                  317
``ahb_*``      ``hclk``  1250           1220           1184                 1117
=============  ========  =============  =============  ===================  ====================

The last two columns take off the flip-flop's setup and its clock to output of
8.3. In ``shift`` mode all ports have 5.0 ns outside at the 10 ns period.

8.5 Hold into Macros
--------------------

Each macro input needs its data to stay 50 ps after the clock edge, and 55 ps
with the derate, at every corner. With 10 ps hold uncertainty a pin needs 60 to
65 ps from its launching flip-flop. At the fast corner that flip-flop gives
47 ps clock to output, 45 ps with the early derate, so the path is 15 to 20 ps
short. A small buffer (``BUFx2`` or ``HB1xp67``) gives about 20 ps at the fast
corner, so one covers the nominal case. Faster launching cells, short wires and
clock derate below the common point raise the need to two. The 21 macros have
3,196 input pins besides their clocks, so the budget is 6,400 hold buffers,
about 370 um2. Balancing each macro's clock pin to the leaves that drive it
keeps the number from growing.

8.6 M7 Tracks
-------------

M7 runs north to south at 0.064 um pitch. Its tracks lie at 0.018 + 0.064 *n*
um from the die's west edge, 4,680 across the frozen die. The offset is the
die width modulo half the pitch, so a tile mirrored about its east edge, as
the east neighbour is, has its tracks on the same grid, and one chip grid
meets every tile of the array. The table below gives their split in the base's
floorplan and power grid.

===================================  ========  ======
Use                                  Tracks    Share
===================================  ========  ======
Reserved for chip routes             1,560     33.3%
Under a strap or within a spacing    640       13.7%
Signals                              2,480     53.0%
===================================  ========  ======

The reserved tracks are 195 routing blockages of 8 tracks in every 24, spread
evenly across the width, and the straps lie only between them. The M5 tracks
follow the same rule at their own pitch, 0.018 + 0.048 *n* um, so the north
pins, which stand on them, are on the chip's M5 grid in either orientation.

8.7 IR Drop
-----------

The static drop is at most 3% of the supply on each rail, which is 21 mV at the
typical corner's 0.70 V. The drop is computed with 3 mW for each bitmap and
2 mW for each other macro at full load, 50 mW for the 21 macros, or 71 mA on
each rail before the standard cells. The densest load is a group of four
visited banks, 8 mW on 1,124 um2 or 7.1 mW per 1,000 um2, against 2.1 mW per
1,000 um2 over the bitmaps. The table below shares the 21 mV between the parts
of the grid.

=============================================  ==========
Part of the grid                               Drop (mV)
=============================================  ==========
Bump pieces, M9 and M8 mesh                    7
M7, M6 and M5 straps                           7
M2 and M1 rails, macro M4 supply pins          7
=============================================  ==========

On a 50 um grid centred on the die each rail has 18 bumps whose pads lie
wholly over the die, and no point inside the bump grid is more than 35 um from
a bump of each rail. Near the die's edges points lie farther, up to 68 um
at the corners. The drop is estimated with this macro
power map at the first floorplan, before the outline is frozen.

8.8 Cells
---------

The table below builds the placed cell count.

================================================  ==========
Item                                              Cells
================================================  ==========
Synthesized units (2.1)                           37,000
Hold buffers at macro inputs (8.5)                6,400
Clock tree, scan hold repair and setup repair     6,600
Placed                                            50,000
================================================  ==========

The size ceiling of this specification is the sign-off cell setting of
66,700. The synthesized netlist may hold 1.5 times that, 100,000 cells with
buffers and ties aside, which is twice the estimate, because synthesis
settings alone move the count by half. The estimate of 50,000 placed cells is
held by the project's size check, which allows the synthesized netlist 1.5
times the estimate, 75,000 cells. SLVT cells may
be at most 35% of the cell count. A late change may add or move at most 250
cells and must not move a macro, and its new flip-flops join existing clock
leaves and scan chains. A metal-only change keeps every cell and the fill
where they are, uses only placed spare cells and the tie nets, and may
reroute at most 250 nets. Its routes go no higher than the old wires of the
nets that it touches, and the M8 and M9 mesh stays as it is.

Each of the walker, result and AHB units has 24 spare cells placed beside it
for the late changes: 4 NAND2, 4 NOR2, 4 inverters, 2 AO21, 2 OA21, 2 XOR2,
2 buffers and 4 scan flip-flops on ``clk``. Six tie cells for each unit hold
the spare inputs low until a change uses them. The spare flip-flops sit on the
scan chains and the clock tree like any other register.

8.9 Clock Trees
---------------

Each clock has one tree from its west-edge pin, built after the scan chains
are stitched and before global routing. Clock gates are branch points of the
tree, and the macro clock pins are leaves beside the registers. The targets
below apply at the register and macro clock pins of each clock.

=========================================  ==============  ===========
Figure                                     Corner          Target
=========================================  ==============  ===========
Skew, latest against earliest leaf         slow and fast   30 ps
Insertion delay, latest leaf               slow            400 ps
Clock-pin slew                             typical         60 ps
=========================================  ==============  ===========

The skew target equals the window that the sign-off command allows for the
registers on port paths, so that any register can serve a port.

The tree builder balances the tree on its own wire estimate, and the
extracted tree of ``clk`` came out 10 ps wider. Its earliest leaves were
small groups on a lightly loaded leaf buffer and the registers behind one
clock gate of the bridge, while the latest sat behind the beam's clock gates,
one level deeper. A balance stage after routing therefore reads the extracted
arrivals and gives each leaf group that starts more than 27 ps before the
latest leaf a weaker buffer, a delay cell or a weaker clock gate of no greater
width, so that the cell stays in place. Groups of about 30 leaves, such as
the AXI port's read data registers behind one clock gate, need a larger
buffer to keep the slew, so ``BUFx8`` to ``BUFx12`` in RVT and LVT are tried
for a buffer where no smaller cell fits. Where the clock still spreads over
27 ps, the group that holds the latest leaf gets a faster buffer of no
greater width, judged with the groups on the same input net, and the change
stands only if the clock's skew falls. A change is kept only if the group
then lies inside the window at both corners, the slew stays within 55 ps at
the slow corner, and setup and hold keep their repair margins. The tree
builder may spend up to 30 ps of skew on the data paths. Eco4 and the speed
grade bound it at 20 ps, where their extracted trees read 27.0 and 27.1 ps
against 41.6 and 34.8 ps at 30 ps. On the base a bound of 20 ps puts the
insertion delay at 443.8 ps, so the base keeps 30 ps (R37, R38). The insertion
delay is what the chip's tree must match at each of the 16 tiles. The slew is
the sign-off limit for ASAP7.

The skew and insertion delay of the table are read by ``make check-final``
from the flow's own extraction of the final layout. They take the late
arrival of the rising clock at every register and macro clock pin, with the
derates of the functional constraints, at the slow and the fast corner.

The sign-off command also reports a skew figure of its own
(``clock_skew_ns``), which no limit bounds. It is the spread of the clock
arrival that the command's timing report gives each register clock pin, on
the command's own extraction, and it leaves out the 29 macro clock pins. Its
largest value, and so the figure, is that of ``clk`` at the slow corner, the
same in both modes. The table below compares the two measures on the final
layouts of release 1.2.

======================  ==========================================  ==========================================
Measure                 Base                                        Derivative
======================  ==========================================  ==========================================
``check-final``, SS     26.8 ps over 8,704 pins, from               28.5 ps over 8,707 pins, from
                        ``u_intake.open_slot`` (347.4 ps) to        ``u_dist.square[286]`` (319.4 ps) to
                        ``u_beam1.pending_expanded`` (374.2 ps)     ``u_beam0.pending_below[11]`` (347.9 ps)
``clock_skew_ns``, SS   24.0 ps over 8,675 pins, from               32.7 ps over 8,678 pins, from
                        ``u_intake.open_slot`` (324.0 ps) to        ``u_dist.square[286]`` (297.9 ps) to
                        ``u_intake.header0[39]`` (348.0 ps)         ``u_intake.write_address[1]`` (330.5 ps)
======================  ==========================================  ==========================================

The command's arrival of a pin lies between the flow's early and late
arrivals of the same pin. Both measures start from the same earliest leaf,
but they differ in the latest. On the derivative the command places
``u_intake.write_address[1]`` 7.2 ps later than the mean of the flow's early
and late arrival there, while the flow's latest leaf,
``u_beam0.pending_below[11]``, reads 323.3 ps in the command. By the command's
measure the derivative's tree is 2.7 ps over the 30 ps target, which is
listed as a known limit.

9 Verification
==============

9.1 Method
----------

This specification and the reference model come before the RTL. The
self-checking top-level testbench is written from this specification,
independently of the RTL. It compares each result frame with the model, checks
the AXI and AHB-Lite protocols with assertions, and checks the register values
and responses.

The testbench drives ``clk`` at the period of ``+period_ns`` and ``hclk`` at a
period of its own, 2.5 ns unless ``+hclk_period_ns`` gives another, so that a
faster speed grade keeps the fabric clock at 400 MHz. Both periods are rounded
to whole picoseconds, and ``hclk`` starts 0.37 of a ``clk`` period after time
0. With *g* the greatest common divisor of the two periods in ps, the rising
edges of ``hclk`` fall at ``clk`` period / *g* phases of ``clk``, *g* apart, and
each phase comes back every ``hclk`` period / *g* cycles of ``clk``. The table
below gives the periods that are run.

===========  ===========  ======  ===========  ====================
``clk``      ``hclk``     *g*     Phases       Phase comes back
===========  ===========  ======  ===========  ====================
1.0 ns       2.5 ns       500 ps  2            Every 5 cycles
0.833 ns     2.5 ns       1 ps    833          Every 2,500 cycles
===========  ===========  ======  ===========  ====================

Every ID read is compared field by field with the build's own values, never
with a value derived from the tile's answer: device 0x0565, the lanes of
``+lanes`` (32 unless given) and the version that the testbench holds for its
revision (1, and 3 in eco3's testbench).

9.2 Workload Figures
--------------------

The workload run prints the figures below, one ``FIGURE`` line each, and gives
the switching activity for the power and IR checks.

=====================  =================================================================
Figure                 Definition
=====================  =================================================================
``stream_cycles``      Cycles from the first to the last distance of a brute-scan phase
                       of at least 500 distances, with both slots loaded and at least one
                       query start in the other slot inside the window
``stream_distances``   Distances finished in that window
``lanes``              ``LANES`` of the build
``walk_cycles``        Cycles of a graph-walk phase with both slots walking
``walk_distances``     Distances finished in that phase
=====================  =================================================================

In the walk phase the memory model returns the first beat of each burst
50 cycles after its address is accepted. The stream efficiency is
``stream_cycles * lanes / (128 * stream_distances)`` and must be at most 1.05.
The bound holds at a fixed memory latency of 1, 10, 30 and 50 cycles, which
give the same stream figures (R36).
The walk rate, ``walk_cycles / walk_distances``, is recorded without a bound.

9.3 Run List
------------

The testbench runs are listed below. Each is named by its plusargs, and each
reads its case from ``tests/cases``, written from the reference model.

======================  ================================================================  ================
Run                     Content                                                           Review items
======================  ================================================================  ================
``+test=workload``      Brute-scan phase with both slots loaded and a graph-walk phase,   DR-9, DR-10
                        figures of 9.2
``+test=walk_entry``    Entry node failing and passing in a symmetric graph, empty list   DR-1
                        entries
``+test=walk_expand``   Two-hop expansion, MIN_PASS and ``max_expand`` limits, repeated   R2-5
                        entries, twin walks in both slots whose ties meet every compare
                        of the beam
``+test=queue_full``    Two-hop floods that fill the rings, repeated IDs one and two      DR-7, R2-5
                        apart, slow memory
``+test=brute``         Brute scans around BRUTE_THRESHOLD, no passing node, partial
                        frames, extreme distances
``+test=link``          Query link misuse, result link held, both slots finishing         R6-1, R6-3
                        together in one cycle, 40 frames before QUERY_COUNT is read
``+test=intake``        A header ending an open query after a load request and after
                        CTRL.enable is cleared, a header offered at each ``clk`` cycle
                        around a CTRL write that clears CTRL.enable or requests a load
``+test=registers``     Register map, ERROR responses, write-1-to-clear race, a clear     R6-2
                        in the cycle of a new ERROR.axi at each phase of ``hclk``
``+test=races``         Bitmap load while a slot is busy, reload with fewer ones,         DR-2
                        ``axi_rresp`` errors, load request meeting a frame's end at
                        each phase of ``hclk``
``+test=core_reset``    ``rst_n`` at each phase of traffic, address held off and          DR-3, DR-4,
                        accepted on the edge, beats in flight, cut frame, AHB access,     DR-5, DR-6,
                        query before CTRL.enable, CTRL write answered ERROR while         R2-1, R2-2
                        ``rst_n`` falls, first ID and STATUS reads stepped across the
                        release, all traffic cut
``+test=fabric_reset``  ``hresetn`` during AHB writes and reads, access in the first      DR-3, R2-4
                        cycle after release, all traffic held
``+test=por``           ``rst_n`` and ``hresetn`` overlapping with bursts outstanding,    R2-3
                        ``por_n`` with the reset of the router model, all traffic cut
``+test=walk_visited``  Eco1 to eco3: lists whose passing entries were visited before
                        their test, by an earlier list or an earlier copy in the same
                        list, so that only the new pass count falls below MIN_PASS
``+test=fallback``      Eco2 and eco3: brute and walked queries in each slot with their
                        flags in frames and STATUS, write-1-to-clear of each bit, a
                        clear in the cycle of a brute decision, each reset alone
``+test=id_version``    Eco3: ID read after each power-on reset, during and after a
                        core reset alone, around a fabric reset that cuts one read, and
                        back to back during traffic
``+test=error_flags``   Eco4: error beats on each of the five streams alone and two
                        in one run with ERROR polled, each bit cleared alone, a clear
                        of each flag in the cycle of a new error of its stream, each
                        reset alone in mid-traffic with the flags set, and ERROR
                        writes during the core reset
======================  ================================================================  ================

The whole list is also run on a second build with ``LANES`` = 16 (DR-8), by
``make tb-lanes16`` outside sign-off, which adds ``+lanes=16``, and in the
four-state simulator (``make tb-poppy``). ``make tb-lanes16-revisions`` and
``make tb-four-state-revisions`` do the same with the lists of eco3, eco4, the
speed grade at 0.833 ns and the low-power revision, each on its own RTL and
bench.
``make tb-speed`` runs the whole list of the base at a ``clk`` period of
0.833 ns and of 1.0 ns, both with ``hclk`` at 2.5 ns, and ``make eco3-speed``
runs eco3's list in the same way. CI runs the 0.833 ns half of each (``make
tb-speed-fast`` and ``make eco3-speed-fast``) and all of the 16-lane and
four-state lists.

The sign-off command takes at most twelve runs, so a run may hold two tests,
the second after a power-on of all three resets (``+then=``). The base runs
the first twelve, ``intake`` after ``link`` in one run (``+test=link
+then=intake``), and every revision runs these two in the same way. Eco1 adds
``walk_visited``, whose case is chosen so that the base and the new pass count
give different frames. Eco2 runs ``walk_visited`` after ``fallback`` in one
run (``+test=fallback +then=walk_visited``).
Eco3 runs them as eco2 does, and ``id_version`` ahead of ``registers`` in one
run (``+test=id_version +then=registers``), with the ID checks of the other
runs expecting version 3. Eco4 runs them as eco3 does, with version 4, and
``error_flags`` after ``races`` in one run (``+test=races
+then=error_flags``). In every eco4 run a monitor checks each ERROR read
against the error beats seen on the read channel, the ERROR writes and the
resets: a flag newly set without bit 0, bit 0 newly set without the flag of
its beat's stream, a bit set with no error beat of its stream, a bit still
clear 4 cycles after its beat, and any of bits 31 to 4 set all fail. Beats
in the first 8 cycles after a core reset are not judged. In the late changes every run also names the folder
of that revision's cases with ``+cases=``. From eco2 on, the testbench checks
bit 53 of every beat and the STATUS flags of every run against the flags it
derives from the model's brute decisions, the STATUS writes seen on the bus
and the resets.

The core_reset, fabric_reset and por runs each end with their reset cutting
all traffic: a frame of slot 0 waiting on the result link, a walk in slot 1
whose read beats the memory model holds back, and a third header waiting on
the query link. ID and STATUS are read while the reset is held. Under
``hresetn`` and ``por_n`` those reads wait and start in the first ``hclk``
cycle after the release. In the first clock cycle after the release the header
is still offered, ``result_ready`` is high, the held beats are returned unless
``por_n`` has reset the router model, and after ``rst_n`` an AHB read of ID and
STATUS starts. The table below gives the outcomes that are checked
(*vse_tile Interface*, 7 and 8).

=======================  ==========================  ============================  ==========================
Access                   ``rst_n``                   ``hresetn``                   ``por_n``
=======================  ==========================  ============================  ==========================
ID, STATUS during reset  ERROR response              Held until the release        Held until the release
Header on the link       Not taken                   Not taken, both slots busy    Not taken
``result_ready`` high    ``result_valid`` low        The waiting frame is sent     ``result_valid`` low
Read data                Beat of a stale burst       Beat taken, the walk goes on  No burst is outstanding
                         taken, no new request
ID read after release    ERROR or the ID             The ID                        ERROR or the ID
STATUS read after        ERROR or 0                  No load, slot bits as the     ERROR or 0
release                                              monitor shows them during
                                                     the read
=======================  ==========================  ============================  ==========================

The first-cycle outcomes are sampled a quarter of a ``clk`` period into the
first cycle after the release, ahead of the monitors, so that a fault in that
cycle is reported by its own check. Before its final step the core_reset run
steps the first ID and STATUS reads across the release of ``rst_n``, 12 reads
alternating ID and STATUS, each started three quarters of a ``clk`` period
later than the one before and on alternating phases of ``hclk``. Each read has
a twin started the same time from the assertion, a whole number of phase
periods earlier, which is performed the same number of cycles after its edge,
since both edges pass the same synchronizer. ERROR is due after the release
exactly when the twin was answered. The run prints the count of each outcome
and fails unless both ERROR and the value occur. After ``por_n`` alone the
reads cannot start before the core has left its reset, so only the value
occurs there.

The link run makes both slots finish in the same cycle. Slot 0 runs a walk
whose last vectors the memory model holds for a stepped number of cycles after
slot 1's header, and slot 1 runs a query whose predicate no node passes, so
that its frame of 16 empty beats needs no read. Two reference runs give each
frame's latency, five releases step around the predicted tie, and the run
fails unless one of them ties. Slot 0's frame must then be sent first
(*vse_tile Interface*, 7). The run sends 40 frames before QUERY_COUNT is read,
so its bits 5 to 0 are compared. The registers run repeats a write-1-to-clear
of ERROR.axi at each phase of 9.1, stepping an error beat across the write's
``clk`` cycle, and a new error in that cycle must leave the bit set. It prints
how many clears met a new error and fails if none did.

The walk_expand case ends with eight twin walks, each posted twice so that
both slots run it. Twins share a vector, so their distances tie and the beam
orders them by ID. The generator chooses the walks so that a beam whose
compare at any one of its 16 places ignores ID bit 0 on equal distances gives
another frame, and stops if a place is missed. The workload, walk_entry and
walk_expand cases also hold every frame of 16 results to at least 12 distinct
distances and to a frame that changes when a beam keeps arrival order or
compares only distance bit 22.

Each check added or changed for release 1.6 was seen failing first on a
faulty copy of the RTL, at both ``clk`` periods where it applies. The copies
are in ``tests/cases/faults``, and ``make faults`` applies each to a copy of
its revision's RTL in its own build folder, runs the run on the revision's
own bench, where it must pass, and on the copy, where its first failing line
must be the expected check (R30). The table below lists them.

========================  ===========  =====================  =============================================
Faulty copy               Revision     Run                    First failing check
========================  ===========  =====================  =============================================
``beam_arrival_order``    Base         workload, walks        Frame compare, slot 1 in arrival order
``beam_key_top_bit``      Speed grade  workload, walks        Frame compare, key compare on its top bit
``beam_tie_compare``      Speed grade  walk_expand            Frame compare, at each of the 16 compares
``reset_core_query``      Base         core_reset             Header taken in the first cycle
``reset_core_result``     Base         core_reset             ``result_valid`` 1 in the first cycle
``reset_core_beat``       Base         core_reset             Read beat refused in the first cycle
``reset_core_request``    Base         core_reset             Read request in the first cycle
``reset_fabric_query``    Base         fabric_reset           Header taken in the first cycle
``reset_fabric_result``   Base         fabric_reset           ``result_valid`` 0 in the first cycle
``reset_fabric_beat``     Base         fabric_reset           Read beat refused in the first cycle
``reset_por_query``       Base         por                    Header taken in the first cycle
``reset_por_result``      Base         por                    ``result_valid`` 1 in the first cycle
``reset_por_request``     Base         por                    Read request in the first cycle
``error_core_stale``      Base         core_reset             OKAY where ERROR is due
``order_slot1_first``     Base, eco3   link                   Slot 1's frame sent first
``error_axi_clear_wins``  Base, eco3   registers              ERROR.axi cleared in the cycle of a new error
``count_four_bits``       Base, eco3   link                   QUERY_COUNT after 40 frames
``bridge_idle_base``      Base         registers              Back-to-back read, at 1.0 ns only
``bridge_idle_fast``      Speed grade  id_version, registers  Back-to-back read, at 1.0 ns only
========================  ===========  =====================  =============================================

The checks of eco4 were seen failing first on the faulty copies of eco4's RTL
below, each in the run ``races`` then ``error_flags`` but for the ID copy,
at 1.0 ns (R33).

==============================  =====================================================  ==============================
Faulty copy                     Fault                                                  First failing check
==============================  =====================================================  ==============================
``eco4_slot_flags_swapped``     Slot flags swapped                                     Bit set with no beat of its
                                                                                       stream
``eco4_flag_clear_wins``        Clear wins over a new error of the flag's stream       Flag cleared in the race
``eco4_flag_late``              Flags set a cycle after ERROR.axi                      Flags of the beat missing
``eco4_load_flag_arid1``        Load flag decoded from ARID 1                          Flags of the beat missing
``eco4_fabric_clears``          Fabric reset clears the flags                          Bit clear after its beat
``eco4_clear_shifted``          Each flag cleared by the write bit below its own       Bit set with no beat of its
                                                                                       stream
``eco4_core_reset_keeps``       Core reset leaves the flags                            Bit set with no beat of its
                                                                                       stream
``eco4_axi_without_slot1``      Slot 1 errors leave ERROR.axi clear                    Flag newly set without bit 0
``eco4_load_beat_sets_axi``     Every load beat sets ERROR.axi                         Bit 0 set with no error beat
``eco4_high_bits``              ERROR.axi also read in bit 4                           Bits 31 to 4 set
``eco4_write_in_reset``         Access answered OKAY in the core reset                 Write during the core reset
``eco4_id_version3``            ID version 3 (run ``id_version``, ``registers``)       ID version
==============================  =====================================================  ==============================

The races run ends with a bitmap load request that meets the end of a frame.
Slot 0's frame is held on the result link until the request enters the bridge,
so the request reaches the core while the last beats drain. The request is
repeated with its address taken at phases of ``hclk`` against ``clk`` spread
evenly over the phases of 9.1, at most eight: both phases at 1.0 ns, and eight
phases 104 ps apart at 0.833 ns. Each load must wait for the frame and then
read all 64 blocks.

The fallback run places a clear in the cycle of a brute decision by timing
alone (*vse_tile Interface*, 6.3). It repeats one brute query in slot 0 with
a STATUS read posted a stepped number of cycles after the header, always at
the same phase of ``hclk`` against ``clk``. To keep the phase for any two
periods, the header is posted in a ``clk`` cycle chosen so that the access
starts in a cycle whose number is a multiple of the recurrence of 9.1, every 5
cycles at 1.0 ns and every 2,500 at 0.833 ns. The first offset whose read finds
the flag set lies one cycle past the decision, so clears posted one and two
offsets earlier must leave the flag set and a clear at that offset must clear
it.

The intake run holds the query link to *vse_tile Interface*, 2.2 and 3: a
header whose handshake completes always starts a query that ends in a frame.
It takes its queries from the case of the register run. A query is left open
in slot 0 after one to seven of its vector beats, CTRL is written, and the
next header follows with its whole vector, first after a load request and
then after a write that clears CTRL.enable. The header must end the open
query, take slot 0 and be answered, and the load must wait for its frame.
Then a CTRL write that clears CTRL.enable, and one that requests a load, is
posted at one phase of ``hclk``, so that each is performed the same number of
``clk`` cycles after it is posted (*vse_tile Interface*, 6.3), and a header is
offered one ``clk`` cycle later in each of ten steps. The steps are counted
from the cycle F in which ``query_ready`` is first low after the same write
alone, from F - 6 to F + 3. A header transferred on its offer must be
answered while the intake stays closed, and a refused one must be taken once
CTRL.enable is set again or the load has ended, and then be answered. Every
wait on the link is bounded, so a lost query fails the run, and so does a
stray vector beat or a frame that was not due. For each header the run prints
the cycle of its transfer and the cycles that its first vector beat waited.
The faulty copy ``intake_header_dropped`` (``tests/cases/faults``), the
intake that judged a header a cycle after its transfer, fails each part of the
run (``+part=cut_load``, ``cut_clear``, ``gate_clear`` and ``gate_load``).

9.4 Project Checks
------------------

The checks below cover what the sign-off command does not measure.

* A scan shift simulation passes a pattern through each of the 16 chains in
  ``shift`` mode.
* A four-state simulation asserts each reset for its minimum width with the
  clocks running, and then no control output is unknown (``make xcheck``).
  Its self-test removes the reset of ``query_ready`` in a copy of the RTL and
  must see the check fail (``make xcheck-selftest``).
* The synthesized cell count is held to 1.5 times the estimate of 8.8
  (``scripts/check_size.py``).
* The cases in ``tests/cases`` are written again from the model in CI and must
  equal the committed ones.
* Each faulty copy of 9.3 must fail first on its own check, and the same run
  must pass on its revision's RTL (``make faults``).
* The ID check of 9.1 runs on the 32-lane build with ``+lanes=16`` and must end
  in BENCH FAIL on the lanes field (``make tb-id-selftest``).
* A test of the four SRAM models overwrites a word with fewer ones, and checks
  the register file's write mask and its read during a write.
* A floorplan check holds the placed design to the outline, utilization,
  keep-outs, pin edges, macro orientations, scan chains, routing layers and the
  M7 reservation. It also maps the tracks, blockages and north pins into the
  tile mirrored about its east edge, and requires its M7 tracks on the chip
  grid of the tile's own tracks, every reserved track usable by a chip wire in
  both orientations, and an M5 wire on that grid inside each north pin in both
  (8.6). Its self-test must see each part fail on the inputs in
  ``tests/cases/floorplan``, the old 0.016 um offset among them.
* The SLVT share of the routed layout and the skew and insertion delay of
  8.9 at every register and macro clock pin are read from the final database
  (``make check-final``). Its self-test must see each of these checks fail on
  the inputs in ``tests/cases/check_final``.
* The hand-off views of each revision are all built, the abstract obstructs
  none of the reserved M7 tracks, and on the chip grid the abstract's M7
  obstructions leave at least as many tracks free as are reserved, in the
  bands and in all, in the tile and in its mirror about the east edge (``make
  check-handoff``). Its self-test must fail on a blocked abstract and on one
  that reaches 4 nm into the mirrored bands, and pass a good one, in
  ``tests/cases/check_handoff``.
* Each late change is proved equal to its patched RTL by the equivalence
  checker (``make eco-equiv``), besides the sign-off command's own equivalence
  checks. Eco3 and eco4 are laid out afresh, so their die and pins are
  compared with the base's final layout (``make check-pins``), eco4's port
  list with eco3's, and their floorplans held to the base's targets.
* Each late change's patches apply to the frozen sources, its model writes its
  cases again, and its testbench passes (``make ci-eco``).
* The scan shift simulation and ``check_final`` also run on each late
  change's netlist and layout, and the four-state reset check on its RTL.
* The four-state reset check also runs on the final netlist of every
  configuration, with the kit's cell models made zero-delay, the macro and
  clock gate models, and no register's start value known (``make
  xcheck-netlist``). Its self-test feeds the register of ``query_ready`` its
  own output in a copy of the base's netlist and must see the check fail
  (``make xcheck-netlist-selftest``).
* The derivative of 10 runs the same checks on its own netlist and layout,
  with the floorplan check held to its 52% (``check_floorplan.py --targets
  compact``). Its final netlist is proved equal to eco3's patched RTL, and its
  port list is shown equal to eco3's (``make check-ports``, whose self-test
  must fail on a missing, extra, narrowed or turned port in
  ``tests/cases/ports``).
* The speed grade of 11 runs the same checks on its own netlist and layout,
  with the floorplan check held to the base's targets (``check_floorplan.py
  --targets fast``). Its final netlist is proved equal to its own patched RTL
  and its synthesized netlist to eco3's patched RTL (``make REVISION=fast
  rtl-equiv``), and its port list is shown equal to eco3's. Its die and pins
  are compared with the base's final layout, the supply pins by layer only
  (``make REVISION=fast check-pins``), and the comparison's self-test must
  fail on a moved, missing or extra pin and on a changed layer, shape, status,
  orientation or die in ``tests/cases/ports``. The drop is run at every
  alignment of the bump grid (``make REVISION=fast bump-sweep``).
* The low-power revision of 12 runs the speed grade's checks at the base's
  targets (``check_floorplan.py --targets low_power``), with its die, pins and
  supply pins compared with the base's final layout. Its RTL is proved equal
  to eco3's outside the memory wrappers (``make REVISION=low_power
  rtl-equiv``), and the proof must fail on a changed enable outside them. The
  memory gate testbench holds each kind of gated wrapper to its ungated macro,
  from 500 cycles of scan shift with the enables driven by a model chain
  onwards (``make mem-gate-test-selftest``, twelve mutants, two of which only
  the shift phase catches, and ``mem-gate-test-four-state``). A four-state
  reset check of the revision's RTL holds the 29 macro gate enables unknown
  until the core reset acts, and then no control output and no gated macro
  clock may be unknown (``make xcheck-low-power``). Its self-test must see it
  fail first on its own check on two faulty copies. ``make power-breakdown`` gives the power by
  kind, unit and macro with the access duties, and its self-test must fail on
  seven bad inputs in ``tests/cases/power_breakdown``.

9.5 Sign-off
------------

The level ``vse_tile`` is signed off by ``signoff/vse_tile.toml``, which
includes the locked ``signoff/vse_tile.limits.toml``. The design is signed off
when one rebuild from a clean checkout gives SIGNOFF PASS for the base and for
every shipped late change, and the checks of 9.4 pass. Until then each miss
stands in ``signoff/pending`` with its figure.

Four late changes patch the RTL in turn. The first changes the pass count of
4.4 so that passing entries already visited no longer count. The second adds
a sticky fallback flag for each slot, set when a query ran as a brute scan.
The third gives the ID register version 3, and the fourth adds a flag in
ERROR for each read stream and the ID version 4. Eco3 and eco4 are laid out
afresh and signed off by ``signoff/vse_tile_eco3.toml`` and
``signoff/vse_tile_eco4.toml`` with the base's limits. The configurations of
eco1 and eco2 serve the sign-off command's design and bench checks of their
RTL in CI.

The derivative of 10 is signed off by ``signoff/vse_tile_compact.toml``,
which includes the locked ``signoff/vse_tile_compact.limits.toml`` (the
limits of the tile with its own outline goal) and its own feed points.

The speed grade of 11 is signed off by ``signoff/vse_tile_fast.toml``, which
includes the locked ``signoff/vse_tile_fast.limits.toml`` (the limits of the
tile with ``clk`` at 0.833 ns, the macros' power at 1.2 times, the goal of
0.285 distances per ns and the base's die) and its own feed points.

The low-power revision of 12 is signed off by
``signoff/vse_tile_low_power.toml``, which includes the locked
``signoff/vse_tile_low_power.limits.toml`` (the limits of the tile with the
goal of at most 100 mW at the workload and the base's die) and the base's
feed points. ``make signoff`` runs the base, eco3, eco4, the derivative, the
speed grade and the low-power revision, in that order.

CI runs on each landing and aims at 20 minutes. It runs the lock, design,
bench, mutant and coverage checks of the sign-off command. It then runs the
flow through global placement, proves that netlist equal to the RTL, runs the
early sign-off checks on the placed design, and runs the checks of 9.4 that
need no routed layout, with the self-tests of the others. The late changes'
patches, cases, models and benches are checked as in 9.4 (``make ci-eco``).
The base's and eco3's runs also pass at a ``clk`` period of 0.833 ns (9.3),
and the ID self-test of 9.4 runs.
Eco3 and eco4 each run through global placement with the equivalence proof,
their placed pins against the base's power grid stage, the early sign-off
checks on the placed design and the floorplan and size checks (``make
ci-eco3-layout`` and ``ci-eco4-layout``). The derivative runs through global
placement with its equivalence proof, the early sign-off checks on its placed
design and its floorplan check (``make ci-compact``). The speed grade runs the same way with both of its
equivalence proofs, its placed pins against the base's power grid stage, its feed points and
its testbench at 0.833 ns (``make ci-fast``). The low-power revision runs the
same way with its proof against eco3's RTL and eco3's testbench at 1.0 ns
(``make ci-low-power``), and the memory gate testbench and the breakdown's
self-test run with the other unit testbenches. Every one of these checks runs
side by side with the others in one ``make -j 10``, each in its own folders:
the source copies of the revisions and the benches that more than one check
runs are prerequisites made once in that make, and each mutant of a unit
testbench is a target of its own. The speed grade's and the low-power
revision's flows start once the base's power grid stage is made, and the
bench checks run at a lower priority than the flows and early sign-off
runs, which form the longest chain. The four-state reset check of a final
netlist (9.4) needs a routed layout and runs in ``make signoff``, not in CI.

9.6 Mutants
-----------

The mutant check draws 30 mutants over all modules and 20 in control logic.
On the testbench of release 1.6 the base and eco3 keep two survivors, and
neither can be caught by a test written from this specification (R30). Eco4's
draw on its own RTL and bench keeps the same two, and catches the others (R33). The
table below gives them.

=========================================  ==============================================
Mutant                                     Reason it survives
=========================================  ==============================================
``u_walker.u_slot1.u_gate_flight`` enable  Equivalent. With the gate always open the
stuck at 1                                 free entry at the write pointer is rewritten
                                           each cycle, which matters only when all 20
                                           entries are in use. At most 16 vectors are
                                           outstanding and at most two more are between
                                           their last beat and their distance, so the
                                           count never passes 18.
``u_result.start`` stuck at 0 in the       Timing only. The skipped wait cycle returns
logic of ``u_result.waiting``              the same rank-0 entry, so the frame starts one
                                           cycle earlier with the same beats. This
                                           specification sets no latency for the first
                                           beat. The frame order of the link run compares
                                           which slot's frame comes first and not when,
                                           and the first-cycle checks after a reset look
                                           at ready and valid of the links, so neither
                                           sees the earlier start.
=========================================  ==============================================

The speed grade's draw from its own RTL (11) kept two more on the testbench
of release 1.5. The first held the equal term of key bit 1 at 0 in one of the
16 insert compares of ``u_beam1``, so that compare ignores ID bit 0 when the
distances tie and the ID bits above agree. Only twins, whose distances tie
and whose IDs differ in bit 0 alone, show it, and only when the higher ID is
in the beam first. The twin walks of walk_expand (9.3) catch it at every one
of the 16 compares at 0.833 and 1.0 ns (``beam_tie_compare``), and the draw
on the new bench catches it. Release 1.5 described this mutant as the whole
compare reduced to its top bit. That fault changes the frames of the old
cases too, and ``beam_key_top_bit`` shows the frame compare catching it.

The second, the bridge's ``~acknowledge_seen`` held at 1 in the logic of
``bridge_idle``, still survives the speed grade's draw. The register run
catches it at a ``clk`` period of 1.0 ns in the base, eco3 and the
derivative. At 0.833 ns the old acknowledge has left the synchronizer before
any request of the AHB slave can start. After a response the slave starts
its next request at least two ``hclk`` cycles after the old request falls.
After an ``hresetn`` of the minimum four cycles (*vse_tile Interface*, 8.4)
it starts at least six cycles after the reset, and the old request must fall
within four cycles for the mutant to act. A sweep of ``hresetn`` widths from
one to six ``hclk`` cycles, ten offsets and three phases caught the mutant
only with widths of two and three cycles at 1.0 ns, below the minimum, and
never at 0.833 ns. No top-level stimulus within the Interface reaches it at
0.833 ns. The bridge's unit testbench (``verif/bridge``, ``make
bridge-test-selftest``) starts requests in the first cycle that
``bridge_idle`` allows and catches it at both periods, with eight others.

The low-power revision's draw (12) keeps only ``u_result.start`` stuck at 0.
Its 30 mutants over all modules are caught, with one more proved equivalent.
Three of its mutants hold a macro gate's enable at 0, and the top-level
testbench catches each, since the macro then loses its accesses. A gate
enable held at 1 changes no function, and only the memory gate testbench
catches it, with its other mutants of the gates (9.4).

10 Compact Derivative
=====================

10.1 Function
-------------

``vse_tile_compact`` is a second implementation of the tile for denser tile
arrays. It carries exactly the function of eco3. It is built from eco3's
patched RTL with no RTL change of its own, synthesized afresh, scan
inserted, floorplanned, placed, clocked, routed, filled and written to GDS
like the base, with the spare cells of 8.8. Its ports, clocks, modes, pin
edges, layers and every target but the outline are the base's, and its ID
register reads eco3's value (4.6). Software cannot tell the two apart, which
is intended. Its testbench is eco3's patched bench, unchanged.

10.2 Outline
------------

The derivative's core is sized for 52% starting utilization, counted as in
8.1 from the frozen netlist's 25,050 um2 of cells and macros. At 1.6:1 that
gives a core of 277.63 x 173.52 um, which is snapped up to whole sites and
rows. The derivative's own synthesized netlist holds 38,182 cells of 5,496
um2, so its starting utilization is also 52.0%. The table below gives the
outline. The die area limit of the derivative is 50,200 um2, so one more row
(76 um2) would break it.

=========  ======================  ===========  =============================
Outline    Size (um)               Area (um2)   Against the base
=========  ======================  ===========  =============================
Core       277.668 x 173.610       48,206       11.6% smaller
Die        281.988 x 177.930       50,174       11.4% smaller
=========  ======================  ===========  =============================

The macros take 40.6% of the core, against 35.9% in the base, and 47.5% with
their halos.

10.3 Floorplan
--------------

The height sets the plan. The bitmaps (84.00 um) stand on the south edge and
the north row (46.80 um) on the north edge. Two macros stay two halos apart
(2.16 um), so the band left between them for a macro is 36.96 um high,
against 47.76 um in the base. That band holds a visited bank (33.60 um) but
not a candidate queue (42.00 um). The queues therefore stand where no north
macro caps the band, and the north row is arranged so that this place lies
next to the walker's other macros.

The north row is the base's mirrored. The list buffers stand in the
north-west corner in MY, each facing east with 7.56 um of hold-buffer room
(5.40 um and two halos) in front of it, and the query store stands in the
north-east corner in MX, facing west toward the lane row with its read data
at the north end. The candidate queues face each other across a 13.03 um
channel east of the list buffers, in the band, and reach into the free space
under the lane row. The walker's logic lies between its four macros and the
west-edge ports.

The slot 0 group of visited banks starts two halos east of the queues, and
the filter sits between the two groups at 205.0 um. Each group has four banks
in a row facing the filter, slot 0 in MY and slot 1 in R0, 15.92 um apart, so
that each pin edge has the 7.56 um room of the list buffers. Queues and banks
stand 11.88 um above the bitmaps (``SOUTH_GAP``), which leaves room for the
wires that run under them on M2 and M4. The three slot 1 banks under the
query store can only stand 3.48 um above the bitmaps. Global placement keeps
the band under the queues and the first five banks (x 83.75 to 229.81 um,
y 88.32 to 98.28 um) free of cells, as 7.1 does in the base.

The bitmaps stand in four facing pairs as in 7.1. The first global routes
with the channels of 8.2 at 18.25 um overflowed on M4 at the north mouth of a
channel, so the derivative's channels are 19.98 um, the widest that 8.2
allows on the site grid, with 16.0 um between pairs and at the west edge. The
east bitmap stands flush with the core's east edge, as in the base.

The table below gives every macro's lower-left corner in die coordinates.

=================================  ===========  ==================  ==========
Macro                              Orient       x (um)              y (um)
=================================  ===========  ==================  ==========
``u_walker.u_list_buffer1``        MY           2.160               127.440
``u_walker.u_list_buffer0``        MY           42.984              127.440
``u_walker.u_cand_queue0``         MY           83.754              99.360
``u_walker.u_cand_queue1``         R0           113.508             99.360
``u_filter.u_visited0_0`` to _3    MY           132.408 + 15.93 k   99.360
``u_filter.u_visited1_0``          R0           221.454             99.360
``u_filter.u_visited1_1`` to _3    R0           237.384 + 15.93 k   90.720
``u_intake.u_query_store``         MX           246.564             128.520
``u_scan.u_bitmap0``, 2, 4, 6      R180         18.144 + 69.42 k    3.240
``u_scan.u_bitmap1``, 3, 5, 7      MX           54.864 + 69.42 k    3.240
=================================  ===========  ==================  ==========

The lane row runs under the AXI read data between the list buffers and the
query store, 168 um wide. The 309 AXI pins stand on M5 at 0.576 um pitch from
62.0 to 239.4 um, with the read data in lane order from 87.9 to 234.8 um,
the address channel west of it and the response east of it. The other 320
ports stand on the west edge below the list buffers, 124 um of edge, in
groups at the minimum pitch of two M4 tracks (0.096 um), which needs
30.7 um.

The placer puts the scan unit's logic over the middle bitmap pairs and under
the slot 0 banks, and the beams between the western bitmap pairs. The
intake's write registers lie beside the query store.

10.4 Budgets
------------

M7 has 4,406 tracks across the die, of which 1,472 (33.4%) are reserved in 184
blockages as in 8.6. The M1 to M7 part of the power grid is that of 7.2 on
the new outline. The bump grid of 7.2 is centred on the die, with VSS offset by
half a pitch, and gives each rail 15 bumps over the derivative, against 18
over the base, for about the same power. The farthest point then lies 74 um
from a bump of each rail, against 68 um. The last VDD bump column lies 53 um
from the east edge, where the slot 1 banks stand.

The drop is estimated at the floorplan before routing, on a trial placement.
Each macro draws the power of 8.7 and the power that sign-off reads from its
view at the workload, which is 5.5 mW for a visited bank, 2.7 to 2.9 mW for
each other macro and 81.5 mW in all. The cells draw their own power at the
default activity. The table below gives the estimate for the base, for the
derivative with the base's M8 and M9 mesh, and for the derivative's own mesh,
with the sign-off figures of R12 and R19.

=====================================  ===========  ===========  ============
Layout                                 VDD          VSS          Sign-off VDD
=====================================  ===========  ===========  ============
Base, straps 1.6 um every 10.8 um      2.35%        1.70%        2.02%
Derivative, same mesh                  4.83%        2.39%        5.00%
Derivative, straps 2.0 um every 6 um   2.50%        1.53%        2.39%
=====================================  ===========  ===========  ============

With the base's mesh the drop at the eastern banks missed the 3% limit, so the
derivative's M8 and M9 straps are 2.0 um wide, the widest the kit allows, at
the 1.0 um spacing that the kit asks of wide metal, and each rail has a strap
every 6.0 um. The mesh then covers two thirds of M8 and M9.

The timing budgets of 8.3 to 8.5 and the cell and clock targets of 8.8 and 8.9
apply unchanged. The die is 18 um narrower and 11 um lower, so no port path
grows longer than in the base. Two internal paths do: the intake's writes into
the query store cross the die from the west-edge ports to the north-east
corner, and the filter at 205.0 um lies up to 190 um from the bitmap
channels. Both are flip-flop to macro or macro to flip-flop paths with 812
and 694 ps of budget (8.3).

11 Speed Grade
==============

11.1 Function
-------------

``vse_tile_fast`` is the tile at 1.2 GHz, for tile arrays that are binned up
without a new chip floorplan. It carries exactly the function of eco3, and its
ID register reads eco3's value (4.6). ``clk`` runs at 833 ps, while ``hclk``
stays at 2.5 ns and both clocks run at 10 ns in ``shift``. The outline, every
signal pin with its layer and shape, the abutment, the M7 reservation of 8.6
and the bump grid of 7.2 are the base's, so that a speed-grade tile can stand
in any place of the array. Only the M8 and M9 mesh differs (11.6).

Its RTL is eco3's patched RTL with a speed patch of its own, which make
applies to a copy. The patch restructures two logic cones and keeps every
register. The speed grade's synthesized netlist is proved equal to eco3's
RTL, and its placed and final netlists to its own RTL (9.4). The cycle
figures of *vse_tile Interface* and of 2.2 to 2.5 are therefore unchanged,
and eco3's testbench applies as it is, with ``clk`` at 833 ps and ``hclk`` at
2.5 ns (9.1). The grade needs 32 lanes, since 16 lanes would give half the
distance rate of 11.8.

11.2 Timing Budgets
-------------------

The corner, the uncertainty, the derates and the cell figures of 8.3 apply at
the shorter period. The table below gives what is left for logic and wire on
each kind of path, with the derate applied.

==========================  ===============  ===============
Path                        At 1000 ps       At 833 ps
==========================  ===============  ===============
Flip-flop to flip-flop      831              664
Macro to flip-flop          694              527
Flip-flop to macro          812              645
==========================  ===============  ===============

The port budgets keep their absolute delays outside the tile, because the
outside paths are wires and the router's own logic. The time inside the tile
then shrinks by the whole 167 ps, as the table below shows in the form of 8.4.
The scan ports are timed in ``func`` with the budget of the links beside
them, ``scan_in[15]`` and ``scan_out[15]`` with that of the AHB ports.

=====================  ========  =============  =============  ===================  ====================
Ports                  Clock     Outside (ps)   Inside (ps)    Input to D (ps)      Clock to pin (ps)
=====================  ========  =============  =============  ===================  ====================
``axi_*``              ``clk``   400            403            367                  300
``query_*``            ``clk``   550            253            217                  150
``result_*``           ``clk``   550            253            217                  150
``scan_*``, 0 to 14    ``clk``   550            253            217                  150
``ahb_*``              ``hclk``  1250           1220           1184                 1117
=====================  ========  =============  =============  ===================  ====================

These figures are an upper bound. The port delay counts from the mean leaf
arrival with the late derate, while a register captures at its own leaf with
the early derate, so about 0.10 of the 340 ps of insertion, 34 ps, is lost
without reconvergence credit. The minimum input delay of 0 also needs about
42 ps of hold delay at FF between a link pin and its register, which a hold
buffer gives at a cost of 110 to 130 ps at SS. A link input therefore has 55
to 65 ps for its port buffer and wire, and the link registers stand by the
west-edge pins with nothing but the port buffer ahead of their D pins.

A clock gate whose enable comes from a port loses more, because its clock
pin sits above the leaves in the tree and the gate's setup is about 85 ps. The
table below lists every gate with a port-fed enable and its slack in the
final layout (R25).

==============================  ================  ===================  ============
Clock gate                      Enable from       Clock pin, SS (ps)   Slack (ps)
==============================  ================  ===================  ============
``u_intake.u_gate_capture``     ``query_valid``   279                  +35.8
``u_axi.u_gate_rdata``          ``axi_rvalid``    202                  +82.8
``u_axi.u_gate_skid``           ``axi_arready``   239                  +115.4
``u_axi.u_gate_output``         ``axi_arready``   275                  +175.0
==============================  ================  ===================  ============

11.3 Paths
----------

Each group of failing endpoints was traced to its cause on the placed
database, with ideal clocks and wires estimated from the placement (R25).
Synthesized at 833 ps and placed with the base's floorplan and pins, eco3's RTL
read -39.2 ps at placement and +13.9 ps on the placement's global routes,
within the 42 ps (5%) that placement is allowed before the tree. The table
below lists the groups seen in that layout and in the trial layouts, and the
change made for each.

=========================================  ===================  ============================================
Group                                      Worst placed (ps)    Change
=========================================  ===================  ============================================
Beam compare into ``pending_below``        Chain of 16 AO and   Compare written as a tree of bit-pair
                                           OA gates             results, six levels deep (RTL)
Distance magnitude from ``beat_query``     -55.1                Both subtractions side by side, selected
                                                                by the sign, in place of negating the
                                                                difference after it (RTL)
Bitmap read data into ``lookup_terms``     -39.2                None. A 128:1 select after the macro, met
                                                                by repair and placement
Distance group sum from ``quad_sum``       -24.7                None. An adder tree, met by repair
``result_ready`` into the beat registers   -30.0                None. The port feeds the load enable of 60
                                                                registers, which repair buffers
Core reset into the AXI read registers     -95.9                None. Placement buffers the reset for slew
                                                                alone, and repair after the tree for timing
=========================================  ===================  ============================================

The placed groups move by tens of picoseconds from one placement to the next,
so each RTL change was judged on its own cone. In the routed layouts the
worst beam compare went from +57.3 to +70.4 ps and the worst magnitude from
+98.2 to +121.0 ps with fewer fast cells (R25). No register stage is added,
and no multicycle or false path is used.

The visited test and set of 2.2 keeps its 5 cycles. Its paths are the ID
register into the bank address (645 ps), the bank's read data through the
word and bit selects into ``stage3_visited`` (527 ps), the bitmap read data
into ``lookup_terms`` (527 ps), the write-mask decode (645 ps) and the term
decision (664 ps). None of them is among the 200 worst endpoints of the final
layout, which end at +53.3 ps at SS, and the
macro figures rest on typical-only views.

11.4 Floorplan
--------------

The macros stand where 7.1 places them. The base places its west-edge pins
by their connections, so the speed grade's own netlist would move them, and
its floorplan copies every pin from the base's floorplan instead. The
project's port check compares the die and every pin with the base's final
layout, names, directions, layers, shapes and places, with the supply pins
compared by layer only (9.4).

The band between the bitmaps and the visited banks, 7.8 um high between the
halos, carries the scan unit's read data east and west on M4. In a trial
layout the placer packed it with a quarter more cells than in the base, and
the first global route overflowed at the south-east corner of a slot 0 bank.
Global placement keeps the band free of cells, as in every configuration
(7.1).

Placement buffers some ports itself, and repair after the tree took such a
buffer out on ``query_valid``, which left the port wired to logic. The port
nets whose one load is a buffer are held before the tree stage.

11.5 Clock Trees
----------------

The targets of 8.9 apply: at most 30 ps of skew by the measure of
``make check-final`` and at most 400 ps of insertion. The skew window is 3.6%
of the period, against 3.0% at 1.0 ns.

The derate of 8.3 also costs time on the clock paths below the common point
of launch and capture. With a late derate of 1.05 on the launch clock and an
early derate of 0.95 on the capture clock, a path whose two clock paths part
*U* ps above the leaves loses 0.10 *U*, less the reconvergence credit of the
common part, which the timing report applies. In the final layout the clock
reaches the registers 323 to 353 ps from the pin at SS, through up to nine
stages with the clock gates. A path inside one leaf group shares all but the
last 30 to 40 ps and loses 3 to 4 ps. Paths whose clocks part at the second
buffer level, about 150 ps below the pin, lose about 21 ps, or 2.5% of the
period. Those that part at the root buffer, 35 ps below the pin, lose about
32 ps. Every 10 ps of insertion that the tree saves below its common trunk
gives back 1 ps on such paths, so the tree is built no deeper than the base's.

The balance stage of 8.9 aims inside the target less a margin. The base's
3 ps margin refused drivers that would have put two early leaf groups 27.5
and 28.0 ps before the latest leaf with hold at its repair margin, so the
speed grade's margin is 1 ps. The balance's own estimate read within 0.2 ps of
the final extraction. The final tree has 29.5 ps of skew at SS by the measure
of ``make check-final``, and the sign-off command's ``clock_skew_ns`` reads
25.8 ps.

11.6 Power Grid
---------------

The macros draw 1.2 times the power of 8.7 at full load, 3.6 mW for each
bitmap and 2.4 mW for each other macro, and the cells and the SRAM views'
own power also scale with the access rate. With the base's mesh the
sign-off drop read 2.43% at the centred bumps, and the base's worst bump
offset (2.56% on VSS at the visited banks, R22) would read about 3.1%.

The M8 and M9 straps are therefore made denser over the visited banks, which
hold the densest load of 8.7. The dense straps are the derivative's, 2.0 um
wide every 6.0 um for each rail at the wide-metal spacing (10.4). The grid
builder draws a strap pattern across the whole core, so the dense M8 rows run
the full width over y 90.8 to 135.8 um and the dense M9 columns the full
height over x 69.2 to 228.2 um. Elsewhere the base's mesh stays, restarted
after the dense part. M8 then covers 36.7% of the die against 27.9%, and M9
47.8% against 28.7%. The M7 to M8 vias grow from 1,088 to 1,312, all inside
the unchanged M7 straps, so no M7 track is lost. The feed points are the
speed grade's own, by the rule of 7.2. The drop is judged at the sign-off
command's feed points and at every alignment of the bump grid (9.4).

11.7 Thresholds and Hold
------------------------

SLVT cells stay at most 35% of the cell count (8.8). The faster cells that
setup repair places also shorten the fast corner's early paths, and an SLVT
launching flip-flop undercuts the 45 ps clock to output that 8.5 counts on.
Hold is therefore repaired with the margin of 8.5 after the tree and on global
routes, and checked on the final layout at both corners in ``func`` and
``shift``.

11.8 Results
------------

The table below gives the speed grade's sign-off figures of R37 beside the
targets.

=================================  ==============  ==============
Figure                             Target          vse_tile_fast
=================================  ==============  ==============
Setup slack, SS                    0               +19.0 ps
Hold slack, FF                     0               +8.3 ps
Skew, ``make check-final``, SS     30 ps           27.1 ps
Insertion, latest leaf, SS         400 ps          378.6 ps
SLVT share                         35%             4.9%
Drop, centred bumps                3%              1.68%
Power at the workload              recorded        169.4 mW
``stream_efficiency``              1.05            1.003
``stream_distances_per_ns``        0.285           0.299
Die area                           56,613 um2      56,613 um2
=================================  ==============  ==============

12 Low-Power Revision
=====================

12.1 Function
-------------

``vse_tile_low_power`` is the tile at 1.0 GHz with the power at the workload
brought down to at most 100 mW at TT, both macro figures of the sign-off
command included. It carries exactly the function of eco3, and its ID
register reads eco3's value (4.6). The clocks, the modes, the port budgets,
the outline, every signal pin with its layer and shape, the abutment, the M7
reservation of 8.6, the power mesh and the bump grid of 7.2 are the base's,
so that a low-power tile can stand in any place of the array.

Its RTL is eco3's patched RTL with a power patch of its own, which make
applies to a copy. The patch changes only the four memory wrappers and keeps
every register. Eco3's RTL and the revision's are proved equal outside the
wrappers, the wrappers are held to the ungated macro by their own testbench,
and the revision's placed and final netlists are proved equal to its own RTL
(12.9). The cycle figures of *vse_tile Interface* and of 2.2 to 2.5 are
therefore unchanged, and eco3's testbench applies as it is.

12.2 Power at the Workload
--------------------------

The power was broken down on the base's final layout, from the sign-off
command's own power check at the workload (R27). The SRAM views draw 81.5 mW
of the 91.4 mW that Liberty gives, and 78.0 mW of it is internal power on
their clock pins. The kit's views charge about 1.35 pJ on each rising and
each falling clock edge, enabled or not, so each clock pin costs 2.69 mW at
1.0 GHz whatever the macro does. The register file has two clock pins. The
table below gives the breakdown by kind. The 50.0 mW of the specification's
macro power at full load (8.7) is added by the command to every macro and
does not depend on the design.

=========================================  ===========  ============
Part                                       Count        Power (mW)
=========================================  ===========  ============
``fakeregfile_128x64`` views               8            44.07
``fakeram_256x128`` views                  8            23.12
``fakeram7_64x256`` views                  3            8.69
``fakeram_256x64`` views                   2            5.64
Registers                                  8,764        4.09
Combinational logic                                     3.17
Clock tree buffers                                      2.52
Clock gates                                29           0.07
Macro power at full load (8.7)             21           50.00
Total                                                   141.37
=========================================  ===========  ============

Each macro acts only in cycles with its enable high. The table below gives
the share of the workload's 8,224 ns with each enable high, from the same
check's activity, and so the share of cycles in which the macro's clock edge
does anything.

==================================  ==============  ==============
Macros                              Enable          Share high
==================================  ==============  ==============
Bitmaps, each of 8                  ``ce``          53.4%
Query store                         ``ce``          38.4%
List buffers 0, 1                   ``ce``          1.3%, 0.7%
Candidate queues 0, 1               ``ce``          6.3%, 15.6%
Visited banks, sum of 8             ``read_en``     13.0%
Visited banks, sum of 8             ``write_en``    62.8%
==================================  ==============  ==============

The bitmaps are read together, one word each, on every cycle of a brute or
filtered scan. The visited banks are written far more often than they are
read because a slot's clear writes every word of its four banks (2.3).

12.3 Macro Clock Gates
----------------------

Each memory wrapper gates its macro's clock with an ICG cell whose enable is
the macro's own enable, ``ce`` for the single-port SRAMs. The register file
has a gate on each port's clock, the read clock enabled by ``read_en`` and
the write clock by ``write_en``, so a read and a write of one bank in one
cycle each keep their edge. The SRAM models of 3 do nothing and hold their
read data while the enable is low, so an edge that the gate removes is one
that did nothing, and no cycle of the function changes. There are 29 gates,
one for each macro clock pin.

A macro is no scan element, so each gate's test enable is tied low. In
``shift`` a macro sees an edge exactly when its enable is high, which is the
only kind of edge that acted in eco3. Through each reset the enables are
those of eco3, decoded from registers that the reset clears (5.2), so a
macro is clocked in reset only where eco3's macro would have acted.

The view power of a gated macro is its leakage, its pin switching, and the
clock pin's 2.69 mW times the share of 12.2. The table below gives the
estimate for each kind of macro. The whole estimate for the revision is then
about 79 mW, of which 50.0 mW is the fixed macro power.

===========================  ===============  ===============
Macros                       Base (mW)        Gated (mW)
===========================  ===============  ===============
Visited banks                44.07            3.1
Bitmaps                      23.12            13.1
64 x 256 SRAMs               8.69             1.7
Candidate queues             5.64             0.9
===========================  ===============  ===============

Other recoveries were weighed against the breakdown. The standard cells draw
9.8 mW in all, the 256-bit query read fanned out to the 32 lanes and the
operand registers among them, so no change there can give more than a few
mW. None is made, because the gates alone meet the goal by about 20 mW and
every other change would add a proof and a risk to eco3's function.

12.4 Gate Placement and Enable Timing
-------------------------------------

Each gate is placed beside its macro's clock pin, so the gated net is a few
um long. A macro clock pin loads its gate with 25 fF. Into that load the RTL's
``ICGx1`` gives about 190 ps and a 360 ps slew at SS, over the kit's slew
limit, and in a trial tree the gated pins came 10 to 25 ps after the
registers that launch into them. Before the tree stage the 29 gates therefore
take the widest gate cell, ``ICGx8DC``, which gives about 50 ps and a 53 ps
slew at SS into the pin. The cell has the same function and pins, so the
netlists stay equal to the RTL.

The enable reaches the gate's ``ENA`` pin over the same wire that reaches the
macro's enable pin, and it must meet the gate's setup rather than the
macro's. The gate's setup is 57 to 85 ps at SS against 50 ps at the macro
pin. The gate's clock pin sits one gate delay above the macro clock pin,
which the tree balances to the register leaves (8.9). An enable path
therefore loses about 65 ps against the base.

In the base's final layout the macro enable pins have at least 276 ps of
setup slack at SS. The visited banks' enables, which come out of the 5-cycle
test-and-set loop of 2.2, have at least 435 ps. Their read enable is decoded
from the lookup stage's ID and stall, and their write enable from stage 3
and the slot's clear state. No enable comes from a port. The loop keeps its
5 cycles and the next ID a cycle later, since no register is added.

12.5 Clock Trees
----------------

The gates add one level to the tree above each macro clock pin. The tree
builder takes each gate's output net as a clock net of its own and balances
the gated pin, through the gate's delay, against the register leaves. The
targets of 8.9 apply: at most 30 ps of skew by the measure of ``make
check-final``, which takes in the 29 macro clock pins, and at most 400 ps of
insertion at SS. The tree stage's check of the macro clock pins against their
launching registers (8.9) applies as in the base. The sign-off command's
``clock_skew_ns`` leaves the macro pins out (8.9).

12.6 Hold
---------

The macro inputs keep their hold need of 8.5, because the macro clock pins
stay balanced to the leaves that launch into them. An enable reaches a gate
whose clock arrives about 35 ps before the macro's and the launching
register's, so hold at the gate's ``ENA`` pin gains that much against the
macro's own enable pin. Hold is repaired with the margin of 8.5 and checked
on the final layout at both corners in ``func`` and ``shift``.

12.7 Power Grid and Drop
------------------------

The base's mesh and feed points serve, since the gated macros draw less at
the workload and the drop is judged at the workload's power. The drop is
judged at the sign-off command's feed points and at every alignment of the
bump grid (9.4). The chip's grid must still take the full-load figure of
*vse_tile Integration Notes*, because a query mix can keep every macro busy.

12.8 Four-State Reset
---------------------

An ICG's latch holds an unknown enable until the clock's first low phase
with a known one. The enables are decoded from registers that the resets
clear, so each gate's latch is known from the first low phase after reset,
and a macro's output is unknown only where eco3's was. The four-state reset
check of 9.4 runs on the revision's RTL.

12.9 Verification
-----------------

The checks below apply to the revision beside those of 9.4 and 9.5.

==========================================  ==================================================
Check                                       What it holds
==========================================  ==================================================
``make rtl-equiv``                          Eco3's RTL equals the revision's outside the four
                                            wrappers, both with the wrappers as black boxes
``make mem-gate-test-selftest``             Each kind of gated wrapper equals its ungated
                                            macro over random accesses, read data and memory
                                            compared every cycle, one macro clock edge per
                                            access and none otherwise, and each mutant of a
                                            gate enable fails
``make low-power-bench``                    Eco3's testbench on the revision's RTL at 1.0 ns
Sign-off ``equiv``, stage equivalence       The placed and final netlists equal the
                                            revision's RTL
``make xcheck``                             No control output unknown after reset
==========================================  ==================================================

12.10 Results
-------------

The table below gives the revision's sign-off figures of R37 beside eco3's,
whose function it carries, and the targets.

=================================  ==============  ==============  ==================
Figure                             Target          eco3            vse_tile_low_power
=================================  ==============  ==============  ==================
Power at the workload, TT          100 mW          141.47 mW       81.95 mW
Setup slack, SS                    0               +117.0 ps       +105.9 ps
Hold slack, FF                     0               +8.1 ps         +8.3 ps
Skew, ``make check-final``, SS     30 ps           26.7 ps         25.8 ps
Insertion, latest leaf, SS         400 ps          379.3 ps        378.0 ps
``clock_skew_ns``                  recorded        25.5 ps         24.7 ps
SLVT share                         35%             4.2%            4.7%
Drop, centred bumps, VDD           3%              2.02%           0.86%
Drop, centred bumps, VSS           3%              1.58%           1.12%
Drop, worst bump offset            3%              2.56% (base)    1.32%
``stream_efficiency``              1.05            1.003           1.003
Die area                           56,613 um2      56,613 um2      56,613 um2
=================================  ==============  ==============  ==================

In R28 the SRAM views drew 22.1 mW at the workload against 81.5 mW for eco3,
and the standard cells 9.6 mW. The 29 gates have ``ENA`` setup slack of at least
191.5 ps at SS, the least at the second list buffer, and at least 343.4 ps at
the visited banks. Their hold slack at FF is at least 79.2 ps. Each gate's
clock pin arrives 29 to 38 ps before its macro pin at SS, and the tree
stage put every macro pin within -4.2 to +10.8 ps of its launching registers.
The workload of eco3's testbench runs 9,784 ns, against 8,224 ns for the
base's, and enables the bitmaps in 65.0% of its cycles against 53.4%. That
accounts for most of the 2.8 mW between the estimate of 12.3, made from the
base's duties, and the result. The estimate from eco3's own duties was
22.2 mW for the views (R28).
