.. ============================================================================
.. r04_lanes.rst
.. Lane count at the current RTL
.. ============================================================================

=======================
R04 Lane Count Repeated
=======================

The comparison of R01 was repeated on commit ecaa5f8, whose scan has one
row queue and extractor per slot. ``make synth`` ran once with the default
32 lanes and once with ``LANES=16`` in a separate build folder.

The table below gives the synthesis reports' figures.

=====  ========  ==========  =====================
Lanes  Cells     Registers   Worst slack (ideal)
=====  ========  ==========  =====================
32     37,845    8,752       -119 ps
16     34,410    8,293       -8 ps
=====  ========  ==========  =====================

The placed design at 32 lanes holds 41,400 cells besides the taps (R06).
The specification estimates about 50,000, and 32 lanes is the largest count
it accepts, so ``LANES`` stays at 32. The synthesis slack is before any
repair, with wires estimated by fan-out. Its worst path runs from the
``result_ready`` input, whose 550 ps budget leaves little for the 55 loads
of the result unit's hold logic. Placement repairs it (R06).
