.. ============================================================================
.. r39_signoff_compact.rst
.. Sign-off of the derivative's new layout, a stopped release run and CI
.. ============================================================================

==================================================
R39 Sign-off of the Derivative's New Layout
==================================================

The balance stage of R38 (commit 95ffb80) changed the compact derivative's
layout alone; the base's changed too and was signed off in R38. This run
signed off the derivative's new layout and records a release run of 95ffb80
that was stopped, with ``THREADS`` at 8, on 2026-12-25.

Release Run, Stopped
====================

A release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
95ffb80 with an empty build folder and an empty ``HOME``, started at 19:34.
It built the base from RTL to GDS, and its final DEF equalled the working
copy's byte for byte (sha256 4ddb854b627cf622). The base's sign-off with the
release bars passed, its figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``check_final`` (28.1 ps of skew, 352.6 ps of insertion), the hand-off check
and the netlist four-state check passed after it. At 20:38, with 8 of the
base's 16 bump sweep offsets done, every job of the run was stopped, when CI
on a clean clone had been started beside it and the machine's load reached
90. The run was not started again: the whole of it takes about four hours,
more than remained. No release run was made of the present state.

Derivative
==========

The derivative's layout of 95ffb80 was rebuilt on a clean clone of 8e66e6b
(``make REVISION=compact backend``, 208 s), and its final DEF equals the
working copy's byte for byte (sha256 e19ec584ecc67864). Its whole sign-off
was ``make REVISION=compact signoff-revision SIGNOFF_FLAGS=--record`` in the
working copy, from 20:42:

.. code-block:: text

   SIGNOFF PASS vse_tile_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clk  slow  8709 leaves, insertion 364.7 to 392.7 ps (mean 380.8), skew 28.0 ps, u_beam1.next_id\[6\]$_DFF_P_/CLK to u_walker.u_slot1.word\[150\]$_DFF_P_/CLK
   check_final: PASS
   check_handoff: PASS
   floorplan: PASS
   worst VDD: 2.376% at x000.0_y000.0, u_filter.u_visited1_3.u_mem (273.4, 107.7)
   worst VSS: 2.348% at x025.0_y025.0, u_filter.u_visited1_3.u_mem (273.4, 107.3)
   signoff: compact, the command and every project check passed

============  ========  =======  =======  ==========  ==========  ==============  ==========
Layout        Setup     Hold     Skew     Insertion   Power, TT   Drop VDD, VSS   Worst
============  ========  =======  =======  ==========  ==========  ==============  ==========
Compact, R37  +56.0     +9.1     28.7     393.4       141.45      2.38, 1.39      2.38, 2.35
Compact       +56.0     +7.8     28.0     392.7       141.45      2.38, 1.39      2.38, 2.35
============  ========  =======  =======  ==========  ==========  ==============  ==========

Slacks, skew and insertion are in ps, power in mW and drops in %. The
command's own ``clock_skew_ns`` reads 26.1 ps, against 27.1 ps in R37. The
hold at FF fell by 1.3 ps with the two faster leaf drivers.

CI
==

CI on a clean clone of 8e66e6b, started beside the release run, was stopped
with it at 20:38 and gave no result. CI then passed on a clean clone of
0dbf525, which adds this record and the documents, with an empty ``HOME`` in
588 s, with nothing beside it:

.. code-block:: text

   tb-lanes16-fast: 0 of 12 runs failed in 13 s, logs in build/tb/revisions/fast/lanes16/logs
   rc=0 seconds=588

Not Run
=======

The sign-off runs of R38 and R39 were made in the working copy. The base's
layout was also signed off with the release bars on a clean clone, and the
derivative's layout was rebuilt there, but no release run of all six
configurations ended. Eco3, eco4, the speed grade and the low-power
revision keep their R37 sign-off, on final DEFs that 95ffb80 builds byte for
byte again in the working copy.
