Write beat registered in L, setup repaired on the global routes
===============================================================

This run is ``make place`` (4 threads), ``make route`` and ``make gds``
(8 threads) in a fresh build folder, from synthesis of the RTL of commit ``a4a4133`` (the write beat
selected in L) with the flow of commit ``ad5f513``: the don't-use list in
the placement repair, the fitted wire RC, the global route that routes the
critical nets first and repairs setup with 80 ps of margin, and the ECO
that times its new nets from placement and repairs to 60 ps of setup and
20 ps of hold. The clock tree is run 12's. Every figure rests on the
typical-only SRAM views and is an estimate.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice in run 15

The picture is the flow's final routing picture, scaled down.

Why the RTL changed after the freeze
------------------------------------

Run 12's sign-off timing at SS (func) had 266 macro data inputs
(``wd_in``) missing setup. By start point, the worst were:

.. code-block:: text

   d_beat   -125.7 ps   228 endpoints
   d_mshr   -119.4 ps   1,655 endpoints
   d_slot    -39.0 ps   101 endpoints
   d_kind     -6.1 ps   320 endpoints

Each path ran in the D cycle from a D register in the south band through
the fill link's 8-to-1 line-buffer select in the north band, the 2-to-1
with the write-beat buffer's 8-to-1, and out to the ``wd_in`` pins of all
17 macros in both rows. The selects are now decoded in C and registered
at the start of L, the beat is read in L and registered at its end in
``d_wdata``, beside the macros. The change was reviewed against the
specification before the RTL was written (design review WB-1 to WB-5).
The bench's misses run gained the write-beat cases; with the new RTL all
twelve runs pass, and signoff's bench, coverage and mutant checks passed
with the write-beat cases as a run of their own.

Stages
------

Slow-corner figures in the flow's own view at each stage (placement
estimates up to the clock tree, global-route estimates with the fitted
wire RC at global route, extraction after detailed routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Notes
   * - placement (ideal clocks)
     - +4.4 ps
     - not judged
     - 60,247 instances; no HB cells from the placement repair
   * - clock tree, after its repair
     - +0.3 ps
     - +5.0 ps
     - 2,939 hold buffers; core_clk mean 515.3 ps, skew 115.1 ps, port registers within 59.7 ps
   * - global route, before repair
     - -113.2 ps
     - -87.6 ps
     - 52 overflowing edges (50 on M5)
   * - global route, after design and setup repair
     - +63.4 ps
     - -88.3 ps
     - 357 cells resized, 45 buffers
   * - detailed route, extracted (ECO before)
     - +69.3 ps
     - -97.7 ps
     - 0 router violations after 6 iterations (62 min, 32 GB); 130 slew or capacitance misses
   * - ECO, its own view after repair
     - +62.8 ps
     - -68.4 ps
     - 408 clock delay buffers, 34 design repair buffers, about 10,700 hold buffers
   * - ECO, routed and extracted
     - +13.8 ps
     - -27.8 ps
     - 0 router violations (61 min, 35 GB); 44 slew or capacitance misses

The ECO
-------

.. code-block:: text

   eco: before, setup 69.3 ps, hold -97.7 ps, 130 slew or capacitance misses
   eco: core_clk, 9363 registers on 1601 leaves, mean 515.1 ps, from -73.8 to +129.4 ps
   eco: clock leaves balanced, 408 delay buffers added and 10 taken off
   [INFO RSZ-0046] Found 10929 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: repaired, setup 62.8 ps, hold -68.4 ps, 30 slew or capacitance misses
   eco: 11153 more cells, 12 resized or removed, 54250 kept in place
   eco: after, setup 13.8 ps, hold -27.8 ps, 44 slew or capacitance misses
   eco: core_clk, 9363 registers, mean 514.2 ps, from -34.3 to +110.2 ps

The routed clock tree spread the registers from -73.8 to +129.4 ps round
the mean, against -55.4 to +59.7 ps in the clock-tree stage's estimate,
and the ECO's leaf balancing put 408 delay buffers in. With 20 ps of hold
margin, 10,929 endpoints needed repair; the resizer's own count printed
38 hold buffers, but the database grew by 11,153 cells, of which 408 are
the clock delay buffers and 34 the design repair's, so about 10,700 are
hold buffers, mostly on scan steps and write-beat inputs in the data
path. The worst hold miss that the repair left (-68.4 ps) is a scan step
into ``g_buffer[1].beat[123]``, between write-beat groups at opposite
ends of the spread. The route took 49 ps of setup and gave back 41 ps of
hold against the ECO's own view.

Sign-off
--------

``signoff run --record`` ran every group but ``rebuilt`` on the final
layout (29 minutes, 6 jobs), with signoff/pending still holding run 12's
rows; ``make views`` and ``make views-commit`` then committed run 15's
views, and ``signoff run --only rebuilt`` passed its 4 items. Setup
passes in both modes at every corner:

.. code-block:: text

   figures: ... power_mw=117.49 period_ns=1.111 setup_slack_ns=0.016356
   fail pending/setup/*: nothing fails under the pending row l2_slice:slack:setup/*: remove the row
   fail hold/func/SS: -0.008842 ns (at least 0), u_data_path/u_evict_link/evict_data[86]$_DFF_P_/QN to u_data_path/u_evict_link/g_buffer[0].beat[245]$_DFF_P_/SI; 2 of 34531 endpoints miss
   fail hold/func/FF: -0.028253 ns (at least 0), u_data_path/g_buffer[6].beat[176]$_DFF_P_/QN to u_data_path/g_buffer[6].beat[159]$_DFF_P_/SI; 40 of 34531 endpoints miss
   fail port_skew/func/SS/core_clk: 0.10407 ns (at most 0.05555), u_data_path/g_buffer[6].beat[159]$_DFF_P_/CLK at 0.5859, mean 0.4818; 94 of 9363 port registers over
   fail slew/func/TT: 70.135 ps (at most 60), u_data_path/u_evict_link/g_entry[0].line[27]$_DFF_P_/CLK; 13 of 10421 pins over
   fail slew/func/SS: 44 pins over; worst u_data_path/_11789_/B2 0.3709 ns (at most 0.32)
   SIGNOFF FAIL l2_slice (not signed off): 25 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, levels, faults, record; not run: rebuilt

The run failed only because the setup row of signoff/pending no longer
matched a miss; the hold rows' figures were run 12's. signoff/pending now
holds run 15's hold, port skew, clock slew and data slew rows, and
``signoff run --only slack,clocks,electrical`` with it reads all three
groups OPEN.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 12
     - Run 15
   * - Setup, worst (SS)
     - -143 ps, 432 endpoints
     - +16.4 ps
   * - Hold, worst SS / TT / FF
     - -13 / -10 / -14 ps
     - -8.8 / -15.8 / -28.3 ps
   * - core_clk port registers from the mean (SS)
     - 81 ps, 84 registers
     - 104 ps, 94 registers
   * - Clock slew at TT
     - 76 ps, 35 pins
     - 70.1 ps, 13 pins
   * - Data slew over 320 ps at SS
     - 56 pins
     - 44 pins
   * - Power, cell area
     - 120.5 mW, 8,654 um2
     - 117.5 mW, 9,029 um2
   * - IR drop VDD / VSS
     - 0.89% / 1.19%
     - 0.96% / 1.40%
   * - Standard cells, SLVT share, utilization
     - 58,048, 19.9%, 53.2%
     - 65,415, 17.6%, 53.8%
   * - Mutants (all / control)
     - 28 of 30 / 19 of 20
     - 28 of 30 / 20 of 20

Equivalence, gate-level simulation, bench, coverage, crossings, routing,
DRC (in the 139 of 693 windows that the deck ran on), LVS, IR drop, power
and the die-area goal (68,574 um2, at most 72,200) pass. The own checks
pass on the final database: scan shift through all 8 chains, four-state
reset, no 256x256 macro, and the floorplan check (65,415 standard cells,
17.6% SLVT, utilization 53.8%). The scan check's planned core chain length
went from the architecture's 1,262 to the specification's 1,338, since the
write-beat register added 269 flip-flops; at 1,262 its 5% band failed on
chains of 1,337 and 1,338 flip-flops, which shift correctly.

What is left
------------

The routed ``core_clk`` tree is the common cause of what fails. Its
registers spread from -34 to +110 ps round the mean after the ECO, the
write-beat buffer ``g_buffer[6]`` at the late end, so port skew fails and
the scan steps between early and late groups miss hold by up to 28 ps at
FF even after about 10,700 hold buffers. The slew misses sit on the way
mux's select nets (one INVx5 for 24 loads across the central channel).
Global routing left 52 overflowing edges on M5 once the critical nets were
routed first; detailed routing cleared them.

Not run
-------

``make signoff`` from a clean checkout (the stages ran one by one from an
empty build folder, and placement on 4 threads where ``make signoff`` uses
8, so a clean rebuild may differ); DRC in the windows that the deck did
not draw.

Flow notes
----------

After routing, the registers of write-beat buffer 6's gate spread over
90 ps where the clock-tree stage had seen 26 ps. Leaf buffer inputs on
write-beat buffer 1's net reached 342 ps of slew.
