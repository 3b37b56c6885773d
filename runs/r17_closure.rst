.. ===========================================================================
.. r17_closure.rst    Closing run R17: clock leaves and the top's grid over the slices
.. ===========================================================================

================================
R17: clock leaves and slice grid
================================

R17 is the closing run after R16. It takes on the two items that R16 left
open at the top: clock slew at the typical corner (sign-off's clocks check),
and the top's drop stand-in on VSS. The RTL and the slice's layout are those
of R16. R17a is a first top layout with the clock leaf split and one extra
ground strap, and R17 the layout of commit ``2d0b4ee`` on which both whole
sign-off runs were made.

1 Changes
=========

1.1 Clock leaves
----------------

Sign-off's clocks check of R16 found 17 register clock pins over 60 ps at
TT, worst 78.42 ps, all on the leaf ``clknet_leaf_2_u_appender__07138_`` and
its neighbours behind the clock gates of the log appender. A timing session
of the project on R16's final database (the flow's SPEF, one corner loaded
at a time) read that leaf's BUFx8 at 33.5 ps and its far register at 82.7
ps at TT, 4.3 ps over sign-off's figure. The leaf's 12 registers span about
19 um by 23 um, but its wire is 84 um long: 26.6 um on M3 and 14.6 um on each
of M6 and M7, round the crowded rows beside the index column, where the
global routes ask for up to 152% of what detailed routing can fill. The tree
builder estimates each leaf on M5 and cannot see such a detour. The global
routes can: their estimate read that leaf at 76.9 ps at SS, against 92.4
ps at SS on the routed layout, and caught every leaf that the routed layout
had over 60 ps at SS.

Three ways were tried on R16's database:

- ``repair_clock_tree -max_slew 60`` on the routed design changed 1,245
  clock cells and connections in its first round for ``clk``, which lost
  setup (-52.1 ps) and was undone.
- A split of each slow leaf on the routed design, with an incremental global
  route and a detailed route, left 8,079 router violations in the crowded
  rows and was dropped.
- ``set_max_transition -clock_path`` ahead of the routed ECO: the ECO
  repairs no clock net, and the limit also fell on the tree's inner pins.

The flow now splits the leaves on the global routes (flow/top/clock_leaves.tcl,
called from flow/top/post_global_route.tcl). Each leaf whose slowest
register clock pin is over 55 ps at SS on the routes' parasitics gets a copy
of its buffer, fed from the same net and placed beside it, which takes the
half of the registers farther from the buffer. Each pass runs in its own
window of incremental global routing, and a second pass splits what is still
over. The repair on the global routes follows, so it sees the new clock
arrivals. On R16's global routes a trial split 51 leaves in the first pass
and 2 in the second, and left none over 55 ps.

1.2 Routed ECO of the top
-------------------------

R17a, the first layout with the split, passed the flow (setup +7.69 ps, hold
+6.59 ps) but failed sign-off's electrical and slack checks (``--only
clocks,electrical,slack``, stopped before its clocks check ended): the input
of ``rebuffer107166`` at 334.5 ps of slew at SS against 320 ps, which the
routed ECO had left at 340 ps when its rounds ended short of the limits, and
setup -0.5 ps at SS on a path from ``u_east_line_out2.landed`` to
``u_west_write_data.out_data[228]``, 8.2 ps worse than the flow's figure.
In R16 sign-off read the top 7.6 ps better than the flow. The top's routed
ECO (tools/post_route_top.tcl) now keeps 10% of each slew limit in hand and
aims 10 ps over the period, where the slice's keeps the stock 2 ps.

1.3 The top's grid over the slices
----------------------------------

R16's drop stand-in read 1.55% on VSS, at slice supply points near the pin
edges, where the top leaves out the M7 ground strap that would lie on each
pin edge, so the last 10.8 um of each slice had no ground strap. R17a added
a ground strap 2.7 um inside each pin edge, and the stand-in read 1.52%.
The worst point moved to the strap 10.8 um from the edge, at the north end
of ``u_slice0``, 15.2 um from the nearest VSS bump, with 3.2 mV from the bump
to over the point on M8 and M9, 4.1 mV from M8 down to M7 and 2.8 mV in the
M6 to M7 via.

No signal of the top runs on M7 over a slice but for short ways into pins
at its edges: 1,281 um of R17a's 241,317 um of M7 wire, on 330 nets. So in
R17 each slice's own grid (flow/top/pdn.tcl) draws the M7 straps over the
slice every 2.7 um instead of 5.4 um, symmetric about the die's centre line
so that every slice sees them at the same places, with the ground strap
inside the pin edge and 4 um clear of the slice's edges. pdngen leaves the
core grid's M7 off the slices. The slice's supply points follow the new
straps: 1,913 points instead of 957 (flow/slice/supply_points.py).

2 Slice
=======

The slice's layout is that of R16, built again bit for bit from the same
inputs. Only its supply points changed. The slice's whole sign-off run
ended SIGNOFF PASS with 28 checks passed (runs/excerpts/r17_pdwc_slice_signoff.txt):
setup +14.3 ps, hold +10.2 ps, 208.7 mW, and a drop of 0.849% on VDD and
0.801% on VSS against 1.0% (R16: 0.975% and 0.850%).

3 Top layout
============

The following table compares the flow's figures (SS, 5% OCV, both corners
loaded) of R16, R17a and R17.

==========================  ==================  ==================  ==================
Stage                       R16                 R17a                R17
==========================  ==================  ==================  ==================
Clock tree, setup / hold    +11.77 / +9.45 ps   --                  +12.41 / +9.79 ps
Clock leaves split          --                  57 + 4              27 + 0
Global route, setup / hold  -15.36 / +10.02 ps  -22.70 / +10.04 ps  -17.03 / +10.56 ps
Global route, tracks over   750                 --                  3,149
adjusted capacity
Routed, before the ECO      -3.85 ps            -44.74 / +6.70 ps   +17.50 / -1.45 ps
After the routed ECO        +7.85 / +5.92 ps    +7.69 / +6.59 ps    +14.86 / +3.69 ps
Pins at or over a limit     1                   2                   0
Router violations           0                   0                   0
==========================  ==================  ==================  ==================

After the repair on the global routes of R17, 2,703 gcell edges exceeded
their adjusted capacity by 3,149 tracks, all with free tracks, and detailed
routing with the routed ECO took 9.2 minutes. The design area is 151,703
um2 at 85% utilization. The routed layout had one clock leaf over 55 ps at
SS (58.0 ps). The project's timing session read the slowest register clock
pin of R17 at 46.2 ps at TT (R16: 82.7 ps in the same session). The four
slice clock pins read 60.2 to 66.8 ps at TT in that session; sign-off's
clocks check judges register clock pins.

A clean clone of ``2d0b4ee`` built in CI's run gave the same global routes,
routed SPEF and constraints as the main build, bit for bit.

4 The project's own checks
==========================

- Flat timing with extracted parasitics: setup +4.5 ps at SS, inside
  ``u_slice0`` (``gen_lane[3].u_lane.history_p_w1[36]`` to
  ``write_check_p[0]``). Hold was +30.7 ps at SS and +3.7 ps at FF, the
  latter in the top on a scan input from ``u_west_old_data`` to
  ``u_west_delta_data``. The worst boundary path had setup +45.6 ps, from
  ``u_arbiter.out_credit[3]`` into lane 1 of ``u_slice3``. Both modes passed.
- Clock report: passed at both corners. The top's registers took the clock
  at a mean of 480.6 ps at SS and 287.6 ps at FF, and the 1,692 port
  registers of ``clk`` lay within 20.1 ps of that mean at SS and 11.7 ps at
  FF. The skew across the slice boundaries was at most 37.1 ps at SS and
  30.2 ps at FF, against 42 ps.
- Drop stand-in (``make top-ir``): 1.36% on VDD and 1.42% on VSS, both
  passing against 1.5%. The top's own cells read 0.86% and 1.00%. The worst
  VSS point is still at the north end of ``u_slice0``, at the point
  (350.352, 76.892) of the slice, split 3.1 mV from the bump to over the
  point on M8 and M9, 0.5 mV from M9 to M8, 3.8 mV from M8 to M7 and 2.6 mV
  in the M6 to M7 via. ``make top-ir-fails`` still fails both bad bump
  plans at the slices' points.
- Floorplan checks: passed at both levels.
- Four-state check: passed.
- Scan shift: the slice's 8 chains and the top's 40 chains shifted, the top
  in 9,274 cycles.
- SLVT share: 8.0% of the slice's 85,246 cells with logic and 11.8% of the
  top's 104,594, against 32%.
- Added cells (``make added-cells``): every one of the top's 181,421 added
  cells has a cause, 42,488 without fill and decap, of which 1,923 are
  clock tree cells.
- Hand-off (``make handoff HANDOFF_RUN=R17``): HANDOFF PASS with 18 views.

5 Top sign-off
==============

The top's whole sign-off run of R17 (runs/excerpts/r17_pdwc_signoff.txt,
87 minutes at ``-j 8``, with a drc run of seed 2 beside it for its last 73
minutes and a run of the clocks check alone for its last 28) ended SIGNOFF FAIL with 27 checks passed:

- slack passed: setup +26.9 ps at SS (R16: +15.5 ps), hold +3.6 ps at FF
  (R16: +5.7 ps). Electrical passed, with no pin over its slew limit.
- clocks passed every clock item: no register clock pin over 60 ps at TT in
  either mode (0 of 32,100), the slowest at 44.35 ps on
  ``u_appender.gen_stage_meta[59].meta_q[59]``, and the port registers of
  ``clk`` within 18.8 ps of their mean at SS against 41.65 ps. It failed
  only on the two rows of ``signoff/pending`` for clock slew at TT, under
  which nothing failed any more; the run had read them at its start. Those
  rows are removed.
- ir stayed open on its ``tool:`` row: the command takes each slice's whole
  power at one node, 4.05% on VDD and 3.60% on VSS at the slices' centres.
  A run of ``--only ir`` on R16's layout had given the slices no power at
  all (0.83% and 0.62%), because their power comes from the power check.
- drc passed with 0 markers on its default draw of 368 of 1,836 windows.
- The block drew 904.8 mW at TT with the bench's workload, and the cell area
  is 19,934.6 um2.

A run of the clocks check alone (``--only clocks``, 56 minutes at ``-j 4``)
on the same layout, with the rows removed, passed all 16 items
(runs/excerpts/r17_pdwc_clocks_only.txt). It is no sign-off: a whole run of
the top without the rows has not been made. A run of the drc check with
seed 2 had not ended when this record was written, and judged nothing.
