.. ===========================================================================
.. r04_first_bench.rst    First testbench runs against the RTL
.. ===========================================================================

==========================
R04 First testbench result
==========================

1 Result
========

The sign-off command's bench check ran the twelve runs of the top-level
testbench on the RTL. Eleven passed, and the report gave these lines.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 72 s
         fail run/test=merge: BENCH FAIL, after: ERROR cycle 5531: merge of key
         07b15741: new P valid 16 cycles (wr_ready high) after old P at cycle 5515
   figures: bench_write_gbps=68.16 bench_merge_latency_cycles=13

2 Diagnosis
===========

The workload window of 4,096 beats took 4,617 cycles. ``host_ready`` was low
for 521 cycles of it, at beats 47 to 90 of every 128-beat stripe, that is at
the end of each run of 64 evicting misses, while ``wr_valid`` was low in 595
cycles with ``wr_ready`` high. The write port idles while the host is held, so
the appender does not take one record a cycle during the burst.

The merge run found two faults. New P came 16 cycles after old P, one over
the limit, after a run of 64 misses. And an old P beat was accepted one cycle
after the previous merge's old Q, before that merge's new P and new Q had
left, against the rule that the next old P is accepted after new Q has left.

3 Open
======

Both faults and the workload figure are open in ``signoff/pending`` until
the RTL is fixed.
