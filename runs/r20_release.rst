.. ============================================================================
.. r20_release.rst
.. Release 1.2, one release run of all five configurations
.. ============================================================================

=======================
R20 Release 1.2
=======================

Release 1.2 ships the base, eco3 and the compact derivative
``vse_tile_compact``. Its release run was one call of
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit e8a3e8d,
with the build folder empty and an empty ``HOME``, which builds the base,
eco1, eco2, eco3 and the derivative in order from RTL to GDS with their
hand-off views, runs each configuration's sign-off with the release bars and
its project checks, and then the self-tests and the floorplan and size
checks. It ran from 12:46 to 13:36 on 2026-12-23, 3,008 s in all (50 min
8 s), with ``THREADS`` at 8; the largest process peaked at 11.1 GB. An
earlier release run of the same commit on another machine was lost with that
machine before it was recorded, and is not counted.

Every configuration gave SIGNOFF PASS with the release bars, its record
compared with ``runs/signoff.csv``, and every project check passed: the
scan shift through all 16 chains, the four-state reset check, ``check_final``
and the hand-off check on each, the equivalence proof of each late change and
of the derivative against its patched RTL, and on the derivative the port
list against eco3's and the floorplan check at its own targets. The lines are
in ``runs/signoff/r20_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed

The table gives the main figures of the run from each configuration's
``report.json``. They equal those recorded by R12, R13, R14, R16 and R19.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Base        eco1        eco2        eco3        Compact
=============================  ==========  ==========  ==========  ==========  ==========
Record figures compared        22          23          23          24          22
Setup, SS (ps)                 +92.3       +92.3       +84.8       +83.8       +52.9
Hold, FF (ps)                  +8.0        +8.0        +8.0        +8.0        +8.7
Synthesized cells              38,218      38,261      38,284      38,182      38,182
Placed cells                   45,122      45,124      45,126      45,126      44,998
Die area (um2)                 56,613      56,613      56,613      56,613      50,174
Static IR drop, VDD            2.02%       2.02%       2.02%       2.02%       2.39%
Power, TT (mW)                 141.37      141.57      141.57      141.57      141.56
=============================  ==========  ==========  ==========  ==========  ==========

Rebuilds
========

The machine that ran R17 to R19 was replaced before this run, and their
output files were lost with it. Two further clean clones were therefore built
on this machine to GDS, without sign-off, and their final layouts compared
with R20's by sha256 (``runs/signoff/r20_hashes.txt``):

* commit 76e7c6a, the release 1.1 commit of R17, with
  ``make REVISION=R backend`` for the base, eco1, eco2 and eco3: the final
  DEF and GDS of all four equal R20's byte for byte, so the derivative's
  settings leave the four builds of release 1.1 unchanged;
* commit 4301fb4, on which R19 signed off the derivative, with
  ``make REVISION=compact backend``: its final DEF, GDS and netlist equal
  R20's byte for byte, so the derivative that R20 signed off is R19's layout
  and ``doc/vse_tile_compact.png`` shows it.

The comparison is between builds on one machine; R17's own files were not
at hand to compare.

CI on a clean clone of e8a3e8d, with an empty ``HOME``, passed in 531 s
while the release run was loading the machine.

Not judged by this run
======================

* The sign-off command also reports a figure ``clock_skew_ns`` of its own,
  which no locked limit bounds: 24.0 ps on the base and 32.7 ps on the
  derivative. Spec 8.9 sets 30 ps on the latest against the earliest leaf
  arrival of the extracted tree, which ``check_final`` reads as 26.8 ps and
  28.5 ps at SS. The two measures differ and have not been matched; the
  derivative's figure by the command's measure is over 30 ps.
* The mask self-test (``scripts/mask_diff.py --selftest``) runs in CI and is
  not part of ``make signoff``.
