.. ===========================================================================
.. r16_closure.rst    Closing run of both levels
.. ===========================================================================

================================
R16 Closing run of both levels
================================

1 Changes
=========

R16 laid out both levels again with the fixes for what R15's sign-off run
and the analyses on R14's layouts had found. Each change is given below
with its cause. The gains are measured on R16's own layouts in sections 2
to 6.

1.1 Slice grid
--------------

The via generator sized the M4 pads of the tag macros' VIA45 arrays to the
register files' 96 nm supply pin height, and the deck forbids M4 shapes of
that height (M4.W.3). R15's top drc found 115 such markers inside u_slice3.
flow/slice/via_pads.tcl now trims each of these pads to its row of cuts
(24 nm), as the vias over the line macros already were (commit 402a8f3).

1.2 Reset synchronizer
----------------------

Sign-off's crossing report of R15 found the raw ``rst_n`` and
``apb_presetn`` at data pins of registers with a synchronous reset
(u_bridge.enable, u_appender.hold_older and more), through the gate by which
the synchronizer asserted at the pin. rtl/lib/pdwc_reset_sync.sv now asserts
from its second stage only (commit 70e7acd). Parity-delta write cache
interface, section 6, and Parity-delta write cache specification, section
2.3, give the new reset cycle by cycle. R16 is the first layout with it.

1.3 Constraints
---------------

- ``scan_in[39]`` and ``scan_out[39]`` now count from ``apb_pclk`` in the
  mode ``func``, since sign-off's constrained check found an unbounded path
  from ``clk`` to ``apb_pclk`` through them (commit 4d9dd8b).
- The flow's own constraints (flow/top/pdwc.sdc) time the scan ports as the
  mode ``shift`` does, with a maximum delay of 7 ns. The core clock's
  budgets had given them -515 ps after the tree and set the repair on them
  (commit 4f0b847).
- The same file gives the reset pins an arrival at the ideal edge of their
  clock (commit 83ccca9). An arrival at the mean register latency had put
  477 ps on the path from ``rst_n`` to ``host_ready``, -195 ps after the
  tree.

With these, the layout tool's check_setup finds no unconstrained endpoint at
the top's floorplan, where it found 35 before.

1.4 Slice views
---------------

The slice's views hold its derates in their check arcs only, and their clock
to output arcs carry none, which was the 28 ps between flat timing and the
views (R16 record on the slice views' arcs, on R14's layouts). The
constraints no longer set the pdwc_slice cell's derates to 1.0, so the top's
5% cell derates reach those arcs, and the layout's 1.05 margin on the
slices' late arcs is gone (commit 66894a5).

1.5 Scan order of the top
-------------------------

The top's chains are now put in the order of the clock tree's leaves after
the tree, as the slice's are (flow/common/scan_order.tcl, commit f9b78d2).
The same script now also keeps a chain from ending on the first stage of a
synchronizer, so the flop nearest to it goes last instead. The following
table gives the hold repair of the top before and after the change.

===============================  =====================  ======================
Run                              Hold buffers after     Hold buffers after
                                 the tree               global route
===============================  =====================  ======================
Trial, stitch order, 4 threads   18,807                 Not run
R16, leaf order                  6,001                  5,330
===============================  =====================  ======================

In R16 the reorder cut the scan hops between clock nets from 25,048 to 2,197
and took out 194 buffers. In the final layout 2,257 hold buffers stand on
scan paths, against 19,721 on R14's top (section 4).

1.6 Top grid and bumps
----------------------

The drop stand-in with the slices' current at their supply points read 2.70%
on VDD and 4.28% on VSS on R14's layout, against 1.5% (R16 record on the
top's drop). Most of it lay in the M8 and M9 mesh. The M8 and M9 straps are
now 2.0 um wide with each rail every 6.4 um (1.6 um every 8.0 um before),
the widest that the deck allows. The bump plan was set by the rule of
Parity-delta write cache specification, section 9. Applied to R14's
stand-in, with each rail's bumps 48 um apart in rows 44.4 um apart and 4.28%
on VSS, the rule gives 48 x sqrt(1.5 / 4.28) = 28.4 um. The plan takes 28 um
in rows 12.95 um apart (each rail 28 um by 25.9 um), with 252 VDD and 216
VSS bumps where there were 84 and 80. The following table gives the
stand-in's worst drop for each plan.

====================================  ========  ============  ===============
Layout and plan                       VDD       VSS           Top's own cells
====================================  ========  ============  ===============
R14, straps 1.6 um at 8.0 um, bumps   2.70%     4.28%         1.09% and 2.10%
48 um apart in rows 22.2 um apart
Trial, straps 2.0 um at 6.4 um,       2.15%     Not recorded  Not recorded
bumps 32 um apart in rows 14.8 um
apart
R16, straps 2.0 um at 6.4 um, bumps   1.37%     1.55%         0.79% and 0.86%
28 um apart in rows 12.95 um apart
====================================  ========  ============  ===============

By the same rule the trial at 32 um would ask for 26.7 um. The plan stayed
at 28 um, at which VDD passes and VSS does not (section 4).

2 Slice layout
==============

The slice was laid out with the changes of sections 1.1, 1.2 and 1.4. On the
extracted parasitics the routed ECO found setup -54.9 ps and 65 pins at or
over a limit. Its rounds took setup to +2.42 ps and the pins to none, with
hold at +10.34 ps and 0 router violations. The final report then gave setup
+2.18 ps at the output ``out_q[455]`` and hold +10.34 ps. The design area is
20,811 um2 at 71% utilization. The following table compares the flow's
figures with R14's.

==========================  ===================  ===================
Stage                       R14                  R16
==========================  ===================  ===================
After the routed ECO        +2.78 / +7.15 ps     +2.18 / +10.34 ps
Router violations           0                    0
==========================  ===================  ===================

3 Top layout
============

The top was laid out with all the changes of section 1 on the slice's new
views. The balance step ended at step 4, with the slices at 476.3 ps (296.0
ps inside, as the slice's views step wrote it) and the registers at
474.6 ps. R15 ended at step 5 with 489.1 ps (329.4 ps inside) and 480.4 ps.
The following table compares the flow's figures (SS, 5% OCV, both corners
loaded) with those of R14 and R15.

==========================  ==================  ==================  ==================
Stage                       R14                 R15                 R16
==========================  ==================  ==================  ==================
Clock tree, setup / hold    -86.43 / +8.78 ps   +8.14 / +9.45 ps    +11.77 / +9.45 ps
Global route, setup / hold  -58.82 / +10.21 ps  -37.33 / +10.41 ps  -15.36 / +10.02 ps
Global route, tracks over   675                 479                 750
adjusted capacity
Routed, before the ECO      -28.2 ps            -62.3 ps            -3.85 ps
After the routed ECO        +2.45 / +2.62 ps    +2.94 / +5.37 ps    +7.85 / +5.92 ps
Router violations           0                   0                   0
==========================  ==================  ==================  ==================

After the repair on the global routes, 657 gcell edges exceeded their
adjusted capacity by 750 tracks, all with free tracks. The routed ECO found
51 pins at or over a limit. Its first round was kept, and the next two were
undone, so the rounds ended with one pin over its limit. That pin is the
input of the repair buffer load_slew92101, with 332.6 ps of slew against
320 ps at SS. The router reported 0 violations after the ECO.

The design area is 151,978 um2 at 85% utilization. Detailed routing and the
routed ECO took 20.6 minutes.

4 The project's own checks
==========================

- Flat timing with extracted parasitics: setup +4.5 ps at SS, inside
  u_slice2 (gen_lane[3].u_lane.history_p_w1[36] to write_check_p[0]). Hold
  was +27.2 ps at SS and +5.9 ps at FF. The worst boundary path had setup
  +8.9 ps, from u_slice0's gen_lane[5].u_lane.out_p[11] to
  u_west_line_out0.p_q[331]. Both modes passed. In R15 flat timing gave
  setup +2.9 ps, hold +21.2 ps at SS and +5.4 ps at FF.
- Clock report: passed at both corners. The top's registers took the clock
  at a mean of 477.4 ps at SS and 283.8 ps at FF, and the 1,692 port
  registers of ``clk`` lay within 13.2 ps of that mean at SS and 8.4 ps at
  FF. The skew across the slice boundaries was at most 35.3 ps at SS and at
  FF, against 42 ps (R15: 36.5 ps and 41.8 ps).
- Drop stand-in (`make top-ir`): 1.37% on VDD, which passed, and 1.55% on
  VSS, which failed against 1.5%. The top's own cells read 0.79% and 0.86%.
  The lines below give the worst point of each rail and its split.
- Floorplan checks: passed at both levels with the scan rule of Parity-delta
  write cache specification, section 11. In R15 the top failed its chain
  length item.
- Four-state check: passed.
- Scan shift: the slice's 8 chains and the top's 40 chains shifted, the top
  in 9,274 cycles. Both broken cases failed as they should: the slice with
  four broken chains, and the top with those chains in each slice (16
  chains failed, the other 24 passed).
- SLVT share: 8.0% of the slice's 85,246 cells with logic and 15.4% of the
  top's 108,833, against 32% (R15: 8.2% and 10.3%).
- Added cells (`make added-cells`): every one of the top's 186,687 added
  cells has a cause, 46,534 without fill and decap. Hold buffers on scan
  paths number 2,257, against 19,721 on R14's top.
- Early constrained check of the top: every item passed but one, which
  failed only because nothing failed any more under the pending row for
  crossings in the mode ``func``. That row was then removed (commit
  00bfd8b).

These are the drop stand-in's lines for the worst points.

.. code-block:: text

   NOTE  VDD      split at the worst point, from the bump at (997.48, 172.8), 8.3 um away: bump point 0.0 mV, M8 and M9 to over the point 3.1 mV, M9 to M8 0.2 mV, M8 to M7 5.2 mV, M6-M7 via 1.1 mV
   PASS  VDD      1.37 % (9.6 mV) at u_slice2 point (10.152, 81.652), at most 1.50 %
   NOTE  VSS      split at the worst point, from the bump at (360.68, 159.85), 15.2 um away: bump point 0.0 mV, M8 and M9 to over the point 3.3 mV, M9 to M8 0.5 mV, M8 to M7 4.2 mV, M6-M7 via 2.9 mV
   FAIL  VSS      1.55 % (10.8 mV) at u_slice0 point (350.352, 76.892), at most 1.50 %

The mesh now carries about a third of the drop at the worst point, and the
rest lies between M8 and the slice. The worst points lie next to the slices'
pin edges, where the top's M7 ground strap on each pin edge is left out
(flow/top/pdn.tcl). On the edge it took the tracks and vias by which the
router reaches the slices' M6 pins.

The added-cells table of the top gave these lines.

.. code-block:: text

   Hold buffers at macro inputs                        1,404       112.1  fakeram7_64x256 1382, fakeram7_2048x39 21, pdwc_slice 1
   Hold buffers on scan paths                          2,257       185.4  scan inputs 2254, scan inputs sharing a net with logic 3
   Clock tree                                          1,918       459.3
   Other: hold buffers on register and port paths      7,670       666.1  from input ports 5565, register paths 2101, to output ports 4
   Other: setup repair, buffers                       19,934     2,477.2
   Added                                             186,687    25,498.5
   Added without fill and decap                       46,534

5 Slice sign-off
================

The whole sign-off run of the slice on this layout ran with 4 jobs in 33.6
minutes and ended SIGNOFF PASS: 28 checks passed, and the rest had nothing
to judge. Its figures are in signoff.csv. The following table compares them
with R14's.

==========================  ===================  ===================
Figure                      R14                  R16
==========================  ===================  ===================
Setup slack (func, SS)      +15.1 ps             +14.3 ps
Hold slack (FF)             +7.8 ps              +10.2 ps
Power                       208.8 mW             208.7 mW
Drop, VDD                   0.975% at u_tag1     0.975% at u_tag1
Drop, VSS                   0.850%               0.850%
Cell area                   15,423 um2           15,381 um2
Cells synthesized           65,574               65,574
==========================  ===================  ===================

Sign-off counted 85,246 placed cells. Crossings, constrained, electrical,
lvs (traced), equivalence, gate-level simulation, coverage and drc passed.
The drc check found no marker on the 67 windows of its default draw. It does
not judge the 59,337 markers of 11 rules that stock blocks also break. The
same five mutants as in R14 survived (18, 90, 95, 100 and 105).

6 DRC of the slice with further seeds
=====================================

The drc check draws 67 of the slice's 333 windows. It was run alone on the
same layout with further seeds, each with its own output folder. Seeds 2, 3
and 4 were run in turn. After them, each further seed was started and kept
only if its draw held a window over a tag macro that no kept draw held: the
runs of seeds 5, 7, 9, 10 and 12 to 21 were stopped once their windows were
written, before the deck ran, and judged nothing. Every kept run passed, in
527 to 937 s with 4 jobs. The following table gives the windows that the
draws covered together, counted from the windows that each run wrote.

===========================  ==============  ==============  ===================
Draws                        Windows         Over a macro    Over a tag macro
                             (of 333)        (of 144)        (of 8)
===========================  ==============  ==============  ===================
Default                      66              20              1
Default, seeds 2, 3 and 4    189             59              3
Default, seeds 2, 3, 4, 6,   245             78              7
8 and 11
===========================  ==============  ==============  ===================

One window over a tag macro, (35, 8) in columns and rows of the 37 by 9
grid, and 66 of the windows over a macro were not drawn. The default draw
counts 66 here against the 67 that the check reports, because two of its
windows map to one cell of this grid.

7 Top sign-off
==============

The whole sign-off run of the top on this layout ran with 8 jobs and
``--record``, in 79 minutes (excerpts/r16_pdwc_signoff.txt). It ended
SIGNOFF FAIL: 27 checks passed, ir failed on its pending row, and clocks
failed. An earlier start of the same run was stopped after its crossings
check, once that check had shown that the reset row and a static crossing
entry no longer matched anything; both were removed before this run.

==========================  ===================  ===================
Figure                      R15                  R16
==========================  ===================  ===================
Setup, worst of all modes   +20.0 ps             +15.5 ps
and corners
Hold, worst                 +5.3 ps              +5.7 ps
Power (typical corner)      906.7 mW             906 mW
Cell area                   21,726 um2           20,209 um2
Synthesized cells           71,003               70,941
DRC (368 of 1,836 windows)  115 markers          0 markers
                            (M4.W.3)
Crossings                   reset row open       pass
Constrained                 scan_in[39] row      pass
                            open
Drop (point loads, tool     6.6% / 8.9% (R14)    4.44% / 6.36%
row)
==========================  ===================  ===================

The clocks check failed on clock slew at TT: 17 of the 32,100 register clock
pins are over the 60 ps limit, the worst at 78.42 ps on
u_appender.gen_stage_meta[5].meta_q[49], in both modes. Those pins hang on
the leaf clknet_leaf_2_u_appender__07138_, 13 pins on one BUFx8 behind a
clock gate of the log appender. A timing session on the run's TT
parasitics, after the run, gave 53.5 ps at the buffer's input and 31.3 ps at
its output, against 78.4 ps at the far pin: the slew is lost along the
leaf's wire (18.5 fF), whose pins span about 18 by 23 um. The gate's other
leaves that pass are driven by BUFx12f. The flow's routed ECO repairs no
clock net. The
two items stand on new rows of signoff/pending. The next step is a scripted
ECO on the routed top that splits that leaf or routes it on wider or higher
wires, followed by a whole run.

8 Failed or not checked
=======================

- The drop stand-in fails on VSS at 1.55% against 1.5%. The top's M7 ground
  straps on the slices' pin edges are left out, and that part is open. The
  first stand-in run drew 835.2 mW for the four slices, four times R14's
  208.8 mW. Run again with R16's 208.7 mW (834.9 mW), it gave the same
  1.37% and 1.55%.
- The bump plan was not checked against the package's rules. Placed as
  flow/top/bumps.py places them, the nearest bumps of the two rails stand
  16.1 um apart, centre to centre, so round 16 um pads would leave 0.1 um
  between them and square ones would overlap.
- The slice's drc covered 245 of 333 windows with seven draws, 7 of the 8
  windows over the tag macros and 78 of the 144 over a macro (section 6).
- The top's drc with seeds beyond its default draw was not run.
- The trial of the stitch order ran with 4 threads. It was not repeated, and
  whether the thread count moves the hold repair was not checked.
- The routed ECO of the top left one pin over its slew limit
  (load_slew92101/A, 332.6 ps against 320 ps at SS). The top's electrical
  check in its sign-off run judges it.
- Global route of the top ended with 750 tracks over the adjusted capacity,
  against 479 in R15. Detailed routing ended with 0 violations.
- Flat timing left 11 register pins and 11 ports of the top untimed in the
  mode ``func``, and 32 register pins in the slices that only the top's
  ports reach. They are left to the top's own sign-off.
- The worst setup path of flat timing lies inside u_slice2 at +4.5 ps, where
  the slice's own sign-off gives +14.3 ps. The difference was not split.
- The slice's views step wrote 296.0 ps for the slice's mean clock arrival,
  against 329.4 ps in R15. The difference was not split.
