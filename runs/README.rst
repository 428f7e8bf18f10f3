Run records
===========

Each run that decided something has a folder here with a short record and
the layout picture. Setup is at the slow corner (SS, 0.63 V, 100 C, 5% OCV)
and hold at the fast corner, with the specification's uncertainties. Before
the clock tree the clocks are ideal and the parasitics are placement
estimates, and hold is not judged.
Every figure rests on the typical-only SRAM views and is an estimate.
``signoff.csv`` is generated: ``signoff run --record`` (through ``make
signoff SIGNOFF_ARGS=--record``) writes the main figures of a whole run
there, and signoff's record check compares later runs with them. Its
figures come from run 20 (every group, with ``make signoff`` at
``cd8a360`` on run 20's layout). Up to that run they were run 17's, which
run 19, the release run of release 1.0, wrote again unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS / TNS
     - bus_clk WNS
     - Hold
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - `01-placement-depth32 <01-placement-depth32/record.rst>`_
     - ``06890b1``
     - placement repair
     - -6.6 ps / -66.5 ps
     - +55.9 ps
     - not judged
     - 0 (global route estimate)
     - not run
     - 52,959
     - 8,111
   * - `02-placement-depth16 <02-placement-depth16/record.rst>`_
     - ``fd37e8d``
     - placement repair
     - -1.7 ps / -1.7 ps
     - +29.0 ps
     - not judged
     - not run
     - not run
     - 50,289
     - 7,615
   * - `03-first-back-end <03-first-back-end/record.rst>`_
     - ``9c7c7e4``
     - global route (no overflow), stopped in the repair after it
     - -92.8 ps / -6.1 ns after the tree
     - not reported apart (the setup figure covers both clocks)
     - -56.5 ps / -18.0 ns after the tree
     - 0 after 25 extra iterations
     - not run
     - 67,729 after the tree
     - not measured
   * - `04-gate-enable <04-gate-enable/record.rst>`_
     - ``e5810d2``
     - clock tree and its repair
     - -87.7 ps / -5.7 ns after the tree
     - -25.4 ps (own session, placement parasitics)
     - -36.3 ps after the tree
     - not run
     - not run
     - 66,223 after the tree
     - not measured
   * - `06-hold-and-pins <06-hold-and-pins/record.rst>`_
     - ``cbfc46b``
     - global route, stopped after 32 extra iterations
     - -38.7 ps after the tree (flow repair; both clocks)
     - -46.7 ps (own session, platform clock wire estimate)
     - -53.3 ps after the tree, 13,175 hold buffers
     - 23,893 without rip-up (own session)
     - not run
     - 68,333 standard cells with taps after the tree
     - 8,661
   * - `07-first-route <07-first-route/record.rst>`_
     - ``c24b285`` to ``0e38789``
     - detailed route and GDS; the ECO stopped after its first timing
     - +0.1 ps after the tree; +71.9 ps extracted after routing (ECO session); -300 ps at sign-off
     - included in the sign-off figure
     - +5.0 ps after the tree, 3,732 hold buffers; -85.5 ps extracted (ECO session); -232 ps at sign-off
     - 356 after 10 extra iterations, all in the west strip
     - 246 router violations; signoff drc fails 6 rules
     - 67,875 standard cells with taps after the tree
     - 8,548 after the tree
   * - `08-band-pins <08-band-pins/record.rst>`_
     - ``bfb8048`` to ``51743f6``
     - ECO (clock leaves, repair, full reroute), GDS and the whole signoff run
     - +0.04 ps after the tree; -138.7 ps on the global routes; -226.9 ps extracted before the ECO; -394 ps at sign-off (weak repeaters from the ECO)
     - included in the sign-off figure
     - +5.0 ps after the tree, 3,364 hold buffers; -79.0 ps extracted before the ECO; -76 ps (SS) and -51 ps (FF) at sign-off
     - 0 after 10 extra iterations
     - 0 router violations after the ECO's route; signoff routing and drc find corner spacing, M2 minimum area and V1 enclosure
     - 191,528 instances with fill in the final report
     - 8,605 at sign-off
   * - `09-clock-branches <09-clock-branches/record.rst>`_
     - ``80c71e4``, GDS stage ``4083b29``
     - ECO (clock leaves, repair, full reroute), GDS and the whole signoff run
     - -135.3 ps on the global routes, -90.1 ps after design repair; -224.2 ps extracted before the ECO; -36.7 ps in the ECO's view; -182 ps at sign-off
     - included in the sign-off figure
     - -48.0 ps on the global routes; -55.3 ps extracted before the ECO; -68 ps (SS) and -49 ps (FF) at sign-off
     - 1 edge on M6 after 10 extra iterations
     - 0 router violations after the ECO's route; signoff routing, DRC and LVS find nothing
     - 57,594 standard cells without taps and fill (``check_floorplan``)
     - 8,621 at sign-off
   * - `10-kept-guides <10-kept-guides/record.rst>`_
     - ``6c3ac7f``
     - run 09's ECO again, routed along the kept guides; GDS and the whole signoff run
     - -224.2 ps extracted before the ECO; -36.7 ps in the ECO's view; -107 ps at sign-off
     - included in the sign-off figure
     - -55.3 ps extracted before the ECO; -33 ps (SS), -16 ps (FF) and -47 ps (shift, SS) at sign-off
     - as run 09
     - 0 router violations after the ECO's route; signoff routing, DRC and LVS pass
     - 57,594 standard cells without taps and fill (``check_floorplan``)
     - 8,621 at sign-off
   * - `11-clean-rebuild <11-clean-rebuild/record.rst>`_
     - ``ee9b8b6``
     - ``make signoff`` from a clean checkout: synthesis to GDS, the whole signoff run and the own checks
     - as run 10 (the same databases up to detailed routing, the same final DEF): -224.2 ps extracted before the ECO; -36.7 ps in the ECO's view; -107 ps at sign-off
     - included in the sign-off figure
     - as run 10: -33 ps (SS), -16 ps (FF) and -47 ps (shift, SS) at sign-off
     - as run 10
     - as run 10
     - as run 10
     - as run 10
   * - `12-eco-constraints <12-eco-constraints/record.rst>`_
     - ``346d96f``
     - run 10's route stage, ECO with the constraints read after extraction; GDS and the whole signoff run
     - -162.8 ps extracted before the ECO; -36.0 ps in the ECO's view; -143 ps at sign-off (432 endpoints)
     - included in the sign-off figure
     - -55.3 ps extracted before the ECO; -13 ps (SS), -10 ps (TT), -14 ps (FF) at sign-off, the same in shift
     - as run 09
     - 0 router violations after the ECO's route; signoff routing, DRC and LVS pass
     - 58,048 standard cells without taps and fill (``check_floorplan``)
     - 8,654 at sign-off
   * - `13-eco-estimates <13-eco-estimates/record.rst>`_
     - ``64e7c9a``
     - run 10's route stage, ECO with placement estimates on its new nets, up to its own extraction
     - -162.8 ps extracted before the ECO; -8.7 ps in the ECO's view; -70.9 ps extracted after its route
     - included in the core_clk figure
     - -55.3 ps before; -13.7 ps extracted after (slow corner only)
     - as run 09
     - 0 router violations after the ECO's route
     - not counted
     - not read
   * - `14-clock-trunk <14-clock-trunk/record.rst>`_
     - not committed
     - clock-tree stage on run 12's placement, designed trunk trials (not kept)
     - +0.2 ps after the post-tree repair (trial L, placement estimates)
     - included in the core_clk figure
     - +5.0 ps after the post-tree repair, 3,929 hold buffers
     - 0 with the trunk's rule kept (trial K)
     - not run
     - not counted
     - not read
   * - `15-write-beat <15-write-beat/record.rst>`_
     - ``a4a4133`` (RTL), ``ad5f513`` (flow)
     - synthesis to GDS in a fresh build folder; signoff run with --record on every group but rebuilt, then rebuilt
     - +63.4 ps at global route; +69.3 ps extracted before the ECO; +13.8 ps after its route; +16.4 ps at sign-off
     - included in the sign-off figure
     - -97.7 ps extracted before the ECO; -8.8 ps (SS), -15.8 ps (TT), -28.3 ps (FF) at sign-off, the same in shift
     - 52 edges after global routing (50 on M5)
     - 0 router violations after the ECO's route; signoff routing, DRC and LVS pass
     - 65,415 standard cells without taps and fill (``check_floorplan``)
     - 9,029 at sign-off
   * - `16-clock-split <16-clock-split/record.rst>`_
     - ``a4a4133`` (RTL), ``89b597c`` (flow)
     - ``make signoff`` from a clean clone: synthesis to the clock tree at ``52d5caf`` in an empty build folder, global routing onward at ``89b597c`` in the same folder; signoff run with --record on every group
     - +16.5 ps at global route; +13.5 ps extracted before the ECO; +75.3 ps after its route and at sign-off
     - included in the sign-off figure
     - -56.1 ps extracted before the ECO; -0.07 ps (SS), -6.7 ps (TT), -11.4 ps (FF) at sign-off; -6.6 ps at SS in shift
     - 0 after the first global route
     - 0 router violations after the ECO's route; signoff routing, DRC and LVS pass
     - 65,411 standard cells without taps and fill (``check_floorplan``)
     - 9,056.5 at sign-off
   * - `17-eco-rounds <17-eco-rounds/record.rst>`_
     - ``a4a4133`` (RTL), ``7d2fc18`` (flow), ``2c04778`` (views)
     - run 16's stages to the ECO, then ``make`` at the new commits: the repair rounds, finish, views and two whole signoff runs with --record
     - +75.3 ps extracted after the ECO; +75.2 ps after the round and at sign-off
     - included in the sign-off figure
     - -12.4 ps extracted after the ECO; +4.9 ps after the round; +8.2 ps (SS), +5.8 ps (TT), +4.5 ps (FF) at sign-off, the same in shift
     - 0 after the first global route (run 16)
     - 0 router violations after the round's route; signoff routing, DRC and LVS pass
     - 65,470 standard cells without taps and fill (``check_floorplan``)
     - 9,065.5 at sign-off
   * - `18-designed-clock-tree <18-designed-clock-tree/record.rst>`_
     - ``a4a4133`` (RTL), ``77c434d`` (flow)
     - clock tree (trials A to I on run 17's placement), global route (trial F, which equals G), and trial G's detailed route extracted; no ECO
     - +2.2 ps after the clock-tree repair (trial G); +70.0 ps at global route after its repairs (trial F); +28.4 ps extracted after the detailed route (G)
     - included in the setup figure
     - +5.0 ps after the clock-tree repair, 1,878 hold buffers (trial G); -20.3 ps at global route (trial F); -57.1 ps extracted after the detailed route (G)
     - 2 edges after the first global route (one on M5, one on M6)
     - 0 router violations after 6 iterations (G); signoff not run
     - 51,667 standard cells after the clock tree (trial G; run 17's tree: 54,103)
     - not measured
   * - `19-release-1.0 <19-release-1.0/record.rst>`_
     - ``3f7357a`` (release 1.0; RTL ``a4a4133``)
     - ``make signoff`` from a clean clone into an empty build folder, then ``signoff run --release``; both SIGNOFF PASS
     - +75.2 ps at sign-off (SS), +186.3 ps (TT), +245.6 ps (FF)
     - included in the sign-off figure
     - +8.2 ps (SS), +5.8 ps (TT), +4.5 ps (FF) at sign-off, the same in shift
     - 0 after the first global route
     - 0 router violations after the round's route; signoff routing, DRC and LVS pass
     - 65,470 standard cells without taps and fill (``check_floorplan``)
     - 9,065.5 at sign-off
   * - `20-tree-through-signoff <20-tree-through-signoff/record.rst>`_
     - ``541c9c4`` (flow; RTL ``a4a4133``), ``cd8a360`` (views, scan model)
     - ``make signoff`` from a clean clone of ``541c9c4`` into an empty build folder (failed ``rebuilt`` on release 1.0's views and ``scan_shift`` on the missing ICGx4 model), then ``make signoff`` at ``cd8a360`` in the same folder: SIGNOFF PASS and every own check; then ``signoff run --release``: SIGNOFF PASS
     - +79.8 ps at global route; +50.0 ps extracted before the ECO; +68.8 ps after its route and at sign-off (SS), +180.5 ps (TT), +239.6 ps (FF)
     - included in the sign-off figure
     - -14.5 ps at global route; -45.3 ps extracted before the ECO; +5.0 ps after the round; +10.1 ps (SS), +11.7 ps (TT), +5.1 ps (FF) at sign-off, the same in shift
     - 2 edges after the first global route (one horizontal, one vertical)
     - 0 router violations after the round's route; signoff routing, DRC and LVS pass
     - 62,187 standard cells without taps and fill (``check_floorplan``)
     - 8,795.7 at sign-off
   * - `21-delay-cells-at-cause <21-delay-cells-at-cause/record.rst>`_
     - ``7834d9e`` (to the detailed route), ``3ebc52a`` (ECO on)
     - ``make signoff`` from a clean clone into an empty build folder, restarted at the ECO in the same folder after two fixes of the ECO stage: SIGNOFF FAIL on ``electrical`` (10 scan-enable pins at up to 328 ps of slew) and ``rebuilt`` (run 20's views); every own check passed
     - +79.0 ps at global route; +52.8 ps extracted before the ECO; +51.0 ps (SS), +180.2 ps (TT), +236.8 ps (FF) at sign-off
     - included in the sign-off figure
     - -11.2 ps at global route; -49.2 ps before the ECO; +9.6 ps (SS), +9.1 ps (TT), +3.6 ps (FF) at sign-off, the same in shift
     - 0 after the first global route
     - 0 router violations; signoff routing, DRC and LVS pass
     - 51,524 standard cells without taps and fill, 2,628 of them hold buffers
     - 7,998.8 at sign-off
