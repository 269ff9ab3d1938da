.. ============================================================================
.. r22_bump_offsets.rst
.. Static drop over the bump grid's alignments
.. ============================================================================

=================================================
R22 Static Drop at Every Alignment of the Bumps
=================================================

*vse_tile Specification*, 7.2, assumes the 50 um bump grid centred on each
die. In the chip's array of sixteen tiles the die's sides are not multiples of
50 um (299.538 x 189.000 um for the base, 281.988 x 177.930 um for the
derivative), so each tile meets the chip's grid at another offset. This run
computes the static drop of both layouts with the grid shifted over one pitch.

``make bump-sweep`` and ``make REVISION=compact bump-sweep`` ran on a clean
clone of 8fca7fe whose build folder read the routed layouts of release 1.2.
Their final DEF files are those of R20 (sha256 d5bf17288a195fba and
5a37da85a5144f39). ``scripts/bump_sweep.py`` reads the M9 straps of each rail
from the final DEF and places the feed points by the rule of the power-grid
stage: a bump on every 50 um grid point whose 20 um pad lies on the die, and
three feed points on each strap piece of its rail under the pad. The grid is
shifted by 0, 12.5, 25 and 37.5 um in x and in y, 16 offsets, VSS keeping its
half-pitch offset from VDD in both directions. The centred grid must give
exactly the committed feed points, or the script stops. Each offset has its
own configuration, the committed one with only its feed points changed, and
the sign-off command's ir check ran on it with ``--only ir`` and an output
folder of its own, five at a time, in 399 to 560 s each. Every run passed.

The table below gives the worst drop of each layout and its offset. The
offset is the grid's shift in +x and +y from the centred grid, which R12 and
R19 signed off.

==========  ====  =================  ==================================  ==========
Layout      Rail  Worst offset (um)  Drop and place                      Centred
==========  ====  =================  ==================================  ==========
Base        VDD   x 0, y 25.0        2.30%, ``u_visited1_2``             2.02%
Base        VSS   x 12.5, y 25.0     2.56%, ``u_visited1_2``             1.57%
Derivative  VDD   x 0, y 0           2.39%, ``u_visited1_3``             2.39%
Derivative  VSS   x 25.0, y 25.0     2.35%, ``u_visited1_3``             1.39%
==========  ====  =================  ==================================  ==========

No offset of either layout is over the 3% limit, so ``signoff/pending``
gains no row. On the base the worst drop moves between the visited banks of
both slots as the columns of bumps pass over them, and a shift in y costs
more than one in x. On the derivative the centred grid is the worst for VDD,
and every shift in x lowers the drop at the slot 1 banks by the east edge,
which the centred grid leaves 53 um from the last VDD column. VSS is worst
with the grid shifted by half a pitch both ways, again at those banks.
The whole tables are
in ``runs/signoff/r22_vse_tile_offsets.txt`` and
``runs/signoff/r22_vse_tile_compact_offsets.txt``, whose lines are quoted
below.

.. code-block:: text

   x000.0_y025.0   2.299    2.125     u_filter.u_visited1_2.u_mem (202.3, 114.1)
   x012.5_y025.0   2.051    2.556     u_filter.u_visited0_2.u_mem (113.2, 114.1)
   worst VDD: 2.299% at x000.0_y025.0, u_filter.u_visited1_2.u_mem (202.3, 114.1)
   worst VSS: 2.556% at x012.5_y025.0, u_filter.u_visited1_2.u_mem (202.3, 113.8)
   0 of 16 offsets over 3%

   worst VDD: 2.389% at x000.0_y000.0, u_filter.u_visited1_3.u_mem (273.4, 107.7)
   worst VSS: 2.354% at x025.0_y025.0, u_filter.u_visited1_3.u_mem (273.4, 107.3)
   0 of 16 offsets over 3%

The number of bumps over a tile changes with the offset: 15 to 24 for each
rail on the base and on the derivative, against 18 and 15 on the centred
grid. ``make bump-sweep-selftest``, in CI for both layouts, sees the
generator refuse a set of feed points with one VSS point moved by 0.5 um and
the collection fail on a sweep whose ir report is missing. Given the
derivative's feed points with the base's layout, the self-test failed, as it
must.

Not checked: the grid was sampled at steps of 12.5 um, so the drop between
samples is not computed, and the nearest worst figure stands 0.44 points
below the limit. The ir check ran at the activity of the unchanged workload
of 8fca7fe; the release 1.3 testbench gives the workload's power again in the
release run. A bump grid coarser than 50 um, or pads smaller than 20 um,
still needs the drop computed again.
