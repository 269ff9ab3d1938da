.. ============================================================================
.. r02_first_placement.rst
.. First global placement at 1.0 GHz
.. ============================================================================

===========================
R02 First Global Placement
===========================

The first pass through global placement (commit 67163c9) placed 37,580
cells in a core of 291.87 x 182.52 um at 46.0% starting utilization, 48%
after placement. With scan flops, clock gates, 5% OCV and 30 ps uncertainty
in, the worst setup slack at the slow corner was +14.6 ps with wires
estimated from the placement and +11.5 ps from the global routes. TNS was 0,
so placed timing was within 5% of the period.

The worst path ran from ``u_dist.magnitude`` to ``u_dist.square``, a squarer
of 19 cells and about 800 ps. It was left as it was and is watched after the
clock tree, because a split of the square into two stages would add a lane
pipeline stage.

The global route overflowed by 173 tracks on 171 gcell edges, with M6 the
fullest layer at 32.5%. The logs of this run were not kept. R06 repeats the
placement on a later commit.
