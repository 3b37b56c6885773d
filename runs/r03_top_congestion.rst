.. ===========================================================================
.. r03_top_congestion.rst    Top congestion across the log index column
.. ===========================================================================

=============================================
R03 Top global route across the index column
=============================================

1 Result
========

The top was placed against an abstract of the slice taken at its clock tree
stage, on a die of 983.664 um by 178.2 um (two slices of 361 um and a centre
of 259.2 um). The centre utilization was 54.7%. Global routing after the clock
tree overflowed badly, as the following lines of the router show.

.. code-block:: text

   overflow 138,883 (M6 at 81%)
   3,414 nets must cross x = 472.0 um against 1,951 tracks
   tightest spot (472.0, 21.7) at 241%

Setup after the clock tree was -89.7 ps (TNS -2.9 ns) with placement
parasitics, worst from the west line-out landing registers to the log index.

2 Diagnosis
===========

The two log index macros stand upright back to back in the middle of the
centre. They block M1 to M4 over 166.6 um of the 176 um core height, so east
to west signals can cross only on M6 over them or through two gaps of about
4.7 um at their ends. The top's M6 straps and the global-route adjustment
take a further share of M6. Every slice's command and line-out buses reach
logic on both sides of the column, because the write port's low 256 bits
leave on the west and its high 256 bits on the east, so about half of all
slice traffic crosses: 3,414 nets.

3 Fix
=====

Two changes together. The line-out path selects one line on each side before
it crosses, and the delta is formed in halves at the north and south ports,
so only one line's halves and one delta's halves cross (about 1,600 nets).
M6 over the index column is kept free of straps. The next top run judges the
fix at global route.
