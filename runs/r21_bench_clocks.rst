.. ============================================================================
.. r21_bench_clocks.rst
.. Testbench clocks, resets in traffic and the ID check
.. ============================================================================

======================================================
R21 Testbench Clocks, Resets in Traffic and ID Check
======================================================

The faster speed grade of the tile runs ``clk`` faster with ``hclk`` kept at
400 MHz. The testbench derived ``hclk`` as 2.5 times the core period, so any
core period other than 1.0 ns also moved the fabric clock, and the fallback
run of eco2 and eco3 assumed that the phase of ``hclk`` against ``clk`` comes
back every 5 cycles. This record gives the testbench its own fabric clock,
adds resets that cut traffic, and takes the expected ID from the testbench's
own settings. The RTL, the model and the cases are unchanged. Every run here
was made on the working copy at 8fca7fe with the bench changes of this
record.

Fabric clock
============

``hclk`` now has its own period, 2.5 ns unless ``+hclk_period_ns`` gives
another, and ``+period_ns`` sets ``clk`` alone. Both periods are rounded to
whole picoseconds. From their greatest common divisor the testbench derives
the phases of ``clk`` at which ``hclk`` edges fall and the number of ``clk``
cycles after which a phase comes back (*vse_tile Specification*, 9.1). At
1.0 ns and 2.5 ns the edges are unchanged, so every run at 1.0 ns sees the
same clocks as before.

The fallback run's race probe now waits for a ``clk`` cycle whose number is a
multiple of that recurrence, 5 cycles at 1.0 ns and 2,500 at 0.833 ns, in
place of the fixed 5. The races run gained a sweep in which a bitmap load
request meets the end of a frame, with its address taken at each of the 2
phases at 1.0 ns and at 8 phases 104 ps apart at 0.833 ns. At both periods
the clear race of eco3 found clears one and two offsets before the first
read that sees the flag leaving it set, and a clear at that offset clearing
it. The lines of eco3's fallback and races runs at 1.0 ns are below.

.. code-block:: text

   clear race: reads find the flag from offset 266, clears at 264, 265 and 266 leave 1, 1 and 0
   load request at 2 phases of hclk, 500 ps apart of 1000

The same lines at 0.833 ns are below.

.. code-block:: text

   clear race: reads find the flag from offset 265, clears at 263, 264 and 265 leave 1, 1 and 0
   load request at 8 phases of hclk, 104 ps apart of 833

Resets in traffic
=================

The core_reset, fabric_reset and por runs each end with their reset cutting
a frame held on the result link, a walk in slot 1 whose read beats the memory
model holds back, and a header waiting on the query link. ID and STATUS are
read while the reset is held, and every port sees an access in the first
clock cycle after the release. The outcomes checked are listed in *vse_tile
Specification*, 9.3. In every run the first reads after the core and
power-on resets were answered rather than refused, and the read cut by the
fabric reset in eco3's id_version run was aborted:

.. code-block:: text

   core reset in traffic: 0 of the first two reads refused
   power-on reset in traffic: 0 of the first two reads refused
   ID read cut by the fabric reset: aborted

ID check
========

The expected ID is built from the testbench's own device and version
settings and from ``+lanes`` (32 unless given), and every field of every ID
read is compared. ``make tb-lanes16`` adds ``+lanes=16``, and eco3's bench
patch sets version 3. ``make tb-id-selftest`` runs the registers run of the
32-lane build with ``+lanes=16`` and passes only when it ends in BENCH FAIL
on the lanes field. It failed as intended, in
``build/tb/id_selftest/run.log``:

.. code-block:: text

   69.1 ns: ERROR: ID reads 05652001 after a reset, lanes 32 where 16 are expected
   BENCH FAIL: 1 error(s)
   tb-id-selftest: the ID check fails on the 32-lane build expecting 16 lanes

Checks seen to fail
===================

Two faults were put into scratch copies of the base RTL to see the new reset
checks fail where the previous testbench passed. Both copies were run by the
previous testbench of 8fca7fe and by the new one.

==========================================  ===================  =============================================
Fault                                       8fca7fe testbench    New testbench
==========================================  ===================  =============================================
STATUS slot 1 bit tied to 0                 fabric_reset passes  fabric_reset fails: STATUS reads 00000002 in
                                                                 the first cycle after the fabric reset, slot 1
                                                                 busy 0 where the monitor shows 1
ID read answered during the core reset      core_reset,          core_reset fails: read of 00 with size 2 was
                                            fabric_reset, por    not refused
                                            and registers pass
==========================================  ===================  =============================================

Late changes
============

The bench patches of eco1 to eco3 were written again on top of the new base
testbench. Eco2's patch also widens the STATUS check of the fabric reset to
its fallback flags and takes the race recurrence from the clocks, and eco3's
patch sets version 3 and compares its ID reads with the testbench's own
value. ``make eco-sources`` applies every patch with ``--fuzz=0`` and ``make
eco-bench`` passes 12 of 12 runs of each revision at 1.0 ns.

Runs
====

The commands below were run from the project root.

.. code-block:: text

   make tb                      # base, 11 runs at 1.0 ns
   make tb-speed                # base at 0.833 ns and at 1.0 ns, hclk 2.5 ns
   make eco3-speed              # eco3 at 0.833 ns and at 1.0 ns, hclk 2.5 ns
   make tb-lanes16 tb-id-selftest eco-sources eco-bench
   signoff run signoff/vse_tile.toml --only design,bench --out build/tbwork/bench_base
   signoff run signoff/CONFIG.toml --only coverage,mutants --out build/tbwork/mut_CONFIG
   signoff run signoff/CONFIG.toml --only gatesim --out build/tbwork/gs_CONFIG
   make ci-signoff ci-eco tb-speed-fast eco3-speed-fast tb-id-selftest

CONFIG stands for each of ``vse_tile``, ``vse_tile_eco1``, ``vse_tile_eco2``,
``vse_tile_eco3`` and ``vse_tile_compact``, with at most two sign-off jobs at
a time. The CI targets that this change touches passed in 276 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        15 of 15 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 155 s
   eco-cases-check: eco3 cases equal its model's
   signoff run signoff/vse_tile_eco1.toml --only design,bench --out build/ci/signoff_eco1
   PASS  bench        16 of 16 items passed, 38 s
   signoff run signoff/vse_tile_eco2.toml --only design,bench --out build/ci/signoff_eco2
   PASS  bench        16 of 16 items passed, 34 s
   signoff run signoff/vse_tile_eco3.toml --only design,bench --out build/ci/signoff_eco3
   PASS  bench        16 of 16 items passed, 31 s
   eco3: 0 of 12 runs failed, logs in build/eco_bench/verilator/eco3/speed/0.833
   tb-id-selftest: the ID check fails on the 32-lane build expecting 16 lanes

The base's list also passed in the four-state simulator, with the target of
``tools/sim.mk``. The table below gives each run of ``make tb-speed`` and
``make eco3-speed``, which passed in full, with its wall time in ms.

======================================  ========  ========  ========  ========
Run                                     Base      Base      Eco3      Eco3
                                        1.0 ns    0.833 ns  1.0 ns    0.833 ns
======================================  ========  ========  ========  ========
``+test=workload``                      137       136       152       91
``+test=walk_entry``                    87        98        102       68
``+test=walk_expand``                   131       143       146       166
``+test=fallback +then=walk_visited``   --        --        470       471
``+test=queue_full``                    92        96        100       96
``+test=brute``                         170       166       117       167
``+test=link``                          163       156       137       171
``+test=core_reset``                    390       466       537       518
``+test=fabric_reset``                  132       137       139       136
``+test=por``                           161       166       176       169
``+test=registers``                     101       109       --        --
``+test=id_version +then=registers``    --        --        494       484
``+test=races``                         176       449       191       475
Total                                   1,740     2,122     2,761     3,012
======================================  ========  ========  ========  ========

The races run and eco3's fallback run take longer at 0.833 ns, because the
load sweep has 8 phases in place of 2 and each race probe waits up to 2,500
cycles for its phase.

The runs were timed while two sign-off jobs loaded the machine. ``make tb``
ran the 11 runs of the base at 1.0 ns in 2,209 ms together, against 1,647 ms
for the same target on 8fca7fe before the change. The sign-off command's
bench check of the base took 33 s with its build, and its figure
``rtl_simulation_s`` gives 1.358 s for all runs, well inside the 40 s
allowed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 33 s
   clock/hclk pass period_ns is 2.5; the runs applied 2.5 ns

Figures
=======

The workload figures are the same at both periods, because the memory
latency and the stream are counted in ``clk`` cycles.

============================  ==========  ==========  ==========  ==========
Figure                        Base        Base        Eco3        Eco3
                              1.0 ns      0.833 ns    1.0 ns      0.833 ns
============================  ==========  ==========  ==========  ==========
``stream_cycles``             2428        2428        2428        2428
``stream_distances``          605         605         605         605
``lanes``                     32          32          32          32
Stream efficiency             1.0033      1.0033      1.0033      1.0033
``walk_cycles``               2908        2908        4467        4467
``walk_distances``            175         175         340         340
Walk cycles per distance      16.6        16.6        13.1        13.1
============================  ==========  ==========  ==========  ==========

Coverage and mutants
====================

Each configuration ran ``--only coverage,mutants``. Each line below holds
the configuration, the check and item, and the item's text copied from its
``report.json``, with the list of uncovered lines left out. The only survivors are the two of *vse_tile Specification*,
9.6 (21, the slot 1 flight gate's enable stuck at 1, and 108,
``u_result.start`` stuck at 0), in every configuration, so no new test was
needed.

.. code-block:: text

   vse_tile          coverage/lines     pass 98.997 % (at least 90), 1184 of 1196 covered
   vse_tile          coverage/branches  pass 97.206 % (at least 90), 487 of 501 covered
   vse_tile          mutants/all       pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   vse_tile          mutants/control   pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   vse_tile_eco1     coverage/lines     pass 98.997 % (at least 90), 1184 of 1196 covered
   vse_tile_eco1     coverage/branches  pass 97.206 % (at least 90), 487 of 501 covered
   vse_tile_eco1     mutants/all       pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   vse_tile_eco1     mutants/control   pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   vse_tile_eco2     coverage/lines     pass 99.002 % (at least 90), 1191 of 1203 covered
   vse_tile_eco2     coverage/branches  pass 97.222 % (at least 90), 490 of 504 covered
   vse_tile_eco2     mutants/all       pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   vse_tile_eco2     mutants/control   pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   vse_tile_eco3     coverage/lines     pass 99.002 % (at least 90), 1191 of 1203 covered
   vse_tile_eco3     coverage/branches  pass 97.222 % (at least 90), 490 of 504 covered
   vse_tile_eco3     mutants/all       pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   vse_tile_eco3     mutants/control   pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   vse_tile_compact  coverage/lines     pass 99.002 % (at least 90), 1191 of 1203 covered
   vse_tile_compact  coverage/branches  pass 97.222 % (at least 90), 490 of 504 covered
   vse_tile_compact  mutants/all       pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   vse_tile_compact  mutants/control   pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Gate-level simulation
=====================

Each configuration ran ``--only gatesim``, which runs its testbench on the
synthesized netlist and on the final netlist of the existing layouts, from
three random starts and from all ones. The layouts were not built again.
Each line below is the command's summary line, after the configuration's
name.

.. code-block:: text

   vse_tile: PASS  gatesim      22 of 22 items passed, 160 s
   vse_tile_eco1: PASS  gatesim      24 of 24 items passed, 176 s
   vse_tile_eco2: PASS  gatesim      24 of 24 items passed, 177 s
   vse_tile_eco3: PASS  gatesim      24 of 24 items passed, 159 s
   vse_tile_compact: PASS  gatesim      24 of 24 items passed, 169 s

Every item reads "passes from seed1, seed2, seed3, ones". The testbench of
each revision passed on its own RTL in ``make eco-bench`` and in the bench
checks of ``make ci-eco``.

Not judged by this record
=========================

* ``make ci`` was not run end to end on the working copy. The CI targets
  that this change touches were run instead: ``make ci-signoff ci-eco
  tb-speed-fast eco3-speed-fast tb-id-selftest``. The whole of CI passed
  later on a clean clone of 7d2d811 (R24).
* The first reads after the core and the power-on reset were answered in
  every run, so the branch of that check that accepts an ERROR response was
  never taken.
* The first-cycle checks of the query link, the result link and the read
  channel were not seen to fail on a faulty copy of the RTL. A fault there
  also trips the monitors' own reset checks, which fail first.
* The 16-lane build runs only the base's list (``make tb-lanes16``), not
  eco3's, and the four-state simulator ran only the base's list.
