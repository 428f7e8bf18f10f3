Delay cells at their cause
==========================

Run 20's final layout held 62,187 standard cells, of which 11,768 were
hold buffers and 1,898 clock delay buffers (1,820 from the clock-tree
stage, 78 from the ECO). This record first measures where those cells
came from, on run 20's own databases, and then takes the fixes through a
clean ``make signoff`` (run 21). Every figure rests on the typical-only
SRAM views and is an estimate.

Where the hold buffers came from
--------------------------------

``make hold-buffers`` traces each chain of hold buffers in a final
netlist from its driver to its first other load. On run 20's netlist:

======================================  ======  =======
Chain                                   Chains  Buffers
======================================  ======  =======
flip-flop QN to the next SI (scan)       7,670    8,086
flip-flop QN to SI and to logic            507      868
input port to its input buffer             960    1,873
logic to flip-flop D                       633      643
flip-flop to logic                          88      104
other (89 of them logic to a macro)        191      194
all                                     10,049   11,768
======================================  ======  =======

``make hold-classes`` sorts every hold endpoint under the ECO's margin by
path class and clock relation, on the database that the ECO repaired
(run 20's detailed route with the ECO's first extraction, one corner a
session, constraints read as the ECO reads them). Relations name the
last clock cell that launch and capture share: one gate copy, one
top-tree leaf (``clktree_L2_*``), one second-level buffer, one
first-level buffer, or the root. OCV is 5% of the launch and of the
capture clock path below that point; CRPR is the credit in the tool's
own path report. All slacks are in ps and bind at FF unless noted.

====================  ======================  =========  =====  =========  =======  ========  =========
Class                 Relation                Endpoints  Worst     Median  Below 0       OCV       CRPR
====================  ======================  =========  =====  =========  =======  ========  =========
scan link             one gate copy               4,072   10.9       17.6        0       0.1       32.2
scan link             one leaf                      802   -3.7       12.6        1       4.1       25.8
scan link             one second level              693  -15.9       12.1        9       6.0       22.9
scan link             one first level               663   -4.3       11.8        5       8.6       18.6
scan link             across the root               102   -9.2       10.9       17      14.5       11.5
scan link             bus_clk, one gate copy        773   12.2       16.0        0       0.0       23.1
scan link             bus_clk, other                199    4.7   9.5-10.6        0  5.3-10.2   9.3-15.9
register to register  core_clk                       72   -6.5  14.3-16.0        4  4.1-14.8  11.5-26.3
register to register  bus_clk                       194   11.8  15.4-17.5        0   5.3-7.8  12.2-15.8
input port            (9 bind at SS)              2,459  -44.7        8.2      463      14.2          0
macro pin                                           398   -1.9       12.0        2       8.3       20.2
====================  ======================  =========  =====  =========  =======  ========  =========

Of the 10,427 endpoints under 20 ps, only 501 failed hold. The rest met
it and were repaired because the ECO worked to a margin of 20 ps, which
had been sized from run 13, where routing took 19 ps of hold; in run 20
the ECO's own view and the routed result differed by 1.2 ps of hold.
Over all 10,413 scan links, 6,457 joined two flip-flops of one gate copy
and carried 4,806 hold buffers in the final netlist, none of them needed
for hold.

A link between neighbours of one gate copy at FF: clock to QN of SDFH
is 31.9 ps and the wire 0.2 ps, against a timed SI hold time of 6.5 ps
and the 8 ps hold uncertainty. Both clock pins hang on the same gate
output, so CRPR takes back the whole early and late gap above it (32.2
ps) and the unshared wires leave 0.1 ps of skew and 0.1 ps of OCV. The
median slack is +17.6 ps, under the 20 ps margin, and the smallest fix
the repair has is a whole BUFx2 of 12 to 19 ps. Each step away from the
shared gate costs slack: 3.2 ps of skew and 4.1 ps of OCV under one leaf,
and 8.2 ps and 14.5 ps across the root. At SS no such link was under 20
ps, because clock to QN is about 66 ps there.

The stitch had ordered the chains after placement by 30 um tile and by
clock gate, before the clock-tree stage split the 110 wide gates into
817 copies by place. So only 6,457 of the links stayed within one copy,
and 155 crossed between first-level branches.

An input port's hold budget at FF (``req_data[19]`` to a request-window
register, a median path): the outside launch is the reference register's
early clock arrival, 217.6 ps, with an input delay of 0. The data then
takes 4.5 ps to the port, 30.4 ps through the input buffer and 0.6 ps of
wire. The capture clock arrives late at 252.6 ps (8.9 ps of skew to the
reference register, 14.5 ps of OCV below their common point and 11.5 ps
of late derate on the shared trunk, which gets no credit because the
launch is a port), and with the 8 ps uncertainty and 4.8 ps of hold time
the data needs about 48 ps to meet hold with no margin and 68 ps with
the ECO's 20 ps. The port and buffer give 35 ps, so each input took one
or two BUFx2.

CRPR is on in every session that repairs hold: placement's and the
clock-tree stage's repair, the ECO and the repair rounds run on the
tool's defaults (``sta::crpr_enabled`` 1, mode ``same_pin``, on-chip
variation), which nothing in the flow or the platform changes, and the
flow's own reports show the credit (``4_cts_final.rpt``: -13.81 ps;
``6_finish.rpt``: -18.16 ps). Signoff's timing script sets on-chip
variation and leaves CRPR at its default, and its FF hold report prints
the line::

    -0.0122  0.1901  clock reconvergence pessimism

Where the clock delay buffers came from
---------------------------------------

On run 20's clock-tree database, with the 1,847 delay buffers that the
stage left taken out again (a scratch session, SS, placement estimates
with clock wires on M5), the top tree reached its levels as follows:

============  =======  ============  ============  =========
Level         Buffers  Input (ps)    Output (ps)   Net (um)
============  =======  ============  ============  =========
trunk               3  6.3-101.8     32.7-143.9    88-293
first level         4  165.2-182.9   207.9-231.2   98-125
second level       16  217.6-243.8   252.7-281.8   33-86
leaves             64  256.9-290.0   294.8-331.4   15-90
gate copies       904  297.6-341.1
============  =======  ============  ============  =========

The 44 ps at the gates come from wire, not from the number of stages:
the root's net runs 45 um to the central first-level buffer and 113 to
141 um to the other three, which arrive 18 ps later; the second-level
and leaf nets differ again by their length. Below the gate, its
insertion grows with its register count, from 26.2 ps for copies of up
to 3 registers to 41.5 ps for 20 to 23. So the groups' means spread from
316.8 to 381.9 ps, and the balancing, which delayed every group to the
latest one, put 1,775 BUFx2 before 897 ``core_clk`` gates (and 72 on
``bus_clk``), about two a gate. Under one leaf the gates' clock pins lay
within 3.2 ps of each other (median; 11.3 ps at most).

Mean insertion by two measures
------------------------------

``make clock-report`` read 382.5 ps of mean ``core_clk`` insertion at SS
on run 20's final layout where signoff read a mean arrival of 356.6 ps.
Signoff counts each register midway between its early and its late
arrival, and the script counted the late arrival alone: 18.2 ps of that
is the late derate, and 8.0 ps the upper end of the Liberty pins'
capacitance ranges, which the late path uses. The script now counts as
signoff does (commit ``0b69e4b``) and reads 356.6, 278.7 and 233.5 ps at
SS, TT and FF on run 20's layout, equal to signoff's, and 34.7 ps of
global skew at SS.

Fixes
-----

- The scan chains are stitched again after the clock-tree stage's
  balancing (``flow/scan_restitch.tcl``), by top-tree branch, leaf, gate
  copy and place, with the seven ``core_clk`` chains cut within 2
  flip-flops of each other. On run 20's clock-tree database it keeps
  8,452 of the 9,356 ``core_clk`` links within one gate copy (was 6,457)
  and leaves 3 across the root (was 155), for 35.3 mm of scan wire
  instead of 53.0 mm.
- The ECO repairs to 5 ps of hold and 15 ps of setup (was 20 and 60).
- The clock-tree stage aligns the top tree's 64 leaves first, with
  delay buffers before a leaf that serve all of its gates, and then
  delays only the groups that lie more than 10 ps before the registers'
  mean. On run 20's placement this put 74 buffers before leaves and
  about 290 before gates, instead of 2,057.
- The ECO takes its first extraction from a session of its own, and
  every extraction is timed in a further session on 4 threads with the
  placement SDC loaded first (see What failed).

Run 21
------

A clean clone of commit ``7834d9e`` with an empty build folder ran
``make signoff SIGNOFF_ARGS="-j 12 --record"`` on 8 threads. Synthesis,
floorplan and placement reproduced run 20's byte for byte; the clock-tree stage, the
global route and the detailed route ran with the fixes. The ECO's first
extraction session then stopped (see What failed); commits ``554de26``
and ``3ebc52a`` changed the ECO stage's scripts, and ``make signoff`` at
``3ebc52a`` in the same folder took the run on from the ECO, every
earlier stage being up to date by its content stamps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - ``core_clk`` registers from their mean (late arrivals)
     - Other
   * - clock-tree stage, placement estimates
     - repaired
     - repaired to 5 ps
     - 356.4 to 400.6 ps, mean 379.0 ps (run 20: 361.2 to 399.2, mean
       380.8)
     - 74 delay buffers before leaves, 289 before gates and registers of
       both clocks (run 20: 2,057); 2,067 hold buffers for 2,301
       endpoints (run 20: 1,878 for 2,261); scan links re-stitched as
       on run 20's database (8,452 of 9,356 within one gate copy)
   * - global route, after repairs
     - +79.0 ps
     - -11.2 ps
     -
     - 0 overflow (run 20: 2 edges)
   * - detailed route, extracted (ECO's first view)
     - +52.8 ps
     - -49.2 ps
     - -30.9 to +38.6 ps, mean 362.7 ps (run 20: -24.4 to +36.9, mean
       382.8)
     - 73 slew or capacitance misses; 0 router violations (40 min,
       31.5 GB)
   * - ECO, own view after its edits
     - +52.8 ps
     - +5.0 ps
     - expected -13.5 to +23.5 ps
     - 139 clock delay buffers put in, 11 taken off; 383 hold buffers
       for 713 endpoints under 5 ps (run 20: about 9,800 for 11,273
       under 20 ps); 714 cells added in all (run 20: 10,117); reroute of
       53,761 nets along the kept guides (47 min, 33.1 GB)
   * - repair round 1, extracted
     - +49.7 ps
     - -13.9 ps
     - -21.8 to +27.2 ps, mean 365.2 ps
     - 10 slew misses; 13 repair and 101 hold buffers, 255 nets routed
       (23 min, 33.3 GB)
   * - repair round 2, extracted
     - +50.9 ps
     - +2.0 ps
     - -21.9 to +27.0 ps, mean 365.3 ps
     - the same 10 slew misses; 5 hold buffers and 1 repair buffer, 12
       nets routed

The 10 slew misses sit on one net of the ECO's own repair: a BUFx16f
(``wire22216``) that drives the scan-enable pins of 37 clock-gate copies
of the fill link's slots over about 70 by 24 um. Its output slew is
16.8 ps, but the routed net adds 107 ps of wire delay to the farthest
pins, which see up to 328.2 ps of slew at SS against the 320 ps limit.
The rounds' design repair found only 3 of them in its own view, and
their own fix, a larger size for a BUFx2 to BUFx5 driver, does not apply
to a BUFx16f.

.. image:: routing.png
   :width: 360
   :alt: Routing of the slice in run 21

.. image:: clocks.png
   :width: 360
   :alt: Clock nets of the slice in run 21

Sign-off
--------

The flow step took 7,170 s from the ECO on (the earlier stages had run
before the restart). ``make signoff`` then ended with one failed step:
``signoff run -j 12 --record`` read SIGNOFF FAIL on ``electrical`` and
``rebuilt``, with 27 groups passed and frozen, antenna, levels, faults and
record not applicable. ``rebuilt`` failed because ``views/`` still holds
run 20's views; ``electrical`` failed on the 10 scan-enable pins above
(328.1 ps of slew at SS, 326.6 ps at TT on 6 pins, 334.3 ps at FF on 11,
against 320 ps). The own checks passed: scan shift through all 8 chains
on the final netlist (125 s), the four-state reset check, no 256x256
macro, and the floorplan, scan, layer and SLVT check on the final
database. The ``runs/signoff.csv`` that ``--record`` wrote in the run's
checkout was not committed, because the run is not signed off; the
committed one stays run 20's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 20
     - Release 1.0
   * - standard cells (final netlist)
     - 51,524
     - 62,187
     - 65,470
   * - hold buffers
     - 2,628
     - 11,768
     - 13,396
   * - clock delay buffers: clock-tree stage (gate, leaf), ECO
     - 280 + 72, 139
     - 1,820, 78
     - 883, 444
   * - cell area
     - 7,998.8 um2
     - 8,795.7 um2
     - 9,065.5 um2
   * - standard-cell power on the workload at TT (signoff's power less the macros')
     - 17.7 mW (clock 5.7)
     - 20.1 mW (clock 7.4)
     - 18.5 mW (clock 5.9)
   * - setup, func, SS / TT / FF
     - +51.0 / +180.2 / +236.8 ps
     - +68.8 / +180.5 / +239.6 ps
     - +75.2 / +186.3 / +245.6 ps
   * - hold, func and shift, SS / TT / FF
     - +9.6 / +9.1 / +3.6 ps
     - +10.1 / +11.7 / +5.1 ps
     - +8.2 / +5.8 / +4.5 ps
   * - ``core_clk`` mean arrival at SS (signoff and ``make clock-report``)
     - 339.5 ps
     - 356.6 ps
     - 469.0 ps
   * - ``core_clk`` skew at SS: registers (signoff); with the 25 macro pins (``make clock-report``)
     - 44.9 ps; 82.2 ps
     - 34.7 ps; 36.4 ps (late arrivals)
     - 77.5 ps with the macro pins
   * - ``core_clk`` port registers from the mean, SS (limit 55.5 ps)
     - 25.0 ps
     - 19.7 ps
     - 32.3 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 44.5 ps
     - 46.1 ps
     - 49.4 ps
   * - data slew over 320 ps
     - 10 pins at SS
     - none
     - none
   * - static IR drop
     - 0.97%
     - 0.92%
     -

The hold buffers of the final netlist by chain (``make hold-buffers``):
scan link 92 chains and 93 buffers, flip-flop to SI and logic 2 and 7,
input port 797 and 1,097, logic to D 419 and 419, flip-flop to logic 324
and 662, other 332 and 350 (192 of them logic to a macro). The scan links
went from 8,954 hold buffers to 100, the input ports from 1,873 to 1,097.

The macro clock pins arrive late: ``make clock-report`` on signoff's SS
extraction puts the south row's macros from +12.6 to +62.3 ps of the
registers' mean, the south band's from +20.9 to +40.2 ps and the north
row's from -0.2 to +45.5 ps, while the registers lie within -19.9 to
+25.0 ps. They were already late at the clock-tree stage: through the
single BUFx4 beside each pin they arrived at 393.2 to 437.5 ps against a
register mean of 379.0 ps (late arrivals), because the pins hang on the
top tree's leaves and the delay buffers put before a leaf delay its
macro pins as well, while the top-up can only add buffers. A scratch
clock-tree stage with the top-up moved after the balancing gave the same
arrivals. The clock script now feeds each macro pin's buffer from above
its leaf's delay buffers (21 of the 25 pins) and tops the pins up once,
after the balancing: a scratch clock-tree stage on this run's placement
put them at 364.7 to 409.0 ps against a register mean of 379.6 ps, and
the registers and macro pins within 52.6 ps (81.1 ps before). The four
latest pins hang on leaves without delay buffers, through one BUFx4 and
up to 47 um of wire. This was not taken further than the clock-tree
stage. Setup and hold still meet at the macros, but the
global skew target over registers and macro pins (about 40 ps) is
missed.

What failed or went unchecked
-----------------------------

- The ECO's first extraction session stopped with ``[ERROR ORD-2018]
  Pin is not ITerm or BTerm or modITerm`` while timing the SDC's
  reference pins after ``extract_parasitics``, twice on 8 threads. The
  same steps on 1 to 4 threads did not stop, and the database has no
  hierarchical net at any leaf pin, so the cause was not found. The ECO
  stage now extracts and times in separate sessions on 4 threads and
  loads the placement SDC, which sets no port delay against a reference
  pin.
- Routing only the 1,303 nets that the ECO changed stopped at once with
  ``[ERROR DRT-1231] Pin u_data_path/g_buffer[5].beat[235]$_DFF_P_/SE
  does not have access point`` among the kept wires. The ECO routes every
  net again, as before (47 min).
- The 10 slew misses stay after both rounds. The rounds' repair now
  splits such a net; on round 2's database its own view read 0 misses,
  setup +61.0 ps and hold +5.0 ps after legalization, but it has not
  been routed.
- The ECO added 139 clock delay buffers (run 20: 78), because the routed
  registers spread over 69.5 ps before it (run 20: 61.3 ps); the
  clock-tree stage's group band of 10 ps and the leaf steps of about 17
  ps leave more to trim. Clock delay buffers total 491 against the aim of
  about 400.
- The macro pins' fix above was run through the clock-tree stage only.
- Release 1.1 was not made: the run is not signed off.
