.. ===========================================================================
.. r05_bench_pass.rst    Testbench after the top's merge and grant fixes
.. ===========================================================================

=============================
R05 Testbench passes on RTL
=============================

1 Result
========

After the top's fixes to the merge acceptance rule and the line-out grant
loop (commit "Top: fix the merge acceptance rule and the line-out grant
loop"), the sign-off command's bench check passed all twelve runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 79 s
   figures: bench_write_gbps=76.83 bench_merge_latency_cycles=13

The figures before and after are given in the following table.

========================  ========  =========  ======
Figure                    R04       R05        Limit
========================  ========  =========  ======
Runs passing              11 of 12  12 of 12   12
Workload (GB/s)           68.16     76.83      >= 76.8
Largest merge latency     16        13         <= 15
========================  ========  =========  ======

2 Cause and fix
===============

A register on ``sts_lines`` at the top added a cycle to the grant loop. The
slice reserves its 7 line-out slots from C1, so that cycle capped a slice at
6 lines in 7 cycles during a run of evicting misses, and added a cycle to
every merge. The arbiter now reads ``sts_lines`` straight from the slice pins.
``rd_ready`` is now low from the old Q beat until new Q is pushed, so no old
P is taken before the open merge's new Q has left.

3 Not checked
=============

Coverage and gate-level simulation did not run. The workload figure is exactly
one beat a cycle over its window, so any added bubble fails it.

4 Later figures
===============

After the bench's new merge phase and the arbiter's fix (commits "Bench:
answer the surviving mutants with two new sequences" and "Top: keep index
and staging room for an open merge's slice"), the CI run of commit
``39938c4`` gave these figures of the top's bench and mutant checks.

.. code-block:: text

   bench_write_gbps 76.83, bench_max_merge_latency_cycles 14,
   bench_min_merge_latency_cycles 11
   mutants_percent 93.3, control_mutants_percent 100.0
