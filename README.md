# Fagnano-L2 slice

Fagnano-L2 is one 64 KB slice of a networking SoC's shared L2 cache. It
holds 128 sets of 8 ways with 64 B lines, lets a requester lock lines with a
per-set limit and a 16-entry fully associative overflow buffer, and carries
the packet buffer's 528-bit bus from west to east on a clock of its own. It
is implemented in ASAP7 for 900 MHz on `core_clk` and 1.0 GHz on `bus_clk`,
with 23 SRAM macros and about 50,000 placed cells.

<img src="runs/17-eco-rounds/routing.png" width="240" alt="Routing of the slice in run 17: two rows of eight data macros around the central channel, the north band with the pass-through, tags, state and overflow macros in the south band">

The layout of run 17 is **signed off**: a whole `signoff run` on it
(inside `make signoff` at commit `2c04778`) ended in SIGNOFF PASS, and the
project's own checks passed. **No release has been made.** Release 1.0
needs `make signoff` from a clean checkout of one commit with an empty
build folder, and run 17 is not that: its stages up to the ECO are run
16's (a clean clone, in two parts, see run 16's record), and `make` in a
clone of the new commits redid the repair rounds after the ECO and every
later stage. The RTL was changed after its freeze at `225e399`: run 12's
sign-off timing showed the D-cycle write beat missing setup on 266 macro
data inputs by up to 126 ps, and the beat is now selected in L and
registered beside the macros (commit `a4a4133`, reviewed against the
specification before the RTL was written, design review WB-1 to WB-5);
the RTL is frozen again there, and the testbench's misses run carries
the write-beat cases from commit `cc4bcf9`. Run 17 adds repair rounds
after the ECO, which time every net from the extraction of the routed
database and route only the nets that they change; they closed run 16's
hold and slew misses.

## Targets and measured results

The bench, coverage, mutant and signoff figures come from run 17: the
RTL of commit `a4a4133` (bench of `cc4bcf9`), the flow of commit
`7d2fc18` and the views of commit `2c04778`, `make signoff` with `signoff
run --record` over every group (which wrote `runs/signoff.csv`). The own
checks ran on the same layout. `make ci` passed on a clean clone of
commit `4dbf1fe` in 21 minutes. Flow
figures rest on the typical-only SRAM views, so they are estimates. The
slice is one flat level, so the timing that signoff reports on it is the
flat timing.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | run 17, signoff bench |
| read-hit latency | at most 7 cycles | 7 in every run | run 17, signoff bench |
| locked lines evicted | none | 0 in every run | run 17, signoff bench |
| line and branch coverage | 90% | 100% lines and branches | run 17, signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20 | run 17, signoff mutants |
| setup at SS, 5% OCV (core_clk 1.111 ns, bus_clk 1.000 ns) | no negative slack | +75.2 ps at SS, +186.3 ps at TT, +245.6 ps at FF in func, and met in shift | run 17, signoff slack |
| hold at FF, 8 ps | no negative slack | +4.5 ps at FF, +5.8 ps at TT, +8.2 ps at SS, in func and in shift | run 17, signoff slack |
| scan shift | 100 MHz | shift mode timed by signoff: setup and hold met; all 8 chains shift in simulation of the final netlist | run 17, signoff and scan shift |
| clock-pin slew, port registers near the mean | 60 ps at TT; 5% or 30 ps | clock slew up to 49.4 ps at TT; core_clk port registers within 32.3 ps of the mean at SS, 24.5 ps at TT and 25.0 ps at FF (limit 55.5 ps); bus_clk within 16.1 ps | run 17, signoff clocks |
| data slew | Liberty and SDC | none over; worst 280.5 ps at SS (limit 320 ps) | run 17, signoff electrical |
| placed cells | about 50,000 (limit 100,000) | 42,091 at synthesis; 65,470 standard cells without taps and fill in the final database, about 10,400 of them the ECO's hold buffers | run 17, signoff size and `check_floorplan` |
| SLVT share | at most 32% of instances | 17.6% (11,540 of 65,470 standard cells) | run 17, `check_floorplan` |
| outline | about 1.6:1 at 50%; die at most 72,200 um2 | 202.6 x 324.3 um core, 1.60, 53.9%; die 68,574 um2; 9,065.5 um2 of cells | run 17, `check_floorplan` and signoff goals |
| scan chains | 8, none mixing clocks | 7 x 1,337 or 1,338 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of the final netlist | run 17, `check_floorplan` and scan shift |
| routing | no overflow, no DRC | no overflow after global routing; 0 violations after the repair round's route; signoff's routing, drc (0 violations in the 139 of 693 windows that the deck ran on) and lvs pass | run 17 |
| signoff on the final layout | SIGNOFF PASS | SIGNOFF PASS, every group | run 17 |
| static IR drop | 3% per rail | passes at 117.6 mW (0.89% on VDD, 0.95% on VSS); an estimate, since the macros' power is what Liberty and the configuration state | run 17, signoff ir and power |
| no 256x256 macro | none in any netlist or DEF | none (`check_no_256x256`) | run 17 |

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

- Release 1.0 is not made: it needs `make signoff` from a clean checkout
  of one commit with an empty build folder, then `signoff run
  signoff/l2_slice.toml --release`. That takes about 4.5 hours on 8
  threads, with nothing heavy beside it (a detailed route and `signoff run
  -j 12` together ran out of memory). A clean run of commit `4dbf1fe`
  reproduced run 16's databases through the ECO before it was stopped
  (run 17's record).
- The clock tree meets sign-off's port skew and slew but not its own
  design targets: 77.5 ps of `core_clk` skew over registers and macro
  pins at SS (64.1 ps over the registers), against about 40 ps, and 501 ps
  of mean insertion, against about 350 ps (run 17, `make clock-report`).
  The macro clock pins are not balanced after routing, and the ECO still
  adds 444 delay buffers.
- The ECO routes every net again along the kept guides and adds about
  10,400 hold buffers; the repair rounds after it route only what they
  change.
- The detailed router takes about 35 GB on 8 threads even when it routes
  106 nets (run 17's round), so two routes do not fit on this machine
  side by side.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
