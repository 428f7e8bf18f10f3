Clock gates split by place, a designed core_clk top tree
=========================================================

These trials rebuilt the clock-tree stage and judged it at the clock-tree
stage and on the global routes, on run 17's placement (the databases of
synthesis to placement are run 16's, byte for byte), on 4 threads each.
The last of them (trial G) is the flow's clock-tree stage from commit
``77c434d`` on; it was routed in detail once and extracted, with no ECO
after it, and the slice's signed-off layout is still run 17's (release
1.0). Every figure rests on the
typical-only SRAM views and is an estimate.

.. image:: cts.png
   :width: 360
   :alt: Placement of trial G after its clock tree

The picture is trial G's placement after the clock-tree stage
(``scripts/save_layout_image.tcl``, scaled down).

Cause
-----

``make clock-report`` and a reading of the clock paths on run 17's
clock-tree database, at SS with placement estimates:

- The tree builder built ``core_clk`` from the port through its 93 um
  wire, a BUFx6f of its own net repair, a root at (81, 152) um, two more
  levels round the core centre and a 233 um net with six loads; its leaf
  buffers drove nets of up to 120 um to the clock gates. The wide gates'
  clock pins arrived at 344 to 359 ps.
- 26 gates clock 256 registers or more (the eight write-beat buffers, the
  eight fill-link slots, the evict link's four buffers and its data, the
  bypass, write data, M-stage data, response and L-stage gates), and the
  widest spread them over about 100 by 125 um, next to the data macros
  that they feed. Below the gate their subtrees took 142 to 152 ps to the
  registers' mean (write-beat buffer 0, fill-link slot 0, write data,
  response), so they set the target of the balancing, which delayed the
  earlier groups of both clocks with 883 BUFx2, to a ``core_clk`` mean of
  512.5 ps.

Run 14 had already found that a designed trunk alone does not help while
the wide gates' trees stay (its trial L: 420 ps mean, 128 ps skew), and
named splitting those gates by region as the next step.

What changed
------------

- ``flow/cts_split.tcl``: every clock gate whose registers number more than
  24 or spread over more than 40 um (half perimeter) is split. Its
  registers are clustered by place (k-means, k raised until every cluster
  fits both limits), and each cluster gets a copy of the gate at its
  centre, on the same clock, enable and scan-enable nets. 110 gates were
  split into 817 copies (the 26 gates of 256 registers or more into 15 to
  33 each), 972 gates in all.
- The gates are ICGx4 SLVT (ICGx2 SLVT before), and a ``core_clk`` gate
  with at most 24 registers drives them with no buffer: after the split
  all 904 ``core_clk`` gates do.
- ``flow/cts_tree.tcl``: the ``core_clk`` tree above the gates is the
  project's: a BUFx16f at the pin, BUFx24 every 100 um to a root at the
  sinks' centre, and a quad tree of uniform depth below it (each buffer
  parts its sinks at the median of the longer side, and each half again,
  and drives a buffer at the centre of each part). With 931 sinks (904
  gates, 2 ungated registers, 25 macro clock pins) and about 16 to a leaf
  it has three levels (4 BUFx16f, 16 BUFx16f, 64 BUFx12f leaves): 87
  buffers with the three of the trunk. Every sink is the same number of
  buffers below the root. The tree builder builds only ``bus_clk`` and the gated nets of
  ``bus_clk``.
- The macro clock pins are sinks of that tree; ``flow/cts_post.tcl`` puts
  a BUFx4 beside each pin and tops it up to the registers' mean, as
  before. Up to run 17 each pin hung on the tree builder's nearest leaf
  through a BUFx4 at that leaf, which drove up to 88 um to the pin.
- The balancing (``flow/cts_post.tcl``) keeps its target at the latest
  group's mean before balancing: raised after each pass to the latest mean,
  it climbed with each overshoot (trial B: from 434.6 to 497.7 ps). Each
  pass now adds or takes out delay buffers by the step measured on the
  group.

Trials
------

Figures at SS from ``make clock-report`` with placement estimates, over
the registers and the macro clock pins (global skew), the port registers'
largest distance from the registers' mean, the worst clock-pin slew, and
the clock-tree stage's own hold buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean insertion
     - Global skew
     - Port registers
     - Slew
     - Delay buffers
     - Hold buffers
   * - run 17 (run 16's clock-tree database)
     - 512.5 ps
     - 88.2 ps
     - 51.4 ps
     - 155.3 ps
     - 883
     - 2,885
   * - A: gates split (clusters of 60 um or less, one per 64 registers at least), tree builder above them
     - 515.3 ps
     - 35.7 ps
     - 18.5 ps
     - 65.0 ps
     - 2,428
     - 3,102
   * - B: A with the project's top tree (leaves of up to 8 sinks or 30 um)
     - 484.6 ps
     - 32.0 ps
     - 17.5 ps
     - 65.3 ps
     - 2,299
     - 2,486
   * - C: copies of up to 24 registers in 40 um, ICGx4 driving them directly, a trunk buffer every 100 um, the balancing target fixed
     - 387.7 ps
     - 57.5 ps
     - 33.4 ps
     - 146.5 ps
     - 2,381
     - 2,222
   * - D: C with a uniform-depth tree, a BUFx24 trunk, and delay buffers added and taken out by the measured step
     - 381.9 ps
     - 64.4 ps
     - 15.7 ps
     - 163.7 ps
     - 2,108 added, 182 taken out
     - 2,019
   * - E: D with the macro pins on the top tree
     - 380.8 ps
     - 58.5 ps
     - 10.6 ps
     - 65.0 ps
     - 2,057 added, 210 taken out
     - 2,233
   * - F and G: E with a BUFx4 beside each macro pin before the macros' target is set
     - 380.8 ps
     - 39.1 ps
     - 10.6 ps
     - 64.8 ps
     - 2,057 added, 210 taken out
     - 1,878

Trial H (not kept) placed each buffer of the top tree at the centre of the
box round its loads instead of their centroid, with the root at the centre
of the first level's box and a BUFx16f trunk: the groups spread wider
before the balancing (299.7 to 389.0 ps against 316.8 to 381.9), and it
ended at a mean of 388.1 ps, 42.8 ps of skew, port registers within
20.2 ps, 2,430 delay buffers and 2,233 hold buffers.

Trial I (not kept) was G with a trunk of BUFx16f only and the root at the
centre of the box round the first level's four buffers, (91.5, 165.0) um
against G's (92.0, 143.3): the groups spread from 297.6 to 381.2 ps
before the balancing, and it ended at a mean of 380.4 ps, 42.8 ps of skew,
port registers within 18.3 ps, 2,332 delay buffers and 2,163 hold buffers.
The latest group's arrival did not move, so the target stayed where it
was.

Trial G is trial F's scripts as committed; its clock-tree database equals
trial F's byte for byte. In C and D the macro pins still hung on the
nearest leaf of the new tree through a BUFx4 at that leaf, and the worst
slew, on the north row's macro pins, reached 146.5 and 163.7 ps. In E the
macros were aimed at 424.7 ps, the latest group's mean measured while the
macro pins still sat on the leaves with no buffer; with the buffers in,
the latest group measured 381.9 ps, and the macros arrived about 24 ps
after the registers' mean.

Trial G at the other corners, placement estimates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion
     - Global skew
     - Port registers
     - Slew
   * - SS
     - 380.8 ps (run 17: 512.5)
     - 39.1 ps (88.2)
     - 10.6 ps (51.4)
     - 64.8 ps (155.3)
   * - TT
     - 298.6 ps (384.3)
     - 27.6 ps (84.6)
     - 12.2 ps (45.6)
     - 43.6 ps (151.2)
   * - FF
     - 251.2 ps (312.3)
     - 27.4 ps (80.9)
     - 13.0 ps (41.2)
     - 34.2 ps (152.7)

``bus_clk`` at SS: 340.1 ps mean, 15.6 ps skew, port registers within
8.3 ps (run 17's tree: 351.3, 19.8 and 11.2 ps).

By group at SS, trial G (run 17's tree in brackets), from the mean of the
``core_clk`` registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Earliest
     - Latest
     - Spread
   * - north band
     - 2,037
     - -17.8 ps (-19.8)
     - +13.4 ps (+18.2)
     - 31.2 ps (38.0)
   * - north row channels
     - 760
     - -19.7 ps (-20.1)
     - +18.4 ps (+36.8)
     - 38.0 ps (56.9)
   * - central channel
     - 1,413
     - -10.1 ps
     - +9.8 ps
     - 19.9 ps
   * - south row channels
     - 1,260
     - -11.1 ps (-51.4)
     - +12.6 ps (+29.0)
     - 23.6 ps (80.4)
   * - south band
     - 3,893
     - -11.6 ps (-45.7)
     - +12.1 ps (+29.3)
     - 23.8 ps (75.0)
   * - port registers
     - 3,387
     - -10.6 ps (-51.4)
     - +9.9 ps (+29.3)
     - 20.5 ps (80.7)
   * - macros of the north row
     - 8
     - +10.1 ps (-15.0)
     - +19.5 ps (+10.3)
     - 9.4 ps (25.3)
   * - macros of the south row
     - 8
     - -10.8 ps (-12.4)
     - +9.6 ps (+2.2)
     - 20.4 ps (14.6)
   * - macros of the south band
     - 9
     - -5.2 ps (-12.9)
     - +8.3 ps (+3.6)
     - 13.5 ps (16.5)

Before the delay buffers, the top tree reached the gates at 280 to 335 ps
in trial G. The trunk took 144 ps to the root's output (130 ps in trial C,
whose trunk was of BUFx16f only), and each level below it 35 to 50 ps, most
of it in the buffers themselves at SS. The groups' means then spread from
316.8 to 381.9 ps, which the balancing closed with 2,057 BUFx2 (and 210
taken out again). The latest groups were fill-link slot copies along the
north band's south edge (y 255 to 276 um), farthest from the root; the
earliest, gates in the central channel next to it.

On the global routes
--------------------

The route stage's global routing and repairs (``make grt`` on 4 threads),
on trial F's clock-tree database, against run 16's (whose global route
run 17 kept):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial F
     - Run 16
   * - overflow after the first route
     - 2 edges (one on M5, one on M6)
     - none
   * - setup, hold before repair
     - -245.8 ps, -13.4 ps
     - -48.4 ps, -40.5 ps
   * - ``core_clk`` registers before the clock-net split
     - mean 399.8 ps, -22.9 to +26.8 ps
     - mean 535.0 ps, -45.0 to +44.7 ps
   * - clock nets split, driver copies
     - 2
     - 40
   * - ``core_clk`` registers after the split
     - mean 404.0 ps, -30.2 to +24.1 ps
     - mean 519.5 ps, -35.2 to +37.2 ps
   * - setup, hold after the repairs
     - +70.0 ps, -20.3 ps
     - +16.5 ps, -37.8 ps

The same stage on trial G's database (equal to F's) printed every figure
of this table again. The setup figure before repair is that of the first
route with no design repair; the design repair after it inserted 41 buffers and resized 221
cells (run 16: 44 and 367). Ten pins on the fill link's input banks were
still over their slew limit after the repairs (up to 397 ps), which the
ECO repairs with the rest.

Detailed route of trial G
-------------------------

After the release run had ended, the route stage's detailed router ran on
trial G's global routes (6 threads, 6 iterations, 66 minutes, 33.0 GB
peak): 22,661 violations after the first iteration, 0 after the sixth.
An extraction of that database in a session of its own (the ECO's
procedures: ``read_extracted``, ``read_constraints``) and ``make
clock-report`` on it read, at SS, against run 16's same stage (whose
clock tree run 17 and release 1.0 keep):

.. list-table::
   :header-rows: 1

   * - Figure, detailed route extracted, before the ECO
     - Trial G
     - Run 16
   * - setup, hold
     - +28.4 ps, -57.1 ps
     - +13.5 ps, -56.1 ps
   * - slew or capacitance misses
     - 90
     - 96
   * - ``core_clk`` registers from their mean
     - -33.5 to +31.0 ps (64.5 ps), mean 389.5 ps
     - -54.4 to +39.4 ps (93.8 ps)
   * - ``core_clk`` global skew with the macro pins
     - 64.5 ps (356.0 to 420.5 ps)
     - not read at this stage (77.5 ps on the final layout of run 17)
   * - ``core_clk`` port registers from the mean (limit 55.5 ps)
     - 31.1 ps
     - not read at this stage (32.3 ps at sign-off of run 17)
   * - ``bus_clk`` registers
     - 40.9 ps, port registers within 11.6 ps
     - not read at this stage

The macro rows lie within -7.2 to +23.9 ps of the registers' mean. The
routed tree keeps its mean insertion (389.5 ps against 380.8 ps at the
clock-tree stage), about 110 ps below run 17's final 501.4 ps, and its
routed spread before any ECO is below what run 17 reached after the ECO's
444 delay buffers; it is still above the target of about 40 ps.

Not run
-------

- The ECO, the repair rounds and sign-off on the new tree: the release
  run (a clean ``make signoff`` of the commit before this change) held the
  machine until the detailed route above could start. The targets of the
  clock tree (about 40 ps of skew and 350 ps of mean insertion at SS on
  the final layout) are judged on the final layout, so they are still
  open.
- The clock report on the global routes by group: only the register
  spread that the route stage prints was read.

The floorplan check (``make check-floorplan`` on trial G's clock-tree
database) passed: 51,667 standard cells, 11,917 of them SLVT (23.1%, limit
32%), utilization 0.521, the eight scan chains as before; on run 17's
clock-tree database it read 54,103 cells, 20.9% SLVT and 0.525.
