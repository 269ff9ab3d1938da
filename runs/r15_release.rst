.. ============================================================================
.. r15_release.rst
.. Release runs of 1.0, a failed one and its repeat
.. ============================================================================

==============================
R15 Release Runs
==============================

The first release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit cc2002d, rebuilt the base, ran its whole sign-off with the
release bars and every project check, and passed. The record check compared
all 22 figures with those that R12 recorded. Its lines are in
``runs/signoff/r15_release_base.txt``.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: base, the command and every project check passed

Both late changes then failed at their equivalence proof, eco1 undecided after
499 s and eco2 not equivalent at ``result_data[53]``, so their sign-off runs
did not start:

.. code-block:: text

   eco_equiv: failed after 499 s, see build/vse_tile_eco1/logs/eco_equiv.log
   eco_equiv: failed after 69 s, see build/vse_tile_eco2/logs/eco_equiv.log
   signoff: failed: eco1 eco2

Their final layouts were the same as in R13 and R14, byte for byte, but their
synthesized netlists were the base's. ``make signoff`` calls make again for
each revision, and the settings exported the RTL folder of the base to those
calls, where ``?=`` kept it. R13 and R14 had called each revision's make
directly, so the fault did not show there. Commit 0ea6b31 sets the RTL folder
and files in the settings whatever the environment holds. The base's stamps,
and so its build, are unchanged by it.

The repeat on a clean clone of 0ea6b31 built the base and then ran
``make signoff SIGNOFF_FLAGS=--release REVISIONS="eco1 eco2"``, which goes
through the same calls of make that failed. Its result is below.

Both gave SIGNOFF PASS with the release bars, each with 30 checks passed,
the record check comparing 23 figures with those of R13 and R14, and every
project check passed. The base built there was byte-identical to cc2002d's,
in its final DEF and GDS. Eco1 was synthesized from its patched RTL again,
and its equivalence proof took 15 s. The lines are in
``runs/signoff/r15_release_eco.txt``.

.. code-block:: text

   SIGNOFF PASS vse_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: eco1, the command and every project check passed
   SIGNOFF PASS vse_tile_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: eco2, the command and every project check passed
   signoff: every revision, the command and every project check passed

The repeat took 2,581 s. The whole ``make signoff`` of all three revisions
was not run again on 0ea6b31 as one call, since the base's part of it is the
R15 run on cc2002d, whose base build 0ea6b31 leaves unchanged.
