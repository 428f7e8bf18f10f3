Repair rounds on the extracted ECO result
=========================================

This run adds a stage after the ECO: rounds that time every net from the
extraction of the routed database, repair what still fails, and route
only the nets that they changed (flow/eco_rounds.tcl, flow/eco_extract.tcl,
commit ``COMMIT_FLOW``). Its stages up to the ECO are run 16's: the run's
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
