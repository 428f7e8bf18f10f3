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

The commits after the release change the clock-tree stage (run 18,
commit `77c434d`): the wide clock gates are split by place and the
`core_clk` tree above them is the project's own. `make signoff` at those
commits builds a layout that has not been through the ECO or signed off
yet; check out `3f7357a` to rebuild release 1.0.

## Targets and measured results

The figures come from run 19, the release run of commit `3f7357a`: the
RTL of commit `a4a4133` (bench of `cc4bcf9`), `make signoff` with `signoff
run -j 12 --record` over every group (which wrote `runs/signoff.csv` again,
unchanged) and the own checks on the same layout. `make ci` passed on a clean
clone of commit `a04ac50` in 24 minutes (function 183 s, flow 1,253 s,
four-state check 12 s, DEF split case 1 s). Flow figures rest on the typical-only SRAM views, so they are
estimates. The slice is one flat level, so the timing that signoff reports
on it is the flat timing.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | run 19, signoff bench |
| read-hit latency | at most 7 cycles | 7 in every run | run 19, signoff bench |
| locked lines evicted | none | 0 in every run | run 19, signoff bench |
| line and branch coverage | 90% | 100% lines and branches | run 19, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 | run 19, signoff mutants |
| setup at SS, 5% OCV (core_clk 1.111 ns, bus_clk 1.000 ns) | no negative slack | +75.2 ps at SS, +186.3 ps at TT, +245.6 ps at FF in func, and met in shift | run 19, signoff slack |
| hold at FF, 8 ps | no negative slack | +4.5 ps at FF, +5.8 ps at TT, +8.2 ps at SS, in func and in shift | run 19, signoff slack |
| scan shift | 100 MHz | shift mode timed by signoff: setup and hold met; all 8 chains shift in simulation of the final netlist | run 19, signoff and scan shift |
| clock-pin slew, port registers near the mean | 60 ps at TT; 5% or 30 ps | clock slew up to 49.4 ps at TT; core_clk port registers within 32.3 ps of the mean at SS, 24.5 ps at TT and 25.0 ps at FF (limit 55.5 ps); bus_clk within 16.1 ps | run 19, signoff clocks |
| data slew | Liberty and SDC | none over; worst 280.5 ps at SS (limit 320 ps) | run 19, signoff electrical |
| placed cells | about 50,000 (limit 100,000) | 42,091 at synthesis; 65,470 standard cells without taps and fill in the final database, about 10,400 of them the ECO's hold buffers | run 19, signoff size and `check_floorplan` |
| SLVT share | at most 32% of instances | 17.6% (11,540 of 65,470 standard cells) | run 19, `check_floorplan` |
| outline | about 1.6:1 at 50%; die at most 72,200 um2 | 202.6 x 324.3 um core, 1.60, 53.9%; die 68,574 um2; 9,065.5 um2 of cells | run 19, `check_floorplan` and signoff goals |
| scan chains | 8, none mixing clocks | 7 x 1,337 or 1,338 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of the final netlist | run 19, `check_floorplan` and scan shift |
| routing | no overflow, no DRC | no overflow after global routing; 0 violations after the repair round's route; signoff's routing, drc (0 violations in the 139 of 693 windows that the deck ran on) and lvs pass | run 19 |
| signoff on the final layout | SIGNOFF PASS | SIGNOFF PASS, every group; `--release` also SIGNOFF PASS | run 19 |
| static IR drop | 3% per rail | passes at 117.6 mW (0.89% on VDD, 0.95% on VSS); an estimate, since the macros' power is what Liberty and the configuration state | run 19, signoff ir and power |
| no 256x256 macro | none in any netlist or DEF | none (`check_no_256x256`) | run 19 |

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

- The clock tree of release 1.0 meets sign-off's port skew and slew but
  not its own design targets: 77.5 ps of `core_clk` skew over registers
  and macro pins at SS (64.1 ps over the registers), against about 40 ps,
  and 501 ps of mean insertion, against about 350 ps (run 17's `make
  clock-report` on the layout that run 19 reproduced). The ECO adds 444
  delay buffers to it. The tree committed after the release (run 18)
  reads 39.1 ps and 380.8 ps at the clock-tree stage, +70.0 ps of setup
  and -20.3 ps of hold on the global routes (release: +16.5 and -37.8 ps),
  and, routed in detail and extracted before any ECO, 64.5 ps of skew at a
  mean of 389.5 ps; the ECO, repair rounds and sign-off have not run on
  it, so its final figures are open.
- The ECO routes every net again along the kept guides and adds about
  10,400 hold buffers; the repair rounds after it route only what they
  change.
- Hold slack at FF is +4.5 ps, close to the repair rounds' 5 ps margin.
- The detailed router takes about 31 to 35 GB on 8 threads even when it
  routes 106 nets (run 17's round), so two routes, or a route and
  `signoff run -j 12`, do not fit on this machine side by side.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
