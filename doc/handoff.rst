Hand-off views
==============

The slice is handed to chip integration as a hardened block, and the SoC
places it 16 times. You place each copy from the abstract LEF, time it
with one extracted timing model per corner, and merge its GDS into the
chip. Every view is written from the final database of the flow
(``6_final.odb`` and the files that the flow writes beside it), so all
views describe exactly one layout.

The figures in this document come from the layout of run 20
(``runs/20-tree-through-signoff``), which passes the whole sign-off run,
except the power of each macro kind, which comes from run 12. Run 20's
layout has the project's own ``core_clk`` tree. Release 1.0 (commit
``3f7357a``) is the earlier layout of run 17, which its release run (run
19) rebuilt byte for byte; its views are the ones committed at that
commit, and its figures are in this document's version at that commit. The timing and power
figures rest on the typical-only SRAM views, so they are estimates. The
tables between the ``begin generated tables`` and ``end generated
tables`` comments are written from the views by
``scripts/handoff_tables.py`` (see Making the views), and name the run
that they come from.

Views
-----

``make views`` writes every view to ``build/views``. The abstract and the
three timing models are also committed in ``views/`` at the root of the
repository, so that you can take them without running the flow.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - File
     - Content
     - Use at chip integration
   * - ``l2_slice.gds``
     - Final layout, a copy of the flow's GDS
     - Merged into the chip's GDS for DRC, LVS and tape-out
   * - ``l2_slice.lef`` (committed)
     - Abstract: outline, signal pins on their layers, ``VDD`` and ``VSS``
       on M8 and M9, and a cover obstruction on every layer
     - Floorplan and routing of the chip
   * - ``l2_slice_slow.lib``, ``l2_slice_typical.lib``,
       ``l2_slice_fast.lib`` (committed)
     - Extracted timing model at each corner
     - Chip timing at that corner
   * - ``l2_slice.v``
     - Final netlist without physical-only cells (fillers, decaps, taps)
     - Flat timing, equivalence and gate-level simulation of the chip
   * - ``l2_slice_slow.spef``, ``l2_slice_typical.spef``,
       ``l2_slice_fast.spef``
     - Parasitics extracted from the final layout for each corner
     - Flat timing of the chip with ``read_spef -path``
   * - ``l2_slice_func.sdc``, ``l2_slice_shift.sdc``
     - The committed functional and scan shift constraints
     - Budgets of the slice's ports, and timing of the slice alone
   * - ``l2_slice.pins``
     - Pin order, one line per port
     - Placement of the neighbours' pins and of the bus across the slice
   * - ``port_timing/l2_slice_CORNER.csv``,
       ``port_timing/l2_slice_CORNER_clocks.csv``
     - The slice's own port timing and clock insertion at each corner, from
       the final layout
     - Reference for the models, and the source of the tables below

The GDS, netlist, parasitics and constraints are never committed.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Model
     - Cell Liberty
     - Voltage, temperature
     - Use
   * - ``slow``
     - SS
     - 0.63 V, 100 C
     - Setup, the specification's sign-off corner
   * - ``typical``
     - TT
     - 0.70 V, 25 C
     - Power and early estimates
   * - ``fast``
     - FF
     - 0.77 V, 0 C
     - Hold

The SRAM macros have only a typical view, which is used at every corner.
ASAP7 has one set of extraction rules, so the three SPEF files carry the
same values.

Making the views
----------------

Run the flow to GDS, then run ``make views``. The target reads the flow's
final results through ``build/flow`` and never starts the flow itself. It
stops with an error when an input is missing or empty. Each step prints a
progress line with its wall time and keeps its log in
``build/views/work``.

The steps are:

#. The GDS is copied, and one OpenROAD session writes the abstract and
   the pin order.
#. The three corners run side by side. For each corner, one session
   extracts the parasitics from the final database, writes that corner's
   SPEF and then the timing model, with only that corner's Liberty
   loaded. A second session reads the database, the new SPEF and the
   constraints, and times every port of the layout itself.
#. The netlist and the constraints are copied, and the views are checked
   (see Checks).

Each session runs on ``VIEWS_THREADS`` threads (2 by default). On run
12's layout the whole target took 18 minutes with 2 threads a session,
on a machine that other jobs loaded with about 20 threads. The model
sessions took about 140 s each and the port timing sessions about 15
minutes each.

The committed views must come from the final layout of whichever run is
recorded last. After ``make views`` on that layout, run::

   make views-commit VIEWS_RUN=12-eco-constraints

with the run's folder under ``runs/``. It checks the views again, copies
the abstract and the three models into ``views/``, writes
``views/README.rst`` with the run's name, and rewrites the generated tables
of this document. Every whole ``signoff run`` compares the committed files
with the ones just built (its rebuilt check, with Liberty figures allowed
to differ by 1% or 0.5 ps), and ``make signoff`` builds the views before
it runs the command. A stale copy therefore fails sign-off.

Pins
----

``l2_slice.pins`` has one line per port bit, sorted by side (north, east,
south, west) and then by position along the side. A position is measured
from the west end of the north and south sides and from the south end of
the east and west sides, to the centre of the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - side
     - ``N``, ``E``, ``S`` or ``W``
   * - position
     - Distance along the side in um
   * - layer
     - Metal layer of the pin
   * - direction
     - ``input`` or ``output``
   * - port
     - Port bit name, for example ``pt_in[0]``

The sides follow the Slice interface document. The request inputs lie in
the west half of the south side and the response outputs in its east
half, with ``core_clk`` at the centre. The pass-through enters on the west
side and leaves on the east side at the height of the north band, even
bits on M4 and odd bits on M6. Each ``pt_out`` bit lies at the height and
on the layer of the ``pt_in`` bit with the same index, so the bus lines up
across slices that abut east to west.

Figures of the final layout
---------------------------

The tables below give the pins by side, the clock insertion delays and
the port timing by interface. The Clocks and Port timing sections explain
how to use them.

.. begin generated tables
   Written by scripts/handoff_tables.py from the views of run 20; do not edit by hand.

Pins by side (run 20):

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 14 42

   * - Ports
     - Side
     - Pins
     - Layers
     - Position (um)
   * - ``req_*``
     - south
     - 309
     - M5
     - 4.860 to 95.868
   * - ``rsp_*``
     - south
     - 268
     - M5
     - 112.188 to 203.148
   * - ``fill_*``
     - north
     - 261
     - M5
     - 4.908 to 101.820
   * - ``evict_*``
     - north
     - 296
     - M5
     - 106.188 to 203.148
   * - ``pt_in``
     - west
     - 528
     - M4 M6
     - 272.268 to 325.968
   * - ``pt_out``
     - east
     - 528
     - M4 M6
     - 272.268 to 325.968
   * - ``core_clk``
     - south
     - 1
     - M5
     - 104.028
   * - ``core_rst_n``
     - south
     - 1
     - M5
     - 104.988
   * - ``bus_clk``
     - west
     - 1
     - M4
     - 167.820
   * - ``bus_rst_n``
     - west
     - 1
     - M4
     - 175.164
   * - ``scan_en``
     - south
     - 1
     - M5
     - 96.252
   * - ``scan_in[6:0]``
     - south
     - 7
     - M5
     - 96.684 to 99.516
   * - ``scan_out[6:0]``
     - south
     - 7
     - M5
     - 99.948 to 102.780
   * - ``scan_in[7]``
     - west
     - 1
     - M4
     - 182.508
   * - ``scan_out[7]``
     - east
     - 1
     - M4
     - 175.164

Clock insertion delay from the clock pin, in ps (run 20):

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 26 24

   * - Clock
     - Corner
     - Registers min / mean / max
     - Macros min / mean / max
     - Model min / max clock tree path, rising
   * - ``core_clk``
     - SS
     - 331 / 346 / 366
     - 337 / 350 / 362
     - 325 / 372
   * - ``core_clk``
     - TT
     - 260 / 272 / 288
     - 266 / 274 / 283
     - 255 / 293
   * - ``core_clk``
     - FF
     - 215 / 229 / 244
     - 224 / 230 / 239
     - 212 / 248
   * - ``bus_clk``
     - SS
     - 262 / 272 / 283
     - -
     - 257 / 286
   * - ``bus_clk``
     - TT
     - 201 / 208 / 215
     - -
     - 198 / 218
   * - ``bus_clk``
     - FF
     - 166 / 171 / 176
     - -
     - 163 / 178

Input setup and hold at the clock pin, worst over the interface's ports, in ps (run 20):

.. list-table::
   :header-rows: 1
   :widths: 18 10 7 8 8 8 8 8 8 17

   * - Interface
     - Clock
     - Ports
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Used inside at SS
   * - Request
     - ``core_clk``
     - 308
     - 31
     - 16
     - 15
     - 270
     - 212
     - 184
     - 377 of 523
   * - Fill link
     - ``core_clk``
     - 261
     - 41
     - 34
     - 34
     - 280
     - 212
     - 176
     - 387 of 634
   * - Pass-through
     - ``bus_clk``
     - 528
     - 86
     - 50
     - 33
     - 211
     - 160
     - 135
     - 358 of 470
   * - Scan in, chains 0 to 6
     - ``core_clk``
     - 7
     - -120
     - -99
     - -86
     - 235
     - 192
     - 167
     - 226 of 522.5
   * - Scan in, chain 7
     - ``bus_clk``
     - 1
     - -152
     - -127
     - -110
     - 194
     - 155
     - 133
     - 119 of 470
   * - Scan enable
     - ``core_clk``, ``bus_clk``
     - 1
     - 664
     - 548
     - 478
     - 233
     - 187
     - 159
     - -
   * - Resets
     - own clock
     - 2
     - -141
     - -119
     - -105
     - -
     - -
     - -
     - -

Clock-to-output at the clock pin, earliest and latest over the interface's ports, in ps (run 20):

.. list-table::
   :header-rows: 1
   :widths: 18 10 7 16 16 16 17

   * - Interface
     - Clock
     - Ports
     - SS
     - TT
     - FF
     - Used inside at SS
   * - Response
     - ``core_clk``
     - 269
     - 450 to 730
     - 346 to 543
     - 285 to 435
     - 384 of 523
   * - Evict link
     - ``core_clk``
     - 296
     - 446 to 760
     - 341 to 596
     - 279 to 496
     - 414 of 634
   * - Pass-through
     - ``bus_clk``
     - 528
     - 416 to 550
     - 307 to 412
     - 244 to 344
     - 278 of 470
   * - Scan out, chains 0 to 6
     - ``core_clk``
     - 7
     - 531 to 758
     - 400 to 586
     - 323 to 484
     - 412 of 522.5
   * - Scan out, chain 7
     - ``bus_clk``
     - 1
     - 490
     - 365
     - 293
     - 218 of 470

.. end generated tables

Clocks
------

``core_clk`` (1.111 ns) and ``bus_clk`` (1.0 ns) are asynchronous to each
other, and no signal crosses between them. The models give each clock pin
its insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. The clock table of Figures of the final layout
gives, at each corner, the insertion delay from an ideal edge at the
clock pin to the registers' clock pins (each pin midway between its early
and late arrival, without derates), and to the macros' clock pins for
``core_clk``. The models are
written with no driving cell on the clock pins, so your clock driver's
own delay and slew come on top.

The port budgets count from the mean clock arrival at the slice's
registers. To give the slice its budgets, balance the clock of the top's
registers that talk to a slice so that it arrives one mean insertion
delay (the middle figure of the Registers column) after the edge at that
slice's clock pin, at every corner. Sign-off also requires the slice's
registers on port paths to stay within 5% of the period of the mean
(55.5 ps on ``core_clk``, 50 ps on ``bus_clk``). On run 20 every port
register is within 19.7 ps of the mean at SS on ``core_clk`` and 11.1 ps
on ``bus_clk``.

Port timing
-----------

The models hold, for every input, a setup and a hold constraint against
the rising edge of its clock, and for every output a clock-to-output table
over the load. All of them count from the edge at the slice's clock pin.
An input's setup is the longest data delay from the pin to a register,
less that register's clock insertion, plus its setup time. Its hold is the
insertion less the shortest data delay, plus the hold time. The inputs
are driven by ``BUFx4_ASAP7_75t_R``, the driver of the specification's
limits, so setup and hold are single values at that driver's slew, not
tables.

The input and output tables of Figures of the final layout give the worst
figure over each interface's ports. The last column compares the slow
corner with the budget of the Timing budgets section of the
specification. For an input it is the worst setup plus the mean
``core_clk`` or ``bus_clk`` insertion at SS, which is the time used
inside the slice after the mean register arrival. For an output it is
the latest clock-to-output less that mean. Where it exceeds the budget,
the slice misses its own sign-off on those ports. The scan pins have half
the period outside, as the constraints give them. The models carry no
derates, because the timing model drops the constraints' 5% and 10%
derates, and the top applies its own to the models' arcs. The sign-off
timing of the slice with its derates is therefore a few percent worse
than these figures. At sign-off of run 20 every input and output met
its setup and hold at every corner.

A clock-to-output table is indexed by the load on the port's net outside
the slice. It is written with no load on the outputs, so its value at the
pin's own capacitance (the ``capacitance`` attribute of an output pin) is
the slice's arrival at an unloaded port. The models give only the latest
arrival at each output, so a hold check at the top reads that figure as
the earliest arrival too. That is optimistic by the spread between the
shortest and the longest path to the port, so leave margin for it in the
top's hold repair.

The ``scan_en`` arcs stand against both clocks. Its constraints give it a
multicycle of two, which is not in the model: apply the two-cycle rule of
the Scan section at the top. The two reset pins have setup arcs only,
because their hold check is dropped in functional mode.

Resets
------

``core_rst_n`` resets the cache and both links, and ``bus_rst_n`` resets
the pass-through. Both are active low and asynchronous at the pins. Each
enters a two-flop synchronizer on its own clock, which delays both edges
of the reset by two clock edges. The clock must run while the pin is low.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Reset
     - Clock
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles
     - Clears the cache, the MSHRs, the credits and the configuration.
       Requests not answered by edge 2 after the fall are lost, and all
       lines are lost, dirty ones included. After the rise, the reset
       sweep writes the 128 tag rows, and ``req_ready`` and the first of
       8 ``fill_credit`` pulses come at edge 132. The pass-through keeps
       passing beats.
   * - ``bus_rst_n``
     - ``bus_clk``
     - 8 ``bus_clk`` cycles
     - Holds the sideband of both pass-through stages at zero (idle). The
       last beat sampled at edge 1 after the fall leaves at edge 3, and
       ``pt_out`` is idle from edge 4. The data bits have no reset and are
       undefined after a bus reset until the first non-idle beat. The
       first beat after the rise is sampled at edge 3 and leaves at edge 5.
       The cache keeps serving requests.

The two resets can be applied together or overlap in any way. The memory
controller must be reset by ``core_rst_n`` as well, because it forgets its
outstanding fill requests and credits. The edge counts are defined in the
Slice interface document (section Resets).

In functional mode each reset pin is bounded to one period of its clock
(``set_max_delay -ignore_clock_latency``) and has no hold check. In shift
mode the tester drives both pins as synchronous inputs at its strobe.

Scan
----

The slice has 8 scan chains of scan flip-flops, stitched after global
placement. Inside a chain the flip-flops follow a serpentine over tiles
of 30 um, and the flip-flops of one clock gate follow each other. You find
the order of the flip-flops by following the ``SI`` pins in ``l2_slice.v``
from each ``scan_in`` port.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 28 28

   * - Chain
     - Clock
     - Flip-flops (run 20)
     - ``scan_in``
     - ``scan_out``
   * - 0 to 6
     - ``core_clk``
     - 1,338 (chains 0, 2, 4, 6) or 1,337 (chains 1, 3, 5)
     - ``scan_in[0]`` to ``scan_in[6]``, south
     - ``scan_out[0]`` to ``scan_out[6]``, south
   * - 7
     - ``bus_clk``
     - 1,058
     - ``scan_in[7]``, west
     - ``scan_out[7]``, east

The chains hold 10,421 flip-flops in all. No chain mixes clocks, so no
chain needs a lockup latch, and no chain ends on the first stage of a
synchronizer. If you join chains of several slices, or of a slice and its
neighbours, put a lockup latch at each join, because the slices' clocks
do not share a tree.

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz).
``scan_en`` is a static pin. It may change only when at least two
functional periods of each clock (2,222 ps for ``core_clk`` and 2,000 ps
for ``bus_clk``) pass before the next rising edge of that clock. Keep two
idle cycles of each clock between a change of ``scan_en`` and the next
capture or shift edge. The functional constraints give ``scan_en`` two
cycles on that basis, and the scan shift testbench stops with an error on
an edge that comes sooner. All 8 chains shift in simulation of run 20's
final netlist (``make scan-shift``).

Power
-----

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the slice's own straps on M8 and M9, which are
its supply pins. No signal of the slice uses M8 or M9, and the abstract
covers both layers whole, so you route no signal across the slice.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 14 40

   * - Layer
     - Direction
     - Straps per net
     - Width
     - Place
   * - M9
     - vertical
     - 19
     - 1.6 um
     - Every 10.8 um over the whole height. ``VDD`` at x = 5.9 um and
       ``VSS`` at x = 3.9 um, then every 10.8 um.
   * - M8
     - horizontal
     - 30
     - 1.6 um
     - Every 10.8 um, from x = 2.7 um to 205.416 um. ``VDD`` at
       y = 5.9 um and ``VSS`` at y = 3.9 um, then every 10.8 um.

Connect the chip's grid to the M9 straps, or drop your bumps or straps
onto them.

IR drop
~~~~~~~

signoff's ir check of run 20 fed each net over its 19 M9 pin shapes as
ideal supplies, with 119.2 mW of power on the workload at TT. The static
drop inside the slice is then 0.89% on ``VDD`` (6.24 mV, at a state
macro) and 0.92% on ``VSS`` (6.41 mV, at a macro clock buffer), against
the specification's 3% per rail (21 mV at 0.7 V). The slice thus leaves
the chip's grid and bumps 2.11% (14.8 mV) on ``VDD`` and 2.08% (14.6 mV)
on ``VSS`` up to its M9 pins. These are estimates, because the macros' power
is what their typical Liberty and the sign-off configuration state.

Macros
~~~~~~

The slice holds 23 SRAM macros. The table gives each kind's power as
signoff's power check of run 12 counted it on the workload at TT: the
Liberty figure of each instance, plus the share that the sign-off
configuration adds to bring the data and overflow macros to the
specification's 4.5 mW. The tag and state macros count with their
Liberty figure, which exceeds the specification's 2 mW. All figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - Macro
     - Count
     - Use
     - Power each (run 12)
   * - ``fakeram_256x128``
     - 16
     - Data, two rows of eight
     - 4.63 to 4.74 mW (2.55 to 2.66 from Liberty, 2.08 added)
   * - ``fakeram7_64x256``
     - 1
     - Overflow data
     - 4.68 mW (2.60 from Liberty, 2.08 added)
   * - ``fakeram7_128x64``
     - 4
     - Tags
     - 2.55 mW
   * - ``fakeregfile_64x64``
     - 2
     - State, two clock pins each
     - 4.98 mW

In run 20 the macros drew 99.1 mW of the slice's 119.2 mW (signoff's
power figures; release 1.0: 99.1 of 117.6 mW). For 16 slices that gives
about 1.59 W of macro power and 1.91 W in all.

Checks
------

``make views`` ends with ``scripts/views_check.py``, which fails when any
of the following is not met:

* Every view and every port timing table exists and is not empty, and the
  GDS has a GDSII header and a structure named ``l2_slice``.
* The netlist contains no physical-only cell.
* The LEF, the pin order and each model have exactly the netlist's ports,
  with the same directions, and the models add only ``VDD`` and ``VSS``.
* The abstract's outline equals the final DEF's die, and every pin of the
  abstract, supplies included, has the DEF's layers, shapes and direction
  to the nanometre. Every line of the pin order has the side, position
  and layer of that port in the DEF, and every port lies on the side that
  the Slice interface gives it.
* The abstract covers M1 to M9 with an obstruction over the whole
  outline.
* Every output has a clock-to-output arc. At 5 fF each output is faster
  at the fast corner than at typical, and faster at typical than at slow,
  and the fast model's library voltage is above the slow model's.
* Every setup, hold and clock-to-output arc of each model lies within
  1 ps or 0.5%, whichever is larger, of the slice's own timing of the
  final layout at that corner, and each has a path there. The own timing
  comes from the port timing session of that corner, with its rise and
  fall edges apart.

The check prints the largest difference per corner, the clock insertion
and a few ports' figures. ``make views-case`` damages a linked copy of the
views and fails unless the check finds each fault: a port dropped from
the pin order, ``req_valid`` moved to the east half of the south side in
the pin order, ``req_valid`` moved 10 um east in the abstract, the slow
and fast models exchanged, and the slow model's setup of ``req_valid``
made 30 ps smaller.

What was run
------------

On run 20's layout, ``make views`` (inside ``make signoff``) built every
view and passed its check, and ``make views-commit`` committed the
abstract and the models. ``make signoff`` then ran again at that commit:
it built the views again from the same layout, equal to the committed
ones byte for byte, and its whole ``signoff run`` passed ``rebuilt`` (4
items) with every other group. The abstract is the same as release
1.0's; the models changed with the clock tree. ``write_timing_model``
writes the timing groups of a pin that two clocks time (``scan_en``) in
either order from one session to the next, so ``make views`` puts each
pin's timing groups in a fixed order (``scripts/liberty_arc_order.py``);
without it, a first whole run on run 17's layout had failed ``rebuilt``
on the slow model. ``make views-case`` saw the check fail on all five
damaged copies of run 20's views. No chip-level flat timing, abstract
placement or GDS merge of the slice has been run.

Known limits
------------

The whole sign-off run passes on run 20's layout, and the slice has no
open miss (there is no ``signoff/pending``). Its hold slack is small:
+5.1 ps at FF, +11.7 ps at TT and +10.1 ps at SS after the 8 ps of
uncertainty. Hold inside a block can read a few ps worse in flat timing
at the top than in the block alone, so time the slice's hold paths flat
at the top if you can (this was not run).

signoff's DRC ran on 139 of the 693 windows of the layout and found no
violation there, so the GDS that you merge has been checked only in those
windows. The views add these limits of their own:

* The SRAM macros have only a typical view, so every timing and power
  figure is an estimate.
* The models carry no derates, and give only the latest arrival at each
  output (see Port timing).
* The three SPEF files carry the same values, because ASAP7 has one set of
  extraction rules.
