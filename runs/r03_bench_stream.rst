.. ============================================================================
.. r03_bench_stream.rst
.. First testbench runs and the brute stream rate
.. ============================================================================

=============================================
R03 First Testbench Runs and Stream Rate
=============================================

The first run of the 11 testbench runs on the RTL of commit 2f10798 passed
9. Two failed, and the workload missed the stream efficiency bound of the
specification.

.. code-block:: text

   races          FAIL   3117.5 ns: ERROR: header 7f accepted while a bitmap load is pending or running
   core_reset     FAIL   ERROR: watchdog expired after 300.0 us
   stream efficiency 1.3942
   stream window: 2420 beats taken, 8 cycles refused by the tile, 765 waiting on latency, 181 without a burst

Second bitmap load
==================

``load_busy`` fell two cycles after the second load of the races run
started. The flag of received beats in ``u_axi`` was a register of
``load_beat == LOAD_BEATS``, and ``load_beat`` still held the count of the
first load when the second entered its running state, so the load ended at
once. The intake then accepted a header, and in core_reset the run waited
forever for bitmap data. The flag is now set only in the running state.

Brute stream
============

A waveform of the workload showed slot 0's sparse brute scans (31 passing
nodes each) feeding the lanes at about a quarter of their rate while slot
1's dense scan (514 nodes) waited. Two causes were found in ``u_scan``.

* The second pass issued a row only every second cycle, because at most two
  rows could be in its read, data and pass stages and its two-row queue.
* The two slots' second passes ran one after the other, so the dense slot
  could not fill its candidate queue until the sparse slot had read all 256
  rows, and a new query's count pass then drained it again.

Each slot now has its own row queue of four rows and its own ID extractor,
the two passes take rows in turn, and a lone pass reads a row every cycle.
The walker takes an ID from each slot's extractor in the same cycle.

The table below gives the figures before and after, from the workload run at
50 cycles of read latency.

=========================  ==============  ===============
Figure                     Before          After
=========================  ==============  ===============
stream_cycles              3374            2428
stream_distances           605             605
stream efficiency          1.394           1.003
Cycles waiting on latency  765             0
Cycles without a burst     181             0
walk_cycles                2908            2908
=========================  ==============  ===============

After the change (commit ecaa5f8) all 11 runs pass, in the simulator and in
the sign-off command's bench check (``--only lock,design,bench``, 15 of 15
items). The walk figures did not change, because a walk does not use the
second pass.
