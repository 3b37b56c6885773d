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

![The top after routing, run R22: the four slices as abstracts in the corners, the log index column and the staging macros in the centre, the west half denser with the control and the log index logic](runs/pdwc_final_r22.png)

**Status: the slice is signed off (SIGNOFF PASS); the top is open on one
row whose reason starts with `tool:` (SIGNOFF OPEN), for which the project's
own drop check stands in.** The figures below come from run R22 (runs/r22_index_reset.rst): the top
laid out from commit `349bd38`, with a log index whose pending buffer holds
40 entries, a cycle without a grant for a merge's held index read, and
ready outputs that come from registers. The slice's RTL and flow are those
of release 1.0; its layout was built again from them on this machine and its
whole sign-off run repeated (SIGNOFF PASS, 29 checks). The commits after
`349bd38` change documents and records. Every figure below names the run
that made it, and runs/README.rst lists the runs. Release 1.0, whose top
still has the faults that R22 mends, is described at the end of this file.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 25 ps uncertainty, 5% OCV | slice +14.3 ps and top +29.3 ps by sign-off; flat across both levels +4.5 ps | R22 (`349bd38`) |
| Hold at SS and FF | 8 ps uncertainty | slice +10.2 ps and top +3.1 ps by sign-off; flat +6.4 ps at SS and +2.6 ps at FF | R22 (`349bd38`) |
| Power | none set | 209.1 mW a slice, 919.4 mW for the block (sign-off, typical corner, bench workload; the SRAMs' share rests on their typical views) | R22 (`349bd38`) |
| Throughput | at least 76.8 GB/s | 76.83 GB/s, one host beat every cycle in each timed window of the workload run, among them a one-slice stream of two deltas a line and full stripes over lines of distinct buckets (bench); 28 further seeds of that run gave the same | R22 (`349bd38`) |
| Merge latency | at most 15 cycles | 14 cycles, largest over all bench runs, with records of one index memory landing every cycle; 13 without them | R22 (`349bd38`) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels; the answers to survivors are in doc/verification.rst | R22 (`349bd38`) |
| Coverage | 90% of lines and branches | pass at both levels | R22 (`349bd38`) |
| Cells | planned 65,000 a slice and 71,003 at the top | 65,574 a slice after synthesis, 85,246 placed with taps and buffers; the top 76,463 after synthesis (70,941 in release 1.0), 111,322 placed | R22 (`349bd38`) |
| SRAMs | 86 | 20 a slice and 6 at the top | R22 (`349bd38`) |
| Slice start utilization | 63% with macros | 63%, outline 361.152 x 82.08 um; 66.9% after placement | R02, R22 (floorplan check) |
| Die | about four times as long as tall | 1016.064 x 178.2 um (5.7 : 1), the outline fixed at freeze and locked as die area goals. At the plan's 178.2 um height the four slices alone span 722 um (4.05 : 1); a 4 : 1 outline of this area would be 851 x 213 um (doc/spec.rst, section 8) | R06, R22 (floorplan check) |
| Channels between slices | at most 12 um | 11.88 um | R22 (floorplan check) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M6 (floorplan checks) | R22 (`349bd38`) |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.849% (sign-off); top 1.36% VDD and 1.45% VSS with each slice's current at its supply points (`make top-ir`); sign-off's top figure takes each slice as one point load, 4.06% and 3.60% at the slices' centres (tool row) | R22 (`349bd38`) |
| Clock slew | 60 ps at the typical corner at register clock pins (sign-off's ASAP7 limit) | slowest register clock pin 36.95 ps (sign-off) | R22 (`349bd38`) |
| SLVT share | at most 32% of cells | slice 8.0%, top 14.9% of the cells with logic (`make vt-share`) | R22 (`349bd38`) |
| Scan | full scan; a level's chains within one flop of each other (the apb_pclk chain apart), one clock and edge a chain, none ending on a synchronizer's first stage | slice 8 chains of 3,186 or 3,187 flops; top chains 32 to 38 of 4,775 or 4,776 and chain 39 (apb_pclk) of 94; every chain shifts in simulation | R22 (`349bd38`) (floorplan check, scan shift) |
| Skew across the slice boundaries | at most 42 ps (the project's share of the period) | at most 36.2 ps at SS and 37.6 ps at FF, after the routed ECO gave three grant registers a clock buffer (43.1 and 44.8 ps at SS without it, layout of `90b7905`) | R22 (`349bd38`) (`make clock-report`) |
| Routing | no router violation, no overflow | 0 violations at both levels | R22 (`349bd38`) |
| DRC | no class of error beyond a stock block's | no marker at either level (the top on its default draw of 368 of 1,836 windows, R22; the slice on its default draw in R22 and on further seeds in R20 and R21) | R22 (`349bd38`) |
| CI | well inside 180 minutes | 17 passed, 0 failed, 42 minutes from a clean clone, beside the top's whole sign-off run; its top routes with hold 2.58 ps as R22's | CI trial of `7199715` |

## What is closed and what is open

Closed: the interface specification, the specification with its review
tables, the reference model and both protocol models, the RTL of both
levels at full size, the self-checking testbench, both levels' layouts to
GDS with no router violation, the slice's whole sign-off run (SIGNOFF
PASS), the top's whole sign-off run with every check passed but ir (SIGNOFF OPEN on its `tool:` row), flat timing across the hierarchy with extracted
parasitics, the clock report, the top's drop stand-in, scan shift of every
chain, the four-state check, the floorplan checks, the SLVT share,
equivalence of the top's netlist with the RTL and the hand-off views (`make
handoff`, 18 views, run R22).

Closed in R22 (runs/r22_index_reset.rst), each at its cause:

- Line-out grants no longer stop while index records land one a cycle over
  both memories: the pending buffer holds 40 entries, each on a gated clock,
  and the host port takes a beat every cycle in the one-slice stream of two
  deltas a line and the full-stripe burst (0.978 and 0.958 a cycle on the
  RTL of release 1.0).
- A merge's read of its bucket's newest record gets a cycle without a grant
  when record reads hold it back, so new P comes within 14 cycles behind
  evictions into one memory (16 to 20 before).
- `host_ready` and `rd_ready` come from registers, which take the reset one
  edge ahead of the logic behind them, so they change only after clock
  edges. The constraints lost the maximum delay from `rst_n` to them.
- The skew across the slice boundaries: the arbiter's grant registers of
  three slices get a clock buffer of their own in the routed ECO.

Open:

- The top's IR check (row pdwc:ir, reason `tool:`): the command takes each
  hardened slice's whole power at one node, 4.06% on VDD and 3.60% on VSS at
  the slices' centres (R22), and a run of `--only ir` gives the slices no
  power. `make top-ir` stands in for it (1.36% and 1.45% against 1.5%, R22).
  This is why the top is SIGNOFF OPEN and not PASS.
- Index memories are single-port, so each record needs a read and a write
  of its bucket's memory. When the evicted lines' buckets fall mostly in
  one memory, line-out grants wait: a burst of 64 records of one memory
  takes at least 87 cycles, and two deltas a line then give at most about
  65 GB/s (design review D4, specification 7.3). The requirements set no
  condition on the buckets.
- A merge of a slice whose evictions have filled the index's pending buffer
  waits for its drains, as for a full staging buffer (design review D3,
  interface 5.3).
- Hold at FF at the top is thin: +3.1 ps by sign-off and +2.6 ps in flat
  timing, on a scan input of the appender's staging metadata.
- The slices' clock pins read 60 to 67 ps of slew at TT in the project's
  timing session (R18); sign-off's slew item judges register clock pins
  only. Not measured again in R22.
- The nearest bumps of the two rails stand 16.1 um apart, centre to centre,
  with 16 um pads. The package's rules were not read.
- The drc check judges a draw of windows, not the whole layout (R22's drc
  note). The slice's drc ran on further seeds in R20 and R21 (runs/r20_r21_rerun.rst).
- The changes of R22 were not released: no tag was set after `v1.0`, and
  `make signoff` from a clean checkout of the present commit was not run.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
the flow at full size through detailed routing at both levels (the slice to
its routed views, the top against them), the early constraint checks on the
placed designs, equivalence of the last netlist of each level with the RTL,
the floorplan checks, the four-state check, the tests of the project's own
checks and the reference model's tests. It ends with a count of passed and
failed steps, and a miss passes only where `signoff/pending` lists it.
A run from a clean clone of commit `7199715`, in a bare environment as CI
runs, ended with 17 passed and 0 failed in 42 minutes, beside the
top's whole sign-off run (the top's flow took 23 minutes of it). The later
commits change documents, records and the `signoff/pending` rows, which
CI's steps do not judge.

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
