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

Run 21 takes out most of the delay cells at their cause: the scan chains
are stitched again along the clock tree, the clock-tree stage aligns the
top tree's leaves instead of delaying every gate, and the ECO repairs hold
to 5 ps instead of 20 ps. Its final layout has 51,524 standard cells
(run 20: 62,187), 2,628 hold buffers (11,768), 491 clock delay buffers
(1,898) and 17.7 mW of standard-cell power on the workload (20.1 mW), with
setup and hold met at every corner in both modes. **It is not signed
off:** `make signoff` ended in SIGNOFF FAIL on 10 scan-enable pins at up
to 328 ps of slew (limit 320 ps) and on the committed views, which are
still run 20's; every own check passed. The repair rounds' slew repair and the
macro clock pins' feed have been changed since, each tried on run 21's
databases only (see Open items and runs/21); release 1.1 waits for a
signed-off run.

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
| core_clk tree | a design target, not a sign-off limit: about 40 ps of global skew over registers and macro pins and about 350 ps of mean insertion, at SS | 34.7 ps at SS (28.1 at TT, 28.6 at FF); mean insertion 356.6 ps by `make clock-report` and by signoff's mean arrival (the report counted late arrivals alone before commit `0b69e4b` and read 382.5 ps); bus_clk within 21.4 ps | run 20, `make clock-report` and signoff clocks |
| data slew | Liberty and SDC | none over; worst 279.9 ps at SS (limit 320 ps) | run 20, signoff electrical |
| placed cells | about 50,000 (limit 100,000) | 42,091 at synthesis; 62,187 standard cells without taps and fill in the final database, 11,768 of them hold buffers | run 20, signoff size, `check_floorplan` and the final netlist |
| SLVT share | at most 32% of instances | 19.3% (12,025 of 62,187 standard cells) | run 20, `check_floorplan` |
| outline | about 1.6:1 at 50%; die at most 72,200 um2 | 202.6 x 324.3 um core, 1.60, 53.5%; die 68,574 um2; 8,795.7 um2 of cells | run 20, `check_floorplan` and signoff goals |
| scan chains | 8, none mixing clocks | 7 x 1,337 or 1,338 on core_clk, 1 x 1,058 on bus_clk; all shift in simulation of the final netlist | run 20, `check_floorplan` and scan shift |
| routing | no overflow, no DRC | 2 overflow edges left by global routing (one on M5, one on M6); 0 violations after the repair round's route; signoff's routing, drc (0 violations in the 139 of 693 windows that the deck ran on) and lvs pass | run 20 |
| signoff on the final layout | SIGNOFF PASS | SIGNOFF PASS, every group | run 20 |
| static IR drop | 3% per rail | passes at 119.2 mW (0.89% on VDD, 0.92% on VSS); an estimate, since the macros' power is what Liberty and the configuration state | run 20, signoff ir and power |
| no 256x256 macro | none in any netlist or DEF | none (`check_no_256x256`) | run 20 |

### Delay cells and power

| figure | release 1.0 (run 19) | run 20 | run 21 (not signed off) |
|---|---|---|---|
| standard cells in the final netlist | 65,470 | 62,187 | 51,524 |
| hold buffers | 13,396 | 11,768 | 2,628 (scan links 100, input ports 1,097, logic to D 419, flip-flop to logic 662, other 350) |
| clock delay buffers (clock-tree stage; ECO) | 883; 444 | 1,820; 78 | 352 (280 before gates, 72 before leaves); 139 |
| cell area | 9,065.5 um2 | 8,795.7 um2 | 7,998.8 um2 |
| standard-cell power, workload at TT (signoff's power less the macros') | 18.5 mW | 20.1 mW | 17.7 mW |
| core_clk mean arrival at SS | 469.0 ps | 356.6 ps | 339.5 ps |
| core_clk skew at SS, registers; with macro pins | 77.5 ps with macro pins | 34.7 ps; 36.4 ps | 44.9 ps; 82.2 ps |

Run 21's figures come from `make signoff` on its layout (commit `3ebc52a`
for the ECO on, `7834d9e` before it) and `make hold-buffers` and `make
clock-report` on the same layout; the others from the runs named.

## Using the repository

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and, for the
protocol models, `rumur` (Debian package). `build/` holds every result and can
be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, then the flow to placement with its checks, `signoff run --early`, the four-state reset check, the DEF split case, and the replacement bench with its failing case (about 25 minutes) |
| `make bench` | the twelve bench runs in Verilator, outside signoff |
| `make replacement`, `make replacement-case` | the replacement bench on the RTL (seeds 1 to 3, 600 steps each), and on `l2_plru` with the subtree choice of the tree update inverted, which must fail; see the specification, section Verification |
| `make model` | the two Murphi protocol models, outside CI (about 3 minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `rounds`, `finish`, `gds` | the flow stage by stage on 8 threads; a stage is redone only when the content of its inputs changed |
| `make signoff` | the flow to GDS, then `signoff run` and the own checks (hand-off views, scan shift, four-state reset, replacement order, 256x256, floorplan and SLVT share on the final database); `SIGNOFF_ARGS="-j 12 --record"` passes flags to the command, and `--record` rewrites `runs/signoff.csv`, a generated file |
| `make views` | the hand-off views from the final database into `build/views`, checked against the final layout; see the Hand-off views document |
| `make views-commit VIEWS_RUN=RUN` | after `make views` on the layout of the run recorded last: copies the abstract and the three timing models into `views/` and writes the generated tables of the Hand-off views document |
| `make check-floorplan check-flow check-no-256x256 check-early` | the flow's own checks on the placed design (`FLOW_CHECK_ODB` names another database) |
| `make check-cases`, `scan-shift-case`, `scan-enable-case`, `xcheck-case`, `views-case`, `views-order-case`, `def-split-case` | run each own check on its bad input in `tests/cases` and fail unless the check fails; `views-order-case` also requires two orders of one model's timing groups to come out equal |
| `make flow-timing`, `make flow-image` | slow-corner timing report and the layout picture of the placed design |
| `make clock-report` | clock arrivals, spread and slew by group (clock gate, band, macro row, port registers) at one corner, from placement estimates or, with `CLOCK_REPORT_SPEF`, an extraction (`CLOCK_REPORT_ODB` names the database); each register counts midway between its early and late arrival, as signoff counts the mean |
| `make hold-classes`, `make hold-buffers` | hold endpoints under a margin by path class and clock relation, with slack, binding corner, OCV on the unshared clock path and CRPR credit (`HOLD_ODB`, `HOLD_SPEF`; default the ECO's input); hold buffer chains and clock delay buffers of a final netlist by class (`HOLD_NETLIST`) |
| `make correlate-parasitics` | the placement and global-route wire estimates against the extraction over the 50 worst setup paths and the longest nets (inputs by `CORR_*` in the environment) |

The own checks stand in for what the `signoff` command does not measure:
the scan shift through every chain (Verilator, gate level), the four-state
reset check (Icarus, synthesized netlist, because Icarus cannot elaborate
one line of the RTL), the victim of each miss and the pseudo-LRU tree at
the ports of the slice (the replacement bench, Verilator, RTL), which the
testbench's reference model does not predict, the absence of the withdrawn
256x256 macro, and the floorplan, scan, layer and SLVT targets.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the slice RTL, one module per file, with wrappers for the SRAMs, clock gates and reset synchronizers |
| `models/` | behavioural models of the four SRAM kinds and the tag fault-injection package |
| `tb/` | the reference model and the self-checking testbench; `tb/replacement/` the replacement bench, which reuses them |
| `model/` | the two Murphi protocol models |
| `flow/` | flow settings, hooks (floorplan, grid, scan) and the constraints by mode |
| `scripts/` | the flow's own checks and reports, and the DEF clean-up before streaming |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, the interface, the protocol models and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which each of the flow's checks is seen to fail |
| `views/` | the committed abstract and timing models of the final layout, generated by `make views-commit` |

## Open items

- Release 1.1 is not made. Run 21 misses two things that the flow has
  been changed for since, untried on a whole run: 10 scan-enable pins of
  the fill link's clock gates end a routed net of the ECO's own repair at
  up to 328.2 ps of slew at SS (limit 320 ps), which the repair rounds
  could not size away (they now split such a net: 0 misses in the
  round's own view on run 21's database, not routed); and the macro
  clock pins arrive up to 62.3 ps after the registers' mean at SS (global
  skew 82.2 ps over registers and macro pins against about 40), because
  the pins hang on the top tree's leaves and the delay buffers put before
  a leaf delay them too. The clock script now feeds them from above those
  buffers; at the clock-tree stage on run 21's placement that put them
  between -14.9 and +29.4 ps of the registers' mean (was +14.2 to +58.5),
  not yet through a whole run.
- The replacement bench sends one request at a time and waits for each
  fill, so it never chooses a victim while a way of the set is pending:
  the choice among invalid ways when an invalid way is pending is not
  judged there. A probe that takes the invalid ways of the set in place
  of the invalid candidates in `l2_plru`'s victim select passed it.
- Clock delay buffers total 491 in run 21 against the aim of about 400:
  the ECO added 139, because the routed registers spread over 69.5 ps
  before it.
- The ECO routes every net again (47 min): routing only the 1,303 nets
  that its edits changed stopped at once with DRT-1231 (a scan-enable pin
  with no access point among the kept wires).
- Two 8-thread extraction sessions stopped with ORD-2018 on a reference
  pin while timing; the cause was not found. The ECO stage now extracts
  and times in separate sessions on 4 threads and loads the placement
  SDC first.
- Hold slack at FF is +3.6 ps in run 21 (run 20: +5.1 ps), below the
  repair rounds' 5 ps margin after the last route.
- The placement signal RC of `flow/wire_rc.tcl`, which the ECO uses for
  the nets it adds, reads 10% low in resistance against run 20's
  extraction (`make correlate-parasitics`); the layer RC holds.
- The clock-tree stage estimates every clock wire on M5, while the top
  tree routes on M6 and M7.
- The detailed router takes 31 to 35 GB on 8 threads even when it routes
  a few hundred nets, so two routes, or a route and `signoff run -j 12`,
  do not fit on this machine side by side.
- The flow reads the typical-only SRAM views, so every flow figure is an
  estimate.
