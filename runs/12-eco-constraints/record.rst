ECO with the constraints read on the routed clock
=================================================

This run is ``make gds`` on 8 threads from run 10's route stage (the same
detailed route, bit for bit, as run 11 rebuilt it) with the ECO of commit
``346d96f``. That ECO reads the SDC after its extraction and again after
its clock edits, and takes the hold exception off the reset pins so that
their hold is repaired as shift mode times it. Finish and GDS are those
of ``4083b29``. Every figure rests on the typical-only SRAM views and is
an estimate.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice after the ECO in run 12

The picture is the flow's final routing picture, scaled down.

Causes found in run 10
----------------------

- The SDC picks the register that port delays count from (the one
  nearest the mean clock arrival) when it is read. The ECO read it before
  its extraction, on clock nets without wires. Read that way on run 10's
  final database, it picked an overflow-CAM register that arrives at
  631.1 ps at the slow corner with the extracted wires, 79.5 ps after the
  mean of 551.6 ps; ``fill_credit`` then met setup by 31.9 ps where
  sign-off, counting from a write-beat register, read -12 ps. The ECO's
  starting setup on the same database moved from -224.2 to -162.8 ps once
  the SDC was read after the extraction.
- ``fill_credit`` is driven from the core reset synchronizer's second
  stage through four hold buffers (127 ps at the slow corner), a NOR gate
  in the fill link and four buffers; the ECO's leaf balancing had put two
  delay buffers before that synchronizer's clock leaf.
- In func both reset pins are asynchronous and their hold is dropped; in
  shift they are inputs at the tester strobe. The flow repaired hold with
  the func constraints only, so nothing repaired the shift hold into the
  core reset synchronizer after the ECO delayed its clock.

Keeping the unchanged nets' wires (tried, not kept)
---------------------------------------------------

On run 10's inputs, with the ECO's edits of run 10, only the wires of the
7,469 nets that the edits changed were taken off (4,297 with wires, 3,180
new) and the router was left to keep the rest. Its first iteration, which
leaves such wires in place, took 21 minutes and 38 GB and ended with
2,561,662 violations; the router then reported pins that no route reached
on changed nets and stopped with a segmentation fault after
``checkConnectivity break, net pt_in[93]``. The ECO still takes every
signal wire off and routes along the kept guides.

ECO
---

The ECO's own view before routing was first read in a session of 4
threads that stops before the route (setup -36.0 ps, hold +5.0 ps,
``fill_credit`` +11.7 ps, the core reset synchronizer's hold +23.7 ps).
The run itself, on 8 threads, made the same edits:

.. code-block:: text

   eco: before, setup -162.8 ps, hold -55.3 ps, 303 slew or capacitance misses
   eco: clock leaves balanced, 178 delay buffers added and 5 taken off
   [INFO RSZ-0038] Inserted 78 buffers in 69 nets.
   [INFO RSZ-0049] Cloned 14 instances.
   [INFO RSZ-0032] Inserted 1342 hold buffers.
   eco: wires of 56647 nets taken off, guides kept
   Number of violations = 24389, 3621, 2747, 50, 9, 8, 8, 0
   eco: after, setup -142.4 ps, hold -14.9 ps, 56 slew or capacitance misses
   eco: core_clk, 9094 registers, mean 586.8 ps, from -25.7 to +85.8 ps
   eco: bus_clk, 1058 registers, mean 351.5 ps, from -12.6 to +9.1 ps

The ECO took 53 minutes and 34 GB, most of it the route (42 minutes). It
added 1,342 hold buffers where run 10's added 885: with the port delays
counted from a register near the mean, the late write-beat groups need
more delay on ``req_data``.

Sign-off
--------

A first ``signoff run --only slack,clocks,electrical -j 2`` gave the
figures for ``signoff/pending`` and said that nothing failed any more
under the ``output_setup`` row; the row was taken out. ``make signoff
SIGNOFF_ARGS="-j 6 --record"`` then found every stage up to date and ran
the whole command in 2,217 s (the clean rebuild of run 11 shared the
machine) and the own checks:

.. code-block:: text

   SIGNOFF OPEN l2_slice (not signed off): 25 passed; open: slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.14281 ns, req_data[168] to u_data_path/g_buffer[0].beat[168]$_DFF_P_/D;
        432 of 33720 endpoints miss
   fail hold/func/SS: -0.012912 ns, fill_data[23] to
        u_data_path/u_fill_link/g_input[0].bank[23]$_DFF_P_/D; 7 of 33718 endpoints miss
   fail hold/func/FF: -0.013592 ns, u_data_path/u_fill_link/g_slot[6].beat[229]$_DFF_P_/QN
        to u_data_path/bypass_beat[229]$_DFF_P_/D; 36 of 33718 endpoints miss
   fail port_skew/func/SS/core_clk: 0.081152 ns (at most 0.05555); 84 of 9094 port registers over
   fail slew/func/TT: 76.125 ps (at most 60), u_overflow_cam/g_entry[7].line_q[13]$_DFF_P_/CLK
   fail slew/func/SS: 56 pins over; worst clone25664/A 0.3779 ns (at most 0.32)
   signoff: 7 passed, 0 open, 0 failed

.. list-table:: Sign-off against run 10 (and run 11, which equals it)
   :header-rows: 1

   * - Item
     - Run 10
     - Run 12
   * - Setup at SS
     - -107 ps, 207 endpoints
     - -143 ps, 432 endpoints
   * - ``fill_credit`` output
     - -12 ps
     - passes
   * - Hold, func
     - -33 ps (SS), -18 ps (TT), -16 ps (FF)
     - -13 ps (SS), -10 ps (TT), -14 ps (FF)
   * - Hold, shift at SS
     - -47 ps (``core_rst_n``)
     - -13 ps (``fill_data``); the reset pins pass
   * - ``core_clk`` port skew at SS
     - 81 ps, 86 registers
     - 81 ps, 84 registers
   * - Clock slew at TT
     - 77 ps, 35 pins
     - 76 ps, 35 pins
   * - Data slew over 320 ps at SS
     - 77 pins
     - 56 pins
   * - Power, cell area
     - 120.44 mW, 8,621 um2
     - 120.50 mW, 8,654 um2

Routing, DRC (0 violations in the 139 of 693 windows that the deck ran
on), LVS and IR drop (0.89% on VDD, 1.19% on VSS) pass; the own checks
report 58,048 standard cells, 19.9% of them SLVT, and utilization 53.2%.
The record check wrote its 17 figures to ``runs/signoff.csv``.

The hold misses shrank and the reset pins and ``fill_credit`` pass, but
setup lost 36 ps. Of the 432 failing endpoints, 233 start at
``u_lock_manager/d_mshr`` and end at the data and overflow macros, and
85 start at ``req_data``. The worst, ``req_data[168]``, feeds all eight
write-beat groups through one trunk, and the ECO put nine hold buffers
on that trunk (about 440 ps at SS) for the groups whose clocks arrive
late; the groups whose clocks arrive early then miss setup. Hold on one
side and setup on the other are the two ends of the write-beat groups'
clock spread, which is also the port skew miss.

Next
----

- Bring the write-beat groups' leaves together at the clock tree stage;
  that spread now limits setup, hold and port skew at once.
- Time the ECO's new nets with wires. The ECO's repair warns ``EST-0027
  no estimated parasitics. Using wire load models``: its new buffers and
  split nets are timed without wires, which is part of the gap between
  its own view (-36.0 ps) and the routed result (-142.4 ps in the ECO
  session). Estimating placement parasitics before reading the SPEF, tried
  in a session that stops before the route, on run 10's inputs, made ``repair_design`` stop
  with ``EST-0104 inconsistent parasitics state``. A second ECO pass on
  the routed database, which times every net extracted, is the other
  way.
- The nine ``HB4xp67`` cells of the placement stage are hold buffers in
  ``u_lock_manager`` from the flow's post-placement ``repair_timing``,
  whose session does not set the don't-use list; fixing it changes the
  placement, so the whole back end would run again.

Flow notes
----------

The layer RC in flow/wire_rc.tcl was fitted by
``scripts/correlate_parasitics.tcl`` to this run's extracted routes,
leaving out the nets of the 50 worst paths. The platform's table rates M6
at 11.9 ohm/um where the extraction gives 16.8, and M7 at 0.147 fF/um
against 0.192, so global-route estimates were about 87 ps too kind on
those paths. With the fitted values the global-route estimate was 71 ps
too kind (spread 11 ps), and placement's estimate 156 ps.

On this run's global-route database, routing the 10% most critical nets
first and weighing layer resistance took setup at the global-route
estimate from -90.1 to -26.1 ps. M2 and M3 then carried 25% of the worst
paths' wire instead of 30%, and the routing took 11 minutes instead of 7.
