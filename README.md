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

![The top after routing, run R16: the four slices as abstracts in the corners, the log index column and the staging macros in the centre](runs/pdwc_final_r16.png)

**Status: the slice is signed off, the top is not.** Both levels were laid
out again from the files of commit `f9b78d2` in the closing run R16, whose record is
runs/r16_closure.rst. The slice's whole sign-off run ended SIGNOFF PASS.
The top's whole sign-off run ended SIGNOFF FAIL: 27 checks passed, among them slack, drc, crossings and constrained, and it failed on clock slew at TT (17 of 32,100 clock pins, now on rows of
`signoff/pending`), with ir open on its `tool:` row. Every figure below names the run that made it, and
runs/README.rst lists the runs. The documents and records after `f9b78d2`
change no input of the layouts.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 25 ps uncertainty, 5% OCV | slice +14.3 ps and top +15.5 ps by sign-off; flat across both levels +4.5 ps | R16 |
| Hold at SS and FF | 8 ps uncertainty | slice +10.2 ps and top +5.7 ps by sign-off; flat +27.2 ps at SS and +5.9 ps at FF | R16 |
| Power | none set | 208.7 mW a slice, 906.0 mW for the block (sign-off, typical corner, bench workload; the SRAMs' share rests on their typical views) | R16 |
| Throughput | at least 76.8 GB/s | 76.83 GB/s (bench workload) | R16 (sign-off bench) |
| Merge latency | at most 15 cycles | 13 cycles, largest over all bench runs | R16 (sign-off bench) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels; the answers to survivors are in doc/verification.rst | R16 |
| Coverage | 90% of lines and branches | pass at both levels | R16 |
| Cells | planned 65,000 a slice and 71,003 at the top (the estimate corrected to the measured size) | 65,574 a slice after synthesis, 85,246 placed with taps and buffers; the top's added cells are counted by cause in `make added-cells` (46,534 without fill and decap) | R16 |
| SRAMs | 86 | 20 a slice and 6 at the top | R16 |
| Slice start utilization | 63% with macros | 63%, outline 361.152 x 82.08 um; 66.9% after placement | R02, R16 (floorplan check) |
| Die | about four times as long as tall | 1016.064 x 178.2 um (5.7 : 1), the outline fixed at freeze and locked as die area goals. At the plan's 178.2 um height the four slices alone span 722 um (4.05 : 1); a 4 : 1 outline of this area would be 851 x 213 um (doc/spec.rst, section 8) | R06, R16 |
| Channels between slices | at most 12 um | 11.88 um | R16 (floorplan check) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M7 (sign-off routing and floorplan checks) | R16 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.975% VDD and 0.850% VSS (sign-off); top 1.37% VDD and 1.55% VSS with each slice's current at its supply points (`make top-ir`, VSS open); sign-off's top figure is open (tool row) | R16 |
| SLVT share | at most 32% of cells | slice 8.0%, top 15.4% of the cells with logic (`make vt-share`) | R16 |
| Scan | full scan; a level's chains within one flop of each other (the apb_pclk chain apart), one clock and edge a chain, none ending on a synchronizer's first stage | slice 8 chains of 3,186 or 3,187 flops (31.9 us a pattern at 100 MHz); top chains 32 to 38 of 4,572 or 4,573 and chain 39 (apb_pclk) of 94 (45.7 us); every chain shifts in simulation | R16 (floorplan check, scan shift) |
| Skew across the slice boundaries | at most 42 ps (the project's share of the period) | at most 35.3 ps at SS and at FF | R16 (`make clock-report`) |
| Routing | no router violation, no overflow | 0 violations at both levels | R16 |
| DRC | no class of error beyond a stock block's | no marker at either level (slice on 245 of its 333 windows over seven draws, top on its default draw of 368 of 1,836 windows); M4.W.3 of R15 is gone | R16 |
| CI | well inside 180 minutes | 17 passed, 0 failed, 57.4 minutes from a clean clone, run beside the top's sign-off run; its routes equal R16's bit for bit (45.2 minutes for `0bbc6c6` on an idle machine) | CI trial of `00bfd8b` |

## What is closed and what is open

Closed: the interface specification, the specification with its review
table, the reference model and both protocol models, the RTL of both levels
at full size (frozen, doc/spec.rst section 14, with the one change of R16 to
the reset synchronizer named there), the self-checking testbench, both
levels' layouts to GDS with no router violation, the slice's whole sign-off
run (SIGNOFF PASS), flat timing across the hierarchy with extracted
parasitics, the clock report, scan shift of every chain, the four-state
check, the floorplan checks, the SLVT share, the hand-off views
(`make handoff`, run R16) and CI at full size.

Closed in R16, each at its cause (runs/r16_closure.rst):

- DRC M4.W.3 on the slice grid's via pads over the tag macros: the pads are
  trimmed to their row of cuts (flow/slice/via_pads.tcl).
- The reset crossing: each reset pin reaches only the first stages of its
  synchronizers, and the logic resets from their second stages.
- The unbounded scan_in[39] path: the apb_pclk chain's ports count from
  apb_pclk. The flow's own constraints leave no endpoint unconstrained.
- The slices' clock to output, which flat timing read up to 28 ps later than
  the views: the views carry the slice's derates in their check arcs only,
  so the top now derates their delay arcs, and the layout margin is gone.
- The scan chain rule and the cell counts, which the specification now
  derives (sections 7.2 and 11).

Open:

- Clock slew at TT (rows `pdwc:clocks:slew/func/TT` and `/shift/TT`): 17
  clock pins over the 60 ps limit, worst 78.42 ps, on one leaf of a clock
  gate in the log appender (R16). The routed ECO repairs no clock net. The
  next step is a scripted ECO on that leaf, then a whole run.
- The top's IR check (row reason `tool:`): the command takes each hardened
  slice's whole power at one node (4.44% and 6.36% at the slices' centres,
  R16). `make top-ir` stands in for it.
- The top's drop stand-in misses on VSS: 1.55% against 1.5% (R16), at slice
  supply points next to the slices' pin edges, where the top leaves out the
  M7 ground strap that would lie on each edge. Wider M8 and M9 straps and
  bumps at 28 um took it from 4.28% (R14's layout). The next step is an M7
  ground strap beside each pin edge, which needs a layout run of its own.
- The slice's drc was drawn with seeds 2, 3, 4, 6, 8 and 11 besides the
  default, each passing: 7 of the 8 windows over the tag macros and 78 of the
  144 over a macro were drawn. The top's drc ran with its default draw only.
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
A run from a clean clone of commit `00bfd8b` on this machine ended with 17 passed and 0 failed in 57.4 minutes, while the top's whole sign-off run took most of the machine beside it. The later commits change documents, records and `signoff/pending` rows of checks that CI does not run.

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
