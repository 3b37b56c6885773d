.. ===========================================================================
.. r08_top_grt_ci.rst    Top global route after the column fixes, CI layout
.. ===========================================================================

=================================================
R08 Top global route and the CI layout of the top
=================================================

1 Result
========

Runs E and F took the top to global route with the routed slice views, after
the changes of commit "Top layout: bound the repair after global route, clear
the index column edges". The layout that CI makes from a clean checkout of
that commit, against the abstract of the slice's clock tree stage, went on to
detailed routing. The figures are given in the following table.

=======  ==========================================  =========  ========  =========  ========
Run      Change                                      WNS (ps)   TNS (ns)  Hold       Overflow
=======  ==========================================  =========  ========  =========  ========
R06 D    before                                      -3.5       -0.004    +11.8 ps   4,063
E        repair after global route off, band edges   -515.9     -5,358    +10.2 ps   3,589
F        no region adjustments on M6                 -515.9     -5,358    +10.2 ps   10
CI       F's settings, scan_mode held, slice CTS     -139.4     --        +10.2 ps   65
=======  ==========================================  =========  ========  =========  ========

Timing is after the clock tree with placement parasitics. In the CI layout
detailed routing stopped with ``Design has unrouted nets``.

2 Diagnosis
===========

The region adjustments on M6 made walls of overflow along their own edges;
with M6 at full capacity over the whole die the overflow fell to 10 tracks,
under the west staging stack and below the east index macro, where a core M5
strap and its vias may take the last tracks (not confirmed).

E and F timed ``scan_mode``, a static signal, against a 333 ps budget across
the die, so their worst path ran from ``scan_mode`` to ``u_bridge.pending``
at -515.9 ps, and the repair stopped early. With the scan ports set false in
a separate timing session the worst slack was -285.2 ps at the write data of
the index macros. In the CI layout ``scan_mode`` stays held and ``scan_en``
arrives with the core clock edge; the worst path then runs from ``scan_en``
to the scan inputs of the APB bridge's registers, -139.4 ps, under the
bound of one core period that the constraints put on paths between the two
clocks.

3 Open
======

The scan enable's budget in the flow's constraints, the index write data
path, zero overflow and detailed routing of the top.
