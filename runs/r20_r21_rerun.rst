.. ===========================================================================
.. r20_r21_rerun.rst    Release 1.0 built again from a clean clone, and the
..                      slice's drc windows
.. ===========================================================================

======================================================================
R20 and R21: release 1.0 again from a clean clone; slice drc windows
======================================================================

Release 1.0 asks for ``make signoff`` once more from a clean checkout of the
release commit, with its verdicts and figures compared with the README's.
This record gives the three starts that this took (R19, R20 and R21), and
the slice's drc draws made beside them.

1 The three starts
==================

Each start was::

    make signoff NUM_CORES=8 HANDOFF_RUN=Rnn SIGNOFF_ARGS="--record -j 8"

in a fresh clone of ``v1.0`` (commit ``8ad2550``) under ``/var/cache``, with
``build/`` empty and a bare environment (PATH, FLOW_HOME, PDK_ROOT,
PYTHON_EXE, an empty HOME), as in R18.

- **R19** was started on the machine of R18. That machine was shut down
  while R19's top sign-off run was going, and its build folders and logs
  went with it. Nothing of R19 is used here.
- **R20** ran on the machine that replaced it, from 07:09. The clone had no
  lock folder beside it, so the lock check read N/A in both whole runs (27
  checks passed where R18 had 28). Its layouts, hand-off and both whole
  sign-off runs are complete and are compared below. Its own checks are
  void. While they ran, a ``make drc-standin`` of the main checkout was
  pointed at R20's build folder (``BUILD=``). The stage keys hold the path
  of the build folder, so that call found every slice stage changed and
  rebuilt the slice in R20's folder from 09:07, while R20's own ``make``
  rebuilt the slice's floorplan and placement beside it. R20's slice
  placement then stopped (a log file of the flow was moved away under it),
  ``check-floorplan-slice`` and ``vt-share`` were not made,
  ``scan-shift-fails`` failed on netlist and stitch report files that were
  being rewritten, and flat timing, the clock report and ``make top-ir`` did
  not run. Both sign-off runs had ended before (the top's at 08:57) and read
  none of the rewritten files. The slice that the stray call built equals
  R20's and R21's (section 2).
- **R21** is a third clean clone of ``v1.0``, started at 09:23 with a copy
  of the lock folder beside it. No other command wrote to its folder. Its
  layouts, hand-off and slice sign-off run ended. At 10:30 the disk filled:
  the window files of the slice drc draws of section 5, 460 MB a draw, had
  taken 51 GB. The top's sign-off run then ended in ERROR on its drc and
  mutants checks (``No space left on device``), and ``make`` stopped. Once
  the window files were deleted, the rest of the recipe of ``make signoff``
  was run in the same folder by its own command lines, from 10:36: the
  top's ``signoff run signoff/pdwc.toml --record -j 8 --out
  build/signoff/pdwc``, then the two ``make -k`` lines of own checks.

2 Layouts
=========

R20 built both layouts and the hand-off in 18 minutes (07:09 to 07:27) on
this machine. R21 built the same:

- The slice's final database, DEF and routed SPEF, and the top's final
  database, DEF and netlist are equal byte for byte (md5) in R20 and R21,
  and the slice's also in the main build of commit ``6cf814b``.
- The hand-off manifests of R20 and R21 give the same SHA-256 for 16 of the
  18 views. The two GDS are of the same size and differ in bytes, and
  klayout's LayoutDiff finds them equal at both levels (the header holds
  the date).
- R18's build went with its machine, so R18's files could not be compared
  byte for byte. Its sign-off output can, and is (section 3).

3 Sign-off
==========

Every line of the whole runs' output, times aside, was compared with the
excerpts of R18 (runs/excerpts/r18_pdwc_slice_signoff.txt and
r18_pdwc_signoff.txt).

- R20, slice: SIGNOFF PASS, 27 checks passed, lock N/A; every other line
  equals R18's. Top: SIGNOFF OPEN, 27 checks passed, ir open on its
  ``tool:`` row, lock N/A; every other line equals R18's. The command was
  thus tried again on the ir row and still takes each slice's whole power
  at one node.
- R21, slice: SIGNOFF PASS, 28 checks passed
  (runs/excerpts/r21_pdwc_slice_signoff.txt). Every line but the times equals R18's.
- R21, top: SIGNOFF OPEN, 28 checks passed, ir open on its ``tool:`` row
  (runs/excerpts/r21_pdwc_signoff.txt); every line but the times equals
  R18's, the ir figures among them (4.05% and 3.60%).
- Both R21 runs wrote their figures with ``--record``; ``runs/signoff.csv``
  in R21's clone was unchanged afterwards, so every recorded figure equals
  R18's.

4 The project's own checks (R21)
================================

Each passed, with R18's figures: both floorplan checks; XCHECK PASS; scan
shift of the slice's 8 chains (6,502 cycles) and the top's 40 (9,274), and
both tests on broken netlists failed as they must; SLVT share 8.0% and
11.8%, and the SLVT-heavy case failed; flat timing setup +4.5 ps at SS,
hold +30.7 ps at SS and +3.7 ps at FF in both modes, the worst boundary
path +45.6 ps; clock report, mean arrival at the top's registers 480.6 ps at
SS and 287.6 ps at FF, skew across the slice boundaries at most 37.1 ps;
``make top-ir`` 1.36% on VDD and 1.42% on VSS against 1.5%; HANDOFF PASS
with 18 views.

5 The slice's drc windows
=========================

The drc check draws 67 of the slice's 333 windows of about 10 um a run.
Every window in which the slice grid's via arrays lie over a macro was to
be drawn at least once. R16 drew seeds 2, 3, 4, 6, 8 and 11 besides the
default draw: 245 windows, 78 of the 144 over a macro, 7 of the 8 over the
tag macros.

The check writes each drawn window as a GDS file before its deck runs, but
gives no list of their places. ``scripts/drc_window_cover.py`` places each
window by the median of the centres of its layers' extents (layers that
reach across more than three windows left out) on the grid of 37 by 9
windows, and counts the windows over a fakeregfile macro. For the default
draw and R16's six seeds it gives R16's counts (245, 78 and 7, with the
same tag window left out).

Draws on this machine, on the slice layout of R20 (equal to R18's):

- 100 draws had their window files written and were stopped before the
  deck ran (the default and seeds 2 to 120 but those below), only to find
  which windows each holds. They judged nothing.
- 13 draws ran the deck to its end, each with ``--only drc`` and
  its own ``--out``, and each passed with no judged marker: seeds
  22, 28, 34, 38, 49, 61, 64, 66, 85, 87, 106, 110 and 119. They took 525 to 874 s at ``-j 3`` or ``-j 4``, beside the
  whole runs.

===========================================  =========  ============  ==============
Draws                                        Windows    Over a macro  Over a tag
                                             (of 333)   (of 144)      macro (of 8)
===========================================  =========  ============  ==============
Default and seeds 2, 3, 4, 6, 8, 11 (R16)    245        78            7
with the judged draws of this record         not counted   123 (seeds chosen for them)      8
All 113 draws whose windows were read        312        123           8
===========================================  =========  ============  ==============

No draw held 21 of the windows over a macro, in columns 0, 2, 9, 11, 18, 20
and 22 (rows 0 to 2 or 6 to 8), where a 128 x 64 register file covers most
of the window. Were they in the draw, 113 draws of 67 would each have
missed a given window of 333 with a chance of about 1 in 10^11, so the
check's draw leaves such windows out; its notes do not say so. The sign-off
command cannot draw them.

For these 21 windows, ``make drc-standin`` runs the platform's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on a clip of each window
with 1 um of margin, cut from the slice's final GDS. It counts a marker
that lies within 0.5 um of the window and whose rule is none of the 12
rules that the judged draws' own ``drc/violations.txt`` files list (the
rules that the command reports and does not judge). On the main build of
``6cf814b`` (slice equal to R20's and R21's) it passed: no such marker, and
172 markers of M4.S.5 and 317 of M5.S.5, both among those 12 rules. The
same method on a window that the command had judged (column 28, row 5, in
seed 22's draw) gave no marker outside those rules either.
``make drc-standin-fails`` adds an M5 bar of 18 nm by 1 um in the first of
the 21 windows, and the stand-in then fails with one M5.W.1 marker there.
A first version of the stand-in deleted each clip's cells recursively,
which removed via cells that later clips shared, and reported 27,310 false
markers; it was corrected before the run above.

6 Comparison with the README
============================

R21's verdicts and figures equal those that the README gives for R18 at
both levels, and the own checks' figures too. The README's release
section says so. No difference was found, so nothing was changed in the
design or its figures.
