.. ============================================================================
.. r26_release.rst
.. Release 1.4, one release run of all six configurations
.. ============================================================================

=======================
R26 Release 1.4
=======================

Release 1.4 adds the speed grade ``vse_tile_fast`` (Spec 11, R25) to the
layouts of release 1.3. The release run was one call of
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 21f3422,
with the build folder empty and an empty ``HOME``, on a machine whose caches
were empty. It builds the base, eco1, eco2, eco3, the derivative and the
speed grade in order from RTL to GDS with their hand-off views, runs each
configuration's sign-off with the release bars and its project checks, the
speed grade's bump sweep among them, and then the self-tests and the
floorplan and size checks. It ran from 02:24 to 03:58 on 2026-12-24,
5,626 s in all, with ``THREADS`` at 8. Memory was not sampled. From 03:10 to
03:29 a CI run on another clone shared the machine.

Every configuration gave SIGNOFF PASS with the release bars, its record
compared with ``runs/signoff.csv``, and every project check passed. The
lines are in ``runs/signoff/r26_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed

The table below gives the main figures of the run from each configuration's
``report.json``. Those of the first five equal R24's, and those of the speed
grade equal R25's.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         Base        eco1        eco2        eco3        Compact     Fast
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Record figures compared        22          23          23          24          22          23
Setup, SS (ps)                 +92.3       +92.3       +84.8       +83.8       +52.9       +28.1
Hold, FF (ps)                  +8.0        +8.0        +8.0        +8.0        +8.7        +6.0
Static IR drop, VDD            2.02%       2.02%       2.02%       2.02%       2.39%       1.68%
Power, TT (mW)                 141.37      141.57      141.57      141.57      141.56      169.28
Bench runs (items)             15          16          16          16          16          16
Gate-level runs (items)        22          24          24          24          24          24
Stream efficiency              1.003       1.003       1.003       1.003       1.003       1.003
Distances per ns               --          --          --          --          --          0.299
Walk cycles per distance       16.6        13.1        13.1        13.1        13.1        13.1
Lines, branches covered (%)    99.0, 97.2  99.0, 97.2  99.0, 97.2  99.0, 97.2  99.0, 97.2  99.0, 97.2
Mutants caught (%)             96.7, 95.0  96.7, 95.0  96.7, 95.0  96.7, 95.0  96.7, 95.0  90.0, 95.0
``clock_skew_ns`` (ps)         24.0        24.0        23.8        23.8        32.7        25.8
=============================  ==========  ==========  ==========  ==========  ==========  ==========

The mutant figures are of the 30 drawn over all modules and of the 20 in
control logic. The speed grade's project checks gave 29.5 ps of skew and
352.5 ps of insertion at SS and 4.8% SLVT (``check_final``), its 631 pins
equal to the base's final DEF, and a worst drop over the 16 alignments of the
bump grid of 1.709% on VDD and 2.218% on VSS, with none over 3%.

Layouts
=======

The final DEF and GDS of the five configurations of release 1.3 equal those
of R24 byte for byte, and so does the derivative's final netlist. The first
16 hex digits of their sha256 are below, with the speed grade's, whose
R25 build recorded none.

.. code-block:: text

   vse_tile final.def d5bf17288a195fba
   vse_tile final.gds d4e72823140eb458
   vse_tile_eco1 final.def 7afa3bcaddd251fc
   vse_tile_eco1 final.gds 99ec354bdcdbd2df
   vse_tile_eco2 final.def 01a6d4b07b16ac25
   vse_tile_eco2 final.gds e1a9a8cc329d8be3
   vse_tile_eco3 final.def eedb65c277464e9c
   vse_tile_eco3 final.gds 3414ef27dc4e11eb
   vse_tile_compact final.def 5a37da85a5144f39
   vse_tile_compact final.gds 4d77bbe09a4382e9
   vse_tile_compact final.v f1d0d0d1ca2d4a79
   vse_tile_fast final.def 99dda8a1d7d78ae7
   vse_tile_fast final.gds fb60827e73df74af
   vse_tile_fast final.v a55eeaa29633d337

CI on a clean clone of 5b6559b, with an empty ``HOME``, passed in 1,121 s
while the release run was loading the machine. That commit adds the bridge's
unit testbench to CI and changes no design, constraint or flow file against
21f3422. CI on a clean clone of c18b9a7, the commit of this record, passed in
899 s on an otherwise idle machine.

Not judged by this run
======================

* The drop at shifted bump grids of the base and the derivative (R22) was
  computed on layouts that this run rebuilt byte for byte. Only the speed
  grade's sweep runs in ``make signoff``.
* The mask self-test (``scripts/mask_diff.py --selftest``) and the unit
  testbenches of the beam and the bridge run in CI and are not part of
  ``make signoff``. The bridge's was added after 21f3422.
* The speed grade's two surviving mutants are caught only by those unit
  testbenches (Spec 9.6).
