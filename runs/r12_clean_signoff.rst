.. ============================================================================
.. r12_clean_signoff.rst
.. Clean rebuild of the base to sign-off, and its repeat
.. ============================================================================

=================================
R12 Clean Rebuild and Sign-Off
=================================

A clean clone of commit 5c50dcf, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It built the tile from the RTL to
GDS and the hand-off views, ran the whole sign-off of
``signoff/vse_tile.toml`` in both modes, and then every project check. The
command gave SIGNOFF PASS, and every project check passed. Its lines are in
``runs/signoff/r12_full_signoff.txt``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 1252 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS vse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_final: PASS
   check_handoff: PASS
   scan: 16 passed, 0 failed
   signoff: the command and every project check passed

The run recorded its 20 figures in ``runs/signoff.csv``, so the record check
of the next whole run compares against them. They differ from R10's only in
cell area (6,722.1 against 6,722.7 um2), wire length and power (141.37
against 141.39 mW), from the eleven leaf drivers that the balance stage of
R11 resized. Setup (+92.3 ps at SS) and hold (+8.0 ps at FF) are unchanged,
since none of the resized groups lies on a worst path. The goals check now
also holds the die area to the 56,613 um2 of RTL freeze.

The late changes start from this base's routed database, so it must come out
the same from every rebuild. The base was built from clean twice at eight
threads, once in this run and once in a second clean clone of 5c50dcf, and a
third time incrementally in the working copy. Every stage's DEF, the final
netlist and the SPEF were identical in all three. The GDS files differed,
only in the time stamps that the GDS writer put in each library and cell
record. Commit a1cd9bd writes the GDS without them, and two GDS files then
written from the two clean builds were byte for byte the same.

=================================  ====================  ====================
File                               Clean build 1         Clean build 2
=================================  ====================  ====================
1_synth.v (sha256, first 16)       c25f50c898ea866a      c25f50c898ea866a
9_mend.def                         5f5a2a147330dc0b      5f5a2a147330dc0b
final.def                          d5bf17288a195fba      d5bf17288a195fba
final.v                            8ebd101337cdad6c      8ebd101337cdad6c
final.spef                         520cad12b650f0eb      520cad12b650f0eb
=================================  ====================  ====================

The whole back end took 127 s from the placed database and the sign-off run
1,252 s. The runs were not repeated at another thread count, at which the
router would take other decisions.
