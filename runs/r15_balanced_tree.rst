.. ===========================================================================
.. r15_balanced_tree.rst    Top's tree balanced to the slice registers' mean
..                          insertion
.. ===========================================================================

=====================================================================
R15 Top's tree balanced to the slice registers' mean insertion delay
=====================================================================

1 Change
========

In R14 the top's clock tree was balanced to the slice's latest clock path,
as its slow view gives it (410.8 ps). The top's registers then took the
clock 58 to 119 ps after the slices' registers at SS (record R14, section
6). Commit 0bbc6c6 makes two changes:

- The slice's views step now writes the mean clock arrival at the slice's
  registers, measured from its clock pin at SS
  (build/pdwc_slice/views/pdwc_slice_insertion.txt): 329.4 ps. The views
  themselves did not change; their LEF and Liberty files were equal byte
  for byte.
- The top's balance step (flow/top/post_cts.tcl) reads that figure, and
  falls back to the view's clock tree path with a warning where an early
  view has none.

The slice was not laid out again. Its layout and its sign-off run are
those of R14. The top was rebuilt from the clock tree stage with 8
threads. Up to placement, its databases are those of R14.

2 Layout
========

The following table compares the flow's figures (SS, 5% OCV, both corners
loaded) with those of R14.

==========================  ==================  ==================
Stage                       R14                 R15
==========================  ==================  ==================
Clock tree, setup / hold    -86.43 / +8.78 ps   +8.14 / +9.45 ps
Global route, setup / hold  -58.82 / +10.21 ps  -37.33 / +10.41 ps
Global route, tracks over   675                 479
adjusted capacity
Routed, before the ECO      -28.2 ps            -62.3 ps
After the routed ECO        +2.45 / +2.62 ps    +2.94 / +5.37 ps
Router violations           0                   0
==========================  ==================  ==================

The balance ended at step 5: the slices at 489.1 ps (329.4 ps inside) and
the registers at 480.4 ps. R14 ended at step 9, with the registers at
577.0 ps. The placed top has 132,695 cells with taps and buffers, besides
132,798 fillers. With the four slices that makes 498,003 placed cells. The
routed ECO found 35 pins at or over a limit, and it took two rounds to
clear them.

3 The project's own checks
==========================

- Flat timing with extracted parasitics: setup +2.9 ps
  (u_west_line_out0.q_q[418] to u_stage_q_hi wd_in[162]). Hold was
  +21.2 ps at SS and +5.4 ps at FF. Both modes passed.
- Clock report: passed at both corners. The skew across the slice
  boundaries was at most 36.5 ps at SS and 41.8 ps at FF, against 42 ps.
- The top's own drop: 0.71% on VDD and 0.85% on VSS, against 1.5%.
- Scan shift: all 40 chains shifted, in 9,274 cycles. The four-state
  check passed. The floorplan check passed every item except the scan
  chain length.
- The hand-off views of the top were written again from this layout.
- SLVT share (`make vt-share`, scripts/vt_share.py, new in R15): 8.2% of
  the slice's 85,490 cells with logic and 10.3% of the top's 125,935,
  against 32%. Fillers, decaps and taps are left out. The script failed,
  as it should, on tests/cases/vt_share_bad (half of the cells SLVT).

4 Sign-off
==========

The whole sign-off run of the top on this layout ran with 7 jobs and
``--record``, in 70 minutes (excerpts/r15_pdwc_signoff.txt). It ended
SIGNOFF OPEN: 25 checks passed, and crossings, ir, drc and constrained
failed only on their pending rows.

- Slack: setup +20.0 ps, hold +5.3 ps (R14: +5.2 and +3.4 ps).
- Electrical and levels: passed. Power: 906.7 mW.
- ir: 6.62% on VDD and 8.90% on VSS at the slices' centres, as in R14
  (row pdwc:ir, tool).
- drc: the same 115 markers of M4.W.3 inside u_slice3 as in R14 (row
  pdwc:drc:rule/M4.W.3).
