Macro clock pins on the register tree, clock nets split on the global routes
============================================================================

This run is ``make signoff`` from a clean clone of the repository, on 8
threads. Its first part, from a clone of commit ``52d5caf`` with an empty
build folder, ran synthesis, floorplan, placement and the clock tree and
stopped in global routing; the two commits after it change only
flow/global_route.tcl, and ``make signoff SIGNOFF_ARGS="-j 10 --record"``
at commit ``89b597c`` in the same build folder redid global routing and
every later stage (the flow's content stamps kept the earlier stages,
whose inputs are the same at both commits). Two earlier clean starts, at
``5bd6cde`` and ``56e0192``, were stopped by hand in the clock tree when the
flow changed. The RTL is that of commit
``a4a4133``, as in run 15. Every figure rests on the typical-only SRAM views and is an estimate.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice in run 16

The picture is the flow's final routing picture, scaled down.

What changed and why
--------------------

Run 15's routed ``core_clk`` tree spread the registers from -34 to +110 ps
round the mean after the ECO. Two causes were found on run 15's databases.

- The write-beat buffer 6's clock gate was fed by ``gate_delay_143``, a
  BUFx2 of the clock script's balancing, which also fed four macro clock
  buffers 55 um away: the script hung each macro clock pin on the nearest
  early leaf after balancing the gated groups, and that leaf was often a
  delay buffer before a gate. Its slew reached 136 ps, and the gate's 256
  registers arrived 47 ps after the mean already at the clock-tree stage.
  The macro pins are now hung on the ungated tree's leaves before the
  balancing: a BUFx4 at the leaf drives the wire to the pin, and buffers
  are added beside the pin up to the latest group before the balancing and
  up to the registers' mean after it (flow/cts_post.tcl).
- The upper nets of the gated trees reach their far leaves through long,
  resistive routes: the second-level net under the same gate, a BUFx12f for
  13 leaf buffers over 53 by 101 um with 268 um of wire on M5 to M7, reached
  one leaf after 73 ps of wire and another after 11 ps. The clock-tree
  stage's placement estimate does not see this; the global-route estimate
  with the fitted wire RC does (table below). After the repairs on the
  global routes, every clock net that feeds four or more clock buffers and
  reaches one through more than 25 ps of wire now gets a copy of its driver
  beside it for the farther half of its loads, in two passes with
  incremental reroutes (flow/grt_clock.tcl).

The ECO also repairs slew with 20% to spare: on run 15's routed database,
without a margin, its repair left 26 of 130 pins over 320 ps in its own
view (12 on one way-mux select net across the central channel, whose
Steiner estimate read under the limit), and with 20% it left 7, all on one
clock net, for 244 buffers.

Clock-tree experiments before the run
-------------------------------------

Each was judged on run 15's placement with the project's clock report at
the slow corner. The global-route rows come from a session that runs the
route stage's first global route with the fitted wire RC and then the
report. This run's synthesis and placement databases are identical, byte
for byte, to run 15's (placement on 8 threads here, on 4 there), and its
clock-tree database to that of the kept experiment below.

.. list-table::
   :header-rows: 1

   * - Tree
     - Stage and estimate
     - core_clk skew
     - Port registers from the mean
     - Mean insertion
   * - run 15
     - clock tree, placement
     - 115.1 ps
     - 59.7 ps
     - 515.3 ps
   * - run 15
     - global route
     - 162.4 ps
     - 120.1 ps
     - 559.1 ps
   * - run 15
     - routed, after the ECO (extraction)
     - 153.0 ps
     - 110.2 ps
     - 514.2 ps
   * - macro pins as groups of the balancing (not kept)
     - clock tree, placement
     - not reported; the groups' means ended at 635 to 706 ps
     - not reported
     - 668.2 ps, with 2,230 delay buffers
   * - macro pins before the balancing, aimed at the latest group only (not kept)
     - clock tree, placement
     - 88.2 ps
     - 51.4 ps
     - 512.5 ps, macros 31 to 37 ps early on average
   * - macro pins before the balancing, topped up after it (kept)
     - clock tree, placement
     - 88.2 ps
     - 51.4 ps
     - 512.5 ps, macros 5 ps early on average
   * - the same
     - global route
     - 88.0 ps
     - 50.7 ps
     - 527.4 ps
   * - run 15's tree, clock nets split with the copies at the far half's centre (not kept)
     - global route, after the split
     - 276.5 ps
     - 172.5 ps
     - 618.2 ps
   * - kept tree, clock nets split with the copies beside the driver (kept)
     - global route, after the split
     - 84.6 ps
     - 42.6 ps
     - 520.9 ps

The global-route estimate is the first that sees what routing does to the
clock: on run 15's tree it read 162 ps of skew where the clock-tree stage
had read 115 ps and the routed tree 153 ps after the ECO (203 ps before
it). The tree builder's ``-balance_levels`` was not tried: this OpenROAD
reports it obsolete (CTS-0132).

Global routing stopped twice
----------------------------

With the split before the design repair on the global routes, the repair
stopped with ``EST-0104 inconsistent parasitics state`` (commit
``52d5caf``), and again with the copies connected to the supply inside
the split loop and the routes estimated once more (``620b7d2``). The
resizer refuses to start while the estimator holds nets that edits have
invalidated. The split is now the stage's last edit, after the setup
repair (``89b597c``).

Stages
------

Slow-corner figures in the flow's own view at each stage (placement
estimates up to the clock tree, global-route estimates with the fitted
wire RC at global route, extraction after detailed routing). The clock
spread is that of the ``core_clk`` registers round their mean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - core_clk spread
     - Notes
   * - placement (ideal clocks)
     - +4.4 ps
     - not judged
     - ideal
     - the database is run 15's, byte for byte
   * - clock tree, after its repair
     - +0.6 ps
     - +5.0 ps
     - 88.2 ps, port registers within 51.4 ps
     - 2,885 hold buffers; 883 delay buffers; mean 512.5 ps; the macro pins within about 5 ps of the mean on average (run 15: skew 115.1 ps, port registers 59.7 ps)
   * - global route, before repair
     - -48.4 ps
     - -40.5 ps
     - not measured
     - no overflow after the first route (run 15: 52 edges on M5)
   * - global route, after the repairs
     - not printed
     - not printed
     - -45.0 to +44.7 ps
     - 128 buffers in 77 nets for slew, 44 buffers and 367 resized cells for setup
   * - global route, after the clock split
     - +16.5 ps
     - -37.8 ps
     - -35.2 to +37.2 ps
     - 40 driver copies in two passes (29 and 11)
   * - detailed route, extracted (ECO before)
     - +13.5 ps
     - -56.1 ps
     - -54.4 to +39.4 ps
     - 0 router violations after 6 iterations (51 min, 32.7 GB on 8 threads); 96 slew or capacitance misses (run 15: -73.8 to +129.4 ps)
   * - ECO, its own view after repair
     - +63.4 ps
     - -5.8 ps
     - expected -26.6 to +35.4 ps
     - 444 clock delay buffers on 296 leaves, most of them the fill link's slot groups in the north band; 216 slew buffers in 139 nets; 11,526 endpoints under the 20 ps hold margin; 11,089 more cells in all
   * - ECO, routed and extracted
     - +75.3 ps
     - -12.4 ps
     - -30.2 to +34.0 ps
     - 0 router violations; 1 slew or capacitance miss

Against the ECO's own view, its reroute gained 11.9 ps of setup and lost
6.6 ps of hold; in run 15 it lost 49 ps of setup and gained 41 ps of hold.

The routed clock tree
---------------------

``make clock-report`` on the final database with its extraction, at SS
(``CLOCK_REPORT_ODB`` and ``CLOCK_REPORT_SPEF`` naming this run's
``6_final`` files). Arrivals are from the registers' mean.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 15
     - Run 16
   * - core_clk registers (9,363)
     - -34.3 to +110.2 ps
     - -30.2 to +34.0 ps
   * - core_clk port registers (3,387)
     - -34.3 to +110.2 ps
     - -26.4 to +32.0 ps
   * - write-beat buffer 6's gate (256)
     - +19.7 to +110.2 ps
     - -8.6 to +15.8 ps
   * - write-beat buffers 0 to 7, widest gate
     - 90.4 ps (buffer 6)
     - 37.5 ps (buffer 3)
   * - macros of the north row (8)
     - -42.8 to +44.5 ps
     - -42.8 to +34.8 ps
   * - macros of the south row (8)
     - -24.0 to +4.2 ps
     - -4.4 to +17.2 ps
   * - macros of the south band (9)
     - +4.1 to +14.3 ps
     - -35.5 to +16.8 ps
   * - core_clk global skew, registers and macro pins
     - 153.0 ps
     - 77.6 ps
   * - core_clk mean insertion
     - 514.2 ps
     - 501.4 ps
   * - worst clock slew
     - 81.3 ps
     - 66.6 ps
   * - bus_clk registers
     - -11.2 to +18.1 ps
     - -9.4 to +15.8 ps

The macro clock pins are not balanced after routing: the ECO moves only
register leaves, and the wire from each macro's first buffer at its leaf
to the pin is routed long. They set the global skew. The clock picture:

.. image:: clocks.png
   :width: 360
   :alt: Clock nets of run 16

Sign-off
--------

``signoff run --record -j 10`` ran every group on the final layout (25
minutes), with signoff/pending still holding run 15's rows and ``views/``
run 15's views, and ended in SIGNOFF FAIL: ``rebuilt`` differed from the
committed views, and the clocks group's two pending rows (port skew and
clock slew) no longer matched a miss. ``make views-commit`` then
committed run 16's views, signoff/pending was brought to run 16, and
``signoff run --only slack,clocks,electrical,rebuilt`` ran on the same
layout (see below). The own checks passed on the final database: scan
shift through all 8 chains, four-state reset, no 256x256 macro, and the
floorplan check (65,411 standard cells, 17.6% SLVT, utilization 53.9%).

.. code-block:: text

   figures: ... cell_area_um2=9056.5 ... power_mw=117.64 period_ns=1.111 setup_slack_ns=0.075325 hold_slack_ns=-0.011353
   pass port_skew/func/SS/core_clk: 0.032271 ns (at most 0.05555), ... 0 of 9363 port registers over
   pass slew/func/TT: 52.055 ps (at most 60), u_data_path/m_respond$_SDFF_PP0_/CLK; 0 of 10421 pins over
   fail hold/func/FF: -0.011353 ns (at least 0), u_data_path/u_fill_link/g_slot[1].beat[243]$_DFF_P_/QN to u_data_path/u_fill_link/g_slot[1].beat[252]$_DFF_P_/SI; 7 of 34531 endpoints miss
   fail hold/shift/SS: -0.006552 ns (at least 0), core_rst_n to u_core_reset/stage1_n$_DFF_P_/D; 2 of 23957 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_data_path/_08932_/B 0.3378 ns (at most 0.32)
   SIGNOFF FAIL l2_slice (not signed off): 25 passed; failed: clocks, rebuilt; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 15
     - Run 16
   * - Setup, worst SS / TT / FF (func)
     - +16.4 / +148.4 / +214.3 ps
     - +75.3 / +186.3 / +245.6 ps
   * - Hold, worst SS / TT / FF (func)
     - -8.8 / -15.8 / -28.3 ps (2, 8, 40 endpoints)
     - -0.07 / -6.7 / -11.4 ps (1, 1, 7 endpoints)
   * - Hold in shift at SS
     - -8.8 ps
     - -6.6 ps, ``core_rst_n`` into the core reset synchronizer (2)
   * - core_clk port registers from the mean, SS / TT / FF
     - 104 / 83 / 73 ps (94 registers at SS)
     - 32.3 / 24.5 / 24.9 ps (none over 55.5 ps)
   * - Clock-pin slew at TT
     - 70.1 ps, 13 pins
     - 52.1 ps, none over 60 ps
   * - Data slew over 320 ps at SS
     - 44 pins, worst 371 ps
     - 1 pin, 337.8 ps
   * - Power, cell area
     - 117.5 mW, 9,029 um2
     - 117.6 mW, 9,056.5 um2
   * - IR drop VDD / VSS
     - 0.96% / 1.40%
     - 0.89% / 0.95%
   * - Standard cells, SLVT share, utilization
     - 65,415, 17.6%, 53.8%
     - 65,411, 17.6%, 53.9%
   * - Mutants (all / control), coverage
     - 28 of 30 / 20 of 20, 100% / 100%
     - 28 of 30 / 20 of 20, 100% / 100%

Equivalence, gate-level simulation, bench, crossings, routing, DRC (in
the 139 of 693 windows that the deck ran on), LVS, IR drop, power and
the die-area goal (68,574 um2, at most 72,200) pass.

With run 16's views committed and signoff/pending brought to run 16,
``signoff run --only slack,clocks,electrical,rebuilt -j 10`` on the same
layout passed ``rebuilt`` (4 of 4 items) and read ``slack`` and
``electrical`` OPEN, each failing item under its pending row.
``clocks`` passed all 16 items. The run ended in SIGNOFF PARTIAL (2
passed; open: slack, electrical), as any ``--only`` run does.

What is left
------------

Port skew and clock slew now pass at every corner, and setup has 75 ps
at SS. What fails is small: hold by up to 11.4 ps at FF on seven scan
steps inside the fill link's slot groups (the groups that took most of
the ECO's 444 clock delay buffers), 6.6 ps of shift-mode hold on
``core_rst_n`` into the core reset synchronizer, and one pin at 337.8 ps
of slew at SS. The tree is not at the clock targets of its own design:
77.6 ps of global skew (macro pins included; 64.2 ps over the registers)
and 501 ps of mean insertion at SS, against about 40 and 350 ps. The
macro pins are not balanced after routing. The ECO still added 444 delay
buffers and about 10,400 hold buffers, and still routes every net again.

Not run
-------

DRC in the windows that the deck did not draw. The ECO still routes every
net again.

Flow notes
----------

The ECO's placement estimate read the clock delay buffer before the
capturing leaf of the worst hold path about 30 ps early. The ECO's hold
repair left the scan input of ``g_entry[5].locked_q`` at -5.8 ps for 400
iterations (RSZ-0064). The pin at 337.8 ps of slew is a load of
``u_data_path/net14747``, which runs from a BUFx2 through about 200 um of
wire for 67 um of distance; the ECO's view and sign-off read the same
337.8 ps at SS, and the repair inserted nothing on the net.

On the clock tree of commit ``56e0192``, the clock-net split on the global
routes took the ``core_clk`` skew from 88.0 to 84.6 ps and its port
registers from 50.7 to 42.6 ps of the mean, with 42 copies.
