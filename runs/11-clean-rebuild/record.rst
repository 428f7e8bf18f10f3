Rebuild from a clean checkout
=============================

This run is ``make signoff`` in a fresh clone of commit ``ee9b8b6`` with
an empty build folder: synthesis to GDS on 8 threads, then the whole
``signoff run`` and the own checks, in one command. It rebuilds what runs
08, 09 and 10 built in three pieces. Every figure rests on the
typical-only SRAM views and is an estimate.

.. image:: ../10-kept-guides/routing.png
   :width: 360
   :alt: Routing of the slice in run 10, which this run rebuilt

The picture is run 10's: this run's final DEF is the same, byte for byte
(see below).

Stages
------

.. list-table:: Wall time of each stage
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 1 min 16 s
   * - floorplan, grid and scan
     - 1 min 2 s
   * - placement and its repair
     - 10 min 6 s
   * - clock tree
     - 7 min 51 s
   * - global routing
     - 8 min 1 s
   * - detailed routing
     - 60 min 11 s, 33 GB; 11 min longer than run 09's, mostly a pause (see below)
   * - ECO
     - 109 min 56 s, of which 53 min paused; 57 min running, 35 GB at its peak
   * - finish, report and GDS
     - 6 min 49 s

``make gds`` took 12,323 s in all. The machine could not hold two
detailed routes at once (about 33 and 35 GB of 47 GB), so the run was paused
with ``SIGSTOP`` twice while a trial's or run 12's detailed route ran,
and continued with ``SIGCONT``: once early in its detailed route, and
once at the start of its ECO. A paused process keeps its state, and the
results below show that nothing changed.

Same results as before
----------------------

The databases of synthesis, floorplan, placement, clock tree, global
routing and detailed routing have the same MD5 sums as those of runs 08
to 10 (run 10's route stage was run 09's, and its earlier stages run
08's). The router's violation counts match (23,177, 3,571, 2,584, 95,
19, 19, 0), and the ECO printed run 10's figures:

.. code-block:: text

   eco: before, setup -224.2 ps, hold -55.3 ps, 303 slew or capacitance misses
   eco: clock leaves balanced, 178 delay buffers added and 5 taken off
   Number of violations = 24055, 3659, 2720, 87, 7, 7, 0
   eco: after, setup -106.9 ps, hold -16.4 ps, 77 slew or capacitance misses

The final DEF and netlist are byte for byte those of run 10. The final
ODB and GDS files differ from run 10's in their bytes, though not in
their DEF; the GDS header carries the time it was written.

Sign-off
--------

``signoff run`` (default cores) took 1,891 s, with ``signoff/pending``
as committed at ``ee9b8b6``:

.. code-block:: text

   SIGNOFF OPEN l2_slice (not signed off): 26 passed; open: slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s

Every failing item is run 10's, with run 10's figures (setup -107 ps at
SS, hold -47 ps in shift at SS, ``core_clk`` port skew 81 ps, clock slew
77 ps at TT, 77 slew misses at SS). The record check, which compares the
main figures with ``runs/signoff.csv`` (written by run 10), passed all 19.
The own checks then passed:

.. code-block:: text

   signoff: step views passed in 286 s
   signoff: step scan_shift passed in 169 s
   signoff: step xcheck passed in 13 s
   signoff: step no_256x256 passed in 0 s
   signoff: step layout passed in 11 s
   signoff: 7 passed, 0 open, 0 failed

The whole command took 244 min 53 s of wall time, with the two pauses;
without them, about 3 h.
