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

![The slice partition after detailed routing, run R07](runs/pdwc_slice_route.png)

**Status: not signed off.** The slice has had one whole sign-off run (of
the R07 layout), which passed 25 of its checks and failed IR drop and the
run record; its grid has been strengthened since (R09) and the drop is now
3.5%, against a limit of 1.0%. The top reaches global route with its units
kept whole and its own scan chains stitched, and is not yet closed in timing
or routed clean. The figures below come from the runs named beside them,
which runs/README.rst lists; R09 and the CI run are of commit `86e9d03`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 0.833 ns, 25 ps uncertainty, 5% OCV | slice +34.4 ps (sign-off, routed R07), -8.6 ps after routing (flow, R09); top -49.8 ps after the clock tree, -149.8 ps at global route | R07, R09 |
| Hold at SS and FF | 8 ps uncertainty | slice +11.0 ps at FF, +31.1 ps at SS (sign-off) | R07 |
| Throughput | at least 76.8 GB/s | 76.83 GB/s (bench workload) | R05, CI of `39938c4` |
| Merge latency | at most 15 cycles | 14 cycles, largest over all bench runs | CI of `39938c4` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 100% (top) | CI of `39938c4` |
| Cells | about 65,000 a slice, 35,000 at the top | 65,594 a slice (R01); 69,652 at the top with its units kept whole (synthesis) | R01, R09 |
| Slice start utilization | 63% with macros | 63%, outline 361.152 x 82.08 um | R02 |
| Die | about four times as long as tall | 1016.064 x 178.2 um, 5.7 : 1 | R06 |
| Channels between slices | at most 12 um | 11.88 um | R03 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice signals up to M6 (sign-off routing check) | R07 |
| Static IR drop | 1.0% slice, 1.5% top | slice 9.5% (R07), 3.5% VDD and 3.3% VSS after the macro straps (sign-off ir check); top not run | R09 |
| SLVT share | at most 32% of cells | 7.7% of slice cells after routing | R02 |
| Scan | full scan, chains of at most 2,000 flops | 8 chains of 3,186 or 3,187 flops a slice; top chains 32 to 38 of 4,546 or 4,547 flops, chain 39 (apb_pclk) of 94 | R09 |
| Routing | no router violation, no overflow | slice 0 violations (R07, R09); top passes global route with 910 edges over capacity in the report, not detail-routed | R09 |

## What is closed and what is open

Closed: the interface specification, the specification with its review
table, the reference model and both protocol models, the RTL of both levels
at full size, the self-checking testbench (twelve runs pass on the RTL, and
the mutant check passes at both levels), the slice's layout to GDS with its
routed views, and CI.

Open, each with its row in `signoff/pending`: the slice's IR drop (3.5%
against 1.0%), the top's timing closure (the log index and the crossings of
the index column), the top's detailed routing, every sign-off check of the
top, the scan chain length (the statement of work asks for eight chains a
level and at most 2,000 flops a chain, which 25,494 slice flops and 31,920
top flops cannot both meet), flat timing across the hierarchy, and the
hand-off views of the top. The RTL is not frozen.

## Using the repository

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command's lock, design, bench and mutant checks at both levels, the flow at
full size through detailed routing at both levels (as far as each goes), the
early constraint checks on the placed designs, equivalence of the last
netlist of each level with the RTL, the floorplan check, the four-state
check and the reference model's tests. It ends with a count of passed and
failed steps; a miss passes only where `signoff/pending` lists it. A run from
a clean clone of commit `86e9d03` on this machine took 15 minutes and ended
with 13 passed and 1 failed: the top's early constraint check failed on the
apb_pclk scan chain's input budget, which signoff/pending now lists.

| Command | What it does |
|---|---|
| `make slice` | the slice from RTL to GDS and its views |
| `make pdwc-grt` | the top through global route, against the slice views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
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
