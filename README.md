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

![The top after routing, run R15: the four slices as abstracts in the corners, the log index column and the staging macros in the centre](runs/pdwc_final_r15.png)

**Status: not signed off.** The slice's whole sign-off run (R14) ended
SIGNOFF PASS. The top's whole sign-off run on the layout of commit
`0bbc6c6` (R15) ended SIGNOFF OPEN: 25 checks passed, slack among them
(setup +20.0 ps, hold +5.3 ps), and every miss stands on a row of
`signoff/pending`. These are drc (M4.W.3 on the slice grid's via pads over
the tag macros, which the slice's own run did not sample), ir (a limit of
the tool), crossings (reset) and constrained (one scan path). Flat timing
across both levels passes, and so does the boundary skew. The figures below
come from the runs named beside them, which runs/README.rst lists.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 25 ps uncertainty, 5% OCV | slice +15.1 ps (R14), top +20.0 ps (R15) by sign-off; flat across both levels +2.9 ps (R15) | R14, R15 |
| Hold at SS and FF | 8 ps uncertainty | slice +7.8 ps (R14), top +5.3 ps (R15) by sign-off; flat +21.2 ps at SS and +5.4 ps at FF (R15) | R14, R15 |
| Power | none set | 208.8 mW a slice, 906.7 mW for the block (sign-off, typical corner, bench workload) | R14, R15 |
| Throughput | at least 76.8 GB/s | 76.83 GB/s (bench workload) | R14 (sign-off bench) |
| Merge latency | at most 15 cycles | 13 cycles, largest over all bench runs | R14 (sign-off bench) |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels; slice survivors 18, 90, 95, 100 and 105, each answered in doc/verification.rst | R14 |
| Coverage | 90% of lines and branches | pass at both levels | R14 |
| Cells | about 65,000 a slice, 35,000 at the top | 65,574 a slice after synthesis, 91,327 placed with taps and buffers; 132,695 placed at the top (R15) | R14, R15 |
| SRAMs | 86 | 20 a slice and 6 at the top | R14 |
| Slice start utilization | 63% with macros | 63%, outline 361.152 x 82.08 um; 67.0% after placement | R02, R14 (floorplan check) |
| Die | about four times as long as tall | 1016.064 x 178.2 um, 5.7 : 1 | R06, R14 |
| Channels between slices | at most 12 um | 11.88 um | R14 (floorplan check) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6, top up to M7 (sign-off routing and floorplan checks) | R14 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.975% VDD and 0.850% VSS (sign-off); top's own cells 0.71% VDD and 0.85% VSS (`make top-ir`, R15); sign-off's top figure is open (tool row) | R14 |
| SLVT share | at most 32% of cells | slice 8.2%, top 10.3% of the cells with logic after routing (`make vt-share`) | R15 |
| Scan | full scan, chains of at most 2,000 flops | 8 chains of 3,186 or 3,187 flops a slice; top chains 32 to 38 of 4,572 or 4,573 flops, chain 39 (apb_pclk) of 94 (open) | R14 (floorplan check) |
| Skew across the slice boundaries | at most 42 ps (the project's share of the period) | 36.5 ps at SS and 41.8 ps at FF (R15); 119 ps and 65.8 ps before the top's tree was balanced to the slice registers' mean (R14) | R15, R14 (`make clock-report`) |
| Routing | no router violation, no overflow | 0 violations at both levels; both routing checks of sign-off pass | R14 |
| DRC | no class of error beyond a stock block's | slice passes on its 67 sampled windows; the top fails M4.W.3 (115 markers, the slice grid's via pads over the tag macros in u_slice3, pending row) | R14, R15 |
| CI | well inside 180 minutes | 14 passed, 0 failed, 45.2 minutes from a clean clone of `0bbc6c6` (the top flow 33 minutes of it); its top route equals R15's bit for bit | CI trial of `0bbc6c6` |

## What is closed and what is open

Closed: the interface specification, the specification with its review
table, the reference model and both protocol models, the RTL of both levels
at full size (frozen, doc/spec.rst section 14), the self-checking testbench,
the slice's layout to GDS with its views and its whole sign-off run (SIGNOFF
PASS), the top's layout to GDS with no router violation and its hand-off
views (`make pdwc-views`), flat timing across
the hierarchy with extracted parasitics, the project's own drop check of
the top, the scan shift simulation of every chain (the top's run shifts
the slices' chains through the top) and the four-state check at both levels,
and CI at full size.

Open, each with its row in `signoff/pending`:

- DRC of the top: M4.W.3 at the M4 pads (0.096 um, four minimum widths)
  of the slice grid's M4-to-M5 via arrays over the tag macros. It lies in
  the slice's layout, so the slice's own drc, on 67 of its 333 windows,
  passed. The fix is a change of the slice's grid, then both levels again.
- The top's reset crossing: the reset pins assert the internal resets
  through a gate, so raw resets reach data pins of registers with a
  synchronous reset. The interface asks for asynchronous assertion, and the
  kit has no scan flop with a clear.
- The top's IR check (row reason `tool:`): the command takes each hardened
  slice's whole power at one node (6.62% and 8.90% at the slices' centres).
  `make top-ir`, the project's own check, stands in for it and passes.
- The scan chain length: eight chains a level and at most 2,000 flops a
  chain cannot both hold 25,494 slice flops and 32,100 top flops.
- One scan path is unbounded across clocks (scan_in[39] into the apb_pclk
  chain), and the flow's own constraints leave 35 endpoints unconstrained,
  which sign-off's case analysis constrains.
- The locked cell counts are twice the requirements' estimates.

Open without a row, since no sign-off check judges it: the slices' clock
to output, which flat timing found up to 28 ps later than the views give
(R13). The top's layout takes the views' late arcs 5% slower for it.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's lock, design, bench, mutant and coverage checks at both levels, the flow at
full size through detailed routing at both levels (the slice to its routed
views, the top against them), the early constraint checks on the placed
designs, equivalence of the last netlist of each level with the RTL, the
floorplan check, the four-state check, the tests of the project's own
checks and the reference model's tests. It ends with a count of passed and
failed steps; a miss passes only where `signoff/pending` lists it. A run
from a clean clone of commit `0bbc6c6` on this machine took 45.2 minutes
and ended with 14 passed and 0 failed, with the top's flow and early
check and both floorplan checks open on their rows of signoff/pending.

| Command | What it does |
|---|---|
| `make slice` | the slice from RTL to GDS and its views |
| `make pdwc-final` | the top from RTL to GDS, against the slice views (after `make slice`) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make flat-timing`, `make clock-report` | flat timing of the top with the four slice netlists and SPEF, and skew at the slice boundaries and port registers (add `FLAT_TOP_PARASITICS=extracted` on a routed top) |
| `make top-ir` | the project's own static drop check of the top's cells, from the bumps |
| `make vt-share` | the SLVT share of the cells of each level's final layout |
| `make model` | the two protocol models (rumur), outside CI |

The installed `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts as signed off. The tools that run each step, with their
versions, are listed in tools/README.rst. The build folder `build/` may be a
link to a cache folder and is never committed.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and derived sizes
- doc/interface.rst: ports, registers and the outcome of every conflict
- doc/design_review.rst: review findings and the tests that cover them
- doc/protocol.rst: the protocol models and what they found
- doc/verification.rst: the testbench's runs and checks
- doc/integration.rst: notes for chip integration and both neighbours
- runs/README.rst: the table of runs and a record of each
