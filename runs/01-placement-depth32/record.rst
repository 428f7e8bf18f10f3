First placement at 32 overflow entries
======================================

This run took the full RTL at commit ``06890b1`` through synthesis,
floorplan, grid, scan swap and stitching, global placement and placement
repair at both corners, with ``make ci-flow`` on a clean clone (6 threads).
It is the first synthesis of the slice, so it also counts the cells that
decide the overflow depth.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - Flip-flops
     - SLVT share
     - Cell area (um2)
   * - synthesis
     - 47,683
     - 10,500
     - 30.8%
     - 6,682
   * - after global placement
     - 52,775
     - 10,500
     - 23.1%
     - 8,068
   * - after placement repair
     - 52,959
     - 10,500
     - 23.2%
     - 8,111

Taps (16,185) are not counted. The 23 macros take 25,941 um2, and the core
came out 204.3 x 327.0 um (aspect 1.60) at 51.7% utilization once placed.
The planned size is 50,000 placed cells, and at 32 entries the placed design
is 2,959 above it. The overflow CAM is the only part whose size is free
(``OVERFLOW_DEPTH`` 16 to 32). A synthesis of the same RTL at 16 entries
gave 44,682 cells, 3,001 fewer, which brings the placed count near 50,000.
The depth was therefore set to 16 (commit ``89e48a3``).

Timing
------

Slow corner, ideal clocks, placement parasitics, ``make flow-timing``:

.. code-block:: text

   report_place_timing: core_clk slow WNS -6.6 ps TNS -66.5 ps, 23 failing endpoints
   report_place_timing: bus_clk slow WNS 55.9 ps TNS 0.0 ps, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk WNS
     - core_clk TNS
     - bus_clk WNS
   * - after global placement
     - -349.6 ps
     - -252.2 ns (5,759 endpoints)
     - -36.1 ps
   * - after placement repair
     - -6.6 ps
     - -66.5 ps (23 endpoints)
     - +55.9 ps

Before repair the worst paths were scan wiring. The chain tails run from
the north band to ``scan_out`` pins on the south edge (-349.6 ps), and
``scan_en`` fans out to 10,500 scan enables and every clock gate
(-166 ps). Repair buffered both.

The worst path after repair is a real one. It starts at the pending flag of
an overflow CAM entry and runs through the CAM match and entry select
(490 ps), the commit decision of the lock manager (300 ps) and back into the
entry update (265 ps), one cycle from CAM flag to CAM flag:

.. code-block:: text

   92.1   92.1 v u_overflow_cam/g_entry[8].pending_q/QN (SDFHx1_ASAP7_75t_L)
   ...
   30.3  523.1 ^ u_lock_manager/_3286_/Y (NAND2x1_ASAP7_75t_R)
   ...
   43.3  795.8 ^ u_lock_manager/_6339_/Y (OA222x2_ASAP7_75t_SL)
   ...
   60.2 1060.6 v u_overflow_cam/g_entry[3].dirty_q/D (SDFHx1_ASAP7_75t_L)
  -24.0 1054.0   library setup time
   -6.6          slack (VIOLATED)

Halving the CAM removes a level of its select tree, so the depth change is
expected to help this path. The next paths are ``scan_en`` to scan enables
at -3.2 ps. They rest on the half-period budget that the specification
gives the scan pins in functional mode.

Routing estimate
----------------

A global route of the placed database of an earlier run of the same
floorplan had no overflow after 12 extra iterations, at 25.8% usage
(M3 35.5%, M7 14.0%) and 1,244,233 um of wire.

What was not checked
--------------------

Clock tree, routing, parasitic extraction, hold at the fast corner after the
tree and every sign-off check after placement were not run. In this RTL
1,061 registers sat behind clock gates whose enable was tied high, which
OpenSTA does not time. The RTL has since given every gate a real enable
(commit ``bd2d764``). All figures rest on the typical-only SRAM views and
are estimates.
