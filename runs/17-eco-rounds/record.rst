Repair rounds on the extracted ECO result
=========================================

This run adds a stage after the ECO: rounds that time every net from the
extraction of the routed database, repair what still fails, and route
only the nets that they changed (flow/eco_rounds.tcl, flow/eco_extract.tcl,
commits ``a7e3099`` to ``7d2fc18``). Its stages up to the ECO are run 16's: the run's
build folder is a copy of run 16's, whose ECO result became the new
stage's input, and ``make`` in a clone of the new commit redid the rounds
and every later stage. The ECO's script changed after run 16 only by
moving its procedures into flow/eco_common.tcl and by the name of its
output database. The flow ran on 8 threads. Every figure rests on the
typical-only SRAM views and is an estimate.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice in run 17

The picture is the flow's final routing picture, scaled down.

What changed and why
--------------------

Run 16 missed hold by up to 11.4 ps at FF on scan steps between two
leaves of one fill-link slot tree, and by 6.6 ps in shift on
``core_rst_n``; one pin had 337.8 ps of slew. The ECO had met hold to
-5.8 ps in its own view, with 20 ps of margin, and the extraction of its
routed result read -12.4 ps. Its view times every net that it adds or
changes from a placement estimate, and the worst path's capturing leaf
sits behind one of the ECO's clock delay buffers, whose input net
(``clkbuf_3_3_0`` of ``slot_clk[1]`` to ``eco_clock_delay_133``) took
47 ps at FF after routing. The slew pin's net, from a BUFx2 to an OAI21
67 um away, routes about 200 um round the central channel; design repair
sizes a net from its Steiner estimate and inserted nothing on it.

A round reads the extraction for every net, repairs slew with 20% to
spare and hold to 5 ps of margin (setup kept 20 ps clear), sizes up the
buffer before any pin that design repair leaves over its slew limit, puts
a delay buffer before any endpoint that the hold repair leaves, legalizes
only the new and resized cells, and takes the wires off only the nets of
those cells. The incremental global route gives them guides and the
detailed router routes them among the kept wires. Make runs up to two
rounds and extracts the result of the last.

Two tries were stopped by hand
------------------------------

- Changed nets taken from the placed cells only: the macros are fixed, so
  their 4,600 or so pin nets counted as changed, and the round named 4,773
  nets for 59 new cells. Stopped before the router's first iteration ended.
- Extraction and routing in one session: with 104 changed nets, the
  router's first iteration counted 2,122,198 violations at 50% and
  2,964,839 at 80%, at 40 GB, as run 10's ECO had with the unchanged nets'
  wires kept. The extractor drops the router's patches from the database
  in memory (run 08's record), so the router met its own wires without
  them. Stopped by hand. The extraction now runs in a session of its own,
  and the repair session never extracts.

Stages
------

Slow- and fast-corner figures in the flow's own view (the ECO's sessions
load SS and FF; hold is the worse of the two).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Slew or capacitance misses
     - Notes
   * - ECO result, extracted (round 1)
     - +75.3 ps
     - -12.4 ps
     - 1
     - run 16's final routing without fill
   * - round 1, repaired
     - +75.3 ps
     - +5.0 ps
     - 0
     - 33 slew buffers in 23 nets (with the 20% margin), 26 hold buffers for 25 endpoints, ``place14748`` from BUFx2 to BUFx6f; 59 more cells, 1 resized
   * - round 1, routed
     - 
     - 
     - 
     - 106 changed nets; the router's first iteration left 957 violations, its fifth 0; 23 min 53 s, 34.8 GB peak on 8 threads
   * - round 2, extracted
     - +75.2 ps
     - +4.9 ps
     - 0
     - met, so no second repair; core_clk registers -30.1 to +33.9 ps round a mean of 501.4 ps

The route of the 106 nets moved setup by 0.1 ps and hold by 0.1 ps
against the round's own view. The whole stage took 35 minutes, most of
it the router's two sweeps over the die.

The clock tree
--------------

``make clock-report`` on the final database with its extraction, at SS.
The rounds add no clock buffer, so the tree is run 16's with the
round's wires.

.. code-block:: text

   core_clk registers                9363  -30.1   +0.0  +33.9  spread 64.1  slew 63.5
   core_clk port registers           3387  -26.2   +1.7  +32.1  spread 58.3  slew 52.1
   core_clk macros of the north row     8  -42.7   -8.6  +34.8  spread 77.5  slew 64.4
   core_clk macros of the south band    9  -35.5   -6.8  +16.9  spread 52.4  slew 64.7
   core_clk macros of the south row     8   -4.3   +7.5  +17.3  spread 21.6  slew 65.6
   clock_report: core_clk at slow, mean insertion 501.4 ps, global skew 77.5 ps (458.7 to 536.3), port registers within 32.1 ps of the mean, worst slew 65.6 ps
   clock_report: bus_clk at slow, mean insertion 309.1 ps, global skew 25.1 ps (299.7 to 324.8), port registers within 12.1 ps of the mean, worst slew 23.7 ps

(Rows shortened: group, count, earliest, mean and latest arrival from the
registers' mean, spread and worst slew, in ps.)

One gated tree read leaf by leaf
--------------------------------

A session outside the flow read the tree under the clock gate of fill-link
slot 1 on the final database with its extraction, at SS. The gate drives
267 registers spread over about 100 by 120 um of the north band and the
channels beside it, through 59 leaf buffers (BUFx8, 2 to 7 registers
each) and 31 dummy loads that the tree builder added; the ECO put 77 of
its 444 delay buffers (BUFx2, one or two before a leaf) in this tree
alone. The leaves' registers still arrive from 477.1 to 517.1 ps, round
a core_clk mean of 501.4 ps. Before the ECO, 44 of its leaves read 20 to
36 ps early (the ECO's log of run 16), while at the clock-tree stage, on placement estimates,
the slot trees' means lay within 6 ps of the registers' mean (run 16's
clock report). The gated trees are therefore balanced to the placement
estimate and put right leaf by leaf after routing; balancing the gates
on the global-route estimate, which reproduces the routed clock, would
move that delay to one place before each gate. Not tried.

Sign-off
--------

The first whole ``signoff run -j 12 --record`` on the final layout,
inside ``make signoff`` at commit ``44d2f8d``, passed 28 groups and
failed ``rebuilt`` alone: the slow model that ``make signoff`` had just
built listed ``scan_en``'s ``bus_clk`` arcs before its ``core_clk`` arcs,
and the committed one, built by ``make views`` from the same layout half
an hour before, the other way round; the typical and fast models were
equal. ``write_timing_model`` writes the timing groups of a pin that two
clocks time in either order. The views now put each pin's timing groups
in a fixed order (scripts/liberty_arc_order.py, commit ``09461ba``); run
on both slow models, it made them equal, and on a file with no timing
group it fails. The views were built and committed again, and the
second whole run, ``make signoff SIGNOFF_ARGS="-j 12 --record"`` at
commit ``2c04778`` (20 minutes for the signoff run), ended in SIGNOFF
PASS, with the views that it had built equal to the committed ones byte
for byte. ``make views-case`` then saw the views check fail on all five
damaged copies of run 17's views. The own checks passed on the final
database both times: scan shift through all 8 chains, four-state reset,
no 256x256 macro, and the floorplan check (65,470 standard cells, 17.6%
SLVT, utilization 53.9%).

.. code-block:: text

   figures: ... cell_area_um2=9065.5 wire_length_um=1.0271e+06 power_mw=117.64 period_ns=1.111 setup_slack_ns=0.075237 hold_slack_ns=0.004542
   pass setup/func/SS: 0.075237 ns (at least 0), u_lock_manager/d_kind[2]$_SDFF_PP0_/QN to u_data_path/u_fill_link/g_slot[2].u_gate/u_icg/ENA
   pass hold/func/FF: 0.004542 ns (at least 0), pt_in[417] to u_passthrough/g_bank[13].stage1[1]$_DFF_P_/D
   pass hold/shift/SS: 0.008215 ns (at least 0), u_data_path/g_buffer[0].beat[236]$_DFF_P_/QN to u_data_path/g_buffer[4].beat[245]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk: 0.032253 ns (at most 0.05555), ... 0 of 9363 port registers over
   pass slew/func/TT: 49.395 ps (at most 60), u_data_path/m_respond$_SDFF_PP0_/CLK; 0 of 10421 pins over
   pass slew/func/SS: 0 pins over; worst place19493/A 0.2805 ns (at most 0.32)
   PASS  rebuilt      4 of 4 items passed, 2 s
   SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 16
     - Run 17
   * - Setup, worst SS / TT / FF (func)
     - +75.3 / +186.3 / +245.6 ps
     - +75.2 / +186.3 / +245.6 ps
   * - Hold, worst SS / TT / FF (func)
     - -0.07 / -6.7 / -11.4 ps (1, 1, 7 endpoints)
     - +8.2 / +5.8 / +4.5 ps
   * - Hold in shift, worst SS / TT / FF
     - -6.6 ps at SS, ``core_rst_n`` into the core reset synchronizer (2)
     - +8.2 / +5.8 / +4.5 ps
   * - core_clk port registers from the mean, SS / TT / FF
     - 32.3 / 24.5 / 24.9 ps
     - 32.3 / 24.5 / 25.0 ps (none over 55.5 ps)
   * - Clock-pin slew at TT
     - 52.1 ps
     - 49.4 ps, none over 60 ps
   * - Data slew at SS
     - 1 pin over 320 ps, 337.8 ps
     - none over; worst 280.5 ps
   * - Power, cell area
     - 117.6 mW, 9,056.5 um2
     - 117.6 mW, 9,065.5 um2
   * - IR drop VDD / VSS
     - 0.89% / 0.95%
     - 0.89% / 0.95%
   * - Standard cells, SLVT share, utilization
     - 65,411, 17.6%, 53.9%
     - 65,470, 17.6%, 53.9%
   * - Mutants (all / control), coverage
     - 28 of 30 / 20 of 20, 100% / 100%
     - 28 of 30 / 20 of 20, 100% / 100%

What is left
------------

The layout meets every sign-off limit and is signed off. Not done: the clock tree's own
design targets (77.5 ps of global skew over registers and macro pins at
SS against about 40 ps, 501 ps of mean insertion against about 350 ps;
the ECO still puts 444 delay buffers on the leaves), the ECO's full
reroute and its 10,400 or so hold buffers, and a ``make signoff`` of one
commit from an empty build folder, which release 1.0 needs.

A clean run of the same flow, stopped
-------------------------------------

A first ``make signoff`` of commit ``44d2f8d`` from a clean clone into an
empty build folder, started while this run's signoff run was going, was
killed by the kernel (signal 9) 16 minutes into detailed routing, at
28.7 GB: a detailed route and ``signoff run -j 12`` do not fit side by
side. A second, of commit ``4dbf1fe`` with nothing heavy beside it,
wrote synthesis, floorplan, placement, clock-tree, global-route and
detailed-route databases equal byte for byte to run 16's (which this run
reuses). Its ECO printed the same figures as run 16's (444 clock delay
buffers, setup +63.4 ps and hold -5.8 ps after repair, 11,089 more cells,
46,147 nets rerouted) and the same router violation counts, and the
extraction of its result equals run 16's line for line but the date; its
database differs from run 16's only in the path of the extraction rules
that it holds (``/work/rel17`` against ``/work/rel``). It was stopped by
hand as the repair rounds began, so it is not a release run.
