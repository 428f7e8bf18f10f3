# Fagnano-L2 slice

Fagnano-L2 is one 64 KB slice of a networking SoC's shared L2 cache. It
holds 128 sets of 8 ways with 64 B lines, lets a requester lock lines with a
per-set limit and a 16-entry fully associative overflow buffer, and carries
the packet buffer's 528-bit bus from west to east on a clock of its own. It
is implemented in ASAP7 for 900 MHz on `core_clk` and 1.0 GHz on `bus_clk`,
with 23 SRAM macros and about 50,000 placed cells.

<img src="runs/19-release-1.0/routing.png" width="240" alt="Routing of release 1.0: two rows of eight data macros around the central channel, the north band with the pass-through, tags, state and overflow macros in the south band">

**Release 1.0 is commit `3f7357a`, and it is signed off.** `make signoff`
from a clean clone of that commit into an empty build folder (run 19)
ended in SIGNOFF PASS, with every own check passed, and `signoff run
signoff/l2_slice.toml --release` on the same layout ended in SIGNOFF PASS
as well. That run built every stage from the RTL and reproduced run 17's
layout: its routed and final databases, netlist and DEF equal run 17's
byte for byte.
The RTL was changed after its first freeze at `225e399`: run 12's sign-off
timing showed the D-cycle write beat missing setup on 266 macro data
inputs by up to 126 ps, and the beat is now selected in L and registered
beside the macros (commit `a4a4133`, reviewed against the specification
before the RTL was written, design review WB-1 to WB-5); the RTL is frozen
again there, and the testbench's misses run carries the write-beat cases
from commit `cc4bcf9`.

The commits after the release change the clock-tree stage (runs 18 and
20): the wide clock gates are split by place, the `core_clk` tree above
them is the project's own, and the ECO trims its leaves to 20 ps of the
mean. **Run 20 signed off that layout at commit `cd8a360`:** `make
signoff` from a clean clone of commit `541c9c4` into an empty build folder
built every stage and failed only on the committed views (release 1.0's)
and on the scan shift check's missing model of the new clock-gate cell;
with both fixed at `cd8a360`, `make signoff` in the same folder (every
flow stage up to date by its content stamps) ended in SIGNOFF PASS with
every own check passed, and `signoff run --release` on the same layout
ended in SIGNOFF PASS as well (30 groups, record 19 of 19). No release
has been named from it, so release 1.0 stays the release; check out
`3f7357a` to rebuild it.

## Targets and measured results

The figures come from run 20: the RTL of commit `a4a4133` (bench of
`cc4bcf9`), the flow of commit `541c9c4`, and `make signoff` at commit
`cd8a360` with `signoff run -j 12 --record` over every group (which wrote
`runs/signoff.csv`) and the own checks on the same layout; the clock
figures also come from `make clock-report` on sign-off's extraction of
each corner. `make ci` passed on a clean clone of commit `1a02a65` in
22 minutes (function 162 s, flow 1,132 s, four-state check 9 s, DEF
split case 1 s), and on one of `541c9c4` in 24 minutes. Flow figures rest on the typical-only SRAM views, so they are
estimates. The slice is one flat level, so the timing that signoff reports
on it is the flat timing.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | run 20, signoff bench |
| read-hit latency | at most 7 cycles | 7 in every run | run 20, signoff bench |
| locked lines evicted | none | 0 in every run | run 20, signoff bench |
| line and branch coverage | 90% | 100% lines and branches | run 20, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 | run 20, signoff mutants |
| setup at SS, 5% OCV (core_clk 1.111 ns, bus_clk 1.000 ns) | no negative slack | +68.8 ps at SS, +180.5 ps at TT, +239.6 ps at FF in func, and met in shift | run 20, signoff slack |
| hold at FF, 8 ps | no negative slack | +5.1 ps at FF, +11.7 ps at TT, +10.1 ps at SS, in func and in shift | run 20, signoff slack |
| scan shift | 100 MHz | shift mode timed by signoff: setup and hold met; all 8 chains shift in simulation of the final netlist | run 20, signoff and scan shift |
| clock-pin slew, port registers near the mean | 60 ps at TT; 5% or 30 ps | clock slew up to 46.1 ps at TT; core_clk port registers within 19.7 ps of the mean at SS, 15.6 ps at TT and 15.1 ps at FF (limit 55.5 ps); bus_clk within 11.1 ps | run 20, signoff clocks |
| core_clk tree | a design target, not a sign-off limit: about 40 ps of global skew over registers and macro pins and about 350 ps of mean insertion, at SS | 36.4 ps at SS (30.4 at TT, 30.8 at FF); mean insertion 382.5 ps by `make clock-report`, 356.6 ps by signoff's mean arrival; bus_clk within 21.6 ps | run 20, `make clock-report` and signoff clocks |
| data slew | Liberty and SDC | none over; worst 279.9 ps at SS (limit 320 ps) | run 20, signoff electrical |
| placed cells | about 50,000 (limit 100,000) | 42,091 at synthesis; 62,187 standard cells without taps and fill in the final database, 11,768 of them hold buffers | run 20, signoff size, `check_floorplan` and the final netlist |
| SLVT share | at most 32% of instances | 19.3% (12,025 of 62,187 standard cells) | run 20, `check_floorplan` |
| outline | about 1.6:1 at 50%; die at most 72,200 um2 | 202.6 x 324.3 um core, 1.60, 53.5%; die 68,574 um2; 8,795.7 um2 of cells | run 20, `check_floorplan` and signoff goals |
| scan chains | 8, none mixing clocks | 7 x 1,337 or 1,338 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of the final netlist | run 20, `check_floorplan` and scan shift |
| routing | no overflow, no DRC | 2 overflow edges left by global routing (one on M5, one on M6); 0 violations after the repair round's route; signoff's routing, drc (0 violations in the 139 of 693 windows that the deck ran on) and lvs pass | run 20 |
| signoff on the final layout | SIGNOFF PASS | SIGNOFF PASS, every group | run 20 |
| static IR drop | 3% per rail | passes at 119.2 mW (0.89% on VDD, 0.92% on VSS); an estimate, since the macros' power is what Liberty and the configuration state | run 20, signoff ir and power |
| no 256x256 macro | none in any netlist or DEF | none (`check_no_256x256`) | run 20 |

## Using the repository

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and, for the
protocol models, `rumur` (Debian package). `build/` holds every result and can
be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow to placement with its checks, `signoff run --early`, the four-state reset check and the DEF split case (about 25 minutes) |
| `make bench` | the twelve bench runs in Verilator, outside signoff |
| `make model` | the two Murphi protocol models, outside CI (about 3 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `rounds`, `finish`, `gds` | the flow stage by stage on 8 threads; a stage is redone only when the content of its inputs changed |
| `make signoff` | the flow to GDS, then `signoff run` and the own checks (hand-off views, scan shift, four-state reset, 256x256, floorplan and SLVT share on the final database); `SIGNOFF_ARGS="-j 12 --record"` passes flags to the command, and `--record` rewrites `runs/signoff.csv`, a generated file |
| `make views` | the hand-off views from the final database into `build/views`, checked against the final layout; see the Hand-off views document |
| `make views-commit VIEWS_RUN=RUN` | after `make views` on the layout of the run recorded last: copies the abstract and the three timing models into `views/` and writes the generated tables of the Hand-off views document |
| `make check-floorplan check-flow check-no-256x256 check-early` | the flow's own checks on the placed design (`FLOW_CHECK_ODB` names another database) |
| `make check-cases`, `scan-shift-case`, `scan-enable-case`, `xcheck-case`, `views-case`, `views-order-case`, `def-split-case` | run each own check on its bad input in `tests/cases` and fail unless the check fails; `views-order-case` also requires two orders of one model's timing groups to come out equal |
| `make flow-timing`, `make flow-image` | slow-corner timing report and the layout picture of the placed design |
| `make clock-report` | clock arrivals, spread and slew by group (clock gate, band, macro row, port registers) at one corner, from placement estimates or, with `CLOCK_REPORT_SPEF`, an extraction (`CLOCK_REPORT_ODB` names the database) |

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
| `scripts/` | the flow's own checks and reports, and the DEF clean-up before streaming |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface, the protocol models and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each of the flow's checks is seen to fail |
| `views/` | the committed abstract and timing models of the final layout, generated by `make views-commit` |

## Open items

- The `core_clk` tree of run 20 meets its skew target (36.4 ps at SS over
  registers and macro pins), but its mean insertion reads 382.5 ps at SS
  in `make clock-report` against about 350 ps (signoff's mean arrival:
  356.6 ps; the two measures differ by about 26 ps, as they did on run
  17's layout, and the cause was not looked for). The clock-tree stage
  still balances with 2,057 BUFx2 delay buffers (1,820 left after the
  ECO, which added 78 and took 27 off): the designed top tree reaches the
  gates at 280 to 335 ps and the buffers close that spread.
- The clock-tree stage estimates every clock wire on M5, while the top
  tree routes on M6 and M7; the routed branches then differ by about
  8 ps, which the ECO trims.
- The ECO routes every net again along the kept guides and adds about
  9,800 hold buffers under its 20 ps margin (11,768 hold buffers in the
  final netlist); the repair rounds after it route only what they change.
  Its own view and the routed result differ by 11.0 ps of setup and 1.2 ps
  of hold.
- Global routing leaves 2 overflow edges (one on M5, one on M6); the
  detailed router clears them.
- Hold slack at FF is +5.1 ps, close to the repair rounds' 5 ps margin.
- `scripts/correlate_parasitics.tcl` stops on run 20's routed database:
  the 50 worst paths now include port paths, which it does not handle.
- The detailed router takes about 31 to 35 GB on 8 threads even when it
  routes 10 nets (run 20's repair round), so two routes, or a route and
  `signoff run -j 12`, do not fit on this machine side by side.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
