.. ============================================================================
.. r24_release.rst
.. Release 1.3, one release run of all five configurations
.. ============================================================================

=======================
R24 Release 1.3
=======================

Release 1.3 ships the same layouts as release 1.2 with the testbench of R21,
which gives ``hclk`` its own period, cuts traffic with each reset and takes
the expected ID from its own settings. It adds the drop at every alignment
of the bump grid (R22) and the trace of the derivative's mesh (R23). No
design file changed. The release run was one call of
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 7d2d811,
with the build folder empty and an empty ``HOME``. It builds the base, eco1,
eco2, eco3 and the derivative in order from RTL to GDS with their hand-off
views, runs each configuration's sign-off with the release bars and its
project checks, and then the self-tests and the floorplan and size checks.
It ran from 16:33 to 17:26 on 2026-12-23, 3,185 s in all, with ``THREADS``
at 8. The largest process seen, sampled every 20 s, held 10.1 GB.

Every configuration gave SIGNOFF PASS with the release bars, its record
compared with ``runs/signoff.csv``, and every project check passed. The bench,
coverage, mutant and gate-level checks ran on the new testbench of each
revision. The lines are in ``runs/signoff/r24_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed

The table below gives the main figures of the run from each configuration's
``report.json``. They equal those of R20. The workload's power is unchanged
because at a core period of 1.0 ns the new testbench drives the clock edges
exactly as before.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Base        eco1        eco2        eco3        Compact
=============================  ==========  ==========  ==========  ==========  ==========
Record figures compared        22          23          23          24          22
Setup, SS (ps)                 +92.3       +92.3       +84.8       +83.8       +52.9
Hold, FF (ps)                  +8.0        +8.0        +8.0        +8.0        +8.7
Static IR drop, VDD            2.02%       2.02%       2.02%       2.02%       2.39%
Power, TT (mW)                 141.37      141.57      141.57      141.57      141.56
Bench runs (items)             15          16          16          16          16
Gate-level runs (items)        22          24          24          24          24
Stream efficiency              1.003       1.003       1.003       1.003       1.003
Walk cycles per distance       16.6        13.1        13.1        13.1        13.1
Lines, branches covered (%)    99.0, 97.2  99.0, 97.2  99.0, 97.2  99.0, 97.2  99.0, 97.2
Mutants caught (%)             96.7, 95.0  96.7, 95.0  96.7, 95.0  96.7, 95.0  96.7, 95.0
``clock_skew_ns`` (ps)         24.0        24.0        23.8        23.8        32.7
=============================  ==========  ==========  ==========  ==========  ==========

The mutant figures are of the 30 drawn over all modules and of the 20 in
control logic.

Layouts
=======

The final DEF and GDS of all five configurations equal those of R20 byte for
byte, and so does the derivative's final netlist. The first 16 hex digits of
their sha256 are below, and ``runs/signoff/r20_hashes.txt`` gives R20's.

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

CI on a clean clone of 7d2d811, with an empty ``HOME``, passed in 545 s while
the release run was loading the machine. It now also runs the whole lists of
the base and of eco3 at a core period of 0.833 ns, the ID self-test and the
bump-sweep self-test on both layouts.

Not judged by this run
======================

* The sign-off command's ``clock_skew_ns`` reads 32.7 ps on the derivative,
  over the 30 ps of Spec 8.9, whose own measure reads 28.5 ps. Spec 8.9 now
  says what each measure counts and which leaves set each figure.
* The drop at shifted bump grids (R22) was computed on the layouts of
  release 1.2, which this run rebuilt byte for byte, with the workload of the
  testbench before R21, whose power this run gives unchanged.
* The mask self-test (``scripts/mask_diff.py --selftest``) runs in CI and is
  not part of ``make signoff``.
