# pdwc: parity-delta write cache

`pdwc` is the parity-delta write cache of a RAID-on-chip storage controller,
implemented in ASAP7 at 1.2 GHz. It pairs each 64-byte host write beat with
the old data that the DRAM cache controller returns, XORs the two into a
delta, and folds the delta into a cached line of two accumulators: P, and Q
scaled by g^disk over GF(2^8). Evicted lines leave on the write port as
two-beat log records, and a merge started by an old P beat folds the cached
line into old P and old Q and writes new parity. The block is four instances
of one hardened slice partition (`pdwc_slice`, 128 lines each) around a top
level (`pdwc`) that holds pairing, dispatch, merge, the log appender and
index, and the APB configuration, with 86 SRAM macros in all.

![The top after routing, run R25: the four slices as abstracts in the corners, the log index column and the staging macros in the centre, the log index logic in the east half](runs/pdwc_final_r25.png)

**Status: the slice is signed off (SIGNOFF PASS); the top is open on one
row whose reason starts with `tool:` (SIGNOFF OPEN), for which the project's
own drop check stands in and passes. Every own check passes.**
The figures below come from run R25 (runs/r25_hold_margin.rst, after
runs/r24_command_gates.rst): the top laid out from commit `f9980de`, whose
log index gives every record one of 128 slots until its entry drains, with
the index logic placed in the east half. The slice's RTL and flow are those
of release 1.0, its layout is the one built on this machine for R22, and
its whole sign-off run of R23 was made with the present bench. The commits
after `f9980de` change documents and records. Every figure below names the
run that made it, and runs/README.rst lists the runs. Release 1.0, whose top
still has the faults that R22 and R23 mend, is described at the end of this
file.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 25 ps uncertainty, 5% OCV | slice +14.3 ps (R23) and top +15.1 ps (R25) by sign-off; flat across both levels +4.5 ps (R25) | R23 (`8a0202d`), R25 (`f9980de`) |
| Hold at SS and FF | 8 ps uncertainty | slice +10.2 ps (R23) and top +3.6 ps at FF (R25) by sign-off; flat +25.9 ps at SS and +4.4 ps at FF (R25) | R23 (`8a0202d`), R25 (`f9980de`) |
| Power | none set | 210.3 mW a slice (R23), 927.6 mW for the block (R25) (sign-off, typical corner, bench workload; the SRAMs' share rests on their typical views and 3 mW each) | R23 (`8a0202d`), R25 (`f9980de`) |
| Throughput | at least 76.8 GB/s | 76.83 GB/s, one host beat every cycle in each timed window of the workload run, among them a one-slice stream of two deltas a line, full stripes over lines of distinct buckets, eight rounds of 64 misses and 64 hits in one index memory, and a 3:1 skew between the memories (bench); seeds 2 to 9 of that run gave the same (R23) | R25 (`f9980de`) |
| Merge latency | at most 15 cycles | 14 cycles, largest over all bench runs (sign-off's goal figure), among them merges during the one-memory rounds; 25 cycles with staging full while every beat evicts, where the limit's condition of staging room does not hold | R25 (`f9980de`) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels; survivors 0 and 106 of the top are answered in doc/verification.rst | R23 (`8a0202d`), R25 (`f9980de`) |
| Coverage | 90% of lines and branches | pass at both levels | R23 (`8a0202d`), R25 (`f9980de`) |
| Cells | planned 65,000 a slice and 71,003 at the top | 65,574 a slice after synthesis, 85,246 placed with taps and buffers; the top 77,693 in sign-off's synthesis (76,463 in R22), 114,139 placed with taps, fill and macros aside | R23 (`8a0202d`) |
| SRAMs | 86 | 20 a slice and 6 at the top | R25 (`f9980de`) |
| Slice start utilization | 63% with macros | 63%, outline 361.152 x 82.08 um; 66.9% after placement | R02, R23 (floorplan check) |
| Die | about four times as long as tall | 1016.064 x 178.2 um (5.7 : 1), the outline fixed at freeze and locked as die area goals. At the plan's 178.2 um height the four slices alone span 722 um (4.05 : 1); a 4 : 1 outline of this area would be 851 x 213 um (doc/spec.rst, section 8) | R06, R23 (floorplan check) |
| Channels between slices | at most 12 um | 11.88 um | R23 (floorplan check) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M6 (floorplan checks) | R25 (`f9980de`) |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.849% (sign-off, R17); top 1.36% on VDD and 1.42% on VSS at the slices' supply points, its own cells 1.19% and 0.81% (`make top-ir`, each slice's current at its supply points, the top's cells at their sign-off power); sign-off's top figure takes each slice as one point load, 4.08% and 3.62% at the slices' centres (tool row) | R25 (`f9980de`) |
| Clock slew | 60 ps at the typical corner at register clock pins (sign-off's ASAP7 limit) | slowest register clock pin 38.87 ps (sign-off) | R25 (`f9980de`) |
| SLVT share | at most 32% of cells | slice 8.0%, top 16.0% of the cells with logic (`make vt-share`) | R25 (`f9980de`) |
| Scan | full scan; a level's chains within one flop of each other (the apb_pclk chain apart), one clock and edge a chain, none ending on a synchronizer's first stage | slice 8 chains of 3,186 or 3,187 flops; top chains 32 to 38 of 4,826 or 4,827 and chain 39 (apb_pclk) of 94; every chain shifts in simulation | R23 (`8a0202d`), R25 (`f9980de`) (floorplan check, scan shift) |
| Skew across the slice boundaries | at most 42 ps (the project's share of the period) | at most 41.6 ps at SS (out of `u_slice0`) and 27.5 ps at FF; 27.2 ps into `u_slice0` | R25 (`f9980de`) (`make clock-report`) |
| Routing | no router violation, no overflow | 0 violations at both levels | R25 (`f9980de`) |
| DRC | no class of error beyond a stock block's | no marker at either level (the top on its default draw of 368 of 1,836 windows, R25; the slice on its default draw in R23 and on further seeds in R20 and R21) | R25 (`f9980de`) |
| CI | well inside 180 minutes | 17 passed, 0 failed, 33 minutes from a clean clone, one step at a time, beside the top's whole sign-off run; its top routes with R25's setup +10.57 ps and hold +5.25 ps (flow) | CI trial of `f9980de` |

## What is closed and what is open

Closed: the interface specification, the specification with its review
tables, the reference model and both protocol models, the RTL of both
levels at full size, the self-checking testbench, both levels' layouts to
GDS with no router violation, the slice's whole sign-off run (SIGNOFF
PASS), the top's whole sign-off run with every check passed but ir (SIGNOFF
OPEN on its `tool:` row), flat timing across the hierarchy with extracted
parasitics, the clock report's skew at the slice boundaries and port
registers, the drop stand-in, scan shift of every chain, the four-state
check, the floorplan checks, the SLVT share, equivalence of the top's
netlist with the RTL and the hand-off views (`make handoff`, 18 views).

Open:

- The top's IR check (row pdwc:ir, reason `tool:`): the command takes each
  hardened slice's whole power at one node, 4.08% on VDD and 3.62% on VSS at
  the slices' centres (R25), and a run of `--only ir` gives the slices no
  power. `make top-ir` stands in for it, with each slice's current at its
  supply points and the top's cells at their power of the top's sign-off
  run. This is why the top is SIGNOFF OPEN and not PASS.
- With the timer's default activity in place of the workload's
  (`TOP_IR_CELL_POWER=vectorless`), the stand-in reads 1.76% on VDD at an
  XOR tree of the log index's check bits beside the east index macro, whose
  cells draw 18 to 80 uW each on that activity and at most 1.2 uW on the
  workload. The grid there was not strengthened.
- With staging full, as when every beat evicts, a merge whose slice has
  evictions ahead of its response waits two cycles for each, and new P came
  25 cycles after old P in the bench; the 15-cycle limit holds when staging
  has room (interface 5.3, design review F2). The requirements state the
  limit without that condition.
- The index's sweep uses only cycles in which no slot is pending and its
  memory is free, so traffic that keeps one memory busy holds it back
  (design review F8).
- The skew out of `u_slice0` is 41.6 ps against 42 ps at SS, into the top
  registers that capture the slice's line output: a pass with little
  margin.
- The slices' clock pins read 60 to 67 ps of slew at TT in the project's
  timing session (R18); sign-off's slew item judges register clock pins
  only. Not measured again since.
- The nearest bumps of the two rails stand 16.1 um apart, centre to centre,
  with 16 um pads. The package's rules were not read.
- The drc check judges a draw of windows, not the whole layout (R25's drc
  note). The slice's drc ran on further seeds in R20 and R21 (runs/r20_r21_rerun.rst).
- doc/budgets.rst gives the port budgets' figures of R17.
- The changes since release 1.0 were not released: no tag was set after
  `v1.0`, and `make signoff` from a clean checkout of the present commit was
  not run; the layouts were built by make targets in the working checkout,
  and the top's flow from a clean clone in the CI trial gave the same slack.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
the flow at full size through detailed routing at both levels (the slice to
its routed views, the top against them), the early constraint checks on the
placed designs, equivalence of the last netlist of each level with the RTL,
the floorplan checks, the four-state check, the tests of the project's own
checks and the reference model's tests. It ends with a count of passed and
failed steps, and a miss passes only where `signoff/pending` lists it.
A run from a clean clone of commit `f9980de`, in a bare environment as CI
runs and with one step at a time (`CI_JOBS=1`), ended with 17 passed and 0
failed in 33 minutes, beside the top's whole sign-off run (the top's flow
took 8.2 minutes of it). Its top routed with R25's slack. The later commits
change documents and records, which CI's steps do not judge.

| Command | What it does |
|---|---|
| `make slice` | the slice from RTL to GDS and its views |
| `make pdwc-final` | the top from RTL to GDS, against the slice views (after `make slice`) |
| `make signoff HANDOFF_RUN=NAME` | every level to GDS from a clean checkout, the hand-off, then the sign-off command and the project's own checks |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) with a manifest, in build/handoff |
| `make flat-timing`, `make clock-report` | flat timing of the top with the four slice netlists and SPEF, and skew at the slice boundaries and port registers (add `FLAT_TOP_PARASITICS=extracted` on a routed top) |
| `make top-ir` | the top's static drop with each slice's current at its supply points, from the bumps |
| `make vt-share`, `make added-cells` | the SLVT share of each level's final layout, and the top's cells added after synthesis by cause |
| `make model` | the two protocol models (rumur, not installed on this machine), outside CI |

flow/top/grant_clock_eco.tcl holds a routed ECO that gave three grant
registers of the line-out arbiter a clock buffer of their own. The top's
routed ECO ran it from commit `349bd38` to `c6c7683`; the present layout
does not need it, and neither the flow nor CI sources it.

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, with their
versions, are listed in tools/README.rst. The build folder `build/` may be a
link to a cache folder and is never committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and derived sizes
- doc/interface.rst: ports, registers and the outcome of every conflict
- doc/budgets.rst: the port budgets of the block and of the slice partition
- doc/integration.rst: notes for chip integration and both neighbours
- doc/design_review.rst: review findings and the tests that cover them
- doc/protocol.rst: the protocol models and what they found
- doc/verification.rst: the testbench's runs and checks
- runs/README.rst: the table of runs and a record of each

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It adds to commit `1b2dc6e` the
records and excerpts of the closing run and this section; no input of a
layout or of a check changed after commit `2d0b4ee`.

| Item | Release 1.0 |
|---|---|
| Closing run | R18: `make signoff NUM_CORES=8 HANDOFF_RUN=R18 SIGNOFF_ARGS="--record -j 8"` from a clean clone of `1b2dc6e` with an empty build folder (runs/r18_release.rst) |
| `pdwc_slice` | SIGNOFF PASS, 28 checks passed (runs/excerpts/r18_pdwc_slice_signoff.txt) |
| `pdwc` | SIGNOFF OPEN, 28 checks passed, ir open (runs/excerpts/r18_pdwc_signoff.txt) |
| Open row | pdwc:ir, `tool:` the command takes each hardened slice's whole power at one node (4.05% and 3.60%); `make top-ir` stands in (1.36% and 1.42% against 1.5%) |
| Own checks | flat timing, clock report, drop stand-in, scan shift, four-state check, SLVT share, floorplan checks and hand-off all pass (R18) |
| Release bars | `signoff run --release`, which fails any open item, was not applied, since the ir row is open |

`make signoff` from a clean clone of `v1.0` (commit `8ad2550`) was run
again on a replaced machine (runs/r20_r21_rerun.rst). R19 was lost with the
old machine, and R20's own checks are void (a stray make call rebuilt its
slice under them). R21 gave the same layouts as R20 (md5; GDS equal by
LayoutDiff), and its sign-off output equals R18's line for line at both
levels: `pdwc_slice` SIGNOFF PASS (28 checks), `pdwc` SIGNOFF OPEN on the ir
`tool:` row only (28 checks); every own check passed with R18's figures.
R21's top run was started again in its folder after the disk filled.

The slice's drc: 13 more seeds ran to their end with no marker (R20's
layout), so 123 of the 144 windows over a macro were judged by the command.
The other 21, which a register file mostly covers, are never drawn by the
command; `make drc-standin` runs the platform's deck on them (0 markers
outside the stock rules), and `make drc-standin-fails` sees it fail.
