.. ============================================================================
.. r34_release.rst
.. Release 1.7, one release run of all eight configurations
.. ============================================================================

=======================
R34 Release 1.7
=======================

Release 1.7 adds eco4 (R32, R33) to the seven configurations of release 1.6.
The release run was one call of ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of commit f5dcee4, with an empty build folder and an empty
``HOME``, from 21:32 on 2026-12-24, to 01:54 on 2026-12-25, 15,762 s in all, with ``THREADS`` at 8. It
built the eight configurations in order from RTL to GDS with their hand-off
views, ran each configuration's sign-off with the release bars and its
project checks, and then the self-tests, the faulty copies of ``make faults``
and the floorplan and size checks. For its first 37 minutes CI ran on a
clean clone of the same commit beside it (2,237 s, passed). The run took
5,700 s more than R31, which built one configuration fewer, mostly in the
sign-off of the first configurations beside CI and in the bump sweeps.

Every configuration gave SIGNOFF PASS with the release bars, its record
compared with ``runs/signoff.csv``, and every project check passed. The lines
are in ``runs/signoff/r34_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed
   rc=0 seconds=15762 end Fri Dec 25 01:54:40 UTC 2026

Layouts
=======

The final DEF, GDS and netlist of the seven configurations of release 1.6
equal those of R31 byte for byte, and those of eco4 equal the build of R33.
The first 16 hex digits of their sha256 are below.

.. code-block:: text

   vse_tile final.def d5bf17288a195fba
   vse_tile_compact final.def 5a37da85a5144f39
   vse_tile_eco1 final.def 7afa3bcaddd251fc
   vse_tile_eco2 final.def 01a6d4b07b16ac25
   vse_tile_eco3 final.def eedb65c277464e9c
   vse_tile_eco4 final.def c58ee7edde7ef9b3
   vse_tile_fast final.def 99dda8a1d7d78ae7
   vse_tile_low_power final.def fef6e7cb8d2b025d
   vse_tile final.gds d4e72823140eb458
   vse_tile_compact final.gds 4d77bbe09a4382e9
   vse_tile_eco1 final.gds 99ec354bdcdbd2df
   vse_tile_eco2 final.gds e1a9a8cc329d8be3
   vse_tile_eco3 final.gds 3414ef27dc4e11eb
   vse_tile_eco4 final.gds bcb229716366741c
   vse_tile_fast final.gds fb60827e73df74af
   vse_tile_low_power final.gds b5fb78eee18f8723
   vse_tile final.v 8ebd101337cdad6c
   vse_tile_compact final.v f1d0d0d1ca2d4a79
   vse_tile_eco1 final.v 23c24c49d1145ff5
   vse_tile_eco2 final.v d660b1815e428b2a
   vse_tile_eco3 final.v 33e157be5ca9f6bf
   vse_tile_eco4 final.v b902784d749d821d
   vse_tile_fast final.v a55eeaa29633d337
   vse_tile_low_power final.v 338330a940d4b745
