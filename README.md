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

![The top after routing, run R17, whose layout R18 rebuilt bit for bit: the four slices as abstracts in the corners, the log index column and the staging macros in the centre](runs/pdwc_final_r17.png)

**Status: the slice is signed off (SIGNOFF PASS); the top is open on one
row whose reason starts with `tool:` (SIGNOFF OPEN), for which the project's
own drop check stands in.** Both come from the closing run R18: `make
signoff` from a clean clone of commit `1b2dc6e` with an empty build folder,
which built both levels from RTL to GDS, the hand-off, both whole sign-off
runs and the project's own checks (record runs/r18_release.rst). The top's
only open item is sign-off's ir check, which takes each hardened slice's
whole power at one node (row pdwc:ir). R18's layouts equal those of R17,
laid out from commit `2d0b4ee` (runs/r17_closure.rst), bit for bit; the
commits after `2d0b4ee` change documents, records and the rows of
`signoff/pending`, and no input of a layout. Every figure below names the
run that made it, and runs/README.rst lists the runs. Release 1.0 is
described at the end of this file.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 25 ps uncertainty, 5% OCV | slice +14.3 ps and top +26.9 ps by sign-off; flat across both levels +4.5 ps | R18 (`1b2dc6e`) |
| Hold at SS and FF | 8 ps uncertainty | slice +10.2 ps and top +3.6 ps by sign-off; flat +30.7 ps at SS and +3.7 ps at FF | R18 (`1b2dc6e`) |
| Power | none set | 208.7 mW a slice, 904.8 mW for the block (sign-off, typical corner, bench workload; the SRAMs' share rests on their typical views) | R18 (`1b2dc6e`) |
| Throughput | at least 76.8 GB/s | 76.83 GB/s (bench workload) | R18 (`1b2dc6e`) (sign-off bench) |
| Merge latency | at most 15 cycles | 13 cycles, largest over all bench runs | R18 (`1b2dc6e`) (sign-off bench) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels; the answers to survivors are in doc/verification.rst | R18 (`1b2dc6e`) |
| Coverage | 90% of lines and branches | pass at both levels | R18 (`1b2dc6e`) |
| Cells | planned 65,000 a slice and 71,003 at the top (the estimate corrected to the measured size) | 65,574 a slice after synthesis, 85,246 placed with taps and buffers; the top's added cells are counted by cause in `make added-cells` (42,488 without fill and decap) | R18 (`1b2dc6e`) |
| SRAMs | 86 | 20 a slice and 6 at the top | R18 (`1b2dc6e`) |
| Slice start utilization | 63% with macros | 63%, outline 361.152 x 82.08 um; 66.9% after placement | R02, R18 (`1b2dc6e`) (floorplan check) |
| Die | about four times as long as tall | 1016.064 x 178.2 um (5.7 : 1), the outline fixed at freeze and locked as die area goals. At the plan's 178.2 um height the four slices alone span 722 um (4.05 : 1); a 4 : 1 outline of this area would be 851 x 213 um (doc/spec.rst, section 8) | R06, R18 (`1b2dc6e`) |
| Channels between slices | at most 12 um | 11.88 um | R18 (`1b2dc6e`) (floorplan check) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M7 (sign-off routing and floorplan checks) | R18 (`1b2dc6e`) |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.849% VDD and 0.801% VSS (sign-off); top 1.36% VDD and 1.42% VSS with each slice's current at its supply points (`make top-ir`); sign-off's top figure takes each slice as one point load, 4.05% and 3.60% at the slices' centres (tool row) | R18 (`1b2dc6e`) |
| Clock slew | 60 ps at the typical corner at register clock pins (sign-off's ASAP7 limit) | slowest register clock pin 44.35 ps, 0 of 32,100 over (sign-off); R16 had 17 over, up to 78.42 ps | R18 (`1b2dc6e`) |
| SLVT share | at most 32% of cells | slice 8.0%, top 11.8% of the cells with logic (`make vt-share`) | R18 (`1b2dc6e`) |
| Scan | full scan; a level's chains within one flop of each other (the apb_pclk chain apart), one clock and edge a chain, none ending on a synchronizer's first stage | slice 8 chains of 3,186 or 3,187 flops (31.9 us a pattern at 100 MHz); top chains 32 to 38 of 4,572 or 4,573 and chain 39 (apb_pclk) of 94 (45.7 us); every chain shifts in simulation | R18 (`1b2dc6e`) (floorplan check, scan shift) |
| Skew across the slice boundaries | at most 42 ps (the project's share of the period) | at most 37.1 ps at SS and 30.2 ps at FF | R18 (`1b2dc6e`) (`make clock-report`) |
| Routing | no router violation, no overflow | 0 violations at both levels | R18 (`1b2dc6e`) |
| DRC | no class of error beyond a stock block's | no marker at either level (the slice on 245 of its 333 windows over seven draws of R16's slice layout, which R18 keeps bit for bit; the top on its default draw and the draws of seeds 2 and 3, 368 of 1,836 windows each and about 567 distinct) | R16, R18 (`1b2dc6e`) |
| CI | well inside 180 minutes | 17 passed, 0 failed, 26.5 minutes from a clean clone, beside the slice's whole sign-off run; its routes equal R17's bit for bit | CI trial of `2d0b4ee` |

## What is closed and what is open

Closed: the interface specification, the specification with its review
table, the reference model and both protocol models, the RTL of both levels
at full size (frozen, doc/spec.rst section 14, with the one change of R16 to
the reset synchronizer named there), the self-checking testbench, both
levels' layouts to GDS with no router violation, the slice's whole sign-off
run (SIGNOFF PASS), the top's whole sign-off run with every check passed but
ir (SIGNOFF OPEN on its `tool:` row), flat timing across the hierarchy with
extracted parasitics, the clock report, the top's drop stand-in, scan shift
of every chain, the four-state check, the floorplan checks, the SLVT share,
the hand-off views (`make handoff`), the single `make signoff` from a clean
checkout (R18) and CI at full size.

Closed in R18 (runs/r18_release.rst): the top's whole sign-off run without
the stale clocks rows, which R17 had read at its start (SIGNOFF OPEN, clocks
16 of 16), and the closing run from a clean checkout.

Closed in R17, each at its cause (runs/r17_closure.rst):

- Clock slew at the top's register clock pins (R16: 17 pins over 60 ps at
  TT, up to 78.42 ps): leaves whose wires the global routes lead round the
  crowded rows beside the index column are split on the global routes
  (flow/top/clock_leaves.tcl).
- The top's drop stand-in on VSS (R16: 1.55%): the top's M7 straps over the
  slices are twice as dense, with a ground strap inside each pin edge, and
  each slice takes its current at 1,913 points (1.42% in R17 and R18).

Closed in R16 (runs/r16_closure.rst): DRC M4.W.3 on the slice grid's via
pads, the reset crossing, the unbounded scan_in[39] path and the flow's
unconstrained endpoints, the slices' clock to output in the views, and the
scan chain rule and cell counts.

Open:

- The top's IR check (row pdwc:ir, reason `tool:`): the command takes each
  hardened slice's whole power at one node, 4.05% on VDD and 3.60% on VSS
  at the slices' centres (R18, as in R17), and a run of `--only ir` gives
  the slices no power. `make top-ir` stands in for it (1.36% and 1.42%
  against 1.5%, R18). This is why the top is SIGNOFF OPEN and not PASS.
- The drc check judges a draw of windows. The top's default draw and the
  draws of seeds 2 and 3 passed with no marker, 368 of 1,836 windows each,
  about 567 distinct (R18's layout); the rest of the top was not drawn. The slice's
  drc was drawn with seeds 2, 3, 4, 6, 8 and 11 besides the default on
  R16's slice layout, which R18 keeps bit for bit, each passing: 7 of the 8
  windows over the tag macros and 78 of the 144 over a macro were drawn.
- Hold at FF at the top is thin: +3.6 ps by sign-off and +3.7 ps in flat
  timing, on a scan input from `u_west_old_data` to `u_west_delta_data`.
- The slices' clock pins read 60 to 67 ps of slew at TT in the project's
  timing session; sign-off's slew item judges register clock pins only.
- The nearest bumps of the two rails stand 16.1 um apart, centre to centre,
  with 16 um pads. The package's rules were not read.
- A write on APB cut off by `apb_presetn` after its second edge with
  `apb_penable` high is still made (Parity-delta write cache interface,
  section 6.2). The bench tests a master that holds or clears its bus in
  reset, not one that changes it.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
the flow at full size through detailed routing at both levels (the slice to
its routed views, the top against them), the early constraint checks on the
placed designs, equivalence of the last netlist of each level with the RTL,
the floorplan checks, the four-state check, the tests of the project's own
checks and the reference model's tests. It ends with a count of passed and
failed steps, and a miss passes only where `signoff/pending` lists it.
A run from a clean clone of commit `2d0b4ee` on this machine ended with 17 passed and 0 failed in 26.5 minutes, beside the slice's whole sign-off run; its global routes, routed parasitics and constraints equal those of R17 bit for bit. The later commits change documents, records and the `signoff/pending` rows, which CI's sign-off steps do not judge.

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
