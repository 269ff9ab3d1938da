.. ============================================================================
.. release_notes.rst
.. Releases and known limits of vse_tile
.. ============================================================================

=========================
vse_tile Release Notes
=========================

``vse_tile`` is the filtered vector search engine tile of a vector-database
search accelerator, implemented flat in ASAP7 at 1.0 GHz. It is released as a
set of configurations that are signed off together: the base, the late changes
eco3 and eco4, whose RTL takes eco1 and eco2 as steps, the compact derivative ``vse_tile_compact``, the speed grade
``vse_tile_fast`` and the low-power revision ``vse_tile_low_power``. The run
records named here are listed in *vse_tile Runs*.

1 Releases
==========

The releases are listed below with the configurations that each ships. Eco1
is shipped as a step in every release, and eco2 as a step from release 1.1.
Every release ships the hand-off views of all its configurations.

=======  =======  =============================================  ===========  ========
Release  Commit   Configurations shipped                         Release run  Time
=======  =======  =============================================  ===========  ========
1.0      0ea6b31  Base, eco2                                     R15          --
1.1      76e7c6a  Base, eco3                                     R17          5,957 s
1.2      e8a3e8d  Base, eco3, compact derivative                 R20          3,008 s
1.3      7d2d811  Base, eco3, compact derivative (as in 1.2)     R24          3,185 s
1.4      21f3422  Base, eco3, compact derivative, speed grade    R26          5,626 s
1.5      965b1bd  Base, eco3, compact, speed grade, low power    R29          6,616 s
1.6      167084c  Base, eco3, compact, speed grade, low power    R31          10,063 s
1.7      f5dcee4  Base, eco3, eco4, compact, speed grade, low     R34          15,762 s
                  power
=======  =======  =============================================  ===========  ========

From release 1.1 each release run was one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of the release commit. The release
runs R20, R24 and R26 gave the same figures in every configuration as the
sign-off runs of section 3. Their builds of the base, the late changes and the
derivative equal byte for byte those of clean clones of 76e7c6a (base to eco3)
and 4301fb4 (derivative).

1.1 Release 1.0
---------------

Release 1.0 is commit 0ea6b31. It ships the base revision and eco2, with eco1
as the step between them, and the hand-off views of all three.

The release runs used ``signoff run --release`` on each configuration through
``make signoff SIGNOFF_FLAGS=--release``, from clean clones (R15). The base
passed on commit cc2002d, and its figures were compared with those recorded
in R12. The same run stopped both late changes at their equivalence proofs,
because the make calls of each revision had synthesized the base RTL. Commit
0ea6b31 fixed the settings and leaves the build of the base unchanged, and
its final DEF and GDS from a clean clone are byte-identical to those of
cc2002d. On a clean clone of 0ea6b31, ``make signoff SIGNOFF_FLAGS=--release
REVISIONS="eco1 eco2"`` then gave SIGNOFF PASS with the release bars for both.
Their figures were compared with those recorded in R13 and R14, and every
project check passed.

1.2 Release 1.1
---------------

Release 1.1 is commit 76e7c6a. It ships the base revision and eco3, which
takes the place of eco2, with eco1 and eco2 as the steps between them and the
hand-off views of all four.

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all four
revisions on a clean clone of 76e7c6a (R17, 5,957 s). Every revision gave
SIGNOFF PASS with the release bars, with its figures compared with those
recorded (22, 23, 23 and 24 figures), and every project check passed. Its
figures equal those of R12, R13, R14 and R16. Release 1.2 rebuilt all four
revisions unchanged (R20).

1.3 Release 1.2
---------------

Release 1.2 is commit e8a3e8d. It adds the compact derivative
``vse_tile_compact`` (*vse_tile Specification*, section 10) and ships it with
the base and eco3, with eco1 and eco2 as the steps between base and eco3 and
the hand-off views of all five.

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all five
configurations on a clean clone of e8a3e8d with an empty ``HOME`` (R20,
3,008 s). Every configuration gave SIGNOFF PASS with the release bars, with
its figures compared with those recorded (22, 23, 23, 24 and 22 figures), and
every project check passed. The final DEF and GDS of the base and the three
late changes equal byte for byte those of a clean clone of 76e7c6a, release
1.1, built on the same machine. The final DEF, GDS and netlist of the
derivative equal those of 4301fb4, where R19 signed it off. CI passed on a
clean clone of e8a3e8d in 531 s.

1.4 Release 1.3
---------------

Release 1.3 is commit 7d2d811. It ships the layouts of release 1.2 unchanged
(the base, eco3 and the compact derivative) with the testbench that the
faster speed grade needs (R21). In this testbench ``hclk`` runs at its own
2.5 ns under any core period. Resets cut traffic, with reads while they are
held and an access on every port after the release. The ID is compared field
by field with the lanes and revision of the build. The whole lists of the
base and of eco3 pass at core periods of 0.833 and 1.0 ns. The drop at every
alignment of the bump grid is given in *vse_tile Integration Notes*,
section 5 (R22).

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all five
configurations on a clean clone of 7d2d811 with an empty ``HOME`` (R24,
3,185 s). Every configuration gave SIGNOFF PASS with the release bars, with
its figures compared with those recorded, and every project check passed.
The final DEF and GDS of all five equal those of R20 byte for byte. CI passed
on a clean clone of 7d2d811 in 545 s. The two commits that followed it,
93c4327 and 2c01105, changed only the README and ``runs/``.

1.5 Release 1.4
---------------

Release 1.4 is commit 21f3422. It adds the speed grade ``vse_tile_fast``
(*vse_tile Specification*, section 11), eco3's function with ``clk`` at
1.2 GHz on the outline and pins of the base. It ships the base, eco3, the
compact derivative and the speed grade, with eco1 and eco2 as the steps
between base and eco3 and the hand-off views of all six configurations.

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all six
configurations on a clean clone of 21f3422 with an empty ``HOME`` (R26,
5,626 s). Every configuration gave SIGNOFF PASS with the release bars, with
its figures compared with those recorded, and every project check passed,
the bump sweep of the speed grade among them. The final DEF and GDS of the
five configurations of release 1.3 equal those of R24 byte for byte, and the
figures of the speed grade equal those of R25. CI passed beside the release
run on a clean clone of 5b6559b in 1,121 s, and on a clean clone of c18b9a7
in 899 s. The commits after 21f3422, up to 373767d, add the unit testbench of
the bridge to CI and change the README, the documents and ``runs/``, but no
design, constraint or flow file.

1.6 Release 1.5
---------------

Release 1.5 is commit 965b1bd. It adds the low-power revision
``vse_tile_low_power`` (*vse_tile Specification*, section 12), eco3's
function at 1.0 GHz with the clock of each SRAM macro gated by its access
enables, on the outline, pins and mesh of the base. It ships the base, eco3,
the compact derivative, the speed grade and the low-power revision, with
eco1 and eco2 as the steps between base and eco3 and the hand-off views of
all seven configurations.

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all seven
configurations on a clean clone of 965b1bd with an empty ``HOME`` (R29,
6,616 s). Every configuration gave SIGNOFF PASS with the release bars, with
its figures compared with those recorded, and every project check passed,
the bump sweeps of the speed grade and the low-power revision among them.
The final DEF and GDS of the six configurations of release 1.4 equal those
of R26 byte for byte, and those of the low-power revision equal R28's. CI
passed on clean clones of 505f630 in 878 s and of 6f73d31 in 772 s, and the
commits from 505f630 on change documents only.

1.7 Release 1.6
---------------

Release 1.6 is commit 167084c. It ships the seven configurations of release
1.5 with the same layouts and closes known gaps of the testbench (*vse_tile
Specification*, sections 9.3 and 9.6, and R30). Every check added or changed
is seen failing first on a faulty copy of the RTL, the beam order of both
slots is held by cases that a wrong order changes, the speed grade's
surviving beam mutant is caught by twin walks, and the 16-lane and four-state
lists run on every configuration's RTL.

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all seven
configurations on a clean clone of 167084c with an empty ``HOME`` (R31,
10,063 s). Every configuration gave SIGNOFF PASS with the release bars,
with its figures compared with those recorded, and every project check
passed, the faulty copies among them. The final DEF, GDS and netlist of every
configuration equal R29's byte for byte. CI passed on a clean clone of
c16b4f8 in 1,450 s with the release run beside it, and the commits after
c16b4f8 change documents, records and the ``signoff`` target only.

1.8 Release 1.7
---------------

Release 1.7 is commit f5dcee4. It adds eco4, which gives ERROR a
write-1-to-clear flag for the bitmap load and for each slot's reads and the
ID version 4 (*vse_tile Interface*, 6.5), to the seven configurations of
release 1.6, whose layouts it keeps. Eco4 is a placed-cell change of 17 cells
on eco3's routed database, because the spare cells left after eco3 could not
hold it in any mapping tried (R32, 2.6). Its final netlist is proved equal to its patched RTL, and its
whole sign-off passed with every project check (R33).

Its release run was one ``make signoff SIGNOFF_FLAGS=--release`` of all eight
configurations on a clean clone of f5dcee4 with an empty ``HOME`` (R34,
15,762 s). Every configuration gave SIGNOFF PASS with the release bars, with
its figures compared with those recorded, and every project check passed,
the faulty copies among them. The final DEF, GDS and netlist of the seven
configurations of release 1.6 equal R31's byte for byte, and eco4's equal
R33's. CI passed on a clean clone of f5dcee4 in 2,237 s with the release run
beside it, and in 1,521 s alone on b78f595, over the 20 minutes that CI must
keep to.

The commits after f5dcee4 change documents, records and the CI targets, and
add one project check to ``make signoff``; the RTL, constraints, flow and
layouts are those of release 1.7 (R35). CI runs every check side by side in
one ``make -j 10``, the bench checks at a lower priority than the flows, and
passed on clean clones of fa957bf with an empty ``HOME`` in 638 s and
672 s. The four-state reset check now also runs on each
configuration's final netlist (``make xcheck-netlist``, *vse_tile
Specification*, 9.4) and passed on all eight, rebuilt from the committed
files equal to R34's byte for byte; its self-test fails the check on a copy
of the base's netlist whose ``query_ready`` register holds its own output.

1.9 After Release 1.7
---------------------

The commits after 8cc1b5d mend two faults that every configuration carried,
and each configuration is laid out afresh (R36, R37).

* The intake judged a header a cycle after its transfer, so a header
  transferred as CTRL.enable was cleared or a load was requested, or one that
  ended an open query while headers were refused, could complete its
  handshake and never be answered. The grant of the cycle that raised
  ``query_ready`` now travels with the beat, and a header that ends an open
  query is always taken (*vse_tile Interface*, 3). The intake run of the
  testbench fails on the old intake and passes on every configuration's RTL.
* The M7 tracks of a tile mirrored about its east edge lay 4 nm off the first
  tile's grid, so chip routes kept 7 of every 24 tracks over the east
  neighbour. The M5 and M7 tracks now start at the die width modulo half
  their pitch, and the floorplan and hand-off checks judge the tile and its
  mirror on one chip grid (*vse_tile Integration Notes*, 6).
* Eco3 and eco4 are laid out from their patched RTL on the base's outline and
  pins, like the speed grade and the low-power revision, and no longer as
  changes on a routed database. Their ECO stages run at 8cc1b5d.
* Global placement keeps the band under the banks free in every
  configuration, as the speed grade did, after the global routes of eco3 and
  the derivative overflowed there by one and three tracks.
* The bump sweep fails on a drop over the limit, which it listed before
  without failing.
* The balance stage after routing tries larger buffers for leaf groups of
  about 30 leaves that no smaller cell drives within the slew bound, and
  gives the group with the clock's latest leaf a faster buffer where the
  skew is still over the target less the margin (R38). The base's extracted
  skew of ``clk`` at SS fell from 32.3 to 28.1 ps. The derivative's layout
  changed with it, and the final DEFs of eco3, eco4, the speed grade and the
  low-power revision did not.

All six configurations were signed off again (R37), and the base and the
derivative once more on their layouts of 95ffb80 (R38, R39). Each gives
SIGNOFF PASS with every project check. Eco4 and the speed grade bound the
clock tree builder at 20 ps. The runs were made in the working copy. A
release run of 95ffb80 was stopped after the base's sign-off with the release
bars had passed, so no release was made of this state.

2 Known Limits
==============

The limits below are weaknesses that no target of *vse_tile Specification*
covers.

2.1 All Configurations
----------------------

The limits below apply to every configuration.

* The SRAM macros have typical-only timing views, so the figures on paths
  into them and the power of the macros are estimates.
* The ECO stages of eco1 to eco4 (``flow/eco.tcl`` with
  ``eco/eco1/edit.tcl`` to ``eco/eco4/edit.tcl``), the mask comparison and
  eco4's endpoint report run at commit 8cc1b5d, on the routed databases of
  release 1.7, and no longer run. The edits find their synthesis nets by name
  and stop with an error on the present base.
* In a tile mirrored about its south edge the west pins on M4 stand half a
  pitch, 24 nm, off the chip's M4 grid (*vse_tile Integration Notes*, 6).
* In an array that mixes the base and the derivative, no shift puts both the
  derivative's M5 and M7 grids on the base's (*vse_tile Integration Notes*,
  9).
* The first-cycle checks after each reset were seen failing on faulty copies
  that act only in the final step of each reset run, with all traffic cut.
* After ``por_n`` alone the first ID and STATUS reads can only be answered,
  since they cannot start before the core has left its reset, so the ERROR
  outcome is reached after ``rst_n`` only.
* The frame order of the link run infers the cycle in which both slots finish
  from two reference runs. Slot 1's frame there is built by the testbench from
  *vse_tile Interface*, 3 and 4, and not read from a model record.
* QUERY_COUNT is compared after at most 40 frames, so its bits 15 to 6 are
  compared only at 0 and its wrap is never reached.
* The ERROR.axi race of the registers run and the stepped reads of the
  core_reset run rest on accesses at one phase of ``hclk`` being performed the
  same number of ``clk`` cycles after their start (*vse_tile Interface*, 6.3).
* The faulty copies (``make faults``) are the project's own check, run in CI
  and by ``make signoff``, and are not entries of the sign-off command's own
  fault check.
* The drop at shifted bump grids was computed at steps of 12.5 um and not
  between them. A grid coarser than 50 um needs it computed again.
* The sign-off DRC deck runs on a sample of windows, 105 of the derivative's
  522.
* Hold at the fast corner in sign-off stands below the flow's 10 ps repair
  margin in every configuration: +3.8 ps on the base, +8.1 ps on eco3,
  +2.0 ps on eco4, +7.8 ps on the derivative and +8.3 ps on the speed grade
  and the low-power revision (R37, R38, R39).

2.2 Clock Skew of the Sign-off Command
--------------------------------------

The sign-off command reports a clock skew figure of its own,
``clock_skew_ns``, which no locked limit bounds. The table below gives it from
R37, the base's from R38 and the derivative's from R39, beside the measure
of *vse_tile Specification*, section 8.9.

=============================  ========  ========  ========  ===========  ==========
Measure                        Base      Eco3      Eco4      Speed grade  Derivative
=============================  ========  ========  ========  ===========  ==========
``clock_skew_ns``              26.7 ps   25.5 ps   23.5 ps   25.7 ps      26.1 ps
``check_final`` (Spec 8.9)     28.1 ps   26.7 ps   27.0 ps   27.1 ps      28.0 ps
=============================  ========  ========  ========  ===========  ==========

The command's figure is the spread of the arrival that its own timing gives
the register clock pins of ``clk`` at the slow corner, on its own extraction
and without the 29 macro clock pins. The measure of Spec 8.9 is read by
``check_final`` from the extraction of the flow. It takes the late arrival,
with the derates, at every register and macro clock pin. By both measures
every tree is inside the 30 ps target.

2.3 Compact Derivative
----------------------

The M8 and M9 straps of the derivative cover two thirds of both layers.
Straps dense over the slot 1 banks alone estimate 3.03% on VDD, just over the
limit. The setup that the derivative lost against the mesh of the base came
from a different placement and repair, and not from tracks that the mesh
takes (R23).

2.4 Speed Grade
---------------

The limits below apply to the speed grade alone.

* At 0.833 ns no top-level run catches the bridge's ``~acknowledge_seen``
  held at 1, which the register run catches at 1.0 ns, because no request of
  the AHB slave within *vse_tile Interface* starts early enough. The unit
  testbench of the bridge (``verif/bridge``) catches it at both periods
  (*vse_tile Specification*, section 9.6).
* The dense straps run across the whole core, M9 over a band 159 um wide and
  M8 over a band 45 um high, because the grid builder draws each pattern
  across the core (*vse_tile Specification*, section 11.6).
* The balance stage aims 1 ps inside the skew target, against 3 ps on the
  base (*vse_tile Specification*, section 11.5).
* The review of the plan (*vse_tile Design Review*, R4) was worked on the
  trial layouts of the speed patch, which were built before the review ended.
  The patch was committed after it.

2.5 Low-Power Revision
----------------------

The limits below apply to the low-power revision alone.

* The insertion delay, 378.0 ps at SS, is 22.8 ps later than the base's, so
  the chip's tree must balance tiles of this revision on their own figure.
* The RTL names ``ICGx1`` for the 29 macro clock gates, and a layout stage
  gives them ``ICGx8DC`` before the tree. A synthesized netlist alone
  therefore has the weaker gate, which cannot drive a macro clock pin within
  the kit's slew limit (*vse_tile Design Review*, R5-1).
* The memory wrappers are held to the ungated macros by a zero-delay unit
  testbench, not by a proof, because the macros' clock pins differ. Its shift
  phase drives the five enables from one model chain, so they are one bit
  stream a few places apart. The proof against eco3's RTL covers everything
  outside the wrappers.
* In the four-state reset check the unknown gate enables reach the gate
  latches and the macros' enable pins, and the macro models ignore an unknown
  enable, so the check rests on the gated clocks being known.
* In scan shift a macro is clocked whenever its enable is high, as in eco3,
  so the shifting chains can read and write the macros. Holding them off in
  shift would change eco3's behavior, and no check asks for it.
* The power saving rests on the SRAM views' clock-pin energy, from typical
  Liberty only, and on the duties of eco3's workload. The chip's budget at
  full load takes the standard cells at their workload figure.

2.6 Eco4
--------

The limits below apply to eco4 alone.

* The three flops that register each error beat's stream have no reset. The
  error term holds the core reset, so they are flushed in its first cycle,
  and the four-state reset check and the sign-off's gate-level runs from
  random starts pass.
* No run sends an error beat in the cycle before or after ``rst_n`` changes,
  and the ERROR monitor of the testbench leaves beats in the first 8 cycles
  after a core reset unjudged, although *vse_tile Interface*, 8.2 states
  that a stale beat then sets ERROR.axi and, in eco4, the flag of its ARID.
* A write to ERROR during the core reset is shown to clear nothing only as
  the absence of a late effect, because the core reset clears the flags
  itself.
* ARID 1, 6 and 7 are never issued, so the outcome of an error beat with
  those IDs (ERROR.axi alone) is not tested.
* Coverage of eco4 is 99.011% of lines and 97.222% of branches, just above
  the 99.0% and 97.2% goals. None of the unreached lines or branches is in
  the RTL of the change.

3 Sign-off of the Configurations
================================

3.1 Base and Late Changes
-------------------------

The base, eco3 and eco4 were each laid out from their RTL and signed off in
both modes of the sign-off command, one configuration at a time in the
working copy, with ``--record`` (R37, and the base again in R38), as listed
below.

=============  ===============================  ===============================================
Configuration  Sign-off configuration           Result
=============  ===============================  ===============================================
Base           ``signoff/vse_tile.toml``        SIGNOFF PASS and every project check
Eco3           ``signoff/vse_tile_eco3.toml``   SIGNOFF PASS and every project check
Eco4           ``signoff/vse_tile_eco4.toml``   SIGNOFF PASS and every project check
=============  ===============================  ===============================================

The project checks are the scan shift through all 16 chains, the four-state
reset check on the RTL and on the final netlist, ``check_final``, the
hand-off check, and for each late change the proof against its patched RTL,
its die and pins against the base's and its floorplan check, and the bump
sweep of each, which for eco3 and eco4 ran apart from their R37 runs, in R40
(worst 2.30% on VDD and 2.55% on VSS). Their figures are recorded in
``runs/signoff.csv``.

The RTL was frozen from commit f7a036c, with a core of 295.218 x 184.680 um
(54,521 um2) and a die of 299.538 x 189.000 um (56,613 um2). Its one change
since, the intake mend of 0b4f316, comes from a failing testbench run (R36).

3.2 Late Changes
----------------

The late changes are patches in ``eco/`` that make applies to copies of the
sources. Eco1 changes the walk's pass count, eco2 adds the fallback flags,
eco3 gives the ID register version 3, so that software can tell whether the
flags exist, and eco4 adds a flag in ERROR for each read stream and the ID
version 4. Eco3 and eco4 are laid out from their patched RTL on the base's
outline and pins, and eco1 and eco2 have no layout of their own.

Until commit 8cc1b5d the late changes were scripted stages on the routed
database (``flow/eco.tcl`` with ``eco/eco1/edit.tcl`` to
``eco/eco4/edit.tcl``), each on the one before. Eco1 moved two gate inputs
and needed two hold cells. Eco2 used three spare scan flops and 20 spare
gates and added two cells. Eco3 was a metal-only change that rerouted four
nets and changed the masks of M2 to M5 and V1 to V4 (R16), and eco4 added 17
cells (R33). Those scripts stay in the tree and run at 8cc1b5d.

3.3 Compact Derivative
----------------------

The compact derivative ``vse_tile_compact`` carries the function of eco3 on a
die of 281.988 x 177.930 um (50,174 um2, 11.4% smaller) at 52% starting
utilization. It gave SIGNOFF PASS for ``signoff/vse_tile_compact.toml`` with
the locked limits, in both modes. Every project check passed on it: the scan
shift through all 16 chains, the four-state reset check on the RTL and the
netlist, ``check_final`` (28.0 ps of skew, 392.7 ps of insertion), the
hand-off check, the port list against that of eco3, the floorplan check at
its own targets and the drop at all 16 alignments of the bump grid (worst
2.38% on VDD and 2.35% on VSS). Its final netlist is proved equal to the
patched RTL of eco3. These are the runs of R39 on its layout of 95ffb80.

Its first sign-off missed the drop limit with 5.00% on VDD by the east edge,
and a denser M8 and M9 mesh brought the drop to 2.39% (R18, R19), 2.38% on
the present layout. Its figures are recorded in ``runs/signoff.csv``.

3.4 Speed Grade
---------------

The speed grade ``vse_tile_fast`` gave SIGNOFF PASS for
``signoff/vse_tile_fast.toml`` with its locked limits, in both modes, with
``--record`` (R37). Every project check passed on it: the scan shift through
all 16 chains, the four-state reset check on the RTL and the netlist,
``check_final`` (27.1 ps of skew, 378.6 ps of insertion, 4.9% SLVT), the
hand-off check, its port list against that of eco3, its die and pins
against those of the base, the floorplan check at the targets of the base,
and the drop at all 16 alignments of the bump grid (worst 1.71% on VDD and
2.29% on VSS). Its final netlist is proved equal to its own patched RTL, and
its synthesized netlist to the RTL of eco3. Its tree builder is bounded at
20 ps, since at 30 ps its extracted tree read 34.8 ps (R37).

Its speed patch writes the key compare of the beam as a tree and takes both
subtractions of the magnitude of each lane side by side, with every register
kept. Its denser M8 and M9 straps over the bank row hold the drop at 1.2 times
the power (*vse_tile Specification*, section 11, and R25).

3.5 Low-Power Revision
----------------------

The low-power revision ``vse_tile_low_power`` gave SIGNOFF PASS for
``signoff/vse_tile_low_power.toml`` with its locked limits, in both modes,
with ``--record`` (R37), at 81.95 mW at the workload against the goal of at
most 100 mW. Every project check passed on it: the scan shift through all 16
chains, the four-state reset check on the RTL and the netlist,
``check_final`` (25.8 ps of skew, 378.0 ps of insertion, 4.7% SLVT), the
hand-off check, its port list against that of eco3, its die and pins against
those of the base, the floorplan check at the targets of the base, and the
drop at all 16 alignments of the bump grid (worst 1.23% on VDD and 1.32% on
VSS). Its final netlist is proved
equal to its own patched RTL, and its RTL to eco3's outside the four memory
wrappers.

Its power patch gates each macro's clock inside its wrapper by the macro's
own enables, one gate on each port of the register file, and keeps every
register. The SRAM views then draw 22.1 mW at the workload against eco3's
81.6 mW (*vse_tile Specification*, section 12, and R27, R28).
