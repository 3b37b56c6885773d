.. ===========================================================================
.. r14_both_levels.rst    Both levels rebuilt from committed files, signed
..                        off and timed flat
.. ===========================================================================

==========================================================
R14 Both levels from committed files, sign-off and flat timing
==========================================================

1 Runs
======

The machine that held the R13 databases was replaced, so R14 built both
levels again from committed files with 8 threads. The slice was built from
commit d9867cc. The top was built from d9867cc and then from d2b2d63, whose
only change is the top's routed ECO (section 4). Up to global routing, the
two top runs gave the same databases (equal checksums of 3_place.odb and
5_1_grt.odb). The sign-off runs used 4 jobs and ``--record``. Their short
reports are in excerpts/r14_pdwc_slice_signoff.txt and
excerpts/r14_pdwc_signoff.txt, and their figures are in signoff.csv.

On this machine the slice took 17 minutes from RTL to its views, and the
top 21 minutes from RTL to GDS. Detailed routing of the top took 10 to 15
minutes of that.

2 Slice
=======

Stage by stage, the flow gave these figures (SS, 5% OCV, 25 ps setup
uncertainty; the flow loads both corners):

- After the clock tree: setup +17.42 ps, hold +9.83 ps.
- Global route: a few gcell edges over their adjusted capacity, none short
  of free tracks.
- After detailed routing and the routed ECO: setup +2.78 ps, hold
  +7.15 ps, 0 router violations.

The layout's utilization was 67.0% after placement, from a start of 63%.
The placed design has 91,327 cells with taps and buffers, besides 67,595
fillers and 20 macros.

The whole sign-off run of this layout ended SIGNOFF PASS: 27 checks
passed, and the rest had nothing to judge.

- Slack: setup +15.1 ps, hold +7.8 ps.
- IR drop: 0.975% on VDD at u_tag1 and 0.850% on VSS at u_line_p3, against
  1.0%. The supply points are where the top's M7 straps cross the slice's
  M6 straps.
- Power: 208.8 mW.
- Electrical, DRC, LVS (traced), equivalence, gate-level simulation,
  coverage and mutants passed.

Five mutants survived: 18, 90, 95, 100 and 105. Each is one that
doc/verification.rst, section 5, answers as equivalent at the ports or as
without effect.

3 Top: layout against the slice's views
=======================================

The top's layout reads the slices' late arcs 5% slower (flow/top/pdwc.sdc;
record R13, section 4). Its flow gave these figures:

- After the clock tree: setup -86.43 ps, hold +8.78 ps.
- Global route, after the repair on the global routes: setup -58.82 ps,
  hold +10.21 ps. The worst path runs from u_arbiter.out_credit[3] to the
  pin u_slice3/out_credit. 595 gcell edges exceeded their adjusted
  capacity by 675 tracks, none short of free tracks.
- Detailed routing ended with 0 violations. On the extracted parasitics the
  routed ECO found setup -28.2 ps and 29 pins at or over a limit, and one
  round took setup to +2.16 ps and hold to +2.78 ps.

The placed top has 131,080 cells with taps and buffers, besides 134,806
fillers, 6 SRAMs and 4 slices. With the four slices that makes 496,388
placed cells.

The project's own checks on this layout (commit d9867cc) gave:

- Flat timing (`make flat-timing FLAT_TOP_PARASITICS=extracted`, the top
  and the four slice netlists, each with its own SPEF): setup +2.4 ps
  (u_appender.next_q[0] to u_appender.used[23]). Hold was +3.7 ps at SS and
  +2.8 ps at FF. Both modes passed.
- The top's own drop (`make top-ir`): 0.73% on VDD and 0.85% on VSS,
  against 1.5%. With each slice as a point load of 208.6 mW, the top's
  cells read 0.98% and 2.06% (not judged).
- The floorplan check: every item passed except the scan chain length.
  The four-state check passed.
- The scan shift simulation passed the slice's 8 chains (6,502 cycles).
  It failed at the top, because it knew only the top's own chains
  (section 8).

4 Top: sign-off on the layout of d9867cc
========================================

The whole sign-off run of that layout passed placement, size, structure,
grid, design, equiv, rtl, coverage, parasitics, corners, power, bench,
macros, lvs, routing, gatesim, exceptions, clocks and sdc. Slack passed
in every mode and corner. Only the pending row pdwc:slack failed under
slack, because nothing failed under it any more, so that row was removed.
Crossings and constrained stayed open on their rows. The run was stopped
during drc, once the top had been laid out again (section 5).

Electrical failed only at the scan_mode pins of u_slice2 and u_slice3:
0.404 ns and 0.376 ns of slew at SS, against 0.32 ns. The flow holds
scan_mode at 0 by case analysis, and the timer gives a net behind a
constant no slew. A timing session on the routed database showed this.
With the port held, it read 223 ps at u_slice2/scan_mode. With the port
free, it read 399 ps, as sign-off did. The routed ECO (tools/post_route_top.tcl)
now repairs with the port free, and holds it again for the stage's slack
and the saved constraints.

Repairing with the port free at placement too (tools/case_ports.tcl) was
tried. It changed nothing, since the placement estimates stay under the
limit, and it was not kept.

ir failed at 6.62% on VDD and 8.90% on VSS, at the centres of u_slice0
and u_slice2. The command takes each hardened slice's whole power at one
node, so the figure measures that point load. The pending row pdwc:ir
gives the reason, and `make top-ir` stands in (section 3).

5 Top: routed ECO with scan_mode free (commit d2b2d63)
======================================================

With the port free, the ECO found 33 pins at or over a limit, 4 more than
before: the scan_mode tree. Two rounds took the figures to:

- Setup: +2.45 ps.
- Hold: +2.62 ps.
- Pins at or over a limit: 0.
- Router violations: 0.

A report of slew violators with the port free, at the end of the stage,
listed none.

The project's own checks on this layout gave:

- Flat timing: setup +2.4 ps on the same path as before. Hold was +3.9 ps
  at SS and +2.6 ps at FF. Both modes passed.
- The top's own drop: 0.73% and 0.85%, as before.
- The clock report: the same skew across the boundaries as in section 6,
  within 0.2 ps.

This layout's checksum of 5_2_route.odb was the same in two runs from the
same global route (0c071f93).

5.1 Whole sign-off run of the top
---------------------------------

The sign-off command ran every check on this layout with 7 jobs and
``--record``, in 84 minutes, against the slice's run of section 2
(excerpts/r14_pdwc_signoff.txt). It ended SIGNOFF FAIL: 25 checks passed,
drc failed, and crossings, ir and constrained stayed open on their rows.

- Slack: setup +5.2 ps, hold +3.4 ps, every mode and corner. The pending
  row pdwc:slack is gone.
- Electrical: passed. The scan_mode pins are within the slew limit.
- levels: passed. The slices' run passed on the same GDS and RTL, so the
  pending row pdwc:levels is gone.
- Power: 906.6 mW for the block with the four slices.
- ir: 6.62% on VDD and 8.90% on VSS at the slices' centres (row pdwc:ir).
- drc: the deck ran on 368 of the die's 1,836 windows, and 418,071
  markers lay in the 14 rules that stock blocks also break. One more rule
  failed: M4.W.3, with 115 markers at x = 663.6 to 668.8 um inside
  u_slice3. In the slice's own coordinates these lie over the tag macros
  u_tag1 and u_tag0. A read of the slice's GDS there found M4 shapes of
  0.408 by 0.096 um and 0.388 by 0.096 um. They belong to the via arrays
  VIA45_1_7_58_58 (77) and VIA45_1_6_58_58 (8) of the slice's grid, and
  their height is four minimum widths, which the rule forbids. The slice's
  own drc passed, because it ran on 67 of its 333 windows and none of them
  lay there. The fix is in the slice's grid over the tag macros. That
  means another layout and sign-off run of both levels, which did not fit
  in R14. The row pdwc:drc:rule/M4.W.3 lists it.

6 Clock skew across the slice boundaries
========================================

`make clock-report` on the layout of d9867cc reads the clock's insertion
delay at the registers on both sides of every slice port. At SS the top's
registers average 577.5 ps and the slices' registers 488 to 498 ps.
Launch and capture across a boundary therefore differ by 58 to 119 ps at
SS, and by 20 to 66 ps at FF, against the project's target of 42 ps. Paths
out of the slices gain that skew and paths into them lose it. Flat timing
passes with it, and no sign-off check judges it.

The cause lies in the balance step of the top's tree (flow/top/post_cts.tcl).
That step takes the slice's insertion delay from the slow view's
max_clock_tree_path: 410.8 ps at the smallest slew, about 416 ps at the
slew that the slices' clock pins see. It then puts the top's registers
level with the slices' clock pin plus that figure (the step's log: slices
570.4 ps, registers 577.0 ps). In the routed top, the clock reaches the
slices' pins at 159 to 167 ps (a timing session of the top at SS). Flat
timing puts the slices' registers at 476 to 517 ps, so inside a slice they
take 317 to 350 ps, 66 to 94 ps less than the view's figure. The view's
figure is the latest clock path in the slice. Which sink sets it was not
looked up. The step should balance to the slice registers' mean
insertion instead.

A trial did that, first outside the main line. The slice's views
step wrote the registers' mean clock arrival, 329.4 ps at SS, and the
balance step read it. The trial rebuilt the top from the clock tree stage:

- After the clock tree: setup +8.14 ps (R14: -86.43 ps), hold +9.45 ps.
- Global route: setup -37.33 ps (R14: -58.82 ps), and 479 tracks over the
  adjusted capacity (R14: 675).
- Flat timing on the global routes (`make flat-timing`): setup -32.6 ps,
  on a path inside the top (u_west_line_out0.q_q[406] to u_stage_q_hi).
  Hold was +21.2 ps at SS and +7.1 ps at FF.
- Clock report on the global routes: the skew across every slice boundary
  was 31 ps or less at both corners, against 42 ps. Every item passed.
- After detailed routing, before the ECO: setup -62.3 ps (R14: -28.2 ps).

The trial went on through the routed ECO, and commit 0bbc6c6 took it into
the main line as run R15 (record r15_balanced_tree).

7 Hand-off views of the top
===========================

`make pdwc-views` wrote the top's LEF, its GDS and one Liberty view a
corner from the layout of d2b2d63, each corner in a session of its own.
Each session reads the slices' views of its corner, and the constraints
without their driving cells. The timing model leaves out the exceptions
that have -through or -to (laypnr's warning LPN-0006), so it may be too
tight on those paths. The view's clock to output of wr_valid at the
smallest load is 719.8 ps at SS and 416.3 ps at FF. No level above the top
reads these views yet.

8 Scan shift through the slices' chains at the top
==================================================

The top's ports 0 to 31 carry the slices' chains: port 8 x i + k is chain
k of u_slice<i>. The shift simulation of the top now reads the slice's
final netlist and its stitch report as well. It takes each slice chain's
length and inversions from those, and adds the top's inverters between its
ports and the slices' pins (scripts/scan_shift_bench.py, option --block).
On the layout of d2b2d63 all 40 chains shifted their pattern through in
9,274 cycles (39 s of simulation): 32 slice chains of 3,186 or 3,187
flops, the top's chains 32 to 38 of 4,572 or 4,573, and chain 39
(apb_pclk) of 94. With the broken slice netlist of `make scan-shift-fails`
in all four slices, `make scan-shift-fails-top` saw the run fail on
exactly the 16 broken chains.

9 Not run
=========

- No sign-off check measures the drop of the top with each slice's current
  spread over its supply pins.
