.. ===========================================================================
.. r07_slice_routed.rst    Slice routed clean and its first sign-off checks
.. ===========================================================================

=================================================
R07 Slice routed with no violation, timing checks
=================================================

1 Result
========

The slice went from synthesis to GDS, with extraction and its routed views
(LEF, GDS and one Liberty view a corner, each written in a session of its
own), after the fix of commit "Slice layout: route the slice with no router
violation". The router's last pass gave these lines.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   finish report_wns: wns max 0.00, worst slack max 6.47

The sign-off command then ran the layout and timing checks that need no GDS
deck, with ``--only slack,electrical,clocks,placement,routing``. All five
passed, and the run gave the figures of the following table.

======  ======  =========  ========
Mode    Corner  Setup      Hold
======  ======  =========  ========
func    SS      +34.4 ps   +31.1 ps
func    TT      +143.1 ps  +20.3 ps
func    FF      +192.7 ps  +11.0 ps
shift   SS      +5.90 ns   +31.1 ps
======  ======  =========  ========

Clock latency was 337 ps, clock skew 26.3 ps and port skew 13.7 ps. The run
counted 84,509 placed cells with 15,375 um2 of cell area and 5,260 um2 of
macros, at 71.1% of the core.

2 Cause and fix
===============

R02's 320 violations sat at the pins of the east lanes' Q macros, where the
buses of the other lanes cross the macro columns. A band between the macro
rows is now kept half free over lanes 3 to 0 during global placement, so
those buses have tracks, and the macros sit on the placement and track grid.

3 Not checked
=============

This run did not judge the bench on netlists, equivalence, structure,
crossings, power, IR drop, DRC or LVS. The flow constraints of this layout
were changed afterwards (scan_en's input budget), so the next layout of the
slice differs from this one.
