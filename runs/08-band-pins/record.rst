Pass-through in the north band, ECO with extraction
===================================================

This run is ``make gds`` on 8 threads with the frozen RTL (commit
``225e399``). Synthesis is run 07's, reused because its inputs did not
change; every later stage was run again. The floorplan comes from commit
``bfb8048`` and the stages from global routing on from commit ``51743f6``
(see below for the global-route script, which changed once during the
run). Every figure rests on the typical-only SRAM views and is an
estimate.

.. image:: cts.png
   :width: 360
   :alt: The slice after the clock tree in run 08

Floorplan and placement
-----------------------

Two changes against run 07, both aimed at the west end of the north row:

- Placement blockages over the edge strips beside both data rows. With
  these alone (a first placement of this run, stopped before the clock
  tree), the pass-through's input buffers and stage 1 moved from the strip
  into the north row's first pair channel: 414 of the 528 input buffers
  stood at x 20 to 40 um within the row's height, as did 462 of stage 1's
  512 data flip-flops (west half, within the row's height, so in its pair
  channels), and the layout picture showed the first pair channel packed
  full while the west end of the north band stayed empty.
- The ``pt_in`` and ``pt_out`` pins moved from the north row's height (M6)
  to the north band's height, even bits on M4 and odd bits on M6. After
  placement, all 512 data flip-flops of each stage and all 528 input
  buffers stood in the north band, stage 1 at its west end and stage 2 at its east
  end.

The macro grid's M7 straps now start 0.8 um from a macro's edge instead of
1.0 um, so that the last strap over the overflow macro stays on its M4
stripes (run 07's 78 M5.W.3 markers at x 120.2 to 120.5 um were the
clipped via stacks under that strap).

Clock tree and repair
---------------------

.. code-block:: text

   cts: core_clk pass 2, 108 groups delayed, means 549.3 to 570.1 ps
   cts: bus_clk pass 2, 29 groups delayed, means 356.2 to 374.3 ps
   cts: 1181 delay buffers put before clock gates and registers
   cts: core_clk registers 9094, mean arrival 558.5 ps, spread 505.0 to 614.4 ps
   [INFO RSZ-0032] Inserted 3364 hold buffers.
   worst slack max 0.04
   worst slack min 5.02

Global routing
--------------

The first route ended with no overflow after its 10 extra iterations (run
07: 356 overflowing edges):

.. code-block:: text

   Layer   Resource   Demand    Usage    Max H / Max V / Total Overflow
   Total   7347723    1898203   25.83%   0 / 0 / 0
   grt: before repair, setup -183.4 ps, hold -102.6 ps

The stage's script then repaired design rules (79 slew misses, 117
buffers) and, in its first version, setup and hold. The setup repair
stopped the stage with ``GRT-0228 Horizontal edge usage exceeds the
maximum allowed ... usage=65535 limit=3300`` in the incremental router that
``repair_timing`` drives, after it had brought setup from -138.7 to about
-51 ps. The script now repairs design rules only and leaves setup and hold
to the ECO stage, and the stage was run again:

.. code-block:: text

   grt: after design repair, setup -138.7 ps, hold -102.6 ps
   tns max -15798.89

The estimate's clock latencies were 271 to 691 ps on ``core_clk`` (the
write-beat buffers of ``g_buffer[3]`` latest) and 195 to 388 ps on
``bus_clk``; three clock pins broke the 320 ps slew limit there.

Detailed routing
----------------

The route stage stops after 6 iterations, since the ECO stage routes the
whole design again. It took 52 minutes (a CI run shared the machine for
part of it) and 32 GB at its peak:

.. code-block:: text

   Number of violations = 23164   (iteration 0)
   Number of violations = 3552
   Number of violations = 2647
   Number of violations = 113
   Number of violations = 6
   Number of violations = 4       (iteration 5)

ECO
---

The ECO stage now reads its extraction back from SPEF for every corner.
Tried first on run 07's routed database, it read -300.4 ps of setup and
-231.5 ps of hold, as signoff had, where the extraction read straight
into the session had given the +71.9 ps and -85.5 ps that run 07's record
quotes. On run 08's routed database:

.. code-block:: text

   eco: before, setup -226.9 ps, hold -79.0 ps, 259 slew or capacitance misses
   eco: core_clk, 9094 registers on 1577 leaves, mean 562.5 ps, from -53.0 to +113.3 ps
   eco: core_clk expected from -24.3 to +114.9 ps of the mean
   eco: bus_clk, 1058 registers on 134 leaves, mean 349.8 ps, from -12.6 to +7.9 ps
   eco: clock leaves balanced, 115 delay buffers added and 4 taken off

With the pass-through in the north band, ``bus_clk``'s registers lie within
13 ps of their mean. On ``core_clk`` the late end did not move: of the 55
leaves more than 45 ps late, 51 belong to the write-beat buffers
(``buffer_clk[0]`` to ``[6]``) and the bypass beat (the other four, one
overflow entry's line, lie at +46 to +48 ps), and the clock script put no
delay buffers above the late ones to take off. Their second-level nets are
long and were routed on M2 and M3: the net of
``clkbuf_2_1_0_u_data_path/buffer_clk[3]`` has 14 sinks over about 60 by
70 um, and of its 275 routed shapes 179 lie on M2 and M3, which have about
twice M5's resistance, so its farthest leaf buffer arrives 183 ps after it.
The platform's clock layer range (M4 to M7) is set in the floorplan stage
and was not in force in the project's global-route script, while the clock
tree was balanced for M5 wires.

The design repair fixed 63 slew misses with 74 buffers; the setup repair
reached +0.1 ps in its own view (new nets without parasitics) and the hold
repair stopped at -51.9 ps on ``g_buffer[3].beat[183]``, whose clock is
the latest, with 250 hold buffers. All signal wires were then taken off
and the design routed again: global routing with no overflow.

The ECO's detailed route (up to 20 iterations) took 45 minutes and 34 GB
at its peak, and ended clean after its 5th iteration:

.. code-block:: text

   Number of violations = 23171   (iteration 0)
   Number of violations = 3708
   Number of violations = 2742
   Number of violations = 107
   Number of violations = 0
   eco: after, setup -394.1 ps, hold -52.2 ps, 271 slew or capacitance misses
   eco: core_clk, 9094 registers, mean 584.2 ps, from -39.5 to +111.4 ps
   eco: bus_clk, 1058 registers, mean 354.1 ps, from -13.2 to +7.3 ps

Setup got worse, from -226.9 to -394.1 ps. The ECO session did not bar
the flow's don't-use cells, so the design repair used HB1xp67 as wire
repeaters (47 of them in the final database) and the hold repair HB4xp67
(654). On the worst path, ``u_data_path/m_move`` to the enable of
``u_fill_link/g_slot[1].u_gate``, two HB1xp67 in series take 450 ps. The
ECO script bars them from commit ``a8360f1`` on; this run's figures come
from commit ``51743f6``, without that line.

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 12 --record"`` found every flow stage up to
date and ran the whole ``signoff run`` on the final layout in 24 minutes,
then the own checks. The verdict was SIGNOFF FAIL, with the pending list
of run 07 still in place; the new list in ``signoff/pending`` covers every
failing item of this run.

.. code-block:: text

   SIGNOFF FAIL l2_slice (not signed off): 22 passed; failed: drc, lvs, clocks;
     open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt,
     levels, faults, record
   fail setup/func/SS: -0.39413 ns, u_data_path/m_move$_SDFF_PP0_/QN to
        u_data_path/u_fill_link/g_slot[1].u_gate/u_icg/ENA; 338 of 33720 endpoints miss
   fail hold/func/SS: -0.075689 ns, req_data[217] to u_data_path/g_buffer[2].beat[217]$_DFF_P_/D
   fail hold/func/FF: -0.051229 ns, req_data[183] to u_data_path/g_buffer[3].beat[183]$_DFF_P_/D
   fail slew/func/TT: 289.61 ps (at most 60), u_data_path/g_buffer[3].beat[185]$_DFF_P_/CLK; 27 of 10152 pins over
   fail port_skew/func/SS/core_clk: 0.10536 ns (at most 0.05555),
        u_data_path/u_fill_link/g_slot[0].beat[236]$_DFF_P_/CLK at 0.6532, mean 0.5478
   fail slew/func/SS: 269 pins over; worst u_overflow_cam/g_entry[4].line_q[18]$_DFF_P_/D 0.5884 ns
   fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 ...
   fail rule/V1.M2.EN.2: 20463 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail rules/Min_Area/M2: 19877 in .../routing/violations.txt

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, power (120.3 mW), ir,
corners, parasitics, sdc, constrained, exceptions and goals. Against run 07,
the pass-through's port skew on ``bus_clk`` now passes and the 32 LVS
shorts are gone. The DRC deck ran on 139 of the die's 693 windows, and
among them neither the west strip's rules nor M5.W.3 failed; that is no
proof for the windows it skipped. The router's checker, which covers the
whole die, now finds corner spacing between the M4 pins at the west edge
and the VSS rails (``VSS and pt_in[242] at 2.928 296.970 um``) among its
1,800 M4 markers. The ``record`` check wrote its 17 figures
to ``runs/signoff.csv``. With the new pending list, ``signoff run --only
slack,electrical,clocks,routing,drc,lvs`` on the same layout reads each of
those six groups as OPEN, and names no row under which nothing fails.

The own checks of ``make signoff``: hand-off views (210 s), scan shift
through all 8 chains of ``6_final.v`` (138 s), the four-state reset check
and ``check_no_256x256`` passed. ``check_floorplan`` failed at once
because the step named the database by a path relative to the project,
which the flow's check resolves from ``$FLOW_HOME``; with the absolute
path it passed: utilization 53.2%, 11,272 of 57,275 standard cells SLVT
(19.7%), pins and macro orientations as planned, 8 chains of 1,299 or
1,300 flip-flops on ``core_clk`` and 1,058 on ``bus_clk``.

To tell where the new routing markers come from, signoff's routing check
also ran on the route stage's database (before the ECO): it found 4
markers (one M3 short, spacing and end-of-line against VSS), the same 4
that the detailed router had left. The corner-spacing and M2
minimum-area markers therefore come from the ECO's session, whose
detailed route reported none; which of its steps differs from the route
stage (it runs ``pin_access`` and global routing in the same session) is
not traced yet.

Correction
----------

Two causes given above were wrong, as run 09 found. The clock layer range
(M4 to M7) is stored in the database at the floorplan stage and was in
force in every later stage. The global router keeps a clock net on those
layers only when the net drives no register; the second-level net of
``clkbuf_2_1_0_u_data_path/buffer_clk[3]`` also drove one register
(``g_buffer[3].beat[185]``), so it was routed as a leaf, largely on M2 and
M3. Run 08's ECO then made the late end worse: where a leaf net was such a
second-level net, its delay buffers went before the second-level driver
and delayed every leaf below it (``clknet_2_2_0_u_data_path/buffer_clk[5]``
got three). The markers that signoff's routing check found on the ECO's
database come from writing it after ``extract_parasitics``, which drops
the router's patches: the check on the ECO's own database found 19,754 M2
minimum-area markers and noted that no wire had a patch.

Next
----

- Give global routing, in the route stage and the ECO, the clock layer
  range of M4 to M7, and judge the clock leaves at global route.
- Run the ECO again with the don't-use cells barred, and find why its
  detailed route leaves markers that the route stage's does not.
- Trace the 12 M2 shapes missing from the GDS.

Flow notes
----------

The tree builder left single registers on a few second-level clock nets
of 120 to 230 um. Those nets were routed as leaves on M2 and M3, and the
leaves below them arrived up to 110 ps late.
