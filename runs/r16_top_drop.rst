.. ===========================================================================
.. r16_top_drop.rst    Drop of the top with the slices' current spread
.. ===========================================================================

============================================================
R16 Drop of the top with the slices' current at their points
============================================================

Every figure in sections 1 to 6 comes from the routed top of R14 and its
slice's sign-off run. The closing run R16 carries the grid and bumps that
followed from them, and section 8 gives its outcome.

1 Scheme
========

The four slices draw 835.2 mW of the block's 906.7 mW (R14), and all of
that current runs from the bumps through the top's M9, M8 and M7 into the
slices' M6 straps. Sign-off's drop check draws each slice's whole current
at one node, so `make top-ir` stands in for the top's share of the limit,
which is 1.5% of 0.7 V (10.5 mV) on each rail.

The run feeds the grid from the 744 VDD and 720 VSS bump points of
sign-off. Each slice draws 208.809 mW, the power of its own sign-off run,
at its supply points, which are the crossings of the top's M7 straps over
its M6 straps (495 on VDD and 462 on VSS). A load cell under the top's
M6-M7 via at each point draws a share of that power, and the slice's own
pins are taken off the net for the run, because the solver takes no
current file or current source. The shares are those of the slice's own
drop run, read from the currents that leave its sources. A point draws
0.014 to 2.48 mA on VDD and 0.020 to 4.46 mA on VSS there, against a mean
of 0.60 and 0.65 mA. `TOP_IR_SPREAD=even` spreads the power evenly
instead. The top's cells and macros draw the power that the layout tool
gives them, about 68 mW. Every cell of the top and every slice point is
held to the limit. For the worst point, probes that draw nothing split the
drop between the M8 and M9 mesh, the M7 strap and the via into the slice.

2 Drop of R14's layout
======================

The following table gives the worst drop of each rail, at a slice point,
and the worst node of the top's own cells.

====  ===============  ===========  ===================  ==================  ===========================
Rail  Worst            Slice point  Top frame (um)       Slice's frame (um)  Top's own cells
====  ===============  ===========  ===================  ==================  ===========================
VDD   2.70% (18.9 mV)  u_slice2     (1004.832, 171.316)  (10.152, 76.276)    1.09% at (365.067, 168.750)
VSS   4.28% (30.0 mV)  u_slice3     (1010.232, 6.268)    (4.752, 76.892)     2.10% at (1014.930, 92.880)
====  ===============  ===========  ===================  ==================  ===========================

These are the lines that the check printed for the two rails.

.. code-block:: text

   NOTE  VDD      split at the worst point, from the bump at (990.28, 150.6), 25.3 um away: bump point 0.0 mV, M8 and M9 to over the point 14.6 mV, M9 to M8 0.2 mV, M8 to M7 2.5 mV, M6-M7 via 1.6 mV
   FAIL  VDD      2.70 % (18.9 mV) at u_slice2 point (10.152, 76.276), at most 1.50 %
   NOTE  VSS      split at the worst point, from the bump at (970.28, 27.6), 45.3 um away: bump point 0.0 mV, M8 and M9 to over the point 25.4 mV, M9 to M8 0.0 mV, M8 to M7 3.1 mV, M6-M7 via 1.4 mV
   FAIL  VSS      4.28 % (30.0 mV) at u_slice3 point (4.752, 76.892), at most 1.50 %

With an even spread the worst points are 1.35% on VDD and 3.01% on VSS, at
the same corners. On VDD the points over 1.5% lie along the north edge
(y over 160 um), near the four corners and at the ends of the slices'
columns next to the centre column. On VSS they lie within about 100 um of
the east and west edges, along the south edge and on the slices' columns
next to the centre column. The former run, with idle slices, gave the
top's cells 0.73% and 0.85%.

3 Cause
=======

Most of the drop lies in the M8 and M9 mesh between the bumps and the
die's edges: 14.6 of 18.9 mV on VDD and 25.4 of 30.0 mV on VSS. Each rail
lacks bumps along some edges. The last VDD row stands 33.6 um from the
north edge and the first VSS row 33.6 um from the south edge, since the
eight rows alternate between the rails. The VSS columns end at x = 42.3
and 970.3 um, 42 and 46 um from the west and east edges. The VSS bump at
x = 1008 um is dropped because its nearest VSS strap lies within half a
pad of the edge.

The rest lies near the points. An M7 strap carries a point's current up to
4 um to the nearest M8 strap of its net (M7 has 0.40 ohm a square), and a
via into a 0.288 um slice strap has 6 cuts. Both weigh most on the slices'
outer columns and on the VSS column next to their pin edges. That column
draws 25.4 mA a slice against about 10 mA for most others, since it also
feeds the strip under the pin edge, where the top's ground strap is left
out.

4 Trial of a fix
================

The trial runs used the same layout, with the changes made in memory
outside the repository's build. The bump plan gets VSS columns at both
edges (on the straps at x = 10.28 and 1002.28 um), and the outermost rows
are shared, with VSS bumps between the VDD bumps of the south row and VDD
bumps between the VSS bumps of the north row. The grid gets an M8 strap of
each net every 4 um instead of every 8 um (M8 at a pitch of 4.0 um with
straps about 1.4 um wide, in the core grid of the top's grid script), with
its vias to M7 and M9. The following table compares the worst drop.

==============================  ================  ================
Plan                            VDD               VSS
==============================  ================  ================
R14 as built                    2.70%             4.28%
Bumps only                      2.44%             2.08%
M8 every 4 um only              2.10%             2.74%
Bumps and M8 every 4 um         1.30% (9.1 mV)    1.21% (8.5 mV)
==============================  ================  ================

With both changes the worst points are u_slice2's point (10.152, 81.652)
on VDD and u_slice0's point (350.352, 6.748) on VSS, and the top's own
cells reach 0.76% and 0.81%. Widening M9 to 3.0 um on top of both changes
gave 1.24% and 1.14%.

5 Bad cases
===========

`make top-ir-fails` runs two bump plans from tests/cases/top_ir_bad, and
each must fail at a slice point on both rails. A single bump at the
die's south-west corner fails at 1022% on VDD and 995% on VSS. The bumps
of the centre column alone fail at 161% and 153%, and the former run with
idle slices passed that plan at 1.02% and 0.89%. A missing slice current
file, supply points away from the vias and shares that do not add up to
the slice's power each failed the run as an input fault.

6 Sign-off's drop check
=======================

Sign-off's ir check, run alone on R14's layout, read 6.62% on VDD and
8.90% on VSS, as in R14. Its voltage file (ir/VDD.voltage.csv) holds one
row for each slice, a node on M1 at the slice's centre.

.. code-block:: text

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_slice0,VDD,M1,182.8590,135.9710,0.653664
   u_slice1,VDD,M1,182.8590,42.2280,0.656094
   u_slice2,VDD,M1,833.2040,135.9710,0.655601
   u_slice3,VDD,M1,833.2040,42.2280,0.658125

Its current file (ir/VDD.current.csv) shows the slice's M6 straps carrying
the current in from the top's vias to the middle of u_slice0 (x =
181.656 um).

.. code-block:: text

   M6,181.6560,95.7960,M6,184.0320,95.7960,1.062e-02
   M6,184.0320,95.7960,M7,184.0320,95.7960,8.482e-03

7 Not checked
=============

- The trial is electrical only. Its M8 straps overlap the other rail's,
  since each rail is solved alone, and it copies the existing via arrays.
  No grid was built, routed or checked for DRC with it.
- The package's rules for the spacing of bumps of the two rails were not
  read. The shared rows put them 24 um apart, and the west VSS column
  stands about 25 um from the nearest VDD bump.
- The slice's shares come from its own run with ideal sources. One solve
  of both grids together was not run.
- The top's cells draw the layout tool's estimate, not the workload's
  power of each instance.
- Only the typical corner was run, and current density was not judged.
- R15's layout, whose grid is that of R14, was not run.

8 Outcome in R16
================

R16 did not take the trial of section 4. Its M8 and M9 straps are 2.0 um
wide with each rail every 6.4 um, where R14 had 1.6 um every 8.0 um. Its
bumps stand 28 um apart in rows 12.95 um apart, 252 on VDD and 216 on VSS,
by the rule of Parity-delta write cache specification, section 9, applied
to the 4.28% of section 2 with R14's 48 um. A step at 32 um in rows 14.8 um
apart read 2.15% on VDD. The following table gives the stand-in on the
final layout of R16 (R16 record of the closing run, section 4).

====  ===============  ===========  ===================  ==================  ===============
Rail  Worst            Slice point  Top frame (um)       Slice's frame (um)  Top's own cells
====  ===============  ===========  ===================  ==================  ===============
VDD   1.37% (9.6 mV)   u_slice2     (1004.832, 176.692)  (10.152, 81.652)    0.79%
VSS   1.55% (10.8 mV)  u_slice0     (351.432, 171.932)   (350.352, 76.892)   0.86%
====  ===============  ===========  ===================  ==================  ===============

VDD passes and VSS fails against 1.5%. The mesh now carries 3.3 of 9.6 mV
on VDD and 3.8 of 10.8 mV on VSS. Most of the rest lies from M8 to M7 and
in the via into the slice, 5.2 and 1.1 mV on VDD and 4.2 and 2.9 mV on VSS.
The worst points lie next to the slices' pin edges, where the top's M7
ground strap is left out (section 3), so that part of the drop is open.
