.. ============================================================================
.. design_review.rst
.. Review findings of vse_tile and their resolution
.. ============================================================================

=========================
vse_tile Design Review
=========================

1 Findings
==========

The design of ``vse_tile`` was reviewed three times, each time from the plan
and the requirements alone. The first review raised DR-1 to DR-15, and the
second R2-1 to R2-5. The third was of the compact derivative's plan (Spec 10)
before its layout, and raised R3-1 to R3-14. The fourth was of the speed
grade's plan (Spec 11) and its first trial layouts, with figures worked from
their reports, and raised R4-1 to R4-11. The fifth was of the low-power
revision's plan (Spec 12) before its RTL, with figures worked from the base's
final layout, the kit's Liberty and small trial runs, and raised R5-1 to
R5-3. The sixth was of the top-level testbench, from this specification, the
Interface and the bench, before the cases of release 1.6 were written. It
showed each finding with a faulty copy of the RTL that passed all eleven runs
of the base, and raised R6-1 to R6-3. The seventh was of eco4's plan
(R32), by a reviewer with no part in it, from the Interface, the plan, the
edits of eco3 and eco4 and their netlists, looking first for terms of the
wrong cycle, reset and scan cases, races with ERROR.axi and spares not where
the plan puts them. It raised R7-1 to R7-4.
Section numbers in the table refer to *vse_tile Specification* (Spec) and
*vse_tile Interface* (Interface). Runs are the testbench runs of Spec 9.3, and
checks are those of the sign-off command or of Spec 9.4.

Each coverage entry says whether its run or check passes, fails or is not yet
run. The testbench runs and the model tests passed on commit 1342450, in the
simulator and in the sign-off command's bench check. Entries that rest on the
layout give the run of ``runs/`` that made them.

The table below lists every finding with its resolution.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - The entry node was never filtered or marked visited. A failing one was
       returned, a passing one came back through a neighbor's list as a
       duplicate, and a beam without it ended the walk at once.
     - high
     - The entry node is the first tested ID and its list the first
       expansion. It enters the beam, already expanded, only if it passes
       (Spec 4.4).
     - ``+test=walk_entry`` with the entry node failing and passing in a
       symmetric graph (passes)
   * - DR-2
     - The kit's SRAM models could not be used. The 64x256 had no working
       model, and the 256x128 and 256x64 models OR a write into the old word,
       so a reused queue word or a reloaded bitmap read wrong data.
     - high
     - The project models all four macro types with a plain overwrite
       (Spec 3).
     - SRAM model test ``make tb-models``, which fails on a model that ORs
       its writes, and ``+test=races`` reload with fewer ones (both pass)
   * - DR-3
     - A reset of one side broke the register bridge. ``hresetn`` tore the
       address and data of a request that the core still saw, and ``rst_n``
       answered ERROR for a write that took effect or let a stale acknowledge
       complete the next access.
     - high
     - The acknowledge carries an error bit, a raised request holds until its
       acknowledge falls, and the handshake is reset by ``por_n`` alone
       (Spec 2.6, 5.2).
     - ``+test=fabric_reset``, ``+test=core_reset`` with AHB accesses during
       and right after each reset, and a CTRL write answered ERROR while
       ``rst_n`` falls, which may not take effect (pass)
   * - DR-4
     - ``rst_n`` dropped a pending ``axi_arvalid`` before ``axi_arready``, and
       a burst accepted on the reset edge went uncounted, so its beats became
       a new vector.
     - high
     - The read address register and the burst tracking are reset by
       ``por_n`` alone, and after ``rst_n`` the port drains each outstanding
       burst before a new request (Spec 2.5, 5.2).
     - ``+test=core_reset`` with the address held off and accepted on the
       reset edge, AXI assertions, first query checked against the model
       (passes)
   * - DR-5
     - ``rst_n`` cut a result frame, and the receiver joined its beats to the
       next frame. Queries accepted before the reset vanished without notice.
     - medium
     - ``result_first`` and ``result_last`` frame the results and a receiver
       discards a cut frame. Lost queries are stated, and
       FABRIC_STATUS.core_reset records the reset (Interface 4, 8.2).
     - ``+test=core_reset`` with ``rst_n`` in mid-frame (passes)
   * - DR-6
     - Registers behind a closed clock gate never saw the synchronous reset,
       and the four-state simulation could not clear them.
     - medium
     - Each clock gate's enable includes its domain's reset, and each reset is
       held for at least four cycles of its clock (Spec 5.2, Interface 8.4).
     - Four-state reset simulation ``make xcheck``, which fails when
       ``query_ready`` loses its reset, and ``+test=core_reset`` in
       mid-traffic (both pass)
   * - DR-7
     - When the candidate queue filled, an ID already past the first stage
       was dropped, or a held decision stage broke the forwarding window and
       a node was inserted twice.
     - medium
     - The filter stalls only at its ID register, and each ring reports full
       early by the IDs in flight (Spec 2.2).
     - ``+test=queue_full`` with full rings and repeated IDs two apart
       (passes)
   * - DR-8
     - At 16 lanes two vectors were summed into one distance, and other lane
       counts divided neither 32 nor 128.
     - medium
     - ``LANES`` is 32 or 16, a vector is always four beats, and at 16 lanes
       a beat takes two cycles (Spec 2.1).
     - Whole run list on the ``LANES`` = 16 build, ``make tb-lanes16``
       (passes, stream efficiency 1.000)
   * - DR-9
     - One slot's 256-cycle count pass idled the other slot's brute scan,
       because the brute pass was paced by the vector fetches.
     - medium
     - The brute pass runs ahead into the vector ring, whose 192 entries hold
       768 cycles of work at 32 lanes (Spec 2.3).
     - ``+test=workload``, stream figures with a query start in the other
       slot inside the window. The first run missed the bound at 1.394
       because one slot's brute pass waited for the other's, and the fix gave
       1.003 (R03).
   * - DR-10
     - A graph walk is bound by memory latency, estimated at about 11 cycles
       per distance at 50 cycles of latency with both slots walking, and the
       stream figure measured brute scans only.
     - medium
     - The walk rate is recorded as its own figure at a stated latency of 50
       cycles (Spec 9.2). Two expansions per decision are not built (R2-5).
     - ``+test=workload``, ``walk_cycles`` 2908 and ``walk_distances`` 175,
       16.6 cycles per distance at 50 cycles of latency (R03)
   * - DR-11
     - Macro pins lie on M4 along a vertical edge, so the bitmap read pins
       could not face north, the channels carried about 530 pins with no
       width given, and the query store had to serve two sides.
     - medium
     - Bitmap pairs in MX and R180 face channels of 15 to 20 um derived from
       the pin count, the combine chain runs on M5 and M6 over the macros,
       and the query store faces the lane row (Spec 7.1, 8.2).
     - Floorplan check of orientations and channels (18.27 um), no gcell
       over capacity in the global route stage, sign-off ``routing`` (R10)
   * - DR-12
     - The visited banks packed in one corner put 16 mW on 2,250 um2, and a
       sheet model gave 3.0 to 5.1% static drop with point feeds on a 50 um
       bump grid.
     - high
     - The banks stand in two groups, bumps are modeled as pieces of M9 under
       their pads, straps are denser over the macros, and the drop is
       estimated before the outline is frozen (Spec 7.2, 8.7).
     - Power-grid analysis at the first floorplan (R05), sign-off ``ir``
       with 2.02% on VDD and 1.57% on VSS (R10)
   * - DR-13
     - M6 and M8 both run horizontally, so the grid needs M7 straps, which
       the M7 budget did not count.
     - medium
     - M7 straps lie only on unreserved tracks and are counted in the track
       split (Spec 8.6).
     - Floorplan check, 33.3% of 4,680 M7 tracks reserved and no strap on
       them, sign-off ``routing`` with no net above M7 (R10)
   * - DR-14
     - Each macro input has 50 ps of hold at the fast corner, which needs
       about two buffers on each of about 3,200 nets, and neither the cell
       estimate nor the clock plan allowed for them.
     - medium
     - Macro clock pins are balanced to the leaves that drive them, and 6,400
       hold buffers are in the cell budget (Spec 7.1, 8.5, 8.8).
     - Sign-off ``slack``, hold +8.0 ps at FF, with 2,122 delay cells and
       45,122 placed cells against the 50,000 of Spec 8.8 (R10)
   * - DR-15
     - The query store read address came from ``axi_rid`` at the pins, which
       put a macro 100 um away on a 400 ps port path.
     - medium
     - The read channel is registered at the edge before any use, and the
       vector word takes one more stage (Spec 2.4).
     - Sign-off ``slack`` and ``clocks``, every port path met at SS and the
       ``clk`` port registers within 17.1 ps of their mean (R10)
   * - R2-1
     - With asynchronous reset assertion the burst tracking could change
       state away from a clock edge, and so count a beat that the router had
       not seen taken.
     - high
     - Both edges of each reset pass through two-flop synchronizers, so
       assertion is synchronous too (Spec 5.2).
     - ``+test=core_reset`` with ``rst_n`` at each phase while beats are in
       flight (passes), early sign-off ``constrained``, which times every
       reset path (passes), sign-off ``crossings`` (not yet run on the
       final netlist)
   * - R2-2
     - After a core reset the tile accepted queries with its bases and
       thresholds cleared to 0, and returned wrong results.
     - medium
     - CTRL.enable gates the query intake and is cleared by the core reset
       (Spec 5.2, Interface 8.2).
     - ``+test=core_reset`` with a query sent before CTRL.enable is set
       (passes)
   * - R2-3
     - ``rst_n`` and ``hresetn`` asserted together formed the combined reset,
       which erased the burst tracking while bursts were still outstanding,
       so their late beats were taken as new data.
     - high
     - The combined reset is replaced by ``por_n``, which the chip asserts only
       with the router's reset (Spec 5.2, Interface 8.1).
     - ``+test=por`` with the resets overlapping while bursts are outstanding
       (passes)
   * - R2-4
     - The AHB slave accepted an access in the first cycle after ``hresetn``,
       before the release had reached its logic, and lost it.
     - medium
     - ``ahb_hreadyout`` stays low until the fabric reset has been released
       inside the tile (Spec 5.2, Interface 8.3).
     - ``+test=fabric_reset`` with an access in the first cycle after release
       (passes)
   * - R2-5
     - Taking two beam entries per decision could fill the candidate queue
       with two-hop candidates, so that new IDs found no room and the filter
       stalled with nothing left to drain the queue.
     - high
     - Not built. The walker takes one entry per decision, and the queue is
       split into a 64-entry list ring and a 192-entry vector ring, so vector
       fetches always drain (Spec 2.3).
     - ``+test=queue_full`` with full rings, ``+test=walk_expand`` two-hop
       expansion (both pass)
   * - R3-1
     - The derivative starts at 52% utilization, where the requirements ask
       46% of the tile, so a target would be relaxed.
     - high
     - No change. The derivative is a product of its own, whose outline goal
       (die area at most 50,200 um2) stands in its own locked limits. The
       base keeps 46%, and each layout is held to its own targets.
     - ``check_floorplan.py --targets compact`` (passes, R19), sign-off goal
       ``die_area_um2`` 50,174 um2 (passes, R19)
   * - R3-2
     - Four bitmap pairs with 16.00 um gaps take 277.680 um of a 277.668 um
       core, so the east bitmap sticks out of the core.
     - medium
     - No fault. The gap is what the core leaves, 15.996 um, snapped to the
       site grid, and the east bitmap ends 0.020 um inside the core, flush
       with its edge as in the base. Its halo outside the core keeps out
       nothing.
     - The floorplan stage's legality check and sign-off ``placement``
       (pass, R19)
   * - R3-3
     - The text puts the filter 2.16 um east of the queues and at 205.0 um,
       71.5 um apart, and does not say which banks stand under the query
       store.
     - medium
     - The slot 0 group starts 2.16 um east of the queues. Spec 10.3 now
       gives every macro's position and orientation in a table.
     - ``2_floorplan`` log, ``check_floorplan.py --targets compact`` halos
       (passes, R19)
   * - R3-4
     - Three of four bitmap channel mouths are capped by macros, channel 4
       by slot 1 banks 3.48 um above it, which leaves about 72 M4 tracks for
       its nets.
     - high
     - No change. The global route shows no overflow at any mouth, and its
       fullest gcells lie at channel 3, under banks 11.88 um above it. The
       plan that keeps every raised macro under the lane row needs 194 um of
       band against 166 um (R18).
     - Global route of R18 (0 gcells over), sign-off ``routing`` and
       ``drc`` (pass, R19)
   * - R3-5
     - Within a bank group three pin edges face a neighbour's back with no
       stated room, too little for 210 pins and their hold buffers.
     - high
     - The plan has 7.56 um (5.40 um and two halos) in front of every bank's
       pin edge, as in the base, and Spec 10.3 now says so.
     - Sign-off ``routing``, ``drc`` and ``slack`` with fast hold (pass, R19)
   * - R3-6
     - The hold room of the west list buffer's pin edge lies enclosed between
       the two list buffers, with 367 tracks for 520 nets.
     - high
     - No change. The room is open to the band at its south end, and its nets
       also leave on M6 over the east list buffer, as in the base, whose list
       buffers stand the same way.
     - Global route of R18 (0 gcells over), sign-off ``routing`` and ``drc``
       (pass, R19)
   * - R3-7
     - The drop estimate of 1.58% left out power that sign-off counts, and
       the derivative's 15 bumps for each rail leave corners far from a
       bump.
     - high
     - The estimate held the cells at the default activity but left out the
       SRAM views' own power (81.5 mW), and read 1.58% where sign-off read
       5.00% at the east banks (R19). It now adds that power and read 4.83%.
       The derivative's M8 and M9 straps are 2.0 um wide every 6.0 um, which
       reads 2.50%. Spec 8.7 gave the base 24 bumps a rail, where it has 18,
       and is corrected.
     - Sign-off ``ir`` (fails with the base's mesh, passes with the
       derivative's, R19)
   * - R3-8
     - The filter at 205 um lies up to 190 um from the bitmap channels, about
       65 ps more than a centred filter.
     - medium
     - No change. The paths keep 694 and 812 ps of budget, and the plan with
       a centred filter (F3f of R18) placed with twice the congestion and
       overflowed at a bank corner.
     - Sign-off ``slack`` at SS (passes, R19)
   * - R3-9
     - About 640 long nets cross the lane row on M4 and M6, and the intake's
       writes are called port paths.
     - medium
     - The writes are internal flip-flop to macro paths, and Spec 10.4 now
       says so. The lane row showed no overflow.
     - Global route of R18 (0 gcells over), sign-off ``slack`` (passes, R19)
   * - R3-10
     - 256 read-data pins at 0.576 um span 146.9 um, not the 168.2 um given.
     - low
     - The 168.2 um is the gap over which the read data is centred. Spec 10.3
       now gives the span of each group of AXI pins.
     - ``check_floorplan.py --targets compact`` pins (passes, R19)
   * - R3-11
     - The band of 36.96 um cannot be rebuilt from the macro heights with one
       halo at each edge.
     - low
     - The band is the height left for a macro, two halos from each of its
       neighbours. Spec 10.3 says so and gives every macro's y.
     - ``2_floorplan`` log (band 36.96 um)
   * - R3-12
     - The die of 50,174 um2 leaves 26 um2 under the limit, less than a row.
     - low
     - The outline is fixed by ``CORE_SIZE`` in the derivative's settings,
       which the floorplan check reads.
     - Sign-off goal ``die_area_um2`` (passes, R19),
       ``check_floorplan.py --targets compact`` settings (passes)
   * - R3-13
     - The plan gives no place for the scan unit's 5,000 cells.
     - low
     - The placer puts them over the middle bitmap pairs and under the slot 0
       banks, and Spec 10.3 now says so.
     - Placement picture and unit positions of R18
   * - R3-14
     - Software cannot tell the derivative from eco3, so a fault of one layout
       cannot be told apart.
     - low
     - No change. The derivative carries eco3's function by requirement, so
       it reads eco3's ID (Interface 1).
     - Sign-off ``bench`` on eco3's RTL with ``+test=id_version`` and
       ``gatesim`` on the derivative's netlist (pass, R19)
   * - R4-1
     - The link ports have less than the 217 ps of the budget table. The port
       delay counts from a late-derated mean arrival and the register captures
       at an early-derated leaf, about 34 ps, and the hold window at FF put
       hold buffers of 110 to 127 ps at SS on ``query_data``, which left 55 to
       65 ps for the port buffer and wire.
     - high
     - Spec 11.2 gives both losses. The link registers stand at the west pins
       with only the port buffer ahead of their D pins.
     - Sign-off ``slack`` in ``func`` at SS and FF (passes, R25): worst
       ``query_data`` path +39.7 ps, ``result_ready`` +24.9 ps, result
       outputs +30.7 ps in the flow's final timing
   * - R4-2
     - The capture gate's enable has about half the time the plan gave it.
       Its setup is 85 ps and its clock pin 116 ps ahead of the mean leaf, and
       three more gates of ``u_axi`` take their enable from ports.
     - high
     - Spec 11.2 lists the four gates with their clock pins and slacks. All
       meet without a cloned gate.
     - Flow's final timing on the four enable pins, +35.8 to +175.0 ps, and
       sign-off ``slack`` (passes, R25)
   * - R4-3
     - The plan's table of failing groups did not match the placed groups of
       the trials, and the bitmap read and group sum groups were missing.
     - medium
     - R25 records every placed list, and Spec 11.3 gives each group with its
       worst figure and whether the RTL changes.
     - ``make REVISION=fast paths`` on eco3's RTL and on the speed patch (R25)
   * - R4-4
     - The scan ports are timed in ``func`` with the link budget, which the
       plan left out, and one chain starts in the lane row.
     - medium
     - Spec 11.2 adds the scan ports to the budget table.
     - Sign-off ``slack`` in ``func`` (passes, R25), ``check_floorplan.py
       --targets fast`` scan (passes)
   * - R4-5
     - The ``result_ready`` path was already seven SLVT gates long, so repair
       had no faster flavor left for it.
     - medium
     - No RTL change. In the final layout the path has +24.9 ps at SS.
     - Flow's final timing and sign-off ``slack`` (passes, R25)
   * - R4-6
     - The visited test and set of Spec 2.2 has macro paths of 527 ps at the
       shorter period, and the bitmap read was the one group of the loop that
       went negative at placement.
     - medium
     - No register stage. Spec 11.3 lists the loop's paths. None is among the
       200 worst endpoints of the final layout.
     - Sign-off ``slack`` (passes, R25), ``+test=queue_full`` and
       ``+test=fallback +then=walk_visited`` at 0.833 ns (pass,
       ``make fast-bench``)
   * - R4-7
     - Hold at FF ended at 10.1 ps in both trials, the flow's repair margin,
       with 120 endpoints under 12 ps, most of them scan inputs, and SLVT
       launching flip-flops undercut the hold figures of Spec 8.5.
     - medium
     - Hold is repaired after the tree and on global routes and checked at
       both corners in both modes (Spec 11.7).
     - Sign-off ``slack`` hold in ``func`` and ``shift`` at FF, +6.0 ps
       (passes, R25)
   * - R4-8
     - The dense straps are not over the banks alone. The grid builder draws
       each pattern across the core, so dense M9 runs the whole height over a
       159 um wide band and dense M8 the whole width.
     - medium
     - Spec 11.6 describes the mesh as drawn, with its M8 and M9 shares and
       the M7 to M8 vias, which take no M7 track.
     - Sign-off ``ir`` at the centred bumps, 1.68% (passes, R25), and
       ``make REVISION=fast bump-sweep``
   * - R4-9
     - The skew came within 0.7 ps of the 30 ps target after the balance
       stage, and the sign-off command's own skew measure read over the
       target on the derivative.
     - medium
     - Spec 11.5 gives the balance margin and both measures.
     - ``make check-final`` 29.5 ps at SS (passes), sign-off
       ``clock_skew_ns`` 25.8 ps (R25)
   * - R4-10
     - The Integration Notes, the sign-off list of Spec 9.5 and CI had nothing
       for the speed grade.
     - low
     - Integration Notes 10 gives the grade's clocks, power, insertion, drop
       and views. Spec 9.5 and CI include it.
     - ``make ci-fast`` in CI, ``make check-handoff`` on its views
   * - R4-11
     - The goal of 0.285 distances per ns holds only with 32 lanes, and the
       memory model's latency of 50 cycles is 41.7 ns at the shorter period,
       so walk rates of the two grades cannot be compared.
     - low
     - Spec 11.1 says that the grade needs 32 lanes.
     - Sign-off goal ``stream_distances_per_ns`` 0.299 (passes, R25)
   * - R5-1
     - The wrapper's ``ICGx1`` drives a macro clock pin of 25 fF. At SS that
       gives 186 ps and a 357 ps slew, over the kit's 320 ps limit at all 29
       gated nets. Spliced into the base's tree in the pins' place, hold
       failed at 1,464 macro input pins at FF (worst -59.7 ps), a bitmap read
       path went to -22.5 ps and insertion rose to about 570 ps.
     - high
     - Before the tree stage the 29 macro clock gates take ``ICGx8DC``, about
       50 ps and a 53 ps slew into the pin at SS (Spec 12.4,
       ``flow/macro_gates.tcl``). A trial tree with ``ICGx1`` had put the
       gated pins 10 to 25 ps after their launching registers.
     - Tree stage's macro clock check, -4.2 to +10.8 ps (passes), ``make
       check-final`` at both corners (passes), sign-off ``electrical`` and
       ``slack`` (pass, R28)
   * - R5-2
     - The tree builder does not leave the gate as the pin's last driver: in
       a trial block it added a ``BUFx12`` below fixed gates, or moved and
       resized movable ones, and the macro pins came 18 ps after the
       registers. The plan's 70 ps loss on an enable path omits the gate's
       setup above the macro's 50 ps, about 96 ps in all.
     - medium
     - Spec 12.4 and 12.5 take the gate cell, the gate's height above the
       pin and the enable slack from the revision's own tree and final
       layout (Spec 12.10).
     - Tree stage's macro clock table and the final layout's gate arrivals,
       29 to 38 ps above the macro pins, and ``ENA`` slack at SS, at least
       191.5 ps (R28)
   * - R5-3
     - Spec 5.2 says every gate's enable holds its domain's reset and 5.3 that
       ``test_mode`` forces every gate's test enable, which the macro gates do
       not. Spec 12.3 credits the kit with the SRAM models, which are the
       project's (Spec 3).
     - low
     - Spec 5.2, 5.3 and 12.3 say so, with the reasons.
     - None needed, a document change
   * - R6-1
     - The frame order when both slots finish in the same cycle was never
       checked. The result monitor took a frame of any running tag, and the
       link run held ``result_ready`` low while both frames waited, which is
       no order case. A copy that sends slot 1's frame first passed.
     - high
     - The link run makes both slots finish in one cycle and requires slot
       0's frame first (Interface 7, Spec 9.3).
     - ``+test=link``, fails first on ``order_slot1_first`` at 0.833 and
       1.0 ns and on eco3 (passes, R30)
   * - R6-2
     - An ERROR.axi set in the cycle of its write-1-to-clear was never
       reached, since the registers run cleared with the memory idle. A copy
       in which the clear wins passed.
     - medium
     - The registers run steps an error beat across the clear's ``clk``
       cycle at each phase of 9.1, and fails if no clear met an error
       (Spec 9.3).
     - ``+test=registers``, fails first on ``error_axi_clear_wins`` at 0.833
       and 1.0 ns and on eco3 (passes, R30)
   * - R6-3
     - QUERY_COUNT never passed its low four bits, since no run sent more
       than 12 frames without a reset. A copy with a 4-bit counter passed.
     - medium
     - The link run sends 40 frames before QUERY_COUNT is read. Its bits 15
       to 6 are still compared only at 0, and the wrap is not reached.
     - ``+test=link``, fails first on ``count_four_bits`` at 0.833 and
       1.0 ns and on eco3 (passes, R30)
   * - R7-1
     - Interface 4 and 6.2 still gave the fallback flags of STATUS[4:3] and
       result bit 53 to eco2 and eco3 alone, where 1, 6.1 and 8 give them to
       eco4 too.
     - low
     - Interface 4 and 6.2 say eco2 to eco4.
     - ``+test=fallback`` on eco4 (passes, R33)
   * - R7-2
     - The stage added 17 cells, not the 13 of the plan: three buffers that
       the routed repair put on the 125 um nets of the streams, and a hold
       buffer at ``u_filter.any_q[1][4]``, eco3's worst hold endpoint at the
       fast corner, which read 9.98 ps after extraction against the 10 ps
       repair margin.
     - low
     - R33 lists all 17 and the endpoint's hold on eco3 and eco4.
     - ``make REVISION=eco4 eco-paths`` at 8cc1b5d with that endpoint, and the goals of
       the sign-off, 23 added with the renamed flops against 250 (R33)
   * - R7-3
     - The edit checked the error beat term ``_41553_`` against ``r_valid``
       and ``r_resp`` only. Its core reset input, the only term that clears
       the streams' flops, which have no reset, lies behind three repeaters,
       deeper than the fan-in search.
     - medium
     - The edit checks that input is a true copy of ``core_running``, as
       eco3's edit checks the ID select.
     - The edit's own guard, and the proof of the final netlist against
       eco4's RTL (``make REVISION=eco4 eco-equiv``, R33)
   * - R7-4
     - The plan left the AND4 of the ERROR select out of its count, and gave
       distances tighter than the DEF shows: 7 um from the flags to
       ``error_axi`` and 29 um from the streams' flops to the read port, and
       47 um from the read data gate of bit 1 to its register.
     - low
     - R32 gives the DEF's distances and counts the AND4.
     - None needed, a document change

The fifth review also worked a visited bank's read and write in one cycle
with forwarding, a reset in mid-query on ``rst_n`` and on ``por_n``, a gate
latch with an unknown enable in four states, the scan shift with the test
enables tied low, and the power estimate of Spec 12.3, which it recomputed
at 78.6 mW. It found no fault in these.

The sixth review also looked for checks that cannot fail and found none
beyond R6-1 to R6-3. Bit 53 of eco2 and eco3 is taken from the tile's beat
only where the specification leaves the outcome open, and is otherwise
compared with the flags that the testbench derives. It did not reach the no
wait state response of FABRIC_STATUS, nor STATUS and QUERY_COUNT writes that
race an update.

The seventh review also evaluated the flags' next state over all inputs and
the read data of ERROR and ID bits 0 to 3 over random inputs, against eco3's
netlist and the Interface, in and out of the core reset, and found no fault.
It did not look at an error beat in the cycle before or after ``rst_n``
changes, which no run reaches either (Release Notes, 2.1).
