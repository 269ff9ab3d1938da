.. ============================================================================
.. r35_ci_xcheck_netlist.rst
.. CI within 20 minutes, and the four-state reset check on every netlist
.. ============================================================================

=====================================================
R35 CI Side by Side, Four-State Check on Netlists
=====================================================

Release 1.7 (R34) left two of its checks short of the specification: CI took
longer than 20 minutes with eco4 added, and the four-state reset check ran on
eco4's RTL but not on its netlist. This run closes both. It changes the CI
targets and adds a project check to ``make signoff``; the RTL, the
constraints, the flow and the layouts are unchanged.

CI
==

Each prerequisite of ``make ci`` at commit f637727 was first timed alone, one
after the other, on a clean clone with an empty ``HOME``, on 2026-12-25
from 03:31. The checks before the derived flows ran one at a time in the old
``make ci``, and three unit self-tests built and ran their mutants one after
the other.

.. code-block:: text

   ci-model 13 s           ci-flow 45 s            ci-floorplan 8 s
   ci-early 138 s          ci-signoff 171 s        beam-test-selftest 156 s
   bridge-test-selftest 59 s                       mem-gate-test-selftest 124 s
   tb-speed-fast 28 s      eco3-speed-fast 31 s    ci-eco 129 s
   ci-compact 240 s        ci-fast 355 s           ci-low-power 365 s
   ci-bench 605 s          the 15 others 1 to 7 s each

Changes, in order:

* e369ccc: each mutant of the beam, bridge and memory gate testbenches is a
  make target of its own and writes its report line and verdict; the
  self-test prints the lines in list order and fails on any verdict other
  than ``caught`` or a missing one. The three self-tests took 137 s side by
  side at ``-j 10``, against 339 s one after the other. With one beam mutant
  made harmless (a trailing space), the self-test failed with ``1 of 2
  mutants not caught``.
* 8f9a8ea: the checks run side by side at ``-j 10`` after a first step that
  made the source copies and the shared benches; each faulty copy deletes
  its objects after its runs, which keeps a clean clone's build folder at
  8.5 GB. A CI run of f637727 had failed when the disk, which other builds
  had filled, ran out during the faulty copies' builds.
* 677c379: one make of every check, with the shared source copies and
  benches as prerequisites of the checks that call make again, since the
  first step of 8f9a8ea left most cores idle for two minutes.
* d7e20bb: two later runs of the same files took 857 s and 1,008 s. The one
  timed line by line showed the cause: with every check at the same
  priority the base's placement took 65 s in place of 17 s, so the speed
  grade's and the low-power revision's flows, which waited for the whole
  base flow, started only at 366 s and ended at 788 s, and the faulty copies
  ended at 1,008 s with the load under 9 for the last three minutes. From
  d7e20bb those two flows start once the base's power grid stage is made
  (they read only its floorplan and power grid), the bench checks (unit
  mutants under ``make ci-units``, the faulty copies and lists of ``make
  ci-bench`` at ``-j 8``, the sign-off command's bench and mutant runs) run
  at ``nice -n 10`` beside the flows and early sign-off runs, and the faulty
  copies are compiled without optimization (63 to 51 CPU seconds for one
  copy with its runs, caught on the same line).
* fa957bf: a clean clone of a4e8040 failed after 150 s, when the unit
  benches' make, which started before this make had made the source copies,
  copied eco1's into eco2's while this make did the same. The unit benches
  read the speed grade's and the low-power revision's copies, so ``make
  ci-units`` now waits for them. In the next run every source copy and every
  shared bench was made once, by one make.

``bash .ci/run`` on a clean clone, with an empty ``HOME`` and nothing else
running:

==================================  ======  =====
Commit                              Result  Time
==================================  ======  =====
f637727 with the files of 8f9a8ea   pass    693 s
8f9a8ea                             pass    771 s
677c379                             pass    676 s
c8b414a (CI files of 677c379)       pass    857 s
c8b414a, ``make ci`` timed by line  pass    1,008 s
c8b414a with the files of d7e20bb   pass    577 s
d7e20bb                             pass    602 s
b456bf7                             pass    602 s
a4e8040                             fail    150 s
fa957bf                             pass    638 s
fa957bf, a second clean clone       pass    672 s
==================================  ======  =====

The 771 s of 8f9a8ea had a few short simulations beside it. The spread of
the runs of 677c379's CI files, 676 to 1,008 s, is the order in which the
checks got the cores; from d7e20bb the flows come first. The run of 677c379
printed, among its other lines:

.. code-block:: text

   bridge-test-selftest: 0 of 9 mutants not caught, logs in build/bridge_test/mutants
   mem-gate-test-selftest: 0 of 12 mutants not caught, logs in build/mem_gate_test/mutants
   beam-test-selftest: 0 of 10 mutants not caught, logs in build/beam_test/mutants
   faults: 34 faulty copies, each caught first by its own check
   xcheck-low-power-selftest: 0 of 2 faulty copies not caught first by their check
   tb-lanes16-eco4: 0 of 12 runs failed in 6 s, logs in build/tb/revisions/eco4/lanes16/logs
   rc=0 676 s

Every early sign-off run ended in SIGNOFF PARTIAL with all of its checks
passed (5 for the base, the derivative, the speed grade and the low-power
revision; 2 for each late change's design and bench run; 5 for the base's
lock, design, bench, mutants and coverage). The load stayed at about 20 to
28 on 15 cores for the first 8 minutes, and the last 2 minutes are the
faulty copies and lists of ``make ci-bench``.

Four-State Reset Check on Netlists
==================================

``scripts/xcheck_netlist.py`` runs the reset bench of ``make xcheck``
(``tb/vse_reset_xcheck_tb.sv``) on a final netlist in the four-state
simulator, with the kit's cell models made zero-delay as for the scan shift
simulation, the project's macro and clock gate models, and no register's
start value known. ``make xcheck-netlist`` runs it on the configuration's
``final.v`` and is part of every configuration's ``make signoff``; ``make
xcheck-netlist-selftest`` feeds the register of ``query_ready`` its own
output in a copy of the base's netlist, and runs in ``make signoff`` with
the other self-tests.

The eight final netlists were built from the committed files at 677c379 (the
base and eco1 to eco4 earlier on the same machine from the same files, the
derivative, the speed grade and the low-power revision by ``make
REVISION=... backend`` in this run). Every final DEF, GDS and netlist equals
R34's byte for byte, by the first 16 hex digits of their sha256. The check
passed on each:

.. code-block:: text

   base       xcheck_netlist: 0 cycles with an unknown control output  PASS
   eco1       xcheck_netlist: 0 cycles with an unknown control output  PASS
   eco2       xcheck_netlist: 0 cycles with an unknown control output  PASS
   eco3       xcheck_netlist: 0 cycles with an unknown control output  PASS
   eco4       xcheck_netlist: 0 cycles with an unknown control output  PASS
   compact    xcheck_netlist: 0 cycles with an unknown control output  PASS
   fast       xcheck_netlist: 0 cycles with an unknown control output  PASS
   low_power  xcheck_netlist: 0 cycles with an unknown control output  PASS

and the self-test on the base's netlist failed the check, as it must:

.. code-block:: text

   xcheck_netlist: self-test, D of \u_intake.query_ready$_DFF_P_ moved from _41483_ to its output _08713_
   5000 ps: ERROR: core control output unknown: query_ready x result_valid 0 result_first 0 result_last 0 axi_arvalid 0 axi_rready 1
   xcheck_netlist: 457 cycles with an unknown control output
   xcheck_netlist: self-test PASS, the held register was caught

The bench checks the control outputs of each domain from the fourth cycle of
a reset; data outputs and the register contents behind them are not judged.

Eco4's whole sign-off with its project checks, now with the new check among
them, ran once more on the working copy of c76cc37 (``make REVISION=eco4
signoff-revision``, 1,044 s, without ``--record``), since the sign-off loop
calls it for each configuration:

.. code-block:: text

   SIGNOFF PASS vse_tile_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_final: PASS
   check_handoff: PASS
   xcheck_netlist: done in 1 s
   xcheck: every control output known after each reset
   signoff: eco4, the command and every project check passed

The whole sign-off of the other seven configurations was not run again, since
no input of it changed; ``make signoff`` runs the new check on each of them.
