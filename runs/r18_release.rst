.. ===========================================================================
.. r18_release.rst    Closing run R18 from a clean checkout, and release 1.0
.. ===========================================================================

====================================
R18: closing run and release 1.0
====================================

R18 is the closing run: ``make signoff`` from a clean clone of commit
``1b2dc6e``, with ``build/`` empty, which builds both levels from RTL to GDS,
the hand-off, both whole sign-off runs and the project's own checks. The
inputs of the layouts are those of R17 (commit ``2d0b4ee``); the commits
after it change documents, records and the rows of ``signoff/pending``.
R19 is the same command from a clean clone of the release commit, tagged
``v1.0``; it did not end, and R20 and R21 took its place (section 6).

1 How R18 was run
=================

The command was::

    make signoff NUM_CORES=8 HANDOFF_RUN=R18 SIGNOFF_ARGS="--record -j 8"

in a clone under ``/var/cache``, with a bare environment (PATH, FLOW_HOME,
PDK_ROOT, PYTHON_EXE, an empty HOME), as CI runs.

The first start gave the sign-off runs ``-j 10``, beside two runs of the
top's drc check (seeds 2 and 3, ``-j 4`` and ``-j 3``). Both layouts and the
hand-off were built, and 218 s into the slice's sign-off run the kernel's
out-of-memory killer ended its process (7.5 GB resident; the machine has 47
GB, and each drc run held about 5.5 GB). The drc run of seed 3 was stopped
(and started again once seed 2 had ended), and ``make signoff`` was started again in the same folder with ``-j 8``.
Make found every stage of both layouts done and redid only the hand-off's
manifest (a target without a stamp) and what follows it. No layout was
built twice.

2 Layouts
=========

R18's layouts are R17's. The final databases of both levels and the top's
routed database and SPEF are equal byte for byte to those of the main build
of R17 (md5), and the GDS of both levels are equal shape for shape (klayout's
LayoutDiff; the files differ only in the date of their header). The slice's
layout is thus still R16's. The flow's figures of R17 (runs/r17_closure.rst,
section 3) are those of R18.

3 Sign-off
==========

Both whole sign-off runs read the same ``signoff/pending``, which holds one
row, pdwc:ir, with a reason that starts with ``tool:``.

- The slice's run (runs/excerpts/r18_pdwc_slice_signoff.txt, 26 minutes at
  ``-j 8``, with the drc run of seed 2 beside it) ended SIGNOFF PASS with
  28 checks passed: setup +14.3 ps, hold +10.2 ps, 208.7 mW, and a drop of
  0.849% on VDD and 0.801% on VSS against 1.0%. Its drc ran on its default
  draw of 67 of 333 windows with 0 markers. Each line of its output but the
  times equals R17's.
- The top's run (runs/excerpts/r18_pdwc_signoff.txt, 80 minutes at ``-j
  8``, the drc run of seed 2 beside it for its first 30 minutes and that of
  seed 3 for the rest) ended SIGNOFF OPEN, with 28 checks passed and ir open
  on its ``tool:`` row:

  - slack: setup +26.9 ps at SS, hold +3.6 ps at FF, both in func and shift.
  - clocks: all 16 items passed. No register clock pin is over 60 ps at TT
    (0 of 32,100; the slowest 44.35 ps), and the port registers of ``clk``
    lie within 18.8 ps of their mean at SS against 41.65 ps.
  - electrical: no pin over its slew limit (worst 279.4 ps at SS against
    320 ps).
  - drc: 0 markers on the default draw of 368 of 1,836 windows.
  - ir: open on row pdwc:ir. The command was tried again and still takes
    each slice's whole power at one node: 4.05% on VDD at ``u_slice3``
    (833.204, 42.228) and 3.60% on VSS at ``u_slice1`` (176.723, 42.257),
    the slices' centres, as in R17.
  - The block drew 904.8 mW at TT with the bench's workload; the cell area
    is 19,934.6 um2.

Both runs wrote their figures with ``--record``. Every figure equals the
one that R17 recorded, so ``runs/signoff.csv`` is unchanged.

4 The project's own checks
==========================

``make signoff`` then ran the project's own checks on the same build, and
each passed:

- Floorplan checks of both levels, including the scan chain rule: the slice's
  8 chains of 3,186 or 3,187 flops, the top's 7 chains of 4,572 or 4,573
  and the ``apb_pclk`` chain of 94.
- Four-state check (XCHECK PASS).
- Scan shift: the slice's 8 chains in 6,502 cycles and the top's 40 chains
  in 9,274 cycles, and both tests of the check on broken netlists failed as
  they must.
- SLVT share: 8.0% of the slice's 85,246 cells with logic and 11.8% of the
  top's 104,594, against 32%; the SLVT-heavy test case failed as it must.
- Flat timing with extracted parasitics: setup +4.5 ps at SS, hold +30.7 ps
  at SS and +3.7 ps at FF, in both modes; the worst boundary path +45.6 ps.
- Clock report at SS and FF: clock arrival at the top's registers 480.6 ps
  at SS and 287.6 ps at FF, skew across the slice boundaries at most
  37.1 ps at SS.
- Drop stand-in (``make top-ir``): 1.36% on VDD and 1.42% on VSS against
  1.5%.
- Hand-off: HANDOFF PASS with 18 views, run R18, commit ``1b2dc6e``.

All of these equal R17's figures.

5 The top's drc on further draws
================================

Besides the default draw, the top's drc check ran with ``--seed 2`` and
``--seed 3`` (``signoff run signoff/pdwc.toml --only drc --seed N``, each
with its own ``--out``) on the layout of R17, which is R18's. Each draw
holds 368 of the die's 1,836 windows.

=======  =====================  ================  ===========================
Draw     Run                    Markers judged    Stock markers (not judged)
=======  =====================  ================  ===========================
default  R18 whole run          0                 515,763
seed 2   ``--only drc``, -j 4   0                 511,580
seed 3   ``--only drc``, -j 4   0                 505,711
=======  =====================  ================  ===========================

Seed 2 took 105 minutes and seed 3 105 minutes at ``-j 4``, beside the
whole runs of R18 and R19. The check gives no list of its windows. Their places were estimated from
each window's GDS (the middle of the extents that its shapes' layers have in
common, with the layers that span the die left out) on a grid of 102 by 18
windows: the default draw and seed 2 then hold about 490 distinct windows,
and the three draws about 567. The estimate puts a few windows of one
draw on the same place, so these counts are approximate.

6 Release 1.0
=============

Release 1.0 is the commit tagged ``v1.0``, which adds this record, the
excerpts of R18 and the README's section "Release 1.0" to ``1b2dc6e``. No
input of a layout or of a check changed after ``2d0b4ee``. Its verdicts are
R18's: ``pdwc_slice`` SIGNOFF PASS; ``pdwc`` SIGNOFF OPEN with one open row,
pdwc:ir, whose reason starts with ``tool:`` (the command takes each slice's
power at one node), and for which ``make top-ir`` stands in. ``--release``,
which fails an open item, was not applied.

R19, ``make signoff`` once more from a clean clone of ``v1.0``, did not end:
its machine was shut down during the top's sign-off run, and its logs went
with it. R20 and R21 repeated it on the machine that replaced it, and their
comparison with the README is in runs/r20_r21_rerun.rst.
