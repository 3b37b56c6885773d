.. ===========================================================================
.. r06_top_split.rst    Top layout after the datapath split
.. ===========================================================================

==========================================
R06 Top layout after the west/east split
==========================================

1 Result
========

Four runs took the top from R03's floorplan to global route after the
datapath split (commit "Top: keep each bit-half of the datapath on its side
of the log index column") and the layout changes of commit "Top layout: free
M6 over the index column, west/east guides, wider centre". The slice was
represented by the abstract of its clock tree stage. The figures are given in
the following table.

=====  =================================  ==========  ========  =======  =========  ====================
Run    Change                             WNS (ps)    TNS (ns)  Hold     Crossing   GRT overflow
=====  =================================  ==========  ========  =======  =========  ====================
R03    first floorplan                    -89.7       -2.9      --       3,414      138,883
A      M6 freed over the column, pins     -41.7       -0.23     +10.2    2,132      40,804
B      split RTL, placement guides        -7.6        -0.04     +11.3    2,077      27,842
C      control beside the index           +11.0       0         +10.6    2,117      31,982
D      centre 291.6 um, die 1016.064 um   -3.5        -0.004    +11.8    1,998      4,063
=====  =================================  ==========  ========  =======  =========  ====================

Timing is after the clock tree with placement parasitics. Crossing is the
number of nets with pins on both sides of the log index column.

2 Diagnosis
===========

The split cut the nets that cross the column from 3,414 to about 2,000,
about 1,100 of them the line halves and 370 the delta halves. With all the
control on the west, the west side of the centre sat at 78% of its free area
and the east at 42%, so in B and C the congestion moved from the column to
the front of the west slices' pin edges. The appender's metadata store of
6,144 flops shares about 650 nets with the log index, so it stays west.
Widening the centre by 32.4 um brought the west side to about 65% in D.

Of D's remaining overflow, 3,312 lies in the gcells at the two edges of the
index column, where crossing wires detour vertically to reach free M6 rows.
The picture ``pdwc_grt_congestion_r06.png`` shows it as markers over the
placement.

The repair after global route then inserted 50,927 buffers against crosstalk
on nets "into or over blocks", which no limit asks for, and the overflow rose
to 81,982. That run was stopped.

3 Open
======

Zero overflow at global route, the repair after it, and detailed routing of
the top. The die is now 5.7 times as long as it is tall.
