# Fagnano-L2 slice

Fagnano-L2 is one 64 KB slice of a networking SoC's shared L2 cache. It
holds 128 sets of 8 ways with 64 B lines, lets a requester lock lines with a
per-set limit and a 16-entry fully associative overflow buffer, and carries
the packet buffer's 528-bit bus from west to east on a clock of its own. It
is implemented in ASAP7 for 900 MHz on `core_clk` and 1.0 GHz on `bus_clk`,
with 23 SRAM macros and about 50,000 placed cells.

<img src="runs/08-band-pins/cts.png" width="240" alt="Slice after the clock tree in run 08: two rows of eight data macros around the central channel, the pass-through stages at the ends of the north band, tags, state and overflow macros in the south band">

The design is **not signed off**. The RTL is frozen at commit `225e399`:
from here on an RTL change needs a reason from a report, a review or a
failing test. Run 08 took the frozen RTL to GDS through the whole flow,
with the pass-through in the north band, global routing with no overflow
and an ECO stage that rebalanced the clock leaves, repaired and routed the
whole design again (0 router violations). The whole `signoff run` on that
layout (`make signoff`) ends in SIGNOFF FAIL: setup, hold, slew, port skew
and clock slew, routing, DRC and LVS items fail; each stands in
`signoff/pending` or under Open items below.

## Targets and measured results

The bench, coverage, mutant and signoff figures come from `make signoff`
on run 08's layout (flow stages of commit `51743f6`, the ECO session
without the don't-use line that `a8360f1` added), which ran the whole
`signoff run --record` and wrote `runs/signoff.csv`. `make ci` passed on a
clean clone of commit `51743f6`. Flow figures rest on the typical-only
SRAM views, so they are estimates. The slice is one flat level, so the
timing that signoff reports on it is the flat timing.

| target | specification | measured | from |
|---|---|---|---|
| hit-stream throughput | at least 28.8 GB/s | 28.803 GB/s | signoff bench |
| read-hit latency | at most 7 cycles | 7 in every run | signoff bench |
| locked lines evicted | none | 0 in every run | signoff bench |
| line and branch coverage | 90% | passes (100% lines and branches at the freeze) | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | passes (28 of 30 and 19 of 20 at the freeze) | signoff mutants |
| setup at SS, 5% OCV (core_clk 1.111 ns, bus_clk 1.000 ns) | no negative slack | -394 ps at signoff (338 endpoints), through two weak repeaters that the ECO used; +0.04 ps after the clock tree, -138.7 ps on the global routes | run 08 |
| hold at FF, 8 ps | no negative slack | -51 ps at FF and -76 ps at SS at signoff, into the write-beat buffers whose clocks arrive late; +5.0 ps after the clock tree (3,364 hold buffers) | run 08 |
| scan shift | 100 MHz | shift mode timed by signoff: hold fails with func's paths; all 8 chains shift in simulation of the final netlist | run 08 |
| clock-pin slew, port registers near the mean | 60 ps at TT; 5% or 30 ps | clock slew up to 290 ps at TT (27 pins); core_clk port registers up to 105 ps from the mean at SS; bus_clk within 13 ps | run 08, signoff clocks |
| placed cells | about 50,000 (limit 100,000) | 43,170 at synthesis; 57,275 standard cells without taps and fill in the final database | run 08, signoff size and `check_floorplan` |
| SLVT share | at most 32% of instances | 19.7% (11,272 of 57,275 standard cells in the final database) | run 08, `check_floorplan` |
| outline | about 1.6:1 at 50% | 202.7 x 324.3 um core, 1.60, 53.2% in the final database; 8,605 um2 of cells | run 08, `check_floorplan` and signoff |
| scan chains | 8, none mixing clocks | 7 x about 1,299 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of the final netlist | run 08, `check_floorplan` and scan shift |
| routing | no overflow, no DRC | no overflow after global routing; 0 violations after the ECO's detailed route, but the router's checker at signoff finds corner spacing and M2 minimum area, and the DRC deck M2/M3 corner spacing and V1 enclosure | run 08 |
| signoff on the final layout | SIGNOFF PASS | SIGNOFF FAIL: drc, lvs (12 M2 shapes missing from the GDS) and clocks fail; routing, slack and electrical are open in `signoff/pending`; the other 22 groups pass | run 08, `make signoff` |
| static IR drop | 3% per rail | passes at 120.3 mW; an estimate, since the macros' power is what Liberty and the configuration state | run 08, signoff ir and power |
| no 256x256 macro | none in any netlist or DEF | none (`check_no_256x256`) | run 08 |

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
| `make signoff` | the flow to GDS, then `signoff run` and the own checks (hand-off views, scan shift, four-state reset, 256x256, floorplan and SLVT share on the final database); `SIGNOFF_ARGS="-j 12 --record"` passes flags to the command, and `--record` rewrites `runs/signoff.csv`, a generated file |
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

- Clock nets are routed on M2 and M3. The platform sets the clock layer
  range (M4 to M7) in the floorplan stage, but it was not in force in the
  project's global-route script or the ECO's, while the tree is balanced
  for M5 wires. In run 08 the second-level nets of the write-beat buffers'
  trees (14 sinks over about 60 by 70 um) put their far leaves up to 111 ps
  after the mean: that fails port skew and clock slew, and the hold misses
  from `req_data` into `g_buffer[2]` and `[3]` follow from it. Next run:
  set the clock layers in the global-route and ECO scripts and judge the
  leaves at global route.
- The ECO session of run 08 did not bar the don't-use cells, so its repair
  used HB1xp67 repeaters and HB4xp67 hold buffers; setup reads -394 ps
  through two of them. Commit `a8360f1` bars them; the ECO has not been
  run again since.
- The ECO stage routes the whole design again after its edits, because an
  incremental route in a session of its own gave every net a new guide
  over its old wires. That costs a second detailed route (45 minutes and
  34 GB in run 08).
- Signoff's routing check and DRC deck find corner-spacing, M2
  minimum-area and V1-enclosure markers on run 08's final layout, where
  the detailed router reported none, and 12 M2 shapes of the database are
  missing from the GDS. Not traced yet; the routing check on the route
  stage's database (before the ECO) is in run 08's record.
- `repair_timing` on the global routes stopped with GRT-0228 (an edge's
  usage read 65,535 in the incremental router), so the global-route stage
  repairs only design rules and setup and hold are left to the ECO.
- `make signoff` ran on run 08's built layout (every stage up to date);
  it has not yet been run from a clean checkout to GDS in one go. In that
  run its floorplan step failed because it named the final database by a
  path relative to the project, which the flow's check reads from
  `$FLOW_HOME`; the path is now absolute, and the step passed when run
  again on its own.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
