Hand-off views
==============

The slice is handed to chip integration as a hardened block. You place it
from its abstract LEF, time it from one extracted timing model per corner,
and merge its GDS into the chip. Every view is written from the final
database of the flow (``6_final.odb`` and the files that the flow writes
beside it), so the views describe exactly one layout.

Making the views
----------------

Run the flow to GDS, then run ``make views``. The target reads the flow's
final results and writes the views to ``build/views``. It stops with an
error when an input is missing or empty, and it never starts the flow
itself. Each step prints a progress line with its wall time and keeps its
log in ``build/views/work``. The views are then checked (see below), and
the target fails if any check fails.

Each timing model is written in an OpenROAD session of its own, with only
that corner's Liberty loaded. With several corners in one session, every
model takes the slow corner's clock-to-output, which would hide hold misses
at the top. The parasitics are the flow's own extraction (the SPEF that is
also handed over). The clocks are propagated, and ``::clock_tree_built`` is
set before the constraints are read, so the port budgets count from the
mean clock arrival of the built tree.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - File
     - Content
     - Use at chip integration
   * - ``l2_slice.gds``
     - Final layout, a copy of the flow's GDS
     - Merged into the chip's GDS for DRC, LVS and tape-out
   * - ``l2_slice.lef``
     - Abstract: outline, signal pins on their layers, ``VDD`` and ``VSS``
       on M8 and M9, and a cover obstruction on every layer
     - Floorplan and routing of the chip
   * - ``l2_slice_slow.lib``, ``l2_slice_typical.lib``, ``l2_slice_fast.lib``
     - Extracted timing model at each corner
     - Chip timing at that corner
   * - ``l2_slice.v``
     - Final netlist without physical-only cells (fillers, decaps, taps)
     - Flat timing, equivalence and gate-level simulation of the chip
   * - ``l2_slice.spef``
     - Parasitics extracted from the final layout
     - Flat timing of the chip with ``read_spef -path``
   * - ``l2_slice_func.sdc``, ``l2_slice_shift.sdc``
     - The committed functional and scan shift constraints
     - Budgets of the slice's ports, and timing of the slice alone
   * - ``l2_slice.pins``
     - Pin order, one line per port
     - Placement of the neighbours' pins and of the bus across the slice

Corners
-------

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

The SRAM macros have only a typical view. It is used at every corner, and
the constraints derate it by 10% early and late.

Timing models
-------------

The models are written from ``flow/constraints/views.sdc``. It reads the
functional constraints with no driving cell on ``core_clk`` and
``bus_clk``, because the timing model counts a clock port's driving cell
into every arc, and the top adds its own clock driver. OpenSTA keeps a
driving cell once it is set (``set_drive 0`` does not remove it), so
``views.sdc`` filters the clock ports out of ``set_driving_cell`` while the
functional constraints are read. Data inputs keep the specification's
``BUFx4_ASAP7_75t_R`` driver, and their setup and hold are single values at
that driver's slew, not tables of input slew.

Each clock port carries its insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. Note that ``VDD`` and ``VSS`` appear in the models
as input pins with no capacitance and no arcs. Leave them unconnected in
the chip's netlist.

Abstract
--------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which covers every layer that the slice uses with one obstruction over the
whole outline. Signals fill M2 to M7 over the macros and the logic alike,
and the pass-through bus takes M4 and M6 across the north band, so the gaps between
the slice's shapes are of no use to the chip's router. The cover keeps the
router away from wires that the abstract would otherwise have to list shape
by shape, which takes about 100,000 rectangles already at placement. M8 and
M9 are covered too, because the slice's own straps on them are its supply
pins. You connect the chip's grid to those pins and route no signal across
the slice.

Pin order
---------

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

Constraints
-----------

The two SDC files are copies of the committed constraints, in ps and fF.
They source ``/opt/signoff/sdc.tcl``, the sign-off tool's helper that sets
port budgets against the mean clock arrival, so you need that file at the
same path to read them. In a session of your own, read them after the
final layout and its parasitics, and set ``::clock_tree_built`` to 1 first.
Without it, the budgets count from the ideal clock.

Checks
------

``make views`` ends with ``scripts/views_check.py``, which fails when any
of the following is not met:

* Every view exists and is not empty, and the GDS has a GDSII header and a
  structure named ``l2_slice``.
* The netlist contains no physical-only cell.
* The LEF, the pin order and each model have exactly the netlist's ports,
  with the same directions, and the models add only ``VDD`` and ``VSS``.
* Every pin lies within its side, and the pin order is sorted.
* Every output has a clock-to-output arc, and at 5 fF each output is faster
  at the fast corner than at typical, and faster at typical than at slow.
  The fast model's library voltage is above the slow model's.

The check prints the clock-to-output, setup and hold of a few ports at each
corner. ``make views-case`` damages a linked copy of the views (a port
dropped from the pin order, and the slow and fast models exchanged) and
fails unless the check finds each fault.
