Placement at 16 overflow entries
================================

This run is ``make ci`` on a clean clone of commit ``fd37e8d``, with the
overflow depth at 16, every clock gate on a real enable and the tag tiers
stacked without rows between them. It took 22 minutes on 6 threads, the
function checks (bench, coverage, mutants) included.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Standard cells
     - SLVT share of standard cells
     - Cell area (um2)
   * - synthesis
     - 44,740
     - 29.2%
     - 6,229
   * - after global placement
     - 50,254
     - 21.5%
     - 7,608
   * - after placement repair
     - 50,289
     - 21.5%
     - 7,615

Taps (16,121) are not counted. Counted over all instances, taps and
macros included, the SLVT share after repair is 16.3%. The placed count is
within 0.6% of the planned 50,000 cells. The core is 202.8 x 324.5 um
(aspect 1.60) at 51.7% utilization once placed, against 204.3 x 327.0 um at
32 entries.

Timing
------

.. code-block:: text

   report_place_timing: core_clk slow WNS -1.7 ps TNS -1.7 ps, 1 failing endpoints
   report_place_timing: bus_clk slow WNS 29.0 ps TNS 0.0 ps, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Point
     - core_clk WNS / TNS
     - bus_clk WNS
   * - run 01, after placement repair (32 entries)
     - -6.6 ps / -66.5 ps (23 endpoints)
     - +55.9 ps
   * - after global placement
     - -374.4 ps / -1,124.3 ps (67 endpoints)
     - +28.1 ps
   * - after placement repair
     - -1.7 ps / -1.7 ps (1 endpoint)
     - +29.0 ps

The overflow CAM loop of run 01 no longer shows among the worst paths. The
one failing endpoint is the tag-row code of the lock manager. A fill into a
row with an uncorrectable error takes the rebuilt row of the ways that an
MSHR owns, and the row then passes the SEC-DED encoder in the same cycle:

.. code-block:: text

   58.8   58.8 v u_tag_stage/l_corrected[3]/QN (SDFHx1_ASAP7_75t_SL)
   ...
   31.8  597.2 v u_mshr/_1438_/Y (OAI22x1_ASAP7_75t_SL)
   ...
   29.5  804.7 v u_lock_manager/place17472/Y (BUFx6f_ASAP7_75t_L)
   34.2  838.9 ^ u_lock_manager/u_encode/_117_/Y (XOR2x2_ASAP7_75t_SL)
   ...
   24.6 1055.5 v u_lock_manager/u_encode/_229_/Y (XOR2x1_ASAP7_75t_SL)
  -24.1 1053.9   library setup time
   -1.7          slack (VIOLATED)

The repair row is a function of registered MSHR state and the set in L, so
it can be computed a cycle earlier and registered, which takes about 600 ps
off this path. That change is left for the next RTL round. The next paths
are ``scan_en`` into scan enables at +0.9 ps.

bus_clk lost 27 ps against run 01 because the pass-through registers are
now timed through their clock gates. Its worst paths run from ``scan_en``
into the stage 1 scan enables at +28.1 ps.

Checks
------

``check_floorplan`` passed: 23 macros with clear keep-outs, the 16 data
macros in their orientations, 2,211 pins on their sides, no pin or wire
above M7, and 8 chains (7 of 1,262 flip-flops on ``core_clk``, 1 of 1,058
on ``bus_clk``). ``check_flow`` passed in both modes, and in func no
register sits behind a gate held open any more (1,061 in run 01).
``signoff run --early`` passed lock, placement, sdc, constrained and
exceptions. ``check_no_256x256`` found no 256x256 instance.

What was not checked
--------------------

No global route was run on this database. Clock tree, routing, extraction,
hold and every sign-off check after placement were not run. In shift mode
OpenSTA in the flow does not time the 9,888 registers behind clock gates
whose test enable is held high; sign-off times them. The figures rest on the
typical-only SRAM views and are estimates.
