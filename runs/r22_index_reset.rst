.. ===========================================================================
.. r22_index_reset.rst    R22: the top laid out again for the index and reset mends
.. ===========================================================================

===================================================
R22: log index, merge read and ready outputs mended
===================================================

R22 is the layout of the top from commit ``349bd38`` (the RTL of
``90b7905`` with a routed ECO on the clock of three grant registers), its
whole sign-off run and the project's own checks. The slice is unchanged since R18. Both levels
were built from committed files on a replaced machine, and the slice's whole
sign-off run was repeated on its layout.

1 Faults and causes
===================

Two faults lay in the top, and the bench's new phases (doc/verification.rst)
show both on the RTL of release 1.0 (commit ``f0f3314``):

- Line-out grants stopped while index records landed one a cycle. Each
  record that misses the pending buffer reads its bucket's memory and later
  drains into it, and a memory drains only in a cycle without a record or
  merge read. With 8 pending entries and the arbiter's room check at 8, a
  run of records that fell mostly in one memory filled the buffer in a few
  cycles. The host port then took 0.978 beats a cycle on a one-slice stream
  of two deltas a line, and 0.958 on the full-stripe burst over lines of
  distinct buckets.
- The merge's read of its bucket's newest record has a lower priority than
  record reads, so records of one memory landing every cycle held it back
  until the response's own cycle without a record. New P came 16 to 20
  cycles after old P behind eight evictions into one memory.
- ``host_ready`` and ``rd_ready`` were their registers ANDed with the
  ``rst_n`` pin, so they fell between clock edges.

2 Mends
=======

- Log index: a pending buffer of 40 entries, each on its own gated clock,
  with its check bits made as it drains and its match with the record
  register decided a cycle ahead. The arbiter compares its registered counts
  with each bound for 0 to 3 lines in flight.
- A merge read held back in two cycles in a row gets one cycle without a
  grant, once a lookup, and no record starts on the write port from then
  until the response has landed.
- The ready outputs are the pairing unit's registers. The core
  synchronizer's output clears them, and a register after it resets the
  core logic one edge later. The maximum delay from ``rst_n`` to the ready
  outputs left the constraints.

The changes were reviewed from the requirements and the plan alone (design
review, section 4, findings D1 to D8). D1 is mended by the grant gap, D3 and
D4 remain open, and the others changed the documents.

3 Layouts
=========

The first layouts overflowed or did not converge in detailed routing, all in
the west half in front of the low staging macros. The table gives the
global route of each and how detailed routing went. "Tightest" is the
router's most crowded gcell, and "Over" the share of the die above what
detailed routing can fill.

===========  ================================  =========  ======  ========  ===============================
Layout       Index logic                       Tightest   Over    WNS (ps)  Detailed routing
===========  ================================  =========  ======  ========  ===============================
``f0f3314``  8 entries (release 1.0)           140%       6.9%    -17.03    0 violations (R18)
``c150c6b``  64 entries, west region           152%       10.1%   --        global route failed, 24,814
                                                                            over
trial        48 entries, west region           148%       9.4%    --        global route failed
trial        48 entries, no region             147%       10.0%   -69.35    not run
``182d94e``  48 entries, match a cycle ahead   143%       9.9%    -59.52    stopped for ``043588d``
``043588d``  as ``182d94e``, merge read gap    --         --      -10.56    1,117 after 12 iterations,
                                                                            then 1,320: stopped
trial        48 entries, gated, no check bits  145%       9.2%    -98.26    not run
``90b7905``  40 entries, gated, no check bits  142%       8.6%    +1.62     0 violations (R22)
===========  ================================  =========  ======  ========  ===============================

In ``043588d`` the index logic (about 16,500 cells) took the north of the
west half, and the log appender moved south: between x = 400 and 460 um and
below y = 80 um it had 4,384 cells against 2,006 in the layout of
``f0f3314``, in front of the pins of ``u_stage_q_lo``. The gated entries and
the check bits made at the drain took 5,400 cells out of synthesis (82,353
to 77,029 cells at 48 entries), and 40 entries 600 more (76,473).

R22's detailed routing went from 52,662 violations to 0, and the routed ECO
ended with 0, setup +24.37 ps and hold +2.70 ps by the flow. A second build
of the same commit, in another checkout with 6 threads, gave the same DEF
(md5).

The project's clock report on that layout failed at the slow corner: 43.1
ps of skew into ``u_slice1`` and 44.8 ps into ``u_slice3``, against 42 ps.
The pairs ran from ``u_arbiter.out_credit``, clocked at 471 ps, to line-out
registers of the slices at up to 516 ps. A clock buffer on each grant
register, added at the global route stage, made detailed routing swing
between 21 and 141 violations for eight iterations, and was dropped. The
same buffers added in the routed ECO, ahead of its repair, routed with 0
violations, but took ``u_slice2``, whose registers clock 12 to 15 ps
earlier, to -46.1 ps. Commit ``349bd38`` gives the buffer to the grant
registers of ``u_slice0``, ``u_slice1`` and ``u_slice3`` only. R22's routed
ECO ended with 0 violations, setup +24.32 ps and hold +2.58 ps by the flow.

4 Sign-off
==========

The slice's whole sign-off run (``signoff run signoff/pdwc_slice.toml -j
8``) on its layout built on this machine gave SIGNOFF PASS, 29 checks, with
R18's timing (setup +14.3 ps, hold +10.2 ps) and 209.1 mW from the new bench
workload (runs/excerpts/r22_pdwc_slice_signoff.txt).

The top's whole run (``signoff run signoff/pdwc.toml --record -j 8``) on
R22's layout gave SIGNOFF OPEN, 28 checks passed and ir open on its
``tool:`` row (runs/excerpts/r22_pdwc_signoff.txt). Lines
from its output::

    SIGNOFF OPEN pdwc (not signed off): 28 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, faults, record
    PASS  bench        16 of 16 items passed, 100 s
    PASS  slack        36 of 36 items passed, 694 s
    OPEN  ir           0 of 2 items passed, 1721 s
            fail drop/VDD: 4.0564 % (at most 1.5), 28.4 mV at u_slice3 (833.204, 42.228)
            fail drop/VSS: 3.6026 % (at most 1.5), 25.2 mV at u_slice1 (176.723, 42.257)
    PASS  clocks       16 of 16 items passed, 3289 s
    PASS  drc          3 of 3 items passed, 4436 s
            note: the deck ran on 368 of the die's 1836 windows; --seed draws others

Two earlier top runs were stopped and are not results. The first, on the
layout of ``90b7905``, ran before the slice's sign-off run existed on this
machine, so the power check took the slices at their Liberty power, and ir
passed with no slice current. The second, on the same layout after the
slice's run, was stopped at the ir check for the layout of ``349bd38``.

5 The project's own checks
==========================

Each was run on R22's layout.

====================  =========================================================
Check                 Result
====================  =========================================================
Flat timing           Setup +4.5 ps (inside a slice), hold +6.4 ps at SS and
                      +2.6 ps at FF, worst setup across a slice boundary +33.6
                      ps
Clock report          PASS at both corners: skew at most 36.2 ps at SS and
                      37.6 ps at FF against 42 ps
Drop stand-in         1.36% on VDD and 1.45% on VSS against 1.5% (``make
                      top-ir``); the worst VSS point now lies among the top's
                      own cells, near the index logic
Scan shift            Slice 8 chains, top 40 chains (32 to 38 of 4,775 or
                      4,776 flops, 39 of 94), both failing cases fail
Four-state check      PASS
SLVT share            Slice 8.0%, top 14.9% (11.8% in R18); the SLVT-heavy
                      case fails
Floorplan checks      PASS at both levels
Equivalence           The top's netlist equals the RTL (``make equiv-pdwc``)
Hand-off              HANDOFF PASS, 18 views
====================  =========================================================

6 Before and after
==================

The table compares the top of release 1.0 (R18) with R22.

==============================  ==================  ==================
Figure                          R18                 R22
==============================  ==================  ==================
Setup, sign-off                 +26.9 ps            +29.3 ps
Hold, sign-off                  +3.6 ps             +3.1 ps
Flat setup / hold SS / hold FF  +4.5 / +30.7 /      +4.5 / +6.4 /
                                +3.7 ps             +2.6 ps
Power of the block              904.8 mW            919.4 mW
Cells after synthesis           70,941              76,473
Cell area                       19,934.6 um2        21,146.4 um2
Wire length                     1,957,100 um        2,066,227 um
Drop stand-in VDD / VSS         1.36% / 1.42%       1.36% / 1.45%
Skew across slice boundaries    37.1 ps             37.6 ps
Host beats a cycle, one-slice   0.978               1.000
stream (bench)
Host beats a cycle, full        0.958               1.000
stripes (bench)
Largest merge latency (bench)   20 cycles           14 cycles
==============================  ==================  ==================

The bench rows of R18's column come from the new phases run on the RTL of
release 1.0, not from R18's own bench, which had no such phase.

7 What failed or went unchecked
===============================

- The top stays SIGNOFF OPEN on the ir row whose reason starts with
  ``tool:``, and ``--release`` was not applied.
- Hold at FF is thin at the top, +2.6 ps in flat timing.
- The index's single-port memories limit the rate when the evicted lines'
  buckets fall mostly in one memory (design review D3 and D4), and the
  requirements set no condition on them.
- ``make signoff`` from a clean checkout of the final commit was not run;
  the layouts were built by make targets in the working checkout, and the
  sign-off runs and own checks were started one by one.
- The slices' clock pin slew at TT in the project's timing session was not
  measured again.
