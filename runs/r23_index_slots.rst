.. ===========================================================================
.. r23_index_slots.rst    R23: the top laid out for the log index's record slots
.. ===========================================================================

==========================================================
R23: log index record slots, merges and one-memory streams
==========================================================

R23 is the layout of the top from commit ``8a0202d`` (the RTL of ``1ac1712``
with the log index logic placed in the east region), its whole sign-off run
and the project's own checks. The slice is unchanged since R18, and its
whole sign-off run was repeated on the layout built on this machine, since
its bench is the top's.

1 Faults and causes
===================

Three faults lay in the top's RTL of R22 (commit ``349bd38``), and the
bench's new phases (doc/verification.rst) show each of them:

- ``backpressure``, merges while every host beat evicts: "the write port
  was idle for 32 cycles with wr_ready high while at least 94 records and
  the new P of the merge of key 31070d9c (old P at cycle 10522) were due".
  A merge read that took the grant gap raised ``merge_gap``, which held
  every record start until the response landed, while the response's grant
  needed staging room that only record starts free.
- ``workload``, two full stripes into warm lines whose buckets all lie in
  one index memory: "256 host beats in 290 cycles, 0.8828 a cycle". Each
  record needs a read and a drain of one single-port macro, and grants
  stopped while the pending buffer of 40 entries was near full.
- ``merge``, merges during that burst: new P 20 to 26 cycles after old P on
  seeds 1 to 8, for the same cause.

2 Design steps
==============

The first mend (commit ``b58fef8``) looked records up in number order from
a queue, with a pending buffer of 16 entries, the merge's read ahead of
record reads and no grant gap. It passed the three phases. A design review
of the changed plan (Parity-delta write cache design review, section 5,
E1) then worked repeated rounds of 64 misses and 64 hits in one macro:
lookups fell one a cycle behind after the buffer filled, both holding
registers waited for their previous records, every line landed in staging,
whose single port a write takes before a read, and the write port idled.
The bench's eight rounds in one memory gave 0.8889 beats a cycle on that
RTL ("1024 host beats in 1152 cycles").

The second mend gives every record one of 128 slots from its numbering
until its entry drains, so that every record is looked up as it is
numbered and a run's drains wait for the cycles after it (specification
3.6). Its trial layouts decided the structure, as the following table
gives. The figures are the flow's, at global route.

===========================  ======  ======  ========  =========  ==========
Trial (RTL)                  Index   Top     Tightest  Die over   WNS / TNS
                             cells   cells   gcell     100%       (ps / ns)
===========================  ======  ======  ========  =========  ==========
R22 (``349bd38``)            10,562  76,463  142%      9%         +1.6 / 0
Queue (``b58fef8``)          --      76,099  148%      7%         -28.1 /
                                                                  -0.08
Slots, unguided              20,173  85,896  147%      10.5%      overflow
(``4e64d5b``)                                                     (GRT-0116)
Queue of 16, one drain       18,411  83,759  147%      9.8%       -108.4 /
engine                                                            -8.32
Merge search smaller, in     14,909  80,009  140%      8.5%       -79.4 /
the east region                                                   -6.94
Drain in blocks of 16        14,690  80,093  133%      8.2%       -288.7 /
                                                                  -48.8
Drain pointer (``1ac1712``)  12,391  77,703  149%      9.2%       -52.4 /
unguided                                                          -2.34
Drain pointer, east region   12,391  77,703  134%      8.1%       -41.5 /
(R23)                                                             -0.36
===========================  ======  ======  ========  =========  ==========

The worst paths named the changes in turn: the drain choice from the west
line-out key through the next record's macro, the merge's override of the
record being numbered, and the slots' count (trial 4); the block search
and its 128-way bucket select, which synthesis alone missed by 470 ps
(trial 5). The drain pointer takes the oldest slot in number order, the
compare is made in the lookup's cycle against registers, and the override
moved to the merge unit beside the appender. In the east region the index
logic leaves the west half, which holds the control and the appender, and
the rows in front of the low staging macros. The worst paths of R23's
global route run from the west line-out registers across the index column
to the high staging macro and the east write data, as in R22.

3 Layout
========

The first routing of R23's placement gave setup +10.7 ps and hold +8.9 ps
by the flow, with no router violation, but its sign-off run failed hold by
1.2 ps on one input port::

    FAIL  slack        34 of 36 items passed, 761 s
            fail hold/func/FF: -0.001163 ns (at least 0), rd_data[208] to
              u_west_read_port.port_q[208]$_DFF_P_/D; 1 of 71476 endpoints miss

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read. The flow read them after
the clock tree and kept ``u_west_old_data.gen_entry[0].data_q[134]``,
while sign-off and flat timing, on the routed and extracted layout, took
``u_index.arrival_number[2]``. The routed ECO now extracts the routed tree
and reads the constraints again before its repair, which then saw the
port's hold at +0.15 ps and mended it to +2.1 ps.

The clock report of that layout failed the skew into ``u_slice0``,
``u_slice1`` and ``u_slice3`` at SS (45.8, 45.0 and 48.9 ps against 42 ps).
Those are the three slices whose grant registers got a clock buffer of
their own in R22's routed ECO; the buffers now put them 45 to 49 ps after
the earliest slice registers that they feed. The ECO was taken out of the
flow and kept in flow/top/grant_clock_eco.tcl, which the flow does not
source.

That enlarging was aimed at the one remaining failure. Without the grant
registers' buffers, the skew into ``u_slice0`` was 45.6 ps, on the
command registers, whose clock gate's tree clocks them up to 512 ps. The
routed ECO now gives the buffer below each of the west command gates a
larger master (BUFx12f), which brought it to 42.5 ps. Larger buffers
throughout those trees loaded their parents and took it to 49.7 ps, so
that attempt was not kept. The miss of 0.5 ps stays open.

R23's routed ECO ended with no router violation, setup +14.78 ps and hold
+2.13 ps by the flow. The CI trial of commit ``3d4bbf6`` routed the top
from a clean clone to the same slack.

4 Sign-off
==========

The top's whole run on R23's layout (``signoff run signoff/pdwc.toml
--record -j 8``), before the slice's, passed every check but ir, which is
open on its ``tool:`` row, and levels, which failed because the slice's
report predated the top RTL that the slice's bench reads. Lines from its
output::

    PASS  bench        16 of 16 items passed, 123 s
    PASS  slack        36 of 36 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 2433 s
    PASS  clocks       16 of 16 items passed, 3322 s
    PASS  drc          3 of 3 items passed, 4298 s
            note: the deck ran on 368 of the die's 1836 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail pdwc_slice: build/signoff/pdwc_slice/report.json says PASS, but
              changed since: rtl/top/pdwc.sv, rtl/top/pdwc_line_arbiter.sv, ...
    figures: ... setup_slack_ns=0.018035 hold_slack_ns=0.001243 power_mw=922.87
      cell_area_um2=21410 wire_length_um=2.1196e+06

The slice's whole run (``signoff run signoff/pdwc_slice.toml --record -j
8``) then gave SIGNOFF PASS, 28 checks, setup +14.3 ps, hold +10.2 ps and
210.3 mW from the present bench (runs/excerpts/r23_pdwc_slice_signoff.txt).
The top's whole run after it, on the same layout, gave SIGNOFF OPEN, 28
checks passed and ir open on its ``tool:`` row
(runs/excerpts/r23_pdwc_signoff.txt)::

    SIGNOFF OPEN pdwc (not signed off): 28 passed; open: ir; not applicable:
      frozen, antenna, rebuilt, faults, record
    OPEN  ir           0 of 2 items passed, 2045 s
            fail drop/VDD: 4.0793 % (at most 1.5), 28.6 mV at u_slice3 (833.204, 42.228)
            fail drop/VSS: 3.6229 % (at most 1.5), 25.4 mV at u_slice1 (176.723, 42.257)
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.018035 hold_slack_ns=0.001243 power_mw=927.56

5 The project's own checks
==========================

Each was run on R23's layout.

====================  =========================================================
Check                 Result
====================  =========================================================
Flat timing           Setup +4.5 ps (inside a slice), hold +25.9 ps at SS and
                      +1.8 ps at FF (read-return port registers)
Clock report          PASS at FF (at most 23.7 ps); FAIL at SS on the skew
                      into ``u_slice0``, 42.5 ps against 42 ps (row
                      clock-report in signoff/pending); every other side at
                      most 39.8 ps
Drop stand-in         FAIL on VDD, 1.76% against 1.5% at a cell of the log
                      index logic in the pin channel of the east index
                      macro; VSS 1.42%, the slices' points 1.36% on VDD
                      (``make top-ir``, with the slice's 210.3 mW of R23)
Scan shift            Slice 8 chains, top 40 chains (32 to 38 of 4,826 or
                      4,827 flops, 39 of 94), both failing cases fail
Four-state check      PASS
SLVT share            Slice 8.0%, top 16.0% (14.9% in R22); the SLVT-heavy
                      case fails
Floorplan checks      PASS at both levels, the top's centre at 51.1% of its
                      free area
Equivalence           The top's netlist equals the RTL (``make equiv-pdwc``)
Hand-off              HANDOFF PASS, 18 views
Mutants of the top    PASS (``--only mutants``, ``-j 4``, on 1ac1712's RTL),
                      survivors 0 and 106 answered in the verification plan
====================  =========================================================

6 Before and after
==================

The table compares R22 with R23.

==============================  ==================  ==================
Figure                          R22                 R23
==============================  ==================  ==================
Setup, sign-off                 +29.3 ps            +18.0 ps
Hold, sign-off                  +3.1 ps             +1.2 ps
Flat setup / hold SS / hold FF  +4.5 / +6.4 /       +4.5 / +25.9 /
                                +2.6 ps             +1.8 ps
Skew across slice boundaries,   36.2 ps             42.5 ps
largest at SS
Power of the block              919.4 mW            927.6 mW
Drop stand-in VDD / VSS         1.36% / 1.45%       1.76% / 1.42%
Cells after synthesis           76,463              77,693
Log index cells, synthesis      10,562              12,391
Cell area                       21,146.4 um2        21,410 um2
Wire length                     2,066,227 um        2,119,600 um
Host beats a cycle, two full    0.883               1.000
stripes in one index memory
(bench)
Host beats a cycle, eight       --                  1.000
rounds in one memory (bench)
Merges during those bursts      20 to 26 cycles     at most 14 cycles
Merges while every beat         the block stopped   25 cycles at most,
evicts                                              port idle at most 20
==============================  ==================  ==================

The bench rows of R22's column come from the new phases run on R22's RTL,
not from R22's own bench, which had no such phase. The eight rounds were
added after the first mend, and failed on its RTL (0.889 beats a cycle).

7 What failed or went unchecked
===============================

- The top stays SIGNOFF OPEN on the ir row whose reason starts with
  ``tool:``, and ``--release`` was not applied. The command still takes each
  slice's power at one node (4.08% and 3.62%; 4.06% and 3.60% in R22).
- The clock report misses its skew budget into ``u_slice0`` by 0.5 ps.
- The drop stand-in fails on VDD, 1.76% against 1.5%, at the log index
  logic beside the east index macro, where the 128 record slots and their
  bucket compare draw their current on the grid sized for R22's load. No
  layout with a denser grid there or a wider spread of that logic was
  made.
- Hold at FF is thin at the top, +1.2 ps by sign-off and +1.8 ps in flat
  timing.
- With staging full, a merge's new P came 25 cycles after old P in the
  bench (design review F2), and the sweep has no progress guarantee under
  traffic that keeps one memory busy (F8).
- Mutant survivors 0 and 106 are argued equivalent at the ports, not
  proven.
- ``make signoff`` from a clean checkout of the final commit was not run;
  the layouts were built by make targets in the working checkout, and the
  sign-off runs and own checks were started one by one. The CI trial
  rebuilt both flows from a clean clone.
- The slices' clock pin slew at TT in the project's timing session was not
  measured again.
