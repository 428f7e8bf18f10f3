# Fagnano-L2 slice

Fagnano-L2 is one 64 KB slice of a networking SoC's shared L2 cache. It
holds 128 sets of 8 ways with 64 B lines, lets a requester lock lines with a
per-set limit and a 16-entry fully associative overflow buffer, and carries
the packet buffer's 528-bit bus from west to east on a clock of its own. It
is implemented in ASAP7 for 900 MHz on `core_clk` and 1.0 GHz on `bus_clk`,
with 23 SRAM macros and about 50,000 placed cells.

<img src="runs/04-gate-enable/cts.png" width="240" alt="Slice after the clock tree: two rows of eight data macros around the central channel, with tags, state and overflow macros in the south band">

The design is **not signed off**. The flow runs through the clock tree and
global routing (runs 03 and 04). The full `signoff run` in both modes has
not been made, and the RTL is not frozen, because the clock-gate enables of
the fill link and the pass-through still come from ports (see Open items).

## Targets and measured results

The bench figures come from `make ci` on a clean clone of commit `fd37e8d`
(run 02 in `runs/`) and were unchanged by `signoff run --only
design,bench,coverage,mutants` on commit `e5810d2`, the mutants figure from
commit `dc2bd49`. The flow figures come from run 04 (commit `e5810d2`,
stopped after the clock tree) and, for global routing, from run 03 (commit
`9c7c7e4`). Flow figures rest on the typical-only SRAM views, so they are
estimates. The slice is one flat level, so the timing that signoff reports
on it is the flat timing.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | bench, `+test=workload` |
| read-hit latency | at most 7 cycles | 7 in every run | bench, all runs |
| locked lines evicted | none | 0 in every run | bench, all runs |
| line and branch coverage | 90% | 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, commit `dc2bd49` |
| setup at SS, 5% OCV (core_clk 1.111 ns, bus_clk 1.000 ns) | no negative slack | WNS -87.7 ps, TNS -5.7 ns after the clock tree (fill link and pass-through clock-gate enables) | run 04 |
| hold at FF, 8 ps | no negative slack | WNS -36.3 ps after the clock tree (scan paths), 8,598 hold buffers | run 04 |
| scan shift | 100 MHz | not timed yet | |
| clock-pin slew, port registers near the mean | 60 ps at TT; 5% or 30 ps | not measured by signoff yet; core_clk registers 472 to 552 ps at SS (mean 525) | run 04 |
| placed cells | about 50,000 (limit 100,000) | 50,011 placed (44,763 at synthesis), 66,223 after the clock tree and its repair | run 04 |
| SLVT share | at most 32% of instances | 16.9% of standard cells after the clock tree | run 04 |
| outline | about 1.6:1 at 50% | 202.8 x 324.5 um core, 1.60, 53.9% after the clock tree | run 04 |
| scan chains | 8, none mixing clocks | 7 x 1,262 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of run 03's clock-tree netlist | run 03 |
| pin sides, macro orientation, layers M1 to M7 | as the floorplan | held by `check_floorplan` after the clock tree | run 04 |
| routing | no overflow, no DRC | global route with no overflow; detailed route not reached | run 03 |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow to placement with its checks, `signoff run --early` and the four-state reset check (about 25 minutes) |
| `make bench` | the twelve bench runs in Verilator, outside signoff |
| `make model` | the two Murphi protocol models, outside CI (about 3 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stage by stage on 8 threads; a stage is redone only when the content of its inputs changed |
| `make signoff` | the flow to GDS, then `signoff run` and the own checks (hand-off views, scan shift, four-state reset, 256x256, floorplan and SLVT share on the final database) |
| `make views` | the hand-off views from the final database, see the Hand-off views document |
| `make check-floorplan check-flow check-no-256x256 check-early` | the flow's own checks on the placed design (`FLOW_CHECK_ODB` names another database) |
| `make check-cases`, `scan-shift-case`, `scan-enable-case`, `xcheck-case`, `views-case` | run each own check on its bad input in `tests/cases` and fail unless the check fails |
| `make flow-timing`, `make flow-image` | slow-corner timing report and the layout picture of the placed design |

The own checks stand in for what the `signoff` command does not measure:
the scan shift through every chain (Verilator, gate level), the four-state
reset check (Icarus, synthesized netlist, because Icarus cannot elaborate
one line of the RTL), the absence of the withdrawn 256x256 macro, and the
floorplan, scan, layer and SLVT targets.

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

- Setup misses by 87.7 ps after the clock tree on the clock-gate enables of
  the fill link's line-buffer slots, which decode `fill_valid`, `fill_mshr`
  and `fill_beat`, and by 25.4 ps on the pass-through's stage-1 gates,
  enabled by the sideband of `pt_in`. Each gate's clock arrives some 250 ps
  before the registers' mean. The write-beat buffer had the same fault and
  now takes its enable from registers (run 04 gives it 56.8 ps of slack).
  The other two need RTL changes, so the RTL is not frozen yet.
- Hold misses by 36.3 ps after the clock tree, mostly on scan paths between
  gated groups that the clock script balances at the slow corner only.
- Global routing needed 25 extra iterations in run 03 because of the north
  band over the fill link and the write-beat buffer.
- Detailed routing, the ECO stage on the routed database, GDS, the hand-off
  views from the final database and the full `signoff run` in both modes
  have not been run. DRC, LVS, IR drop, power and the scan shift on the
  final netlist are therefore open, and `signoff/pending` has no rows yet.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
