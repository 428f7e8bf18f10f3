Release 1.0: a clean make signoff of commit 3f7357a
===================================================

This run is the release run of ``l2_slice`` 1.0. A clone of commit
``3f7357a`` with an empty build folder ran ``make signoff
SIGNOFF_ARGS="-j 12 --record"`` on 8 threads, with nothing else heavy on
the machine, and then ``signoff run signoff/l2_slice.toml --release`` on
the same layout (with ``--out`` of its own). The RTL is that of commit
``a4a4133``, the bench that of ``cc4bcf9``, and the flow and views those of
run 17. Every figure rests on the typical-only SRAM views and is an
estimate.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice in release 1.0

The picture is the flow's final routing picture, scaled down.

Result
------

``make signoff`` ended with every step passed:

- ``signoff run -j 12 --record``: SIGNOFF PASS, 29 groups passed, and
  frozen, antenna, levels, faults and record not applicable. It wrote
  ``runs/signoff.csv`` again with the same contents as run 17's, byte for
  byte, so the file is unchanged.
- The own checks: scan shift through all 8 chains on the final netlist,
  the four-state reset check, no 256x256 macro, and the floorplan, scan,
  layer and SLVT check on the final database.

``signoff run signoff/l2_slice.toml --release -j 12`` on the same layout
then ended in SIGNOFF PASS (1,612 s): 30 groups passed, with record now
among them (19 of 19 figures within their bands of ``runs/signoff.csv``),
and frozen, antenna, levels and faults not applicable.

Sign-off figures (``build/signoff/l2_slice/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +75.2 ps
     - +186.3 ps
     - +245.6 ps
   * - hold, func and shift
     - +8.2 ps
     - +5.8 ps
     - +4.5 ps
   * - ``core_clk`` port registers from the mean (limit 55.5 ps)
     - 32.3 ps
     - 24.5 ps
     - 25.0 ps
   * - ``bus_clk`` port registers from the mean (limit 50 ps)
     - 16.1 ps
     - 9.6 ps
     - 6.6 ps
   * - ``core_clk`` mean clock arrival
     - 469.0 ps
     - 350.3 ps
     - 283.2 ps
   * - worst data slew (limit 320 ps)
     - 280.5 ps
     - 267.3 ps
     - 260.9 ps

Clock-pin slew 49.4 ps at TT (limit 60 ps); power 117.6 mW; static IR
drop 0.89% on VDD and 0.95% on VSS; 0 router violations, 0 DRC
violations in the 139 of 693 windows that the deck ran on, LVS, routing
and the rebuilt views passed; 65,470 placed cells, 9,065.5 um2 of cell
area, utilization 53.9%, die 68,574 um2.

Reproduction of run 17
----------------------

Run 17 was made of run 16's stages up to the ECO and ``make`` in a clone
of later commits for the rest. This run built every stage from the RTL in
one folder:

- The databases of synthesis, floorplan, placement, clock tree, global
  route and detailed route, the final routed database (``5_2_route.odb``),
  the final database (``6_final.odb``), the final netlist and the final
  DEF equal run 17's, byte for byte.
- The ECO's database differs, as in the clean run of commit ``4dbf1fe``
  (run 17's record), by the path of the extraction rules that it stores;
  the repair rounds printed run 17's figures (one round: 59 cells, setup
  +75.3 ps and hold +5.0 ps in its own view; the second extraction
  +75.2 ps and +4.9 ps, met), and the last extraction equals run 17's but
  for its date line.
- The GDS differs from run 17's in the date fields of its 253 library and
  structure headers and nowhere else.

Stages, by the times of their logs: synthesis to placement 12 minutes,
clock tree 8, global route 21, detailed route 46 (31.1 GB peak), ECO 68,
repair rounds 30, finish and GDS 10; the flow step took 11,414 s, the
views 451 s, the signoff run 1,258 s and the own checks about 155 s, about
3 hours 45 minutes in all.

Notes that the release run printed, as in the whole run: the
``rtl`` equivalence compared with ``scan_en`` at 0 and rests 243 of 35,430
compare points on 20,000 random cycles rather than a proof; the two
surviving mutants of the full draw (``rtl/l2_arbiter.sv`` line 146 and
``rtl/l2_slice.sv`` line 237) are the two that the specification's
Testbench section shows to change no defined output; the timing of
paths through the SRAM macros rests on their typical-only views; one set
of RC rules serves the slow and the fast corner; and the DRC deck ran on
139 of the die's 693 windows.

What is left
------------

- The clock tree meets sign-off's port skew and clock slew, but not its
  own design targets: 77.5 ps of ``core_clk`` skew over registers and
  macro pins and 501.4 ps of mean insertion at SS after routing (run 17's
  ``make clock-report``, whose layout this run reproduced), against about
  40 and 350 ps. The tree of run 18 (committed after this release) reads
  39.1 ps and 380.8 ps at the clock-tree stage and has not been routed.
- The ECO still adds about 10,400 hold buffers and 444 clock delay
  buffers, and routes every net again along the kept guides.
- Hold slack is small: +4.5 ps at FF, against a 5 ps margin in the
  repair rounds.
- Every flow figure rests on the typical-only SRAM views.
