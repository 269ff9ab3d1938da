.. ============================================================================
.. r17_release.rst
.. Release 1.1, one release run of all four revisions
.. ============================================================================

=======================
R17 Release 1.1
=======================

Release 1.1 ships the base and eco3. Its release run was one call of
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 76e7c6a,
with the build folder empty, which builds the base, eco1, eco2 and eco3 in
order from RTL to GDS with their views and runs each revision's sign-off with
the release bars and its project checks, and then the self-tests and the
floorplan and size checks. It ran from 05:23 to 07:02, 5,957 s in all, with
``THREADS`` at 8.

Every revision gave SIGNOFF PASS with the release bars, its record compared
with ``runs/signoff.csv`` within 2%, and every project check passed. The lines
are in ``runs/signoff/r17_release.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vse_tile_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every revision, the command and every project check passed

The table below gives the main figures of the run, which equal those
recorded by R12, R13, R14 and R16.

=============================  ===========  ===========  ===========  ===========
Figure                         Base         eco1         eco2         eco3
=============================  ===========  ===========  ===========  ===========
Record figures compared        22           23           23           24
Setup, SS (ps)                 +92.3        +92.3        +84.8        +83.8
Hold, FF (ps)                  +8.0         +8.0         +8.0         +8.0
Synthesized cells              38,218       38,261       38,284       38,182
Power, TT (mW)                 141.37       141.57       141.57       141.57
=============================  ===========  ===========  ===========  ===========

The final DEF and GDS of every revision equal those of the clean clone of
R16 byte for byte. The mask self-test (``scripts/mask_diff.py --selftest``)
runs in CI and is not part of ``make signoff``.
