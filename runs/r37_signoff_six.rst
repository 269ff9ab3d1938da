.. ============================================================================
.. r37_signoff_six.rst
.. Whole sign-off of the six layouts after the intake and grid changes
.. ============================================================================

======================================
R37 Sign-off of the Six Layouts
======================================

The six layouts of R36 were signed off one configuration at a time with
``make REVISION=NAME signoff-revision SIGNOFF_FLAGS=--record``, in the working
copy, from 15:28 to 18:37 on 2026-12-25, with ``THREADS`` at 8. Each run is
the command's whole sign-off and the project's checks of the configuration.
The bump sweeps ran beside them (``make REVISION=NAME bump-sweep``, six or
eight offsets at a time), and each run took the sweep of its own layout from
the table, since its stamp was unchanged. The layouts,
sign-off configurations and checks are those of commit b825cb0: rebuilt
there, no layout stage of any configuration ran again. Eco3's synthesis ran
again after its source copy was made anew, and its netlist was unchanged.

Clock Skew
==========

The first runs of eco4 and the base passed the command's sign-off, but
``check_final`` failed on the skew of ``clk`` at the slow corner, 41.6 ps and
32.3 ps against the 30 ps of *vse_tile Specification*, 8.9. The speed grade's
layout read 34.8 ps before its run. The earliest leaves were the AXI port's
read data registers, in groups of 20 to 34 leaves behind one clock gate, for
which the balance stage found no weaker leaf driver:

.. code-block:: text

   clk   clkbuf_leaf_5__11217_   34 leaves   331.4 to 333.7 ps slow  BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_L  no cell fits
   clk   slow  after   earliest  331.3  latest  372.9  mean  355.5  skew  41.6 ps (estimate)

Eco4's tree builder had spent its whole 30 ps bound on its own estimate:

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 30.4 ps, and routing may add 21.6 ps. That passes -max_skew.

The table below gives the attempts. A bound on the builder's skew on purpose
(``-may_skew 10``) gave the same tree as before, and the router-aware tree
repair of the place and route tool, tried on eco4's routed database, gained
1 ps at a cost of 8 ps of hold, so neither is in the flow.

==================  ==============  ============  ==============  =================
Layout              Builder bound   Builder skew  Extracted skew  Insertion, SS
==================  ==============  ============  ==============  =================
Eco4                30 ps           30.4 ps       41.6 ps         372.9 ps
Eco4                20 ps           14.1 ps       27.0 ps         378.8 ps
Speed grade         30 ps           --            34.8 ps         374.5 ps
Speed grade         20 ps           17.2 ps       27.1 ps         378.6 ps
Base                30 ps           25.0 ps       32.3 ps         355.2 ps
Base                20 or 25 ps     17.7 ps       26.2 ps         443.8 ps
Base, margin 1 ps   30 ps           25.0 ps       32.1 ps         355.2 ps
==================  ==============  ============  ==============  =================

Eco4 and the speed grade take the bound of 20 ps. On the base it puts the
insertion delay 43.8 ps over the 400 ps target, so the base keeps its 30 ps
tree, whose whole sign-off had passed, and the skew stays open in
``signoff/pending`` at 32.3 ps. Rebuilt with the 30 ps bound, the base's
final DEF equals the one that its run judged (sha256 8826cdb790181afc).

Results
=======

Every configuration gave SIGNOFF PASS. The verdict lines and the end of each
run are below.

.. code-block:: text

   SIGNOFF PASS vse_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vse_tile_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vse_tile_eco4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vse_tile_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vse_tile_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vse_tile_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: base failed: check-final
   signoff: eco3, the command and every project check passed
   signoff: eco4, the command and every project check passed
   signoff: compact, the command and every project check passed
   signoff: fast, the command and every project check passed
   signoff: low_power, the command and every project check passed

The record check is not applicable because each run wrote its figures to
``runs/signoff.csv``. The checks that ``make signoff`` runs once after the
configurations also passed: the self-tests of ``check_final``, the hand-off
check, the port check, the RTL and netlist four-state checks and the
low-power four-state check, the faulty copies (35, each caught first by its
own check), the base's floorplan check and the size check of every
configuration. The RTL and low-power four-state self-tests failed first,
since the intake's realigned reset line no longer matched their edit, and
passed after c4165e9.

The table below gives the main figures. Setup is at SS and hold at FF with
5% OCV, skew and insertion are ``check_final``'s at SS, and the drop is at
the centred bumps, then at the worst offset of the sweep.

============  ========  =======  =======  ==========  ==========  ==============  ==========
Layout        Setup     Hold     Skew     Insertion   Power, TT   Drop VDD, VSS   Worst
============  ========  =======  =======  ==========  ==========  ==============  ==========
Base          +93.6     +3.8     32.3     355.2       141.23      2.02, 1.58      2.30, 2.56
Eco3          +117.0    +8.1     26.7     379.3       141.47      2.02, 1.58      --
Eco4          +71.3     +2.0     27.0     378.8       141.61      2.02, 1.58      --
Compact       +56.0     +9.1     28.7     393.4       141.45      2.38, 1.39      2.38, 2.35
Fast          +19.0     +8.3     27.1     378.6       169.41      1.68, 1.46      1.71, 2.29
Low power     +105.9    +8.3     25.8     378.0       81.95       0.86, 1.12      1.23, 1.32
============  ========  =======  =======  ==========  ==========  ==============  ==========

Slacks, skew and insertion are in ps, power in mW and drops in %. The speed
grade's slack is at 833 ps.

CI passed on a clean clone of b825cb0 with an empty ``HOME`` in 761 s, while
the speed grade's sign-off and bump sweep ran beside it, and on a clean clone
of fd2f75f, which adds documents and these records, in 537 s with nothing
beside it.

Not Run
=======

The runs were made in the working copy and not on a clean clone, and no
release run was made. The bump sweep was not run on eco3 and eco4, which
share the base's mesh and feed points.
