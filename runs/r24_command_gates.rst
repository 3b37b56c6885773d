.. ===========================================================================
.. r24_command_gates.rst    R24: command clock gates and the drop's power basis
.. ===========================================================================

=====================================================
R24: command clock gates and the drop's power basis
=====================================================

R24 is the layout of the top from commit ``21ce140``: R23's placement, clock
tree and global routes, routed again with a changed routed ECO. Its whole
sign-off run, flat timing and the project's own checks were run on it. The
slice is R23's, and its sign-off run of R23 stands, since neither its RTL
nor its layout changed.

1 Skew into u_slice0
====================

R23's clock report failed the skew into ``u_slice0`` at the slow corner,
42.5 ps against 42 ps. The worst pair ran from
``u_west_command_data.gen_command[0].data_q[458]``, clocked at 509.4 ps, to
a slice register at 466.9 ps. Every command data register of a slice loads
through one clock gate, whose tree below it has three levels of buffers, so
the 512 registers of ``u_slice0`` were clocked 505 to 522 ps by the flow's
reading, against 488 to 496 ps for those of ``u_slice2`` below the east
gate. The gate, an
RVT ``ICGx1``, took 35 ps from its clock pin to the input of the buffer
below it, and an LVT ``ICGx2`` takes 22 ps for that load at the slow
corner. The setup slack into the west command registers was +78 to
+98 ps, and their hold slack out of them at the fast corner +15 to +20 ps,
so their trees could move 13 ps earlier.

Three changes were tried at this skew, the first two on R23:

=====================================  =========================  ==========
Change                                 Skew into u_slice0 at SS   Kept
=====================================  =========================  ==========
BUFx12f below each command gate        45.6 to 42.5 ps            Yes
BUFx12f throughout the gated trees     49.7 ps (parents loaded)   No
LVT ICGx2 at the two west gates (R24)  27.2 ps                    Yes
=====================================  =========================  ==========

The routed ECO (tools/post_route_top.tcl) swaps the two west command gates
before its repair. In R24 the west gate of ``u_slice0`` drives its buffer
in 22.5 ps, and that slice's command registers are clocked 489 to 505 ps by
the flow's reading, 17 ps earlier than in R23. The flow's routed ECO ended with no router violation,
setup +10.56 ps and hold +2.22 ps (R23: +14.78 ps and +2.13 ps).

2 Drop beside the east index macro
==================================

R23's drop stand-in read 1.76% on VDD against the top's 1.5%. Its eleven
nodes over 1.5% lay on one rail segment of 3 um, at (532.8 to 535.5,
148.77) in the pin channel of the east index macro, and the rail above it
read at most 1.35%. The cells on that segment are an XOR tree of the index's
SEC-DED check bits. The stand-in took their power from the timer's default
activity, which adds up through every XOR: the ten busiest cells there
drew 18 to 80 uW, ``u_index._18232_`` (XOR2x1) the most. The top's
sign-off power run, whose activity comes from the workload, gives those
cells 0.13 to 1.2 uW, and ``u_index._18232_`` 0.33 uW. No grid was added there, because the load
that needed it is not drawn on the workload.

The requirements take the workload's activity for power, and sign-off's
drop check takes its own power run, with the limits' 3 mW on each SRAM. The
stand-in now does the same: each instance draws its power of the top's
sign-off run (power/instances.tsv), each SRAM the limits' estimate on top,
and the run fails on its inputs where an instance of the layout has no row
or a row names no instance of the layout. ``make top-ir-fails`` adds a
power run without cells, which fails so.

===========================  ==============  ==============  ==============
Stand-in                     Own cells       Slice points    Worst
===========================  ==============  ==============  ==============
R23, default activity        1.76% / 1.38%   1.36% / 1.42%   1.76% / 1.42%
R23, sign-off power          1.19% / 0.81%   1.36% / 1.42%   1.36% / 1.42%
R24, default activity        1.76% / 1.38%   1.36% / 1.42%   1.76% / 1.42%
R24, sign-off power          1.19% / 0.81%   1.36% / 1.42%   1.36% / 1.42%
===========================  ==============  ==============  ==============

Each cell gives VDD, then VSS. The top's cells draw 86.5 mW with the
sign-off power in both layouts, the same as sign-off's block power less the
four slices'.

3 Sign-off
==========

The top's whole run (``signoff run signoff/pdwc.toml --record -j 8``, 65
minutes) gave SIGNOFF OPEN, 28 checks passed and ir open on its ``tool:``
row, whose figures did not change (runs/excerpts/r24_pdwc_signoff.txt)::

    PASS  slack        36 of 36 items passed, 752 s
    OPEN  ir           0 of 2 items passed, 1477 s
            fail drop/VDD: 4.0793 % (at most 1.5), 28.6 mV at u_slice3 (833.204, 42.228)
            fail drop/VSS: 3.6229 % (at most 1.5), 25.4 mV at u_slice1 (176.723, 42.257)
    PASS  drc          3 of 3 items passed, 3893 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=927.56 period_ns=0.833 setup_slack_ns=0.015359
      hold_slack_ns=0.000377 ...
    SIGNOFF OPEN pdwc (not signed off): 28 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, faults, record

Hold at FF is +0.38 ps, from the input port ``rd_data[222]`` to
``u_west_read_port.port_q[222]`` (R23: +1.24 ps on ``rd_data[208]``). The
flow's routed ECO read it +2.22 ps. Why sign-off reads it 1.8 ps worse than
the flow here, and 0.9 ps worse in R23, was not analysed.

The slice is unchanged, and its whole run of R23 (SIGNOFF PASS, 28 checks)
stands; the top's ``levels`` check accepted it.

The slice's timing views are written one corner a session, from
constraints without driving cells. The FF view's clock to output from
``clk`` to ``out_key[0]`` reads 238 to 366 ps against 420 to 720 ps in the
SS view, so the fast view carries no slow delays.

4 The project's own checks
==========================

Each was run on R24's layout.

====================  =========================================================
Check                 Result
====================  =========================================================
Clock report          PASS at both corners; largest skew 41.6 ps at SS (out of
                      ``u_slice0``) and 27.5 ps at FF; into ``u_slice0``
                      27.2 ps
Flat timing           Setup +4.5 ps (inside a slice), hold +25.9 ps at SS and
                      +1.9 ps at FF (read-return port registers)
Drop stand-in         PASS, 1.36% on VDD and 1.42% on VSS at the slices' points;
                      the top's own cells 1.19% and 0.81% at the west index
                      macro; 1.76% on VDD with the timer's default activity
Scan shift            Top 40 chains shift (32 to 38 of 4,826 or 4,827 flops,
                      39 of 94); the broken-slices case fails
Four-state check      PASS
Floorplan check       PASS at the top, its centre at 51.1% of its free area
SLVT share            Top 16.0%; the SLVT-heavy case fails
Hand-off              HANDOFF PASS, 18 views
====================  =========================================================

5 Before and after
==================

The table compares R23 with R24.

==============================  ==================  ==================
Figure                          R23                 R24
==============================  ==================  ==================
Skew into u_slice0, SS          42.5 ps             27.2 ps
Largest skew across the slice   42.5 ps             41.6 ps
boundaries, SS
Drop stand-in VDD / VSS         1.76% / 1.42%       1.36% / 1.42%
Setup, sign-off                 +18.0 ps            +15.4 ps
Hold, sign-off                  +1.2 ps             +0.4 ps
Flat setup / hold SS / hold FF  +4.5 / +25.9 /      +4.5 / +25.9 /
                                +1.8 ps             +1.9 ps
Power of the block              927.6 mW            927.6 mW
==============================  ==================  ==================

6 What failed or went unchecked
===============================

- The top stays SIGNOFF OPEN on the ir row whose reason starts with
  ``tool:`` (4.08% and 3.62% at the slices' centres), and ``--release`` was
  not applied.
- With the timer's default activity the stand-in still reads 1.76% on VDD
  beside the east index macro. No grid was added there.
- Hold at FF is thinner than in R23: +0.4 ps by sign-off and +1.9 ps in flat
  timing, on the read-return port registers.
- The skew out of ``u_slice0`` is 41.6 ps against 42 ps at SS, into the top
  registers that capture the slice's line output; it was 41.5 ps in R23.
- The slice's sign-off run, flat timing's slice figures and the slice's own
  checks are R23's; the slice was not laid out again.
- ``make signoff`` from a clean checkout was not run; the layout was built
  by make targets in the working checkout.
