Write-beat buffer gated from registers
======================================

This run is ``make cts`` from synthesis on commit ``e5810d2``, on 8
threads. It checks the RTL change that run 03 called for: the write-beat
buffer's clock gates take their enable from ``req_ready`` and the window's
free-slot register instead of ``req_valid``. The run stops after the clock
tree by design. Every figure rests on the typical-only SRAM views and is an
estimate.

.. image:: cts.png
   :width: 360
   :alt: The slice after the clock tree in run 04

Clock tree
----------

.. code-block:: text

   cts: 60 delay buffers removed
   cts: core_clk pass 2, 109 groups delayed, means 515.5 to 534.7 ps
   cts: bus_clk pass 2, 10 groups delayed, means 363.6 to 378.8 ps
   cts: 841 delay buffers put before clock gates and registers
   cts: core_clk registers 8834, mean arrival 524.9 ps, spread 471.8 to 551.5 ps

Timing after the tree
---------------------

The figures below are from the flow's repair against the tree, and from a
session of its own on ``4_cts.odb`` with placement parasitics at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Point
     - Run 03
     - Run 04
   * - setup WNS after placement repair (ideal clocks)
     - -5.6 ps
     - -1.2 ps
   * - setup WNS / TNS after repair against the tree
     - -92.8 ps / -6.1 ns
     - -87.7 ps / -5.7 ns
   * - worst setup slack on the write-beat buffer gate enables
     - -92.8 ps
     - +56.8 ps
   * - setup WNS of core_clk, own session
     - not measured
     - -100.5 ps (162 endpoints)
   * - setup WNS of bus_clk, own session
     - not measured
     - -25.4 ps (5 endpoints)
   * - hold WNS / TNS after repair
     - -56.5 ps / -18.0 ns
     - -36.3 ps, 8,598 hold buffers
   * - standard cells after the tree
     - 67,729
     - 66,223
   * - SLVT share, utilization
     - 16.6%, 54.1%
     - 16.9%, 53.9%

The change did what it was for: the write-beat buffer gates have 56.8 ps
to spare. The same kind of path now leads. The fill link clocks each
line-buffer slot on a fill beat, and that enable decodes ``fill_valid``,
``fill_mshr`` and ``fill_beat`` (444 ps outside budget) into the slot's
clock gate:

.. code-block:: text

   Startpoint: fill_beat (input port clocked by core_clk)
   Endpoint: u_data_path/u_fill_link/g_slot[4].u_gate/u_icg
             (rising clock gating-check end-point clocked by core_clk)
   ...
       45.02 1370.02 ^ u_data_path/u_fill_link/g_slot[4].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   ...
     -100.55   slack (VIOLATED)

On ``bus_clk`` the pass-through stage-1 gates are enabled by the OR of the
sideband bits of ``pt_in`` (500 ps outside budget), which misses by
25.4 ps. Both need the same treatment as the write-beat buffer: an enable
from registers. A fill slot holds a kept line, so it can't be clocked
freely as the write-beat slots are. Registering the fill link's inputs
first would cost one cycle of fill latency. The pass-through's stage-1
gates need an enable that does not wait for the sideband OR. These are
RTL changes and wait for the next run.

Hold after the tree is still on scan paths between gated groups, and the
repair put in 8,598 hold buffers. The groups are balanced at the slow
corner only.

Flow notes
----------

Stacked on their clock gate, the delay buffers of a long chain measured
about 80 ps early against their legal places. The clock script legalizes
the buffers before each measurement.
