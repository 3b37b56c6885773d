.. ===========================================================================
.. r25_hold_margin.rst    R25: the top's routed ECO with a hold margin of 5 ps
.. ===========================================================================

====================================================
R25: the top's routed ECO with a hold margin of 5 ps
====================================================

R25 is the layout of the top from commit ``f9980de``: R24's placement,
clock tree and global routes, routed again with the routed ECO's hold
margin raised from 2 ps to 5 ps. Its whole sign-off run, flat timing and
the project's own checks were run on it. The slice is R23's.

1 Cause and change
==================

R24's sign-off run read the hold of the input port ``rd_data[222]`` at the
fast corner +0.38 ps, where the flow's routed ECO had read +2.22 ps on its
own extraction. The port's minimum input delay counts from the register
nearest the mean clock arrival, which each tool picks on its own parasitics
(``u_west_host_data.gen_entry[13].data_q[203]`` in sign-off), and the
capture register ``u_west_read_port.port_q[222]``, below a clock gate, is
clocked later than that register (324 ps against 272 ps at the fast corner
in sign-off's hold path, with the derates). The two tools' readings of such
a path differ by the choice of the register and by their extractions, so
the routed ECO now repairs hold to 5 ps over its limit.

The flow's routed ECO ended with no router violation, setup +10.57 ps and
hold +5.25 ps (R24: +10.56 ps and +2.22 ps). The clock tree did not change,
and the clock report reads as in R24.

2 Sign-off
==========

The top's whole run (``signoff run signoff/pdwc.toml --record -j 8``, 65
minutes) gave SIGNOFF OPEN, 28 checks passed and ir open on its ``tool:``
row (runs/excerpts/r25_pdwc_signoff.txt)::

    PASS  slack        36 of 36 items passed, 695 s
    OPEN  ir           0 of 2 items passed, 1634 s
            fail drop/VDD: 4.0793 % (at most 1.5), 28.6 mV at u_slice3 (833.204, 42.228)
            fail drop/VSS: 3.6229 % (at most 1.5), 25.4 mV at u_slice1 (176.723, 42.257)
    PASS  drc          3 of 3 items passed, 3888 s
    figures: ... power_mw=927.56 period_ns=0.833 setup_slack_ns=0.015092
      hold_slack_ns=0.003631 ...
    SIGNOFF OPEN pdwc (not signed off): 28 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, faults, record

Hold at FF is +3.6 ps, from ``rd_data[226]`` to
``u_west_read_port.port_q[226]``, and setup +15.1 ps, from
``u_east_line_out2.landed`` to ``u_west_write_data.out_data[224]``. The
largest merge latency over the bench runs is 14 cycles (goal at most 15),
and the write rate 76.83 GB/s.

A CI trial from a clean clone of ``f9980de`` (``CI_JOBS=1``, beside this
run) ended with 17 passed and 0 failed in 33 minutes. Its top routed to the
same slack as R25 (+10.57 ps and +5.25 ps).

3 The project's own checks
==========================

Each was run on R25's layout.

====================  =========================================================
Check                 Result
====================  =========================================================
Clock report          PASS at both corners; largest skew 41.6 ps at SS (out of
                      ``u_slice0``) and 27.5 ps at FF; into ``u_slice0``
                      27.2 ps
Flat timing           Setup +4.5 ps (inside a slice), hold +25.9 ps at SS and
                      +4.4 ps at FF (read-return port registers)
Drop stand-in         PASS, 1.36% on VDD and 1.42% on VSS at the slices' points;
                      the top's own cells 1.19% and 0.81%; 1.76% on VDD with
                      the timer's default activity
Scan shift            Top 40 chains shift; the broken-slices case fails
Four-state check      PASS
Floorplan check       PASS at the top
SLVT share            Top 16.0%; the SLVT-heavy case fails
Hand-off              HANDOFF PASS, 18 views
====================  =========================================================

4 Before and after
==================

The table compares R24 with R25.

==============================  ==================  ==================
Figure                          R24                 R25
==============================  ==================  ==================
Hold at FF, sign-off            +0.4 ps             +3.6 ps
Setup, sign-off                 +15.4 ps            +15.1 ps
Hold at FF, flat timing         +1.9 ps             +4.4 ps
Flow's routed ECO, setup /      +10.56 / +2.22 ps   +10.57 / +5.25 ps
hold
Power of the block              927.6 mW            927.6 mW
==============================  ==================  ==================

5 What failed or went unchecked
===============================

- The top stays SIGNOFF OPEN on the ir row whose reason starts with
  ``tool:`` (4.08% and 3.62% at the slices' centres), and ``--release`` was
  not applied.
- With the timer's default activity the drop stand-in reads 1.76% on VDD
  beside the east index macro (runs/r24_command_gates.rst). No grid was
  added there.
- The skew out of ``u_slice0`` is 41.6 ps against 42 ps at SS.
- Why sign-off and the flow read the input ports' hold about 2 ps apart was
  not analysed further.
- The slice was not laid out or signed off again; its R23 run stands.
- ``make signoff`` from a clean checkout was not run; the layout was built
  by make targets in the working checkout, and the CI trial rebuilt both
  flows from a clean clone.
