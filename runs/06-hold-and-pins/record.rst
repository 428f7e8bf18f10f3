Hold buffers and the pass-through pins
======================================

This run is ``make gds`` from synthesis on commit ``cbfc46b``, on 8
threads, with the RTL of ``225e399`` (fill link input stage, pass-through
banks of 32 bits). It was stopped in global routing, after 32 extra
iterations in 45 minutes. Every figure rests on the typical-only SRAM views
and is an estimate.

Run 05 had gone before it: the clock-tree database of run 04 continued to
global routing with the flow's repair after global routing switched off.
It was stopped after more than 50 extra iterations in about 55 minutes, and
no figure of it is kept.

.. image:: cts.png
   :width: 360
   :alt: The slice after the clock tree in run 06, with a dense cluster at the west end of the north row

Clock tree and repair
---------------------

.. code-block:: text

   cts: core_clk pass 2, 104 groups delayed, means 566.7 to 592.0 ps
   cts: bus_clk pass 2, 17 groups delayed, means 376.0 to 394.5 ps
   cts: 1208 delay buffers put before clock gates and registers
   cts: core_clk registers 9094, mean arrival 578.0 ps, spread 520.2 to 658.4 ps
   worst slack max -38.72
   worst slack min -53.34

Legalizing the delay buffers before each measurement worked: the group
means after the last pass lie within 25 ps, against 85 ps in run 04 once
its buffers had been legalized. The repair against the tree left setup at
-38.7 ps and hold at -53.3 ps, and put 13,175 hold buffers into the
design, counted by name in ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Hold buffers on
     - Count
   * - scan steps (a flip-flop's QN to the next SI), direct or in chains
     - about 7,900
   * - paths from input ports
     - about 3,650
   * - other paths
     - about 1,600

The scan order by tile and clock gate left about 830 scan steps between
gated subtrees, yet nearly every step inside a subtree still got buffers.
A direct QN-to-SI step at the fast corner has only the clock-to-output
delay against the hold time, the 8 ps uncertainty and the derates, and the
flow's margin of 20 ps then called for two or three buffers on each. The
input ports are in the same position, since their minimum input delay is
zero at the registers' mean arrival. One ``pt_in`` bit had six buffers,
worth 136 ps of hold slack at the fast corner and 350 ps of delay at the
slow one, where it then missed setup by 22.5 ps.

Congestion
----------

A global route of ``4_cts.odb`` without rip-up, in a session of its own,
shows where the router had to work:

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M4      1131397    224889   19.88%  5 /  0 / 11945
   Total   7342500   1987623   27.07% 15 / 55 / 23893

.. list-table::
   :header-rows: 1

   * - Area (um)
     - Overflow
     - Nets
   * - x 0 to 20, y 200 to 260 (west end of the north row)
     - 6,346, horizontal
     - ``pt_in`` and the pass-through
   * - x 80 to 100, y 60 to 100 (south row, over the pair channel)
     - 4,440, vertical
     - overflow macro read bits and the way mux
   * - x 80 to 100, y 200 to 240 (north row)
     - 1,934, horizontal
     - pass-through stage 1 to stage 2, way mux

The floorplan script had placed ``pt_in`` and ``pt_out`` on M4, which the
north row's macros block, so each side's 528 wires had to turn in the 5 um
edge strip, together with stage 1 and its hold buffers. The specification
puts these pins on M6.

Changes for the next run
------------------------

- ``pt_in`` and ``pt_out`` on M6, with pins of the layer's 32 nm width.
- Hold margin 5 ps in place of 20 ps. The ECO stage repairs what the
  extracted parasitics show after routing.
- Clock gates swapped for ``ICGx2_ASAP7_75t_SL`` before the tree. The
  pass-through side gate missed setup by 46.7 ps in a session of its own,
  with 49.9 ps of ENA setup on ``ICGx1_ASAP7_75t_R``.
- Macro clock pins fed from leaves at least 60 ps before the registers'
  mean. From the nearest leaf 15 ps early, one buffer and its wire brought
  seven macro pins in 40 to 80 ps late.

Not checked
-----------

Detailed routing, the ECO, GDS and every signoff check were not reached.
The own session used the platform's clock wire estimate, so its clock
arrivals are pessimistic against the flow's M5 estimate.
