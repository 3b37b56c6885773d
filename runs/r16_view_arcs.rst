.. ===========================================================================
.. r16_view_arcs.rst    Slice views' clock to output without derates
.. ===========================================================================

=====================================================================
R16 Slice views: clock to output arcs without the slice's derates
=====================================================================

1 Cause
=======

Record R13 (section 4) found the slices' clock to output up to 28 ps later
in flat timing than in their Liberty views, and since then the top's layout
has read the views' late arcs 5% slower (flow/top/pdwc.sdc). The cause lies
in how the views are written and read. The slice's views step keeps the
slice's 5% derates on, but the timing model puts them into its check arcs
only (setup, hold, minimum pulse width and period). Its clock to output
arcs and its clock tree paths are written without them. The top's
constraints set the derate of the pdwc_slice cell to 1.0 in both modes, so
those arcs carry no on-chip variation at the top. Flat timing derates every
cell and net inside the slices by 5%.

The late arcs are therefore 5% short, which is the 28 ps of R13, and the
early arcs are 5% long. The margin of R13 mends only the late side. Hold at
the slice outputs reads 14 to 28 ps better against the views than in flat
timing, in the layout and in sign-off alike.

2 Sessions
==========

All figures here come from R14's layouts as kept in the build, whose flat
timing gives the figures of record R14, section 3. Every session used 4
threads, with the flow's SS or FF libraries and one corner loaded.

- Flat: scripts/flat_timing.tcl, with the top's extracted parasitics,
  loaded without its checks, then the worst boundary paths split stage by
  stage.
- Top against the views: the top's routed netlist and SPEF with the slice
  view of the same corner. It was run with constraints/pdwc_func.sdc as
  committed (views at 1.0, as in sign-off), with flow/top/pdwc.sdc (late
  arcs at 1.05, as in the layout), and with the change of section 6.
- Slice alone, set up as the views step sets it, at the clock pin slew and
  pin load that the top gives, with the derates on and off.

The views step was run again into a scratch folder. Its SS view came out
equal byte for byte to R14's. A second run, with every derate at 1.0,
changed the setup, hold, pulse width and period tables and no other line.
Not one line of the clock to output arcs or of the clock tree paths
changed.

3 Paths out of the slices
=========================

The three worst setup paths out of a slice at SS start at u_slice3's
register u_lineout.sts_lines[3] and leave by the pin sts_lines[3]. The
following table splits the first one. The slice alone sees the top's wire
as a lumped load of 9.45 fF, which is why its last stage differs a little
from the flat one.

====================================  =======  ===============  ===============
Stage (ps)                            Flat     Slice alone,     Slice alone,
                                               derates on       derates off
====================================  =======  ===============  ===============
Slew at the slice's clock pin         41.1     40.7             40.7
First clock buffer (clkbuf_0_clk)     28.19    28.23            26.88
Second clock buffer, with its wire    38.80    38.80            36.95
Clock pin to launching register       370.74   371.00           353.34
Clock to Q                            102.20   102.20           97.33
Q to the slice pin                    140.94   144.57           137.69
Clock pin to the slice pin            613.87   617.77           588.36
====================================  =======  ===============  ===============

The view's arc, as the top looks it up at 40.7 ps and 9.45 fF, is
586.05 ps, which is the slice alone without derates. Each clock stage and
the clock to Q of the flat path are 1.05 times those without derates, and
so is the slice alone with derates from the clock pin to the slice pin.

The next table gives the slack of all three paths in each session. Paths 2
and 3 fall at the pin, and their arc is 569.70 ps against 598.19 ps with
the top's derate.

====  ===============  ======  ============  =================
Path  Endpoint at the  Flat    Views at 1.0  Views late at
      top (ps)                 (sign-off)    1.05 (layout and
                                             section 6)
====  ===============  ======  ============  =================
1     round_robin[1]   +23.65  +52.23        +22.92
2     round_robin[0]   +49.14  +76.85        +48.37
3     out_credit[0]    +52.03  +79.74        +51.25
====  ===============  ======  ============  =================

Hold shows the early side. The following table gives the three worst hold
paths out of a slice at each corner. On the early side, both the layout
and sign-off read the views at 1.0 today.

======  ===================  ======  ============  =========
Corner  Slice pin            Flat    Views at 1.0  Section 6
======  ===================  ======  ============  =========
SS      u_slice0/out_p[235]  +3.73   +30.64        +3.63
SS      u_slice1/out_p[68]   +12.00  +37.87        +11.98
SS      u_slice0/out_p[130]  +14.22  +41.81        +14.09
FF      u_slice0/out_q[18]   +6.10   +21.71        +6.64
FF      u_slice0/out_q[14]   +7.12   +21.49        +7.30
FF      u_slice0/out_q[33]   +7.29   +21.89        +7.64
======  ===================  ======  ============  =========

Shift mode at FF gave the same paths and figures.

4 Paths into the slices
=======================

Into the slices the views agree with flat timing, since their check arcs
do carry the slice's derates. The following table splits the three worst
setup paths at SS, all from u_dispatch.cmd_kind[6] or [4] into the pin
cmd_kind[0].

=================================  ==========  ==========  ==========
Stage (ps)                         Path 1      Path 2      Path 3
=================================  ==========  ==========  ==========
Slice                              u_slice3    u_slice2    u_slice3
Capturing register                 held[10]    held[10]    held[14]
Slice pin to D, late               417.33      413.72      418.03
Clock pin to register, early       325.73      325.64      328.06
Setup time                         19.08       19.08       18.95
Flat, as a setup arc               110.68      107.17      108.92
View's setup arc                   110.87      107.44      110.87
Slack, flat                        +3.53       +3.82       +5.29
Slack, views                       +3.55       +3.73       +3.55
=================================  ==========  ==========  ==========

The view has one arc a pin, taken from its worst register, so path 3 reads
the arc of path 1. None of the three constraint sets changes these figures.

5 Other suspects
================

The other suspects were ruled out:

- Clock pin slew: the view's arcs are tables over the clock pin's slew from
  0 to 319 ps, and the top looks them up at its own slew (40.2 to 53.5 ps at
  SS). From 0 to 40 ps the table adds 10.1 ps. The slice alone adds 10.6 ps
  in its first buffer (17.63 to 28.23 ps) and 10.7 ps in all.
- Driving cell: the views' constraints have none, so the model's session
  sees an ideal clock edge, and the table carries the rest.
- Corners: each view is written in a session of its own corner.
- Parasitics: the views step and flat timing read the same slice SPEF.

6 Change
========

The change below was made afterwards, in commit 66894a5, and R16 was laid
out with it:

- constraints/pdwc_func.sdc and constraints/pdwc_shift.sdc: the lines that
  set the pdwc_slice cell's early and late cell derates to 1.0 are
  deleted. The top's 0.95 and 1.05 cell derates then reach the views'
  clock to output arcs, and no derate reaches their check arcs.
- flow/top/pdwc.sdc: the 1.05 margin of R13 is deleted.
- flow/slice/views.tcl: its comment says that the derates go into the
  check arcs only.
- signoff/pdwc.toml: the depth_derates reason speaks of the pdwc_slice
  cell at 1.0, which no longer holds.

With that change the top against the views read +22.92 ps against flat's
+23.65 ps on the worst setup path out of a slice, and +3.63 ps against
+3.73 ps on the worst hold path, on R14's layouts. Of the eighteen paths
compared at SS and FF, sixteen read within 0.8 ps of flat timing. Path 3
into the slices reads 1.7 ps less, by the view's one arc a pin, and one hold
path into u_slice2, with 195 ps of slack, reads 4.6 ps more. The worst
boundary slack of each slice, direction and check agreed with flat
timing's report within 1.7 ps, that same hold path aside.

7 Not checked
=============

- The layouts of this record were not run again with the change. Section 8
  gives the layout of R16, which was.
- The TT view's arcs were not compared. The FF view was compared only at
  the top, in hold.
- Shift mode at SS was not timed.
- The R13 layouts are lost, so their 28 ps could not be split. R14's
  layouts give 28.6 ps on the same kind of path.
- The top's own hand-off views are written the same way, so their clock to
  output arcs also carry no derate. How the level above reads them was not
  looked at.
- The hold path into u_slice2 that the views read 4.6 ps better was not
  split.

8 Outcome in R16
================

The top of R16 was laid out with the change, against views in which the
slice's derates sit in the check arcs only. Its routed ECO ended at setup
+7.85 ps and hold +5.92 ps. Flat timing of R16 passed both modes, and the
following table gives its worst boundary paths at SS (R16 record of the
closing run, section 4).

=====  =================================  ============================  =======
Check  From                               To                            Slack
=====  =================================  ============================  =======
Setup  u_slice0 gen_lane[5].u_lane        u_west_line_out0.p_q[331]     +8.9 ps
       .out_p[11]
Hold   u_slice0 u_lineout.out_key[29]     u_west_line_out0.key_q[29]    +41.2 ps
=====  =================================  ============================  =======

At FF the worst hold path out of a slice is the same one, at +21.6 ps. On
R16's layouts the top against the slice views was not compared with flat
timing path by path, as section 3 did on R14, so the agreement of section 6
rests on R14's layouts. Whether the hold repair added cells at the slice
outputs was not counted either, because the added-cells table puts hold
buffers on paths out of the slices among those of all register paths.
