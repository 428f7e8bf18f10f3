First pass past placement
=========================

This run is ``make gds`` from synthesis on the committed inputs of commit
``9c7c7e4`` (RTL as of ``c56cd42``), on 8 threads. It is the first run
with the clock tree, routing, ECO and finish stages, and the first with
scan_en as a two-cycle path. Two earlier starts of the clock tree stage
on the same placement were stopped, and what they showed is below. Every
figure rests on the typical-only SRAM views and is an estimate.

.. image:: cts.png
   :width: 360
   :alt: The slice after the clock tree: logic in the north band, the central channel and the south band, with the two data rows between them

Clock tree
----------

The first tree, built by the tree builder alone, clocked the registers of
``core_clk`` between 376 and 572 ps at the slow corner. The builder
balances each clock gate as one sink and overshoots: the small gated
groups got about 200 ps of delay buffers ahead of their gates and arrived
about 100 ps after the 256-register banks. The clock script now removes
those buffers and balances the groups by measured arrival. On this run:

.. code-block:: text

   cts: 71 delay buffers removed
   cts: core_clk pass 2, 105 groups delayed, means 562.1 to 590.7 ps
   cts: bus_clk pass 2, 7 groups delayed, means 365.1 to 382.1 ps
   cts: 1210 delay buffers put before clock gates and registers
   cts: core_clk registers 8834, mean arrival 578.9 ps, spread 520.0 to 604.8 ps

The 25 macro clock pins were hung on early leaves of the ungated tree
through chains of 1 to 5 buffers and arrive between 564 and 611 ps. The
spread that is left (85 ps) lies inside the large gated groups, whose own
subtrees are not balanced by the script.

scan_en after the tree
----------------------

The second start stopped in timing repair with 10,209 failing endpoints and
a worst slack of -484 ps, all on ``scan_en``:

.. code-block:: text

   1041* | ... | -483.968 | -22498.0 | -2091108.1 | 10209 | u_passthrough/g_lane\[3\].stage1\[116\]$_DFF_P_/SE

``scan_en`` has an input delay against each clock, measured from that
clock's mean register arrival. Its paths into the other clock's domain
were bounded by a ``set_max_delay -ignore_clock_latency`` of one capturing
period, but the reference pin's latency (about 560 ps at slow) stays in
the input delay. Inside each domain, the clock gates take their clock some
200 ps before the registers' mean and need about 100 ps of setup, so half a
period left no time for the distribution. ``scan_en`` is now a two-cycle
path by a rule of the Slice interface (section Scan), which the scan shift
testbench asserts, and each cross-domain bound adds the launching clock's
mean latency. ``signoff run --early`` passes with these constraints.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Standard cells
   * - after placement repair (ideal clocks)
     - -5.6 ps
     - not judged
     - 50,136
   * - after the tree, before repair
     - -372.9 ps / -27.9 ns (116 endpoints)
     - -95.5 ps / -96.9 ns (12,328 endpoints)
     - 
   * - after repair against the tree
     - -92.8 ps / -6.1 ns (16 endpoints)
     - -56.5 ps / -18.0 ns
     - 67,729

The setup misses are clock-gating checks on the enables of the write-beat
buffer gates (``u_data_path/g_buffer[k].u_gate``). Their enable comes from
``req_valid`` through four gates, so it starts 555 ps after the registers'
mean clock, while the gate's own clock arrives about 250 ps before that mean
and the gate needs about 100 ps of setup. No sizing recovers that. The
enable has to come from registers. One way is to clock the slot that the
next accepted request will take whether or not a request comes, because
that slot holds nothing yet, with the slot number taken from a register.
That changes the RTL.

The hold misses are almost all scan paths (``SI`` pins), where a chain
passes between registers of different gated groups. At the fast corner the
delay chains before the gates shrink differently from the trees behind
them, so the groups balanced at slow are up to 60 ps apart at fast. Repair
put in 3,135 hold buffers and stopped with RSZ-0064. The balance has to
hold at both corners, and the chains can be stitched within gated groups
where the location allows.

SLVT cells are 16.6% of the 67,729 standard cells after the tree, and the
utilization is 54.1%.

Global routing
--------------

Global routing needed 25 extra iterations and ended with no overflow. The
hot spots were vertical, in the north band over the fill link and the
write-beat buffer (x about 75 um, y about 270 um).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          7357730       2112599           28.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1380534 um

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - Overflowing GCells
     - 417
     - 125
     - 7
     - 1
     - 0

After global routing, repair against the routed estimate found 402 slew
violations and put in 688 buffers (68,417 cells). The incremental routing
that follows was still reworking congested regions 40 minutes later, with
the non-default rule taken off two clock nets (GRT-0273), when the run was
stopped. Detailed routing, the ECO stage, GDS and sign-off were not
reached, because the RTL change for the clock-gate enables was ready by
then and the next run starts from it.

Checks on this run
------------------

.. code-block:: text

   check_floorplan: core 202.8 x 324.5 um, aspect 1.60, utilization 0.541
   check_floorplan: 11261 of 67729 standard cells are SLVT (16.6%)
   check_floorplan: 2211 pins, 0 on the wrong side
   check_floorplan: PASS
   scan_shift: chain lengths sum to 9892, netlist has 9892 scan flip-flops
   scan_shift: PASS

``check_floorplan`` ran on the clock-tree database, and ``scan_shift`` on a
netlist written from it (all 8 chains, every bit of 18,586 or more per
chain, with ``scan_en`` rising 5 ns before the first shift edge).

What follows
------------

- The write-beat buffer gates now take their enable from registers
  (commit ``e5810d2``). The bench, coverage and mutants pass unchanged.
- The clock script balances the gated groups at the slow corner only. It
  has to hold them together at the fast corner as well, so that scan paths
  between groups stop taking thousands of hold buffers.
- The congestion in the north band (fill link and write-beat buffer) has
  to be relieved before global routing converges quickly.
