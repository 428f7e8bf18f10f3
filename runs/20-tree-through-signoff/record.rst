The designed clock tree through the ECO and sign-off
====================================================

This run takes the clock tree of run 18 (trial G) through the whole flow
and sign-off. Two causes found on trial G's detailed route were fixed
first (commit ``541c9c4``); a clone of that commit with an empty build
folder then ran ``make signoff SIGNOFF_ARGS="-j 12 --record"`` on 8
threads (flow 10,612 s). Every figure rests on the typical-only SRAM
views and is an estimate.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice in run 20

.. image:: clocks.png
   :width: 360
   :alt: Clock nets of the slice in run 20

The pictures are the flow's final routing and clock pictures, scaled
down.

Cause
-----

Trial G's detailed route (run 18), extracted, spread the ``core_clk``
registers over 64.5 ps where the clock-tree stage had put them within
38.0 ps. The registers are grouped below by the first-level buffer of
the top tree whose branch clocks them, as offsets from the registers'
mean at SS: at the clock-tree stage with placement estimates, on the
detailed route with the same estimates, and on the detailed route
extracted (a scratch session of each, one corner loaded).

.. list-table::
   :header-rows: 1

   * - First-level branch
     - Registers
     - Clock-tree stage, estimates
     - Detailed route, estimates
     - Detailed route, extracted
   * - ``clktree_L0_3`` (south-west)
     - 2,282
     - -0.7 ps
     - -0.7 ps
     - +8.9 ps
   * - ``clktree_L0_24`` (south-east)
     - 2,420
     - -0.1 ps
     - -0.0 ps
     - +11.0 ps
   * - ``clktree_L0_45`` (centre)
     - 2,156
     - +0.7 ps
     - +0.6 ps
     - -1.0 ps
   * - ``clktree_L0_66`` (north)
     - 2,505
     - +0.1 ps
     - +0.2 ps
     - -17.9 ps
   * - all, mean and spread
     - 9,363
     - 380.8 ps, 38.0 ps
     - 376.2 ps, 38.0 ps
     - 389.5 ps, 64.5 ps

The gap between the halves sits in the top tree: the two southern
first-level buffers' inputs arrived 20.1 and 20.3 ps later than the
estimate, the northern two 4.3 ps later and 2.5 ps earlier, while below
the top tree's leaves the clock gates' pins moved by +1.0 ps on average
(standard deviation 2.3 ps) against their leaf. The route stage had
split the root's net (``grt_split_clock_nets``, for any clock net whose
wire delay to a buffer exceeds 25 ps on the global routes): a copy of the
root, ``clock_split_copy_0``, placed beside it, drove the two southern
branches over a net of its own, 159.7 um of wire of which 18.0 um on M3,
45.2 um on M5 and 61.5 um on M6, while the root's own net to the northern
branches ran 133.5 of its 149.2 um on M7. A second copy split one
second-level net in the south-east. On the global routes the split had
already raised the registers' spread from 49.7 to 54.3 ps (run 18,
trial F). The split was written for the tree builder's gated trees
(run 16), whose upper nets reached their far leaves through 70 ps of
wire; the top tree of run 18 has long nets by design and is balanced with
them at the clock-tree stage.

What is left once the southern 20.2 ps is taken off is about -8 ps on the
north branch and +9 ps on the centre branch: the estimate puts every
clock wire on M5, and the routed top tree runs mostly on M6 and M7, so
the longest first-level nets (the north branch's 147 um) come out faster
than estimated and the shortest (the centre branch's) slower. With that
correction the extracted registers would lie within 52.4 ps (-23.4 to
+29.0 ps); 38 of the 906 ``core_clk`` leaves would lie more than 20 ps
from the mean, and 86 would have a mean below -10 ps.

What changed
------------

- ``flow/grt_clock.tcl``: the clock-net split leaves the top tree's nets
  (buffers named ``clktree_*``) whole. On trial G's clock-tree database
  the route stage (``make grt``, 4 threads) then split no net, and read
  setup +79.8 ps and hold -14.5 ps after its repairs (with the split:
  +70.0 and -20.3 ps) and the ``core_clk`` registers within 49.7 ps
  (-22.9 to +26.8 ps, mean 399.8 ps; with the split 54.3 ps), ``bus_clk``
  within 27.4 ps (-7.1 to +20.3 ps).
- ``flow/eco.tcl``: the ECO's clock balancing keeps both clocks' leaves
  within 20 ps of their mean (40 and 35 ps before), the band that the
  design target of about 40 ps of global skew asks for. Run on trial G's
  routed and extracted database in a scratch session (with the split
  still in it), the balancing added 224 delay buffers and took 49 off, and
  its own view then put the ``core_clk`` registers between -18.6 and
  +13.9 ps and ``bus_clk``'s between -11.1 and +9.2 ps; without the
  split's 20 ps, fewer leaves lie outside the band.

Result
------

The synthesis, floorplan, placement and clock-tree databases equal run
18's trial G byte for byte (the clock-tree database was compared); the
global route then split no clock net. By stage, at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - ``core_clk`` registers from their mean
     - Other
   * - global route, after repairs
     - +79.8 ps
     - -14.5 ps
     - -22.9 to +26.8 ps, mean 399.8 ps
     - no clock net split; ``bus_clk`` -7.1 to +20.3 ps
   * - detailed route, extracted (ECO's first view)
     - +50.0 ps
     - -45.3 ps
     - -24.4 to +36.9 ps, mean 382.8 ps
     - 70 slew or capacitance misses; 0 router violations after 7
       iterations (48 min, 33.2 GB); ``bus_clk`` -12.1 to +29.8 ps
   * - ECO, own view after its edits
     - +57.8 ps
     - -13.8 ps
     - expected -12.0 to +18.7 ps
     - 78 clock delay buffers put in, 27 taken off; 237 repair
       buffers; 0 misses
   * - ECO, routed and extracted
     - +68.8 ps
     - -15.0 ps
     - -16.5 to +19.9 ps, mean 382.5 ps
     - 0 misses; reroute of 45,671 nets along the kept guides, 47 min,
       35.1 GB; ``bus_clk`` -11.2 to +10.4 ps
   * - repair round 1, routed and extracted
     - +68.8 ps
     - +5.0 ps
     - unchanged
     - 5 hold buffers for 4 endpoints, 10 nets routed (20 min, 34.4 GB);
       round 2 found nothing to repair

Before the ECO the routed registers spread over 61.3 ps (-24.4 to +36.9
ps), not the 52.4 ps that the correction of trial G's figures above had
suggested; the groups at the late end were not analysed. The ECO's trim
of 78 leaves and 27 late groups then brought them to 36.4 ps.

The ECO's own view and the routed result differ by 11.0 ps of setup
(routed better) and 1.2 ps of hold (routed worse), against 11.9 and 6.6
ps in run 16. The ECO added 10,117 cells in all, most of them hold
buffers for 11,273 endpoints under its 20 ps margin; its log's running
count of inserted buffers wraps, so the final netlist was counted
instead: 11,768 cells named ``hold*`` (release 1.0: 13,396), 1,820 of the
clock-tree stage's delay buffers and 78 of the ECO's (release 1.0: 883
and 444), and no clock-net copy (release 1.0: 46).

Sign-off
--------

``make signoff`` at ``541c9c4`` ended with two failed steps:

- ``signoff run``: SIGNOFF FAIL on ``rebuilt`` alone (1 of 4 items), as
  expected, because ``views/`` still held release 1.0's abstract and
  models; 28 groups passed, and frozen, antenna, levels, faults and record
  were not applicable.
- ``scan_shift``: ``no model for 1 cell types: ICGx4_ASAP7_75t_SL``. The
  designed tree's gates are ICGx4 SLVT, and the check's clock-gate models
  named only ICGx1 and ICGx2; it failed rather than skip the cells. With
  a model for ICGx4 (the same latch and AND), all 8 chains shifted on
  this run's final netlist.

The views of this layout were then committed (``make views-commit``,
commit ``cd8a360``, with the ICGx4 model), and ``make signoff`` ran again
at that commit in the same build folder: the flow's stages were up to date
by their content stamps (the flow step passed in 1 s), and the views
(512 s), ``signoff run`` (1,246 s) and the own checks ran again. It ended
with every step passed:

- ``signoff run -j 12 --record``: SIGNOFF PASS, 29 groups passed
  (``rebuilt`` 4 of 4), and frozen, antenna, levels, faults and record not
  applicable. It wrote ``runs/signoff.csv``, the same bytes as the first
  run's; every figure of its report equals the first run's except the
  RTL simulation time.
- The own checks: scan shift through all 8 chains on the final netlist
  (143 s), the four-state reset check, no 256x256 macro, and the
  floorplan, scan, layer and SLVT check on the final database (12,025 of
  62,187 standard cells SLVT, 19.3%).

``make scan-shift-case`` (a cut chain link) and ``make views-case`` (five
damaged copies of this run's views) still saw their checks fail, as they
must.

``signoff run signoff/l2_slice.toml --release -j 6`` on the same layout,
with ``--out`` of its own and beside a CI run, then ended in SIGNOFF PASS
too: 30 groups passed, record among them (19 of 19 figures within their
bands of ``runs/signoff.csv``), and frozen, antenna, levels and faults
not applicable.

Sign-off figures (``report.json``; the
clock figures from ``make clock-report`` on sign-off's extraction of each
corner, over the registers and the 25 macro clock pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Release 1.0 (run 19)
   * - setup, func
     - +68.8 ps
     - +180.5 ps
     - +239.6 ps
     - +75.2, +186.3, +245.6 ps
   * - hold, func and shift
     - +10.1 ps
     - +11.7 ps
     - +5.1 ps
     - +8.2, +5.8, +4.5 ps
   * - ``core_clk`` global skew, registers and macro pins (own report)
     - 36.4 ps
     - 30.4 ps
     - 30.8 ps
     - 77.5 ps at SS (run 17's layout)
   * - ``core_clk`` mean insertion (own report; signoff's mean arrival)
     - 382.5 ps (356.6 ps)
     - 298.3 ps (278.7 ps)
     - 249.7 ps (233.5 ps)
     - 501.4 ps (469.0 ps) at SS
   * - ``core_clk`` port registers from the mean (signoff, limit 55.5 ps)
     - 19.7 ps
     - 15.6 ps
     - 15.1 ps
     - 32.3, 24.5, 25.0 ps
   * - ``bus_clk`` global skew (own report); port registers (signoff, limit 50 ps)
     - 21.6 ps; 11.1 ps
     - 14.2 ps; 7.2 ps
     - 10.9 ps; 5.2 ps
     - 16.1, 9.6, 6.6 ps (port registers)
   * - clock-pin slew (signoff at TT, limit 60 ps)
     -
     - 46.1 ps
     -
     - 49.4 ps
   * - data slew (signoff, limit 320 ps)
     - 279.9 ps
     - 266.9 ps
     - 279.1 ps
     - 280.5 ps at SS

Other figures: 62,187 placed cells (release 1.0: 65,470), 8,795.7 um2 of
cells (9,065.5), utilization 53.5%, 119.2 mW on the workload at TT
(117.6), of which the macros 99.1 mW, static IR drop 0.89% on ``VDD`` and
0.92% on ``VSS``, die 68,574 um2, 0 DRC violations in the deck's 139
windows. The two measures of mean insertion differ by about 26 ps at SS,
as they did on run 17's layout (501.4 against 469.0 ps); the cause was not
looked for.

The ``bus_clk`` groups of the west and east pass-through stages lie
within -11.2 to +10.4 ps (west) and -5.7 to +5.6 ps (east) of their mean
at SS.

What failed or was not checked
------------------------------

- The balancing at the clock-tree stage still puts 2,057 BUFx2 before
  early gates (1,820 remain after the ECO): the top tree reaches the
  gates at 280 to 335 ps and the delay buffers close that spread. The
  structure alone does not balance the tree.
- The estimate puts every clock wire on M5 while the top tree routes on
  M6 and M7, which leaves branch errors of about 8 ps that the ECO trims.
- The ECO still adds about 9,800 hold buffers under its 20 ps margin.
- ``scripts/correlate_parasitics.tcl`` was run on this run's detailed
  route (its ECO's extraction) to measure the estimates again, and
  stopped: the 50 worst setup paths now include port paths, on which it
  reads a null net at an output port and then fails to find 14 paths
  again in the placement view. The correlation of the estimates was not
  measured on this run.
