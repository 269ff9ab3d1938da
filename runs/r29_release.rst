.. ============================================================================
.. r29_release.rst
.. Release 1.5, one release run of all seven configurations
.. ============================================================================

=======================
R29 Release 1.5
=======================

Release 1.5 adds the low-power revision ``vse_tile_low_power`` (Spec 12, R28)
to the layouts of release 1.4. The release run was one call of
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 965b1bd
with an empty build folder and an empty ``HOME``. It builds the
base, eco1, eco2, eco3, the derivative, the speed grade and the low-power
revision in order from RTL to GDS with their hand-off views, runs each
configuration's sign-off with the release bars and its project checks, the
bump sweeps of the speed grade and the low-power revision among them, and
then the self-tests and the floorplan and size checks. It ran from 06:59 to
08:49 on 2026-12-24, 6,616 s in all, with ``THREADS`` at 8 and nothing else
running. Memory was not sampled.

A first release run started at 06:37 on a clone in another folder, where the
sign-off command found no locked files to compare, and gave its ``lock``
check as not applicable. It was stopped during eco1, and the run above
replaced it.

Every configuration gave SIGNOFF PASS with the release bars, its record
compared with ``runs/signoff.csv``, and every project check passed. The
lines are in ``runs/signoff/r29_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed
   rc=0 seconds=6616 end Thu Dec 24 08:49:41 UTC 2026

The record checks compared 22, 23, 23, 24, 22, 23 and 22 figures, all within
2% of the recorded ones. The bump sweeps gave a worst drop of 1.709% on VDD
and 2.218% on VSS for the speed grade and 1.232% and 1.269% for the
low-power revision, none of the 16 alignments over 3%.

Layouts
=======

The final DEF and GDS of the six configurations of release 1.4 equal those
of R26 byte for byte, and so do the final netlists of the derivative and the
speed grade. The low-power revision's final DEF, GDS and netlist equal those
of R28. The first 16 hex digits of their sha256 are below.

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
   vse_tile_low_power final.def fef6e7cb8d2b025d
   vse_tile_low_power final.gds b5fb78eee18f8723
   vse_tile_low_power final.v 338330a940d4b745

CI on a clean clone of 505f630 with an empty ``HOME`` passed in 878 s on an
otherwise idle machine, and on a clean clone of 6f73d31, the commit of this
record, in 772 s. The commits from 505f630 on change documents only.
