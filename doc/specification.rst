Slice specification
===================

Fagnano-L2 is one 64 KB slice of the shared L2 cache of a networking SoC.
The SoC has 16 slices, 1 MB in all, which serve its core cluster and packet
engines. A slice holds 128 sets of 8 ways with 64 B lines and lets a
requester lock lines against replacement. Locked lines beyond the lock
limit of a set go to a small fully associative overflow buffer. The slice
also carries the 528-bit bus of the packet buffer across its area from west
to east, on a separate clock.

The slice is closed in ASAP7 at 900 MHz on the current SRAM release, which
no longer has the 256x256 single-port macro on which the data array was
first planned. The architecture and the 7-cycle hit latency are kept on the
remaining macro shapes. The setup script makes a run-time copy of the
platform without ``fakeram7_256x256``, and a script fails if any netlist or
DEF names that macro.

What you see at the ports and registers is specified in the Slice
interface document. This document describes how the slice is built.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - top module and sign-off level
     - ``l2_slice``
   * - clocks (SDC names equal the ports)
     - ``core_clk`` 1.111 ns, ``bus_clk`` 1.000 ns, asynchronous to each
       other
   * - resets
     - ``core_rst_n``, ``bus_rst_n``, active low
   * - modes
     - ``func`` (the main mode) and ``shift`` (both clocks at 10 ns,
       ``scan_en`` = 1)
   * - port prefixes
     - ``req_``, ``rsp_``, ``fill_``, ``evict_``, ``pt_``, ``scan_``
   * - sizing parameter
     - ``OVERFLOW_DEPTH``, 16 to 32 entries

The slice is one hardened level with no partitions. Sign-off is one
configuration, and the timing that sign-off reports is the flat timing of
the slice.

Arrays
------

The address is split into beat (bit 5), set (bits 12:6) and tag (bits
39:13, 27 bits). The arrays use 23 macros, each behind a wrapper module, and
the project has a correct behavioural model for each of the four macro
kinds.

.. list-table::
   :header-rows: 1
   :widths: 13 18 8 14 11 36

   * - Array
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Organisation
   * - data
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - 22,472
     - Way w is the pair 2w (bits 127:0) and 2w+1 (bits 255:128), read
       side by side. Row = {set, beat}.
   * - tags
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - 1,445
     - Macro k holds ways 2k and 2k+1 of one set per row, as two 27-bit
       tags and two valid bits (56 bits) under one (63,56) SEC-DED code.
       Bit 63 is unused.
   * - state
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468
     - Set bit 0 selects the bank and set bits 6:1 the row. A row holds
       the set state shown below.
   * - overflow data
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1,556
     - Row = {entry, beat}. 32 entries use all 64 rows.
   * - overflow tags
     - flip-flops
     -
     -
     -
     - Per entry a 34-bit line address with valid, locked and dirty bits,
       searched as a CAM.
   * - total
     -
     - 23
     -
     - 25,941
     -

.. list-table:: State row
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - ``lock``
     - 8
     - Way is locked
   * - ``dirty``
     - 8
     - Way holds data newer than memory
   * - ``pending``
     - 8
     - Way is allocated to a miss or a move in progress
   * - ``plru``
     - 7
     - Pseudo-LRU tree of the set
   * - ``count``
     - 3
     - Number of locked ways

The state register file has separate read and write ports on ``core_clk``.
A read and a write of one row at the same edge are not relied on.

Pipeline
--------

Every access to the tags, the state or the data is an operation in one
in-order pipeline that takes one operation per cycle. Request operations
are read, write, lock, unlock and config. Internal operations are fill
beats, evict reads, overflow moves, tag scrubs and the reset and unlock-all
sweeps. Each operation makes at most one data-array access and at most one
tag write.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Stage
     - Edge after acceptance
     - Work
   * - A accept
     - 0
     - Request window entry and write-beat buffer slot written. The
       arbiter picks the operation for T.
   * - T tag read
     - 1
     - Set index to the tag macros and the state bank. Overflow CAM
       compare. Same-set and same-line flags against the two operations
       ahead.
   * - C compare
     - 2
     - Tag data checked by SEC-DED, a single-bit error corrected, 8 ways
       compared. Hit vector, error flags and state row registered.
   * - L lock manager
     - 3
     - State forwarded from the two operations ahead. Hit way, or victim
       by pseudo-LRU among ways neither locked nor pending. Lock count
       against the limit. MSHR allocation. Commit or reject. State and tag
       writes at the edge.
   * - D data address
     - 4
     - Address, enables and write beat to the one macro pair, or the
       overflow macro, that the operation uses.
   * - M way mux
     - 5
     - Macro read, wire to the central channel, 10:1 mux (8 ways, overflow,
       fill bypass) into the M register.
   * - R response
     - 6
     - Wire to the south edge into the response registers.

The requester samples the response of a read hit at edge 7. The hit
latency is fixed because an accepted request always enters T in the next
cycle. Internal operations, replays and tag-write bubbles take only the
cycles after an edge at which ``req_ready`` was low. The arbiter plans them
one cycle ahead and lowers ``req_ready`` for each, as often as the pending
work needs, and a fill therefore always finds a slot.

The request window holds up to 8 accepted requests until L commits them,
and its entries retire out of order. The write beat of each request waits in
an 8-entry write-beat buffer until its D cycle. ``req_ready`` comes from a
register and is low while the window could not take one more request.

.. list-table:: Data operations (issued by L, performed in D and M)
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Kind
     - Action
   * - 0
     - ``DK_NONE``
     - No array access. A response with zero data if one is due.
   * - 1
     - ``DK_READ``
     - Read a beat of a way or an overflow entry and return it.
   * - 2
     - ``DK_WRITE``
     - Write the request beat into a way or an overflow entry.
   * - 3
     - ``DK_LB_WRITE``
     - Write the request beat into an MSHR line buffer and mark it kept.
   * - 4
     - ``DK_EVICT_RD``
     - Read a victim beat into the evict buffer.
   * - 5
     - ``DK_MOVE_RD``
     - Read a way beat into an MSHR line buffer for a move to the overflow
       buffer.
   * - 6
     - ``DK_FILL``
     - Write a line-buffer beat into a way or an overflow entry, and return
       it to a waiting read (fill bypass). A beat that came from the link
       returns its fill credit.

Hazards
~~~~~~~

The pipeline reads shared state in T and C and writes it in L, so an
operation can read state that an operation ahead of it is about to change.
Each such hazard is closed as follows.

State read-modify-write.
   L writes the state row at the end of its cycle. The next operation to
   the same set takes that result through the forwarding mux in its L
   cycle. This is the one-cycle loop that no added stage can break, and
   its select comes from the registered same-set flag. The operation two
   behind takes the result from a second forwarding register, because the
   register file is not read and written in one row at the same edge.

Tag writes.
   The first fill operation of a line, invalidates (also of a moved line),
   scrubs and sweeps write tags, at L. The tag macros are single-port, so T is left empty in the
   cycle of such a write. A tag write rewrites the whole two-way row from
   the copy that its operation read. To avoid writing back a stale copy, a
   tag-writing operation is not issued directly behind another one, and a
   tag write also corrects the row copy and hit vector of the operations
   behind it to the same set.

Tag errors.
   C corrects a single-bit error in line, so a corrected hit keeps its
   latency, and a scrub of the row is queued. An uncorrectable error makes
   the request answer with the error status, unless it hits in the
   overflow buffer, and queues a scrub. The scrub invalidates both ways of
   the row only if the scrub read of the row is uncorrectable. It clears
   their lock and dirty bits and lowers the count by the locked ways lost.
   A tag write that reads an uncorrectable row keeps its new line, writes
   the other way of the row invalid, clears the lock and dirty bits of
   that way and corrects the count. Neither repair clears a pending bit.
   The tag of a pending way is not used, and its fill writes the tag
   again.

Overflow CAM.
   It is written at L, and the two operations behind use their same-line
   flags. An operation behind a CAM write drops its CAM hit on the entry
   that was written. Reusing an unlocked entry evicts its line first, with
   a write-back if it is dirty.

Replay.
   L commits an operation or rejects it. A rejected operation forwards the
   state it read, unchanged. A reject cancels that operation and the younger
   operations to the same line already in the pipeline, which are issued
   again in age order. Operations to other lines commit where they are. An
   operation is also rejected while an older request to its line is still
   uncommitted in the window. To avoid a younger request overtaking a
   rejected one, this holds also for requests accepted after the reject.

Internal operations in a flush.
   Each internal operation stays in its source (the MSHR, evict, move,
   scrub or sweep logic) until L commits it. A cancelled one is then
   issued again.

Moves.
   A lock that moves a line to the overflow buffer holds an MSHR and marks
   the source way pending until the invalidate of that way commits. While
   the line is copied, the way can't be chosen as a victim, and a write to
   the line joins the MSHR or waits, as for a line being fetched. The
   overflow entry takes the dirty bit of the way, and a joining write sets
   it.

Configs and unlock-all.
   A config is rejected while an older request is uncommitted, and an
   unlock-all also while any MSHR is busy. Once a config has been rejected,
   all younger requests are rejected until it commits. The MSHRs therefore
   drain under continuous misses, and an unlock-all can't wait forever.
   When an unlock-all commits, the requests behind it are cancelled and
   wait for its sweep.

Locks
-----

The lock manager in L applies the lock rules of the Slice interface
(section Locks). The count of a set follows the lock bits of its ways
only. It rises when a lock sets the bit of a way or a lock miss allocates
a way, and falls by one when an unlock clears the bit of a way. An unlock
of an overflow line clears only the locked bit of the entry, and a lock or
unlock that finds nothing to change writes nothing. Because the count stays
at 7 or below, each set keeps an unlocked way, and a miss in any set can
allocate once the pending fills of the set complete.

The unlock-all sweep writes only the lock bits and counts of both state
banks, one row of each bank per cycle, through the write mask of the
register file. Dirty, pending and pseudo-LRU bits are not touched. The 128
sets take 64 cycles. In the same sweep the locked bits of all overflow
entries are cleared.

Misses and MSHRs
----------------

A read, write or lock miss allocates one of 4 MSHRs and a way, or an
overflow entry for a lock above the limit, and marks the way pending. The
MSHR records its line and its victim line. The miss queues a fill request on
the evict link and, if the victim is dirty, reads it out with two evict read
operations into one of the 2 write-back slots of the evict buffer. The
write-back takes its place in the evict queue when the miss commits, ahead
of the fill request of the miss and of any fill request queued later. The
fill operations of an MSHR start only after its evict reads have committed,
and the memory controller serves requests to one line in link order. An
access to the victim line is rejected until the write-back is queued, and
then misses and fetches the written-back line.

Each MSHR owns a two-beat line buffer in the north band that takes the fill.
A write miss stores its beat there, marked kept, and the fill does not
overwrite a kept beat. A read or write to the line joins the MSHR, one
waiting operation for each beat. When both beats are in, two fill operations
write the data and the tag. The second clears the pending bit and sets the
lock or dirty bit where the miss asked for it. The line therefore hits only
when both beats are in the array, and a way is never locked and pending at
once. A lock miss raises the count when it commits, and the count then
includes the lock bit that its fill will set. Waiting reads are answered through the
fill bypass.

The evict queue holds 8 entries and can't overflow, because at most 2
write-backs and 4 fill requests can be queued at once. The credit rules of
both links are given in the Slice interface (sections Fill link and Evict
link).

Internal operations
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Operation
     - Source
     - Work
   * - reset sweep
     - sweep logic
     - 128 cycles after core reset. Writes all tag rows invalid with a
       correct code and clears all state rows.
   * - unlock-all sweep
     - sweep logic
     - Clears lock bits and counts through the write mask.
   * - fill beat
     - MSHR
     - ``DK_FILL``. The first of the two also writes the tag.
   * - evict read
     - MSHR
     - ``DK_EVICT_RD``, two per dirty victim.
   * - overflow move
     - MSHR
     - Two ``DK_MOVE_RD`` reads, two fill beats into the overflow entry,
       then the invalidate of the source way.
   * - scrub
     - scrub queue
     - Reads a tag row and writes it back corrected, or invalid if it is
       uncorrectable.
   * - replay
     - request window
     - A rejected request issued again.

When several are waiting, the arbiter serves sweeps first, then fills, evict
reads, overflow moves, scrubs and replays.

Clocks and resets
-----------------

``core_clk`` runs the cache and both links, and ``bus_clk`` runs only the
pass-through. No signal crosses between them, so no path and no timing
exception joins the two clocks.

Each reset is synchronized on both edges in its domain by a two-flop
synchronizer wrapper (``l2_reset_sync``). Every other flip-flop uses the
synchronized reset synchronously or has no reset, because the ASAP7 scan
flip-flops have no asynchronous reset. ``req_ready``, ``rsp_valid``,
``evict_valid`` and ``fill_credit`` are registers that reset and are also
gated by the synchronized reset. A reset therefore reaches the neighbours
only through the synchronizer, and the handshake outputs change at a clock
edge even when the pin falls in mid-traffic. The edge counts, the minimum
length of each reset and the link bring-up are given in the Slice interface
(section Resets).

After core reset, the reset sweep writes the tag and state arrays. It writes
tag row r at edge 3 + r after the pin rises, and the last row at edge 130.
A done flag set at that edge lets ``req_ready`` and the first
``fill_credit`` register at edge 131. The memory controller is reset by ``core_rst_n`` as well and grants
its first evict credits only after the first ``fill_credit`` pulse. No
credit can then arrive while the counter is still in reset.

During ``bus_rst_n`` both pass-through stages hold the sideband at zero,
which the packet buffer reads as idle, and the data bits have no reset.

Scan and clock gating
---------------------

Each register bank has an integrated clock gate (``ICGx1_ASAP7_75t_R``
behind the ``l2_clock_gate`` wrapper) with ``scan_en`` on its test enable.
The flow inserts scan and stitches 8 chains.

=======  ========  ================  ===============
Chain    Clock     Flip-flops        Pins
=======  ========  ================  ===============
0 to 6   core_clk  about 1,250 each  south
7        bus_clk   1,056             west in, east out
=======  ========  ================  ===============

No chain mixes clocks, so none needs a lockup latch, and no chain ends on
the first stage of a synchronizer. Scan shift runs at 100 MHz.

Floorplan
---------

The core is sized for 50% utilization of cells and macros at an aspect
ratio of 1.6:1. The macros take 25,941 um2 and the cells about 6,100 um2
(see Sizes), so the core needs 2 x 32,041 = 64,082 um2. At 1.6:1 this
gives a width of sqrt(64,082 / 1.6) = 200 um and a height of 320 um.

::

                 north edge: fill_*, evict_*
            +--------------------------------------------------------+
            | north band (55 um): fill input, MSHR line buffers,     |
            |   evict buffer, link control                           |
            |--+--------------------------------------------------+--|
            |  | [w4 | w4]  [w5 | w5]  [w6 | w6]  [w7 | w7]       |  |
   pt_in -> | 1| north data row (84 um), pass-through on M6       |2 | -> pt_out
            |  +--------------------------------------------------+  |
            | central channel (22 um): way mux, M register,          |
            |   write-beat and fill-bypass distribution              |
            |  +--------------------------------------------------+  |
            |  | [w0 | w0]  [w1 | w1]  [w2 | w2]  [w3 | w3]       |  |
            |  | south data row (84 um)                           |  |
            |--+--------------------------------------------------+--|
            | south band (75 um): tags x4, state x2, overflow data,  |
            |   request window, T, C and L logic, CAM, MSHR control  |
            +--------------------------------------------------------+
              south edge: req_* (west half), core_clk, rsp_* (east half)

The heights add up as 55 + 84 + 22 + 84 + 75 = 320 um. Each data pair is
mirrored so that both macros face a shared pair channel about 10 um wide,
which holds the local way gates and the hold buffers of the macro inputs. A
pair is therefore 2 x 16.72 + 10 = 43.4 um wide. Macros lie flush on the
grid with halos of 2 um, so four pairs with their halos take about 190 um
and leave strips of about 5 um at the west and east edges.

South-row macros are flipped about the x axis so that ``rd_out`` faces the
central channel and the address, enable and clock pins face the south band.
North-row macros keep ``rd_out`` at the bottom, next to the channel. The
overflow macro sits at the top of the south band, under the middle of the
south row, beside the tag and state macros. Pass-through stage 1 sits in the
west strip and the west end of the north band (marked 1), and stage 2
likewise in the east (marked 2).

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - south
     - ``req_*`` (west half), ``rsp_*`` (east half), ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 594
   * - north
     - ``fill_*``, ``evict_*``
     - 557
   * - west
     - ``pt_in``, ``bus_clk``, ``bus_rst_n``, ``scan_in[7]``
     - 531
   * - east
     - ``pt_out``, ``scan_out[7]``
     - 529

``pt_in`` and ``pt_out`` sit at the height of the north row. On alternate
M6 tracks (pitch 64 nm) the 528 bus pins take 68 um of the 84 um row
height.

Routing and power grid
----------------------

Signals use M1 to M7, and M8 and M9 carry only power. The macros block M1 to
M4, so the way mux gathers its 2,304 read bits (16 x 128 from the data
macros and 256 from the overflow macro) vertically on M5 and M7 in and
beside the pair channels. The central channel runs on M4 and M6, and the
pass-through takes M6 over the north row, away from the central channel.
Over the south row, about 6,500 vertical M5 and M7 tracks (pitches of 48
and 64 nm) carry about 2,600 nets. Over the north row, M6 has about 1,300 tracks
(84 um / 64 nm) for the 528 bus wires and the straps.

The grid has M1 and M2 rails, M5 and M6 straps over the logic, M7 straps
over the macros down to their M4 pins, and M8 and M9 straps that are the
supply pins of the block. By the figures of the specification, the macros
draw 88.5 mW at full rate (17 x 4.5 mW for the data and overflow macros
and 6 x 2 mW for the tag and state macros). With an estimated 50 mW of logic, the
slice draws about 139 mW, or about 2.2 W/mm2 over the 0.064 mm2 core. The
static drop limit is 3% on each rail, fed from the M9 supply pins, which is
21 mV at the nominal 0.7 V.

Timing budgets
--------------

Timing is checked at SS, 0.63 V, 100 C with 5% OCV. Of the 1,111 ps
period, 33 ps are setup uncertainty, which leaves 1,078 ps. The 5% derate
on cells and nets and the 10% derate on the typical-only SRAM views take
about 75 ps more on a path that starts at a macro, so you can count on
about 1,000 ps. The macro figures below come from typical-only views and are
estimates.

.. list-table:: Internal paths
   :header-rows: 1
   :widths: 12 68 20

   * - Path
     - Parts (ps)
     - Estimate
   * - M
     - macro clock-to-output 240, pin to channel 40, gate and OR tree 150,
       setup 25
     - 455 ps
   * - C
     - tag clock-to-output 240, wire 30, SEC-DED correction 210, 27-bit
       compare and hit reduction 240
     - 720 ps
   * - L loop
     - register clock-to-output 60, forwarding mux 60, pseudo-LRU victim
       over masks 240, count compare 60, next state 60, register file
       setup 80
     - 560 ps

C is the longest path at 720 ps, because single-bit errors are corrected in
line to keep the hit latency. The L loop can't be pipelined and keeps
440 ps of margin. The M path is short in logic, but its wires cross the
busiest region of the floorplan.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 14 14 50

   * - Ports
     - Clock
     - Outside
     - Inside the slice
   * - ``req_*``, ``rsp_*``
     - core_clk
     - 555 ps
     - 1,111 - 33 - 555 = 523 ps. A request input needs about 60 ps of
       buffer and wire to its register.
   * - ``fill_*``, ``evict_*``
     - core_clk
     - 444 ps
     - 1,111 - 33 - 444 = 634 ps.
   * - ``pt_*``
     - bus_clk
     - 500 ps
     - 1,000 - 30 - 500 = 470 ps to stage 1 and from stage 2. Between the
       stages, 200 um of M6 with repeaters take about 200 ps of 970 ps.

Hold is checked at the fast corner as well, with 8 ps of uncertainty. The
SRAM inputs need about 50 ps of hold at all corners, which takes about 3
hold buffers on each macro input. The macros have 3,048 inputs besides
their clocks (16 x 138 on the data macros, 4 x 73 on the tag macros, 2 x
142 on the state register files and 264 on the overflow macro), so about
9,000 hold buffers are placed, most of them in the pair channels. Hold buffers use RVT or
LVT cells, because SLVT cells are limited to 32% of the instances.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Group
     - Flip-flops
     - Other cells
   * - request window, stage registers, write beat carried to D
     - 3,300
     - 4,000
   * - tag SEC-DED, compare, lock manager, config
     - 400
     - 5,000
   * - overflow CAM at 32 entries
     - 1,200
     - 2,500
   * - MSHRs, line buffers, evict buffer
     - 3,200
     - 3,700
   * - way mux, M register, response registers
     - 520
     - 3,300
   * - pass-through
     - 1,056
     - 200
   * - hold buffers, clock tree, repair
     -
     - 17,000
   * - total
     - about 9,700
     - about 35,700

The estimate is about 45,000 placed cells, which take about 6,100 um2,
against about 50,000 planned for the slice.

``OVERFLOW_DEPTH`` sets the number of overflow entries, from 16 to 32. It
moves area the most, about 2,500 cells over its range, and the estimate
stays below 50,000 even at 32 entries, so the depth is planned at 32. The
first synthesis counts the cells, the depth is then set within its range to
come nearest 50,000, and the planned size is corrected to what that gives.
No logic is added to reach a size. The count is recorded in the run records
under ``runs/``. If you change the depth, change it in the Slice interface
(section Locks) as well, because the bench fills the overflow buffer.

Verification
------------

The testbench checks the slice against a SystemVerilog reference model
written from this specification and the Slice interface. Two small Murphi
models check the protocol. The message model covers requests, responses, fills, evictions and
credits. The pipeline model covers stages A to L with their tables,
forwarding, bubbles and replays. Both are run by ``make model``.

Both models use the smallest size at which requests collide: three lines
that map to one set of 2 ways, one overflow entry, a lock limit of 1, 2
MSHRs and 2 request IDs. The message model adds one write-back slot, one
evict credit and two data values, and checks that a line has one owner,
that the owner holds the newest data, that the count equals the locked
ways, that credits are conserved and that all requests are answered. It
leaves out configs, tag errors and resets, and it lets a miss pick any
candidate way where the pseudo-LRU walk would pick one. The pipeline model
adds the unlock-all sweep and checks that a line has one place, that a
locked way is not pending, that the count equals the locked ways and
that all requests are answered. It carries no data and leaves out tag
errors, scrubs and the other config fields.

The self-checking testbench uses the reference model as its scoreboard and
injects tag errors through the tag macro model. Each run prints
``FIGURE hit_latency_cycles`` (the maximum over its read hits) and
``FIGURE locked_evictions``, and ends with ``BENCH PASS`` or
``BENCH FAIL``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained hit stream. Prints ``FIGURE throughput_gbps`` (at least
       28.8) and gives the activity for power.
   * - ``+test=misses``
     - Misses, dirty evictions, whole-line reads over misses, accesses to
       a victim line right after the miss, fills behind rejected requests.
   * - ``+test=locks``
     - Limits 1 and 7, overflow full and disabled, overflow unlocks,
       repeated locks and unlocks, writes and misses during a move, fills
       and moves in one set.
   * - ``+test=unlock_all``
     - Unlock-all in mid-traffic with dirty lines, pending misses and a
       lock right behind, and under continuous misses.
   * - ``+test=tag_errors``
     - Injected single and double tag errors, a fill into a row with a
       double error, hit latency kept.
   * - ``+test=credits``
     - Credit starvation on both links.
   * - ``+test=ordering``
     - Same-line ordering, a younger request behind a rejected one,
       back-to-back tag and CAM writes.
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic at minimum length, an access in the
       first cycle after release, pass-through kept running.
   * - ``+test=bus_reset``
     - Bus reset alone in mid-traffic at minimum length, a beat in the
       first cycle after release, cache kept running.
   * - ``+test=both_resets +seed=3``
     - Both resets together from a random start, at minimum length, in
       each phase of traffic.
   * - ``+test=random +seed=1``
     - Random mix of all opcodes over a small address set, so that
       requests collide.
   * - ``+test=random +seed=2``
     - The same with another seed, config changes included.
