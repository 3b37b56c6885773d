.. ===========================================================================
.. r01_first_synthesis.rst    First synthesis of both levels
.. ===========================================================================

=======================================
R01 First synthesis count of each level
=======================================

1 Result
========

Both levels were synthesized at full size with ``LANES`` = 8, the SS
libraries of all three threshold voltages, and the functional constraints at
833 ps. The synthesis log gave the following lines.

.. code-block:: text

   pdwc_slice: 62934 cells, 25328 of them registers, area 16593.6;
               the clock of 833 ps is met with 1 ps to spare
   pdwc:       65993 cells with the slices as black boxes, 31772 registers,
               13004 um2 of cells; the clock of 833 ps is met with 2 ps to spare

The figures against the plan's estimates are given in the following table.

==========  ========  ========  =========  ==========================
Level       Planned   Measured  Registers  Cell area (um2)
==========  ========  ========  =========  ==========================
pdwc_slice  65,000    62,934    25,328     11,475 (macros 5,118)
pdwc        35,000    65,993    31,772     13,004 (macros excluded)
==========  ========  ========  =========  ==========================

2 Reading
=========

The slice lies within 4% of its estimate, so ``LANES`` stays at 8. The top
is nearly twice its estimate. Its registers are mostly the queues that one
beat a cycle needs: the host queue of 16 beats (9,216 bits), the old-data
queue, the four top line-out registers (4,240 bits), the dispatch registers
and the staging metadata list. The locked size of the top (70,000 cells)
allows it.

The register counts decide the scan chains. 25,328 flops in 8 chains give
3,166 a chain in the slice, over the plan's limit of 2,000, and the top's
7 core-clock chains would hold about 4,500 each. This stands open in
``signoff/pending``.

3 What was not checked
======================

The synthesis figures are estimates of the synthesis tool, with its own wire
model. No sign-off check ran on these netlists.
