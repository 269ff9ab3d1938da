.. ============================================================================
.. r31_release.rst
.. Release 1.6, one release run of all seven configurations
.. ============================================================================

=======================
R31 Release 1.6
=======================

Release 1.6 closes known gaps of the testbench and changes no RTL, flow
script or layout (R30). The release run was one call of ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 167084c,
with an empty build folder and an empty ``HOME``, from 14:52 on 2026-12-24
to 17:39, 10,063 s in all, with ``THREADS`` at 8. It built the seven configurations in order from RTL to GDS with
their hand-off views, ran each configuration's sign-off with the release bars
and its project checks, and then the self-tests, the faulty copies of
``make faults`` and the floorplan and size checks. For its first 23 minutes
CI ran on a clean clone of c16b4f8 beside it.

Every configuration gave SIGNOFF PASS with the release bars, its record
compared with ``runs/signoff.csv``, and every project check passed. Each
configuration's bench, coverage and mutant checks ran on the bench of
release 1.6. The lines are in ``runs/signoff/r31_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed
   rc=0 seconds=10063 end Thu Dec 24 17:39:48 UTC 2026

The mutant draws of the release run give the same survivors as R30: the base
and eco3 keep ``u_gate_flight`` and ``u_result.start``, the speed grade those
two and the bridge's ``~acknowledge_seen`` at 0.833 ns, and the low-power
revision ``u_result.start`` alone. Eco1, eco2 and the derivative keep the same two as eco3.

Layouts
=======

The final DEF, GDS and netlist of every configuration equal those of R29 byte
for byte. The first 16 hex digits of their sha256 are below.

.. code-block:: text

   vse_tile final.def d5bf17288a195fba
   vse_tile_compact final.def 5a37da85a5144f39
   vse_tile_eco1 final.def 7afa3bcaddd251fc
   vse_tile_eco2 final.def 01a6d4b07b16ac25
   vse_tile_eco3 final.def eedb65c277464e9c
   vse_tile_fast final.def 99dda8a1d7d78ae7
   vse_tile_low_power final.def fef6e7cb8d2b025d
   vse_tile final.gds d4e72823140eb458
   vse_tile_compact final.gds 4d77bbe09a4382e9
   vse_tile_eco1 final.gds 99ec354bdcdbd2df
   vse_tile_eco2 final.gds e1a9a8cc329d8be3
   vse_tile_eco3 final.gds 3414ef27dc4e11eb
   vse_tile_fast final.gds fb60827e73df74af
   vse_tile_low_power final.gds b5fb78eee18f8723
   vse_tile final.v 8ebd101337cdad6c
   vse_tile_compact final.v f1d0d0d1ca2d4a79
   vse_tile_eco1 final.v 23c24c49d1145ff5
   vse_tile_eco2 final.v d660b1815e428b2a
   vse_tile_eco3 final.v 33e157be5ca9f6bf
   vse_tile_fast final.v a55eeaa29633d337
   vse_tile_low_power final.v 338330a940d4b745
