.. ============================================================================
.. r30_bench_closure.rst
.. Faulty copies and mutant draws of the release 1.6 testbench
.. ============================================================================

==============================
R30 Testbench Closure
==============================

Release 1.6 changes the testbench, the cases and the project's checks, and
leaves the RTL, the flow and the layouts as they are (Spec 9.3, 9.6). Each
check that was added or changed was run on a faulty copy of the RTL with
``make faults``, which applies the copy to the revision's RTL in its own build
folder, requires the run to pass on the revision's own bench, and requires
the first failing line on the copy to be the check's own. All 22 copies
passed this on commit c16b4f8, each at every period listed in its header.
The first failing lines are in ``runs/signoff/r30_faults.txt``, copied from
the runs' result files. A few of them are below.

.. code-block:: text

   beam_tie_compare   1      +test=walk_expand +tie_compare=3
       20413.5 ns: ERROR: tag 3b rank 9: got distance 126897 id 26137 tag 3b rank 9 slot 1 ...,
                   expected distance 126897 id 26136 tag 3b rank 9 slot 1 ...
   error_core_stale   0.833  +test=core_reset
       34829.1 ns: ERROR: ID read started -3675 ps after the core reset release answered OKAY, where ERROR is due
   order_slot1_first  1.0    +test=link
       16852.5 ns: ERROR: tag 6e of slot 1 sent first, where slot 0's tag a4 finished in the same cycle
   reset_fabric_beat  0.833  +test=fabric_reset
       6055.7 ns: ERROR: read beat refused in the first cycle after the fabric reset

The old first-cycle check sampled at the closing edge of the cycle, in the
same time step as the monitors, so which line came first depended on the
order of processes. It now samples a quarter period into the cycle. The
bridge copies (``bridge_idle_base``, ``bridge_idle_fast``) are run at 1.0 ns
only, where the register run catches them. At 0.833 ns they pass every
top-level run, and a sweep of ``hresetn`` widths of one to six ``hclk``
cycles, ten offsets and three phases, run on a scratch bench and not kept,
found no stimulus at or above the minimum width of four cycles that catches
the mutant at either period.

Mutant Draws
============

The sign-off command's mutant check ran on the RTL of the base, eco3, the
speed grade and the low-power revision with ``signoff run ... --only
bench,mutants,coverage`` on commit b82e5b2, before the twin walks of
walk_expand. That draw kept the speed grade's mutant 4, the equal term of key
bit 1 held at 0 in one of ``u_beam1``'s insert compares. Its netlist showed
the mutant in a single compare, so it ignores ID bit 0 between twins, and
the case generator of c16b4f8 adds twin walks for every compare. The speed
grade's draw was then run again on c16b4f8 and catches it in walk_expand. The
table below gives the draws, and the lines are in
``runs/signoff/r30_mutants.txt``.

==================  ========  ==========  ===========  ======================================
Configuration       Commit    All         Control      Survivors
==================  ========  ==========  ===========  ======================================
Base                b82e5b2   29 of 30    19 of 20     ``u_gate_flight`` 21, ``start`` 108
Eco3                b82e5b2   29 of 30    19 of 20     ``u_gate_flight`` 21, ``start`` 108
Speed grade         b82e5b2   27 of 30    19 of 20     Beam compare 4, bridge 18, 21, 108
Speed grade         c16b4f8   28 of 30    19 of 20     Bridge 18, 21, 108
Low power           b82e5b2   30 of 30    19 of 20     ``start`` 108
==================  ========  ==========  ===========  ======================================

Each draw also had one mutant proved equivalent and one set aside by the
command's rule. The release run of release 1.6 draws all seven
configurations again on the final bench.

Coverage
========

Line and branch coverage were the same before and after the new cases, read
from the command's coverage check on each RTL, and the base's list of what
was not reached is the same file before and after. The new cases reach no
line or branch that the old runs missed. Of the 14 branches not reached, nine
are case items of the dropped-burst counts of ``vse_axi`` (lines 201 to 213),
and the others are in ``vse_beam`` (92), ``vse_regs`` (127), ``vse_scan``
(174, 184) and ``vse_walker_slot`` (244).

==================  ==========================  ==========================
Configuration       Lines                       Branches
==================  ==========================  ==========================
Base                98.997% (1,184 of 1,196)    97.206% (487 of 501)
Eco3                99.002% (1,191 of 1,203)    97.222% (490 of 504)
Speed grade         99.013% (1,204 of 1,216)    97.222% (490 of 504)
Low power           99.002% (1,191 of 1,203)    97.222% (490 of 504)
==================  ==========================  ==========================

The base's line figure is 99.0% to one decimal and was the same in release
1.5.
