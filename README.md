# Fagnano-L2 slice

Fagnano-L2 is one 64 KB slice of a networking SoC's shared L2 cache. It
holds 128 sets of 8 ways with 64 B lines, lets a requester lock lines with a
per-set limit and a 16-entry fully associative overflow buffer, and carries
the packet buffer's 528-bit bus from west to east on a clock of its own. It
is implemented in ASAP7 for 900 MHz on `core_clk` and 1.0 GHz on `bus_clk`,
with 23 SRAM macros and about 50,000 placed cells.

<img src="runs/07-first-route/cts.png" width="240" alt="Slice after the clock tree in run 07: two rows of eight data macros around the central channel, with tags, state and overflow macros in the south band">

The design is **not signed off**. The RTL is frozen at commit `225e399`:
from here on an RTL change needs a reason from a report, a review or a
failing test. Run 07 took the frozen RTL through the clock tree with setup
and hold met in the flow's view, and through global and detailed routing,
but the west end of the north row is overfull, and the routes there break
timing and leave router violations (see Open items). The full `signoff
run` on a final layout has not been made yet.

## Targets and measured results

The bench, coverage and mutant figures come from `signoff run --only
design,bench,coverage,mutants` on the frozen RTL (commit `225e399`), and
`make ci` passed on a clean clone of commit `c24b285`. The flow figures
come from run 07 (commits `c24b285` to `0e38789`, see its record). Flow
figures rest on the typical-only SRAM views, so they are estimates. The
slice is one flat level, so the timing that signoff reports on it is the
flat timing.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | bench, `+test=workload` |
| read-hit latency | at most 7 cycles | 7 in every run | bench, all runs |
| locked lines evicted | none | 0 in every run | bench, all runs |
| line and branch coverage | 90% | 100% (847 lines) and 100% (326 branches) | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants |
| setup at SS, 5% OCV (core_clk 1.111 ns, bus_clk 1.000 ns) | no negative slack | +0.1 ps after the clock tree and its repair; -300 ps at signoff on the routed layout (2,146 endpoints) | run 07 |
| hold at FF, 8 ps | no negative slack | +5.0 ps after the clock tree (3,732 hold buffers); -153 ps at FF and -232 ps at SS at signoff, on pass-through scan steps whose clocks detour round the west strip | run 07 |
| scan shift | 100 MHz | not timed by signoff yet | |
| clock-pin slew, port registers near the mean | 60 ps at TT; 5% or 30 ps | port skew fails: core_clk registers up to 100 ps and bus_clk up to 264 ps from the mean at SS after routing (482 to 556 ps, mean 533, after the tree) | run 07, signoff clocks |
| placed cells | about 50,000 (limit 100,000) | 43,193 at synthesis, 48,310 cells on rows after placement (`signoff --early`), 67,875 standard cells with taps after the clock tree | run 07 |
| SLVT share | at most 32% of instances | 19.5% of standard cells in the final database | run 07 |
| outline | about 1.6:1 at 50% | 202.7 x 324.3 um core, 1.60, 52.5% after the clock tree | run 07 |
| scan chains | 8, none mixing clocks | 7 x about 1,299 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of the final netlist | run 07 |
| pin sides, macro orientation, layers M1 to M7 | as the floorplan | held by `check_floorplan` after placement | run 07 |
| routing | no overflow, no DRC | 356 overflowing edges after global routing and 246 detailed-routing violations, all in the west strip of the north row; signoff drc fails 6 rules and lvs finds 32 shorts there | run 07 |
| signoff on the final layout | SIGNOFF PASS | not passed: slack, electrical, clocks (port skew), routing, drc and lvs fail (see `signoff/pending`); placement, grid, macros, structure, crossings, corners, parasitics, sdc, constrained, exceptions, power and ir pass | run 07, without its ECO |
| static IR drop | 3% per rail | 1.29% (9.0 mV) at 122.2 mW, of which 99.2 mW in the macros; an estimate, since the macros' power is what Liberty and the configuration state | run 07, signoff ir and power |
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

- The west end of the north row is overfull. The 5 um strip between the
  west edge and the first north-row macro holds the pass-through's 528
  input buffers, much of stage 1 and their hold buffers, besides a tap at
  each end of every row. Global routing leaves 356 overflowing edges there,
  detailed routing about 280 violations, and the clock nets that detour
  round it break setup and hold by more than 200 ps on the global routes.
  Stage 1 and its buffers need room away from the strip (for example
  placement blockages over the strips beside both macro rows) before the
  next run.
- Run 07's ECO stage stopped after its first timing (setup +71.9 ps, hold
  -85.5 ps on the extracted routes), so its layout was finished without
  the ECO and judged by `signoff run` in groups. Every failing item stands
  in `signoff/pending`. Not judged yet: gatesim, equiv, rtl and the
  project group. A whole run on one final
  layout has not been made.
- The flow's own global-route script reroutes incrementally without its
  first route's arguments, so the stage runs `flow/global_route.tcl`, and
  the ECO stage repairs slew, capacitance, fanout, setup and hold on the
  routed database instead. The ECO stage has not yet run to its end.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
