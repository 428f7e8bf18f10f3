# Fagnano-L2 slice

Fagnano-L2 is one 64 KB slice of a networking SoC's shared L2 cache. It
holds 128 sets of 8 ways with 64 B lines, lets a requester lock lines with a
per-set limit and a 16-entry fully associative overflow buffer, and carries
the packet buffer's 528-bit bus from west to east on a clock of its own. It
is implemented in ASAP7 for 900 MHz on `core_clk` and 1.0 GHz on `bus_clk`,
with 23 SRAM macros and about 50,000 placed cells.

<img src="runs/02-placement-depth16/placed.png" width="240" alt="Placed slice: two rows of eight data macros around the central channel, with tags, state and overflow macros in the south band">

The design is **not signed off**. The flow reaches a placed design; the clock
tree, routing, GDS, the hand-off views and the full sign-off run are the
next work.

## Targets and measured results

The bench and flow figures come from `make ci` on a clean clone of commit
`fd37e8d` (run 02 in `runs/`), the mutants figure from commit `dc2bd49`.
Flow figures are from placement with ideal clocks and rest on the typical-only
SRAM views, so they are estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | bench, `+test=workload` |
| read-hit latency | at most 7 cycles | 7 in every run | bench, all runs |
| locked lines evicted | none | 0 in every run | bench, all runs |
| line and branch coverage | 90% | 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, commit `dc2bd49` |
| core_clk at SS, 5% OCV, 33 ps | 1.111 ns | WNS -1.7 ps after placement (one endpoint) | run 02 |
| bus_clk at SS, 5% OCV, 30 ps | 1.000 ns | WNS +29.0 ps after placement | run 02 |
| scan shift | 100 MHz | not timed yet | |
| placed cells | about 50,000 (limit 100,000) | 50,289 (44,740 at synthesis) | run 02 |
| SLVT share | at most 32% of instances | 21.5% of standard cells after placement, 29.2% at synthesis | run 02 |
| outline | about 1.6:1 at 50% | 202.8 x 324.5 um core, 1.60, 51.7% | run 02 |
| scan chains | 8, none mixing clocks | 7 x 1,262 on core_clk, 1 x 1,058 on bus_clk | run 02 |
| pin sides, macro orientation, layers M1 to M7 | as the floorplan | held by `check_floorplan` | run 02 |
| static IR drop | 3% per rail | not run | |
| no 256x256 macro | none in any netlist or DEF | none (`check_no_256x256`) | run 02 |

## Using the repository

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and, for the
protocol models, `rumur` (Debian package). `build/` holds every result and can
be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage`, then the flow to placement with its checks and `signoff run --early` (about 25 minutes) |
| `make bench` | the twelve bench runs in Verilator, outside signoff |
| `make model` | the two Murphi protocol models, outside CI (about 3 minutes) |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage; a stage is redone only when the content of its inputs changed |
| `make check-floorplan check-flow check-no-256x256 check-early` | the flow's own checks on the placed design |
| `make check-cases` | runs each of those checks on its bad input in `tests/cases` and fails unless every one fails (about 8 minutes, outside CI) |
| `make flow-timing`, `make flow-image` | slow-corner timing report and the layout picture of the placed design |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice RTL, one module per file, with wrappers for the SRAMs, clock gates and reset synchronizers |
| `models/` | behavioural models of the four SRAM kinds and the tag fault-injection package |
| `tb/` | the reference model and the self-checking testbench |
| `model/` | the two Murphi protocol models |
| `flow/` | flow settings, hooks (floorplan, grid, scan) and the constraints by mode |
| `scripts/` | the flow's own checks and reports |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface, the protocol models and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each of the flow's checks is seen to fail |

## Open items

- Clock tree, routing, GDS, the hand-off views and the full `signoff run`
  have not been run. Scan-shift timing, IR drop, DRC and LVS are therefore
  open.
- One core_clk endpoint misses by 1.7 ps after placement (the tag-row code
  after a repair row); the record of run 02 gives the RTL change that
  removes it.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
