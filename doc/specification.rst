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
     - Row = {entry, beat}. The 16 entries use rows 0 to 31.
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
beats, evict reads, move reads and tag scrubs. Each operation makes at most
one data-array access and at most one tag write. The reset and unlock-all
sweeps do not use the pipeline (see Sweeps).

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
       compare. Same-set flags against the two operations ahead. Older
       open requests to the same line looked up in the window.
   * - C compare
     - 2
     - Tag data checked by SEC-DED, a single-bit error corrected, 8 ways
       compared. Hit vector, error flags and state row registered.
   * - L lock manager
     - 3
     - State forwarded from the two operations ahead. Hit way, or victim
       by pseudo-LRU among ways neither locked nor pending. Lock count
       against the limit. MSHR allocation. Commit or reject. State and CAM
       writes at the edge. A tag row is encoded. The write beat of a fill
       or a write is selected and registered at the edge.
   * - D data address
     - 4
     - Address and enables from the D registers, and the write beat from
       the write-beat register, to the one macro pair, or the overflow
       macro, that the operation uses. The encoded tag row is written.
   * - M way mux
     - 5
     - Macro read, wire to the central channel, 10:1 mux (8 ways, overflow,
       fill bypass) into the M register.
   * - R response
     - 6
     - Wire to the south edge into the response registers.

The requester samples the response of a read hit at edge 7. The hit
latency is fixed because an accepted request always enters T in the next
cycle. Internal operations and replays take only the cycles after an edge
at which ``req_ready`` was low. The arbiter (``l2_arbiter``) plans them one
cycle ahead and lowers ``req_ready`` for each, as often as the pending work
needs, and a fill therefore always finds a slot. It serves fill beats
first, then evict reads, move reads, scrubs and replays, and it keeps at
most one scrub in the pipeline.

After each operation that writes a tag row, and after each fill operation
that makes an overflow entry valid, the arbiter leaves the next 3 slots
empty, with ``req_ready`` low. The reasons are given under Hazards.

The request window (``l2_req_window``) holds up to 8 accepted requests
until L commits them, and its entries retire out of order. The write beat
of each request waits in an 8-entry write-beat buffer until L selects it. A
window entry is freed one cycle after its commit, so its write-beat slot is
written again at the second edge after the commit at the earliest.
``req_ready`` comes from a register and is low while the window could not
take one more request.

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

Write beat
~~~~~~~~~~

The data and overflow macros take their write data from the write-beat
register (``d_wdata``, 256 flip-flops behind one clock gate). It is placed
in the middle of the central channel, where the ``wd_in`` pins of both data
rows are nearest, 39 to 76 um away. L selects the beat, and the register
takes it at the edge that ends L. In D the register drives the ``wd_in``
pins of all 17 macros through wire and buffers only. The address and enable
pins are still driven by the D registers of the lock manager.

.. list-table:: Sources of the write beat
   :header-rows: 1
   :widths: 22 40 38

   * - Operation in L
     - Source
     - Select
   * - fill operation
     - The line-buffer beat of its MSHR and beat number.
     - Line select, 8 bits one-hot, beside the line buffers.
   * - write request
     - The write-beat buffer slot of its window entry.
     - Slot select, 8 bits one-hot, beside the write-beat buffer.
   * - any other, or none
     - None. The register keeps its value.
     -

Both selects are decoded from the operation in C and registered at the edge
that starts L, so the long trip from the south band to the north band is
made in C. The decode is in ``l2_slice``. The data path (``l2_data_path``)
registers the slot select, and it passes the fill's MSHR and beat on to the
fill link (``l2_fill_link``, its instance ``u_fill_link``), which registers
the line select. The selects reset to zero and are zero while L holds no
fill or write. The register is loaded for every write request in L before L
decides whether the request commits, because that decision comes too late
for a clock gate. Nothing reads the beat of a request that L rejects.

In D the register also supplies the beat that a ``DK_LB_WRITE`` stores in
a line buffer, and the fill-bypass register takes its beat from it for a
waiting read. Neither the line buffers nor the write-beat buffer is read in
D.

Assertions in the RTL check the write beat in every simulation. No link
beat or moved beat may enter the line-buffer slot that the line select
names, and the write-beat buffer may never load the slot that the slot
select names. The register must load exactly when a select is set and no
hold applies (see Hazards). For this check the data path decodes the hold
again from the line select and compares the result with the load enable
from the lock manager.

Hazards
~~~~~~~

The pipeline reads shared state in T and C and writes it in L and D, so an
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
   Three kinds of operation write a tag row: the first fill operation of a
   line filled into a way, which writes its tag, the last fill operation
   of a move, which invalidates the source way, and a scrub. The operation
   rewrites the whole two-way row from the copy that it read in T. L
   encodes the row and D writes it, which keeps the encoder off the wire
   to the south band. The tag macros are single-port. The 3 empty slots
   after a tag writer keep any T read out of the cycle of the write, and
   the next operation reads the row after the write. No operation behind a
   tag writer can therefore hold a stale row copy.

Overflow CAM.
   The CAM (``l2_overflow_cam``) is compared in T and written at L. L
   reads the valid, locked and dirty bits of the hit entry from the CAM
   itself, which lets an operation see the flags written by the operations
   ahead. A lock that reserves an entry for a move or an overflow fill
   makes it invalid and pending. An operation behind that matched the old
   line of the entry drops its hit at L, and the old line is evicted first,
   with a write-back if it is dirty. A pending entry is not chosen for
   another lock. The last fill operation of an overflow fill or a move
   makes the entry valid. An operation that compared before that write and
   reached L after it would miss and fetch a second copy of the line. The
   3 empty slots after such a fill prevent this case.

Write beat.
   Call E the edge that ends the L cycle of a fill or a write. The
   write-beat register takes its source as it stands after the edge before
   E. A write into that source at E is not seen. The macros are written at
   E+1 from the register, so a later source write does not matter either.
   A source can be written at E in one case only. A write that
   joins an MSHR stores its beat in the line buffer (``DK_LB_WRITE``) at
   the end of its D cycle. If it is the operation directly ahead of the
   first fill operation of the same beat, that fill is in L while the write
   is in D, and it would select the link beat that the write replaces. The
   register therefore holds its value at E whenever L holds a fill
   operation and D holds a committed ``DK_LB_WRITE`` of the same MSHR and
   beat, because it already holds the beat of that write.

   .. list-table:: A write that joins directly ahead of the fill of its beat
      :header-rows: 1
      :widths: 16 28 20 18 18

      * - Cycle
        - Write W (joins MSHR m, beat b)
        - Fill operation X (m, b)
        - Line buffer (m, b)
        - ``d_wdata``
      * - E-2 to E-1
        - L. Joins and commits.
        - C
        - Link beat
        - Takes the beat of W at E-1.
      * - E-1 to E
        - D. ``DK_LB_WRITE``, which stores the beat of W at E.
        - L, selects (m, b).
        - Link beat
        - Holds at E.
      * - E to E+1
        - M
        - D
        - Beat of W, kept
        - Beat of W, written into the way or entry at E+1.

   No other source write can fall on E. A link beat or a moved beat reaches
   its slot at edge S, the MSHR records the arrival at S+1, the arbiter
   plans the fill at S+2, and the fill is in L from S+5, so S is at most
   E-6. The link brings each beat once per fill request, and a move reads
   each beat once. The MSHR can only take a new line after the commit of
   its last fill at E, so the next beat into the slot comes at E+5 at the
   earliest from the link and at E+9 from a move. A write miss stores its
   beat only into a free MSHR, never into one whose fill is in L. A
   request's write-beat slot is written at its acceptance, at least 3 edges
   before E. The buffer loads a slot only as the lowest free window entry
   while ``req_ready`` is high, and the entry stays busy until E+1, so the
   slot is next written at E+2.

Tag errors.
   C corrects a single-bit error in line, so a corrected hit keeps its
   latency, and the set is reported for a scrub. An uncorrectable error in
   any of the 4 rows of a set makes a read, write, lock or unlock answer
   with the error status, unless it hits in the overflow buffer, and
   reports the set as well. The sweep logic holds one set for scrubbing.
   A report for another set is dropped while one is held, and the next
   access to that set reports it again. A scrub operation mends the lowest
   bad row of its set. It writes the row back corrected, or invalid when
   its read of the row is uncorrectable, and it stays requested while
   other bad rows of the set remain. An invalidating scrub clears the lock
   and dirty bits of both ways and lowers the count by the locked ways
   lost. A tag write that reads an uncorrectable row keeps its new line,
   writes the other way of the row invalid, clears the lock and dirty bits
   of that way and corrects the count. Neither repair touches a way that
   an MSHR owns. Its tag is rebuilt from the line address that the MSHR
   holds, and its pending, lock and dirty bits are kept, so a lock miss
   that was answered LOCKED_SET keeps its lock through a tag error while
   its fill is in flight. A fill in progress still answers its waiting
   requests.

Replay.
   L commits an operation or rejects it. A rejected operation forwards the
   state it read, unchanged. A rejected request sleeps in the window until
   an event that may have removed its cause: an MSHR frees, a write-back
   slot frees, a replayed request commits or a sweep runs. A 64-cycle
   timer also wakes all waiting requests, as a guard against a cause that
   no event covers. The arbiter replays the oldest awake request first. A
   reject cancels no other operation. A request is rejected while an older
   request to its line is still uncommitted in the window, and the younger
   requests to the line of a rejected request are therefore rejected in
   turn. This holds also for requests accepted after the reject.

Internal operations in a flush.
   Each internal operation stays in its source (the MSHR or the scrub
   request) until L commits it. The only flush is the commit of an
   unlock-all, which cancels the operations in T and C. A cancelled
   internal operation is issued again after the sweep.

Moves.
   A lock that moves a line to the overflow buffer holds an MSHR and marks
   the source way pending. Two move reads copy the line into the line
   buffer of the MSHR, and two fill operations write it into the reserved
   entry. The last one makes the entry valid and locked, with the dirty bit
   of the way. In the same commit it invalidates the source way and clears
   its pending and dirty bits, which makes it a tag writer as well. A read or
   write to the line during the move is rejected and replayed, and it hits
   in the overflow buffer after the move.

Configs and unlock-all.
   A config commits only when all older requests in the window have
   committed, and an unlock-all also needs all MSHRs to be free. All
   requests, reserved opcodes included, are rejected while an older config
   is uncommitted. The MSHRs therefore drain under continuous misses, and an
   unlock-all can't wait forever. While an unlock-all is in C or L, the
   arbiter plans nothing and lowers ``req_ready`` for the next cycle. Its
   commit cancels the
   operations in T and C, clears the locked bits of all overflow entries
   and starts the unlock-all sweep. The cancelled requests are replayed
   after the sweep.

Locks
-----

The lock manager in L applies the lock rules of the Slice interface
(section Locks). The count of a set follows the lock bits of its ways
only. It rises by one when a lock sets the bit of a present way, and when
a lock miss is allocated a way, whose lock bit is set at that commit
together with its pending bit. It falls by one when an unlock clears the
bit of a way. The count therefore equals the number of lock bits of the
set at all times, and a way can be locked and pending at once. An unlock of
an overflow line clears only the locked bit of the entry, and a lock or
unlock that finds nothing to change writes nothing. Because the count
stays at 7 or below, each set keeps an unlocked way, and a miss in any set
can allocate once the pending fills of the set complete.

L also chooses the victim of a miss (``l2_plru``) and updates the
pseudo-LRU tree of the set in the state row that it writes. A miss updates
the tree at its commit, and the fill operations leave it unchanged. The
victim choice and the tree are given in the Slice interface (section
Replacement).

Misses and MSHRs
----------------

A read, write or lock miss commits when one of the 4 MSHRs is free and, for
a miss to a way, its set has a way that is neither locked nor pending. It
allocates the MSHR and the victim way, which is marked pending, or an
overflow entry for a lock above the limit, which is reserved as pending. The
MSHR (``l2_mshr``) holds the line, its kind (way fill, overflow fill or
move), the way or entry, the write-back slot, a dirty flag and one waiter
slot for each beat. A read or write that allocates the MSHR takes the
waiter slot of its beat. A lock takes none.

When the set has no invalid way that is neither locked nor pending, and one
of those ways is dirty, a miss also needs a free write-back slot, even when
the way that the walk picks is clean. This keeps the walk out of the commit
decision. A lock that reuses a dirty overflow entry needs a free slot as
well. A dirty victim is read out by two evict read operations into one of
the 2 write-back slots of the evict buffer. The write-back is pushed into
the evict queue at the miss commit, ahead of the fill request of the miss,
and all later fill requests are queued behind it. A later miss to the victim
line therefore fetches the written-back data, because the memory controller
serves requests to one line in link order. The queue order is the only guard
of the victim line. The fill operations of an MSHR wait until its evict
reads have committed, which lets the victim be read before it is
overwritten.

Each MSHR owns a two-beat line buffer in the north band that takes the
fill. A write miss stores its beat there, marked kept, and the fill does
not overwrite a kept beat. A fill operation is issued for each beat once
that beat is in the line buffer, without waiting for the other beat, so the
fill credit of a beat returns even while the controller holds back the
other beat. Of the MSHRs with a beat in, the lowest-numbered goes first,
beat 0 before beat 1, and each MSHR has one operation in the pipeline at a
time. The first fill operation of a way fill writes the tag. The last one
clears the pending bit, sets the dirty bit if a write stored a beat, frees
the MSHR and wakes the waiting requests. The line hits only from then on.
For an overflow fill, the last fill operation makes the entry valid and
locked. Each fill operation answers the read that waits on its beat,
through the fill bypass.

A fill beat is registered at the north edge before it is decoded, so it
reaches its line buffer one cycle after it was on the link. The link's
input delay of 444 ps leaves too little of the cycle for the slot decode
and the clock gates of the line buffers. The input data registers form 4
banks of 64 bits, and their clock gates take ``fill_valid`` from the port
with no logic in between.

A read or write to a line that an MSHR is fetching joins that MSHR when
the waiter slot of its beat is free and none of the fill operations of the
MSHR has committed. A joining write stores its beat in the line buffer and
is answered at commit. Any other access to a pending line is rejected and
replayed, and so is an access to a line that is being moved. A fill
operation answers only the waiter that it finds at its commit, which is
why a read can't join once the first fill operation has committed. Such a
read hits after the last fill operation.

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
   * - fill beat
     - MSHR
     - ``DK_FILL`` of one beat, issued when the beat is in the line
       buffer. The first of a way fill writes the tag. The last clears the
       pending bit and frees the MSHR.
   * - evict read
     - MSHR
     - ``DK_EVICT_RD``, two per dirty victim, before any fill operation.
   * - move read
     - MSHR
     - ``DK_MOVE_RD``, two per move, followed by the two fill operations
       into the overflow entry. The last of these invalidates the source
       way.
   * - scrub
     - sweep logic
     - Rewrites the lowest bad tag row of its set, corrected, or invalid if
       it is uncorrectable.
   * - replay
     - request window
     - A rejected request issued again.

Sweeps
~~~~~~

The sweeps are not pipeline operations. The sweep logic (``l2_sweep``)
drives the write ports of the tag macros and the state register files
directly. While a sweep runs, the arbiter issues nothing and ``req_ready``
is low.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Sweep
     - Length
     - Writes
   * - reset
     - 128 cycles
     - After core reset, the tag rows of set r in all 4 macros at edge
       3 + r after the pin rises (counted as in the Slice interface,
       section Resets), all ways invalid with a correct code, and the whole
       state row of set r in its bank in the same cycle.
   * - unlock-all
     - 64 cycles
     - After the commit of an unlock-all, row r of both state banks in
       cycle r, through the write mask, so that only the lock bits and the
       count are cleared. Dirty, pending and pseudo-LRU bits are kept.

Clocks and resets
-----------------

``core_clk`` runs the cache and both links, and ``bus_clk`` runs only the
pass-through. No signal crosses between them. ``scan_en`` alone reaches
both domains, so the functional-mode constraints declare the clocks
asynchronous with their paths allowed, drop hold between them, and bound
the ``scan_en`` paths between them with ``set_max_delay``.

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

After core reset, the reset sweep (see Sweeps) writes the tag and state
arrays, and its last rows are written at edge 130. A done flag set at that
edge lets ``req_ready`` and the first ``fill_credit`` register at edge 131.
The memory controller is reset by ``core_rst_n`` as well and grants its
first evict credits only after the first ``fill_credit`` pulse. No credit
can then arrive while the counter is still in reset.

The pass-through has two register stages on ``bus_clk``. Each stage loads
its data bits only for a non-idle beat, in 16 banks of 32 bits with one
clock gate each on the same enable. The enable of stage 1 is the OR of the
``pt_in`` sideband, which arrives 500 ps into the cycle, and the banks are
kept small because a gate's clock runs ahead of its registers by the delay
of its subtree. During ``bus_rst_n`` both stages hold the sideband at zero,
which the packet buffer reads as idle, and the data bits have no reset.

Scan and clock gating
---------------------

Each register bank has an integrated clock gate (``ICGx1_ASAP7_75t_R``
behind the ``l2_clock_gate`` wrapper) with ``scan_en`` on its test enable.
Before the clock tree is built, the flow swaps each gate for
``ICGx4_ASAP7_75t_SL``, because several enables come from ports late in
the cycle (the SLVT gate's enable setup at SS is 35 ps for the x2 size
against 57 ps for ``ICGx1_ASAP7_75t_R``), and splits the wide gates into
local copies (see Clock trees). The flow
inserts scan and stitches 8 chains. The RTL has 9,364 flip-flops on
``core_clk`` (see Sizes), and synthesis merges one pair of equal registers,
which leaves 9,363 to spread over chains 0 to 6.

=======  ========  ================  ===============
Chain    Clock     Flip-flops        Pins
=======  ========  ================  ===============
0 to 6   core_clk  about 1,338 each  south
7        bus_clk   1,058             west in, east out
=======  ========  ================  ===============

No chain mixes clocks, so none needs a lockup latch, and no chain ends on
the first stage of a synchronizer. Scan shift runs at 100 MHz.

The chains are first stitched after global placement, so that placement
sees them: the die is cut into tiles of 30 um, the tiles are visited in a
serpentine, and inside a tile the flip-flops of one clock gate follow each
other. The clock-tree stage then splits the wide gates into local copies,
and after its balancing the chains are stitched again along the clock
tree: by first-level branch of the ``core_clk`` top tree, by leaf, by
gate copy and by place, with each step to the nearest group and the seven
``core_clk`` chains cut within 2 flip-flops of each other. A scan step
between two flip-flops of one gate copy shares the whole clock path above
the copy, so CRPR removes its OCV and it meets hold by about 17 ps at FF
with no buffer; each level of the tree that a step climbs costs it about
4 to 15 ps of skew and OCV. On run 20's clock-tree database the second
stitch kept 8,452 of the 9,356 ``core_clk`` steps within one gate copy
(6,457 before) and 3 across first-level branches (155 before), with 35.3
mm of scan wire instead of 53.0 mm (run 21's record).

Clock trees
-----------

The clock trees are built by the flow's own scripts, with the tree builder
for ``bus_clk`` only:

- Gates split by place. Every clock gate whose registers number more than
  24 or spread over more than 40 um (half perimeter of their box) is split:
  its registers are clustered by place, and each cluster gets a copy of the
  gate at its centre, on the same clock, enable and test-enable nets. The
  function is that of the one gate. Up to run 17 the 256-register gates
  (write-beat buffers, fill-link slots and others), whose registers lie
  next to the data macros that they feed across about 100 by 125 um, had
  subtrees of 142 to 152 ps below the gate, which set the latency of the
  whole tree.
- Direct drive. Each ``core_clk`` gate copy, an ``ICGx4_ASAP7_75t_SL``,
  clocks its registers with no buffer.
- A designed ``core_clk`` top tree. A BUFx16f at the pin on the south edge
  and a BUFx24 every 100 um form a trunk to a root at the centre of the
  sinks; below the root, a quad tree of uniform depth parts the sinks at
  the median of the longer side of their box, and each half again, and
  puts a buffer at the centre of each part, so every sink sits the same
  number of buffers below the root (three levels: 4 and 16 BUFx16f, 64
  BUFx12f leaves). Its sinks are the gates' clock pins, the two registers
  without a gate, and the 25 macro clock pins.
- Macro pins on the same tree. A BUFx4 beside each macro clock pin keeps
  the pin's load off the leaf. After the balancing, the BUFx4 is fed from
  above the leaf's delay buffers (below), which would otherwise delay the
  pin as well, and more BUFx4 are added beside the pin until it arrives
  within 15 ps of the registers' mean, so the macros see the register
  tree's latency. In run 21, fed below the leaf delay buffers, the pins
  arrived up to 62 ps after the registers' mean.
- Balancing. The top tree reaches its 904 gate copies over about 44 ps
  at SS, because its nets differ in length (the root's net runs 45 um to
  one first-level buffer and up to 141 um to the others), and a copy adds
  26 to 42 ps below its clock pin by its register count. The script first
  aligns the 64 leaves: it measures the earliest and latest gated group
  under each leaf and puts BUFx2 delay buffers before the leaf buffer
  until the midpoint reaches that of the latest leaf, so that one buffer
  serves every gate of the leaf. It then delays only the groups more than
  10 ps before the registers' mean, each by the step measured on it, in
  three passes that add buffers to groups still early and take them off
  groups that overshot. The buffers are legalized before each
  measurement, because a chain stacked on its gate measures up to 80 ps
  early. The registers without a gate, such as the reset synchronizers,
  are groups of one. Delaying every group to the latest one, as up to run
  20, took 2,057 delay buffers.

The tree builder builds ``bus_clk`` from its port and the trees under the
``bus_clk`` gates; its own delay buffers are taken out, and the
``bus_clk`` groups of the west and east pass-through stages are balanced
to each other by the same script. After the tree the SDC is read again
with the tree in place, so that the port budgets count from the registers'
mean arrival, and timing is then repaired. On run 17's placement, at the
clock-tree stage with placement estimates, this put the ``core_clk``
registers and macro pins within 39.1 ps at a mean of 380.8 ps at SS,
against 88.2 ps and 512.5 ps for the tree of run 17 (run 18's record);
after detailed routing and extraction, before the ECO, it read 64.5 ps at
a mean of 389.5 ps. With the top tree left unsplit on the global routes
and the ECO's 20 ps band (below), run 20's final layout reads 34.7 ps at a
mean of 356.6 ps at SS (``make clock-report`` on sign-off's extraction,
equal to signoff's mean arrival), 28.1 ps at TT and 28.6 ps at FF, and the
ECO put in 78 delay buffers and took 27 out. Run 21, with the leaves
aligned, reads a mean of 339.5 ps and 44.9 ps over its registers at SS,
and its ECO put in 139 delay buffers and took 11 out.

The global router keeps a clock net on the clock layers (M4 to M7) only
when the net drives no register, and routes any other clock net as a leaf
on the signal layers. The tree builder left a few registers on
second-level nets of up to 230 um (run 08), which were then routed largely
on M2 and M3 and delayed every leaf below them. Before global routing, the
registers of any clock net that is longer than 40 um and also drives
buffers are therefore put behind a buffer of their own.

The global routes show what the placement estimate misses on the clock
nets above the leaves: on run 15's clock tree the global-route estimate
put the ``core_clk`` registers over 162 ps, against 115 ps at the
clock-tree stage and 153 ps after routing and the ECO. Some upper nets of
the gated trees, a buffer for a dozen or more leaf buffers over up to
100 um, reach their far leaves through 70 ps or more of wire. After the
repairs on the global routes, every clock net that feeds four or more clock buffers
and reaches one of them through more than 25 ps of wire is therefore
split: its loads are parted in two by place, and the part farther from
the driver gets a copy of the driver, fed from the same net and placed
beside it. The changed nets are routed again, and the check is made
twice. The ``core_clk`` top tree is left out of the split: its long nets
are part of its design, and a copy of its root that the split made in
run 18's trial G delayed the southern half of the tree by about 20 ps
once routed. After detailed
routing the ECO stage measures each leaf's registers on the extracted
routes and moves the leaves that lie outside a band of 20 ps round the
clock's mean on both clocks (40 ps on ``core_clk`` and 35 ps on
``bus_clk`` up to run 19). It takes the clock script's
delay buffers off late gated groups and puts delay buffers before early
leaves, or before the early registers alone where their net also feeds
other buffers.

The slice is one flat level, so the timing that signoff reports on it is the
flat timing of the block, and no separate flat analysis is needed.

Floorplan
---------

The core is sized for 50% utilization of cells and macros at an aspect
ratio of 1.6:1. The macros take 25,941 um2 and the cells about 6,100 um2
(see Sizes), so the core needs 2 x 32,041 = 64,082 um2. At 1.6:1 this
gives a width of sqrt(64,082 / 1.6) = 200 um and a height of 320 um.

::

                 north edge: fill_*, evict_*
            +--------------------------------------------------------+
   pt_in -> | 1 north band (55 um): fill input, MSHR line buffers  2 | -> pt_out
            |   evict buffer, link control                           |
            |--+--------------------------------------------------+--|
            |//| [w4 | w4]  [w5 | w5]  [w6 | w6]  [w7 | w7]       |//|
            |//| north data row (84 um)                           |//|
            |  +--------------------------------------------------+  |
            | central channel (22 um): way mux, M register,          |
            |   write-beat and fill-bypass distribution              |
            |  +--------------------------------------------------+  |
            |//| [w0 | w0]  [w1 | w1]  [w2 | w2]  [w3 | w3]       |//|
            |//| south data row (84 um)                           |//|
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
west end of the north band (marked 1), and stage 2 in its east end (marked
2). The edge strips beside the rows (marked //) hold no cells.

The edge strips are placement blockages beside both data rows. Their rows
are about 3 um wide once the macro halo is taken off, and cells there have
only the M5 to M7 tracks over the macro beside them for their wires. In run
07 the placer filled the north row's west strip with the pass-through's
input buffers, stage 1 and their hold buffers, and global routing overflowed
on 356 edges there; the strips are blocked from run 08 on.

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

``pt_in`` and ``pt_out`` sit at the height of the north band, even bits on
M4 and odd bits on M6, so that each layer takes every other bit at about
0.2 um over the band's 54 um. Run 07 had them at the north row's height
on M6: each side's 528 wires then reached their buffers and stage through
the tracks over the row's end macro, and the buffers and stages crowded
into the edge strip; with the strips blocked they filled the row's first
pair channel instead (run 08's first placement). Beside the band the bus
enters and leaves on the band's own tracks.

Routing and power grid
----------------------

Signals use M1 to M7, and M8 and M9 carry only power. The macros block M1 to
M4, so the way mux gathers its 2,304 read bits (16 x 128 from the data
macros and 256 from the overflow macro) vertically on M5 and M7 in and
beside the pair channels. The central channel runs on M4 and M6, and the
pass-through runs through the north band, away from the central channel.
Over the south row, about 6,500 vertical M5 and M7 tracks (pitches of 48
and 64 nm) carry about 2,600 nets. Between the stages, the 528 bus wires cross the
north band on M4 and M6, which offer about 1,100 and 850 tracks over its
height (48 and 64 nm pitches) before the straps.

The grid has M1 and M2 rails, M5 and M6 straps over the logic, M7 straps
over the macros down to their M4 pins, and M8 and M9 straps that are the
supply pins of the block. The M7 straps over a macro stand 0.8 um from its
edge and then every 4 um, so that none hangs past the end of the macro's M4
stripes: a via stack clipped there breaks the deck's M5 width rule, which
run 07 showed on the overflow macro. By the figures of the specification, the macros
draw 88.5 mW at full rate (17 x 4.5 mW for the data and overflow macros
and 6 x 2 mW for the tag and state macros). With an estimated 50 mW of logic, the
slice draws about 139 mW, or about 2.2 W/mm2 over the 0.064 mm2 core. The
static drop limit is 3% on each rail, fed from the M9 supply pins, which is
21 mV at the nominal 0.7 V.

The macros' Liberty views carry energy too, 1.345 pJ on each edge of a
clock pin and 0.013 pJ on each edge of another input. The clock pins run
every cycle, so Liberty alone gives 2.421 mW for each clock pin at 900 MHz.
For the data and overflow macros that is less than the specification's
4.5 mW, and the sign-off configuration adds the difference to each
instance. For the tag macros (one clock pin) and the state register files
(two clock pins, 4.84 mW) Liberty alone already gives more than 2 mW, so
nothing is added, and those macros count with their Liberty figure.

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
   * - C select
     - register clock-to-output 90, one-hot decode 85, wire from the south
       band to the north band 260, setup 25
     - 460 ps
   * - L write beat
     - select register clock-to-output 90, select fan-out to 256 gates 120,
       8:1 AND-OR 60, wire to the central channel 120, OR of the two
       sources 30, setup 25
     - 445 ps
   * - D write beat
     - register clock-to-output 90, wire and buffers to 17 macros 250,
       macro setup 50, macro clock ahead of the registers 95
     - 485 ps

C is the longest path at 720 ps, because single-bit errors are corrected in
line to keep the hit latency. The L loop can't be pipelined and keeps
440 ps of margin. The M path is short in logic, but its wires cross the
busiest region of the floorplan.

The three write-beat paths replace a single D path that ran from the D
registers in the south band through the line-buffer select in the north
band and back to the macros of both rows. In run 12 that path missed setup
at SS on 266 macro data inputs, by up to 126 ps. The parts of the new paths
are estimates scaled from the extracted paths of run 12.

The address and enable pins face the bands, 78 to 84 um from the central
channel. Their D registers stay in the south band, where they met setup at
SS in run 12 by 207 ps (address), 272 ps (chip enable) and 308 ps (write
enable). Copies of these registers in the channel would shorten the north
row's address wire from about 220 um to about 90 um and lengthen the south
row's from about 40 um to about 90 um. The worst address path is on the
north row (macro 8), but it already has 207 ps to spare, so no copies are
made. If a later layout needs more margin there, the copies belong in the
north band beside that row's address pins.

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
9,000 hold buffers were planned, most of them in the pair channels. Hold buffers use RVT or
LVT cells, because SLVT cells are limited to 32% of the instances.

The scan steps and the input ports need hold buffers too. A step from one
flip-flop's QN to the next SI has no logic, and an input's minimum delay is
zero at the registers' mean arrival. The flow repairs hold to a margin of
5 ps after the clock tree, and the ECO stage repairs what the extracted
parasitics show after detailed routing. The ECO reads the constraints
after its extraction and again after its clock edits, so that the port
delays count from the register nearest the mean of the routed tree, as
at sign-off. It also repairs the reset pins' hold as shift mode times
it: in func both pins are asynchronous and have no hold check, in shift
they are inputs at the tester strobe with zero minimum delay. With a margin of 20 ps, run 06 placed 13,175 hold buffers and
crowded the west end of the north row. Run 07 placed 3,732.

Every net that the ECO adds or changes is timed from its placement
estimate, with the wire RC fitted to the extraction, and every other net
from the extraction. Timed without wires, as up to run 12, the ECO's hold
repair saw its buffers as too fast and added 1,342 of them, and its own
view of setup was 106 ps kinder than the routed result; with the
estimates (run 13) it added 169 and the gap was 62 ps, while hold lost 19
ps in the route. The ECO then repaired to margins of 60 ps of setup and
20 ps of hold. Run 20's ECO, with the estimates and the clock edits
before the repair, differed from its routed result by 1.2 ps of hold and
11.0 ps of setup (the routed result the better), while the 20 ps margin
put hold buffers on 4,072 scan steps within one gate copy that met hold
by 10.9 ps or more. The ECO now repairs to 15 ps of setup and 5 ps of
hold, the rounds' margin, and the rounds repair what the reroute
leaves. It repairs slew with 20% to spare: the repair sizes a
net's buffers from a Steiner estimate of its wire, which reads well under
the routed net across the central channel, and on run 15's routed
database it left 26 of 130 pins over the 320 ps limit in its own view
without a margin and 7 with 20%.

The ECO takes its first extraction from a session of its own, like the
rounds, so that the nets it leaves unchanged keep their wires and the
router's patches. When its edits change at most a tenth of the nets, only
those are routed again; otherwise every signal wire is taken off and
routed along the kept guides, which took 47 minutes in run 20.

Repair rounds follow the ECO. Each times every net from an extraction of
the routed database, repairs slew with the same 20% and hold to 5 ps of
margin, sizes up the buffer before a pin that the design repair leaves
over its slew limit or, where that buffer is already large, moves the
slow pins and their neighbours within 20 um to a new BUFx6f at their
centre, and routes only the nets of the cells that it adds or
resizes, among the wires that the other nets keep. The extraction runs in
a session of its own, because the extractor drops the router's patches
from the database in memory, and a detailed route after it met millions
of violations against the kept wires. The extraction is timed from its
SPEF in yet another session, because on run 21's detailed route timing in
the session that had extracted stopped with an error of the tool
(ORD-2018). In run 17 one round added 59 cells
and routed 106 nets, and the next extraction read setup and hold within
0.1 ps of the round's own view.

Setup is repaired on the global routes with 80 ps of margin, which covers
the 71 ps (spread 11 ps) by which the global-route estimate with the fitted
wire RC was kinder than the extraction on run 12's 50 worst paths. The
placement estimate was 156 ps kinder, mostly because long nets of high
fanout route 1.25 times their half-perimeter, so repair at placement and
after the clock tree works on a picture that routing will not keep.

Sizes
-----

.. list-table:: Planned sizes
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

The RTL has 10,422 flip-flops at an ``OVERFLOW_DEPTH`` of 16, counted by
Yosys after ``proc``, before synthesis. The table gives them by module.
The total is about 720 above the plan. The MSHRs and the two links hold
4,303 of them against 3,200 planned, mostly in the evict queue, the
registered outputs of the evict link and the fill link's input stage.

.. list-table:: Flip-flops in the RTL
   :header-rows: 1
   :widths: 30 50 20

   * - Module
     - Contents
     - Flip-flops
   * - ``l2_req_window``
     - 8 request entries, ages, replay state
     - 479
   * - ``l2_arbiter``
     - planned operation, ``req_ready``, empty-slot count
     - 65
   * - ``l2_tag_stage``
     - T, C and L registers
     - 491
   * - ``l2_lock_manager``
     - forwarding, tag row, D and queue-push registers
     - 254
   * - ``l2_config``, ``l2_sweep``
     - limit, enable, sweep count, scrub request
     - 22
   * - ``l2_overflow_cam``
     - 16 entries of 38 flip-flops
     - 608
   * - ``l2_mshr``
     - 4 MSHRs, write-back slot flags
     - 310
   * - ``l2_data_path``
     - write-beat buffer (2,048), slot select, write-beat register (256),
       fill bypass, M and response registers
     - 3,140
   * - ``l2_fill_link``
     - input stage, 8 line-buffer beats, line select, flags, credits
     - 2,349
   * - ``l2_evict_link``
     - evict queue, 4 write-back beats, link registers, credits
     - 1,644
   * - ``l2_passthrough``
     - two stages of 528 bits
     - 1,056
   * - ``l2_reset_sync``
     - two synchronizers
     - 4
   * - total
     -
     - 10,422

``OVERFLOW_DEPTH`` sets the number of overflow entries, from 16 to 32, and
it moves area the most. The plan's estimate stayed below 50,000 cells even
at 32 entries, but the first synthesis counted more. At 32 entries it gave
47,683 cells and the placed design 52,959 standard cells. At 16 entries
synthesis gives 44,682 cells, 3,001 fewer, which puts the placed design
nearest the planned 50,000, so the depth is set to 16. No logic is added to
reach a size. The count is recorded in the run records
under ``runs/``. If you change the depth, change it in the Slice interface
(section Locks) as well, because the bench fills the overflow buffer.

Verification
------------

Protocol models
~~~~~~~~~~~~~~~

Two small Murphi models in ``model/`` check the ordering and replay rules,
and ``make model`` runs them. The message model follows requests,
responses, fills, write-backs and credits between the fabric, the slice
and the memory controller. The pipeline model follows stages T, C and L
cycle by cycle, with their tables, forwarding, tag-write bubbles and
replays.
The Protocol models document gives their sizes, checks and results, and
what they leave out.

The models found two faults in the rules as planned, and both are fixed in
the design (PM-1 and PM-2 in the Design review). A read that joined an MSHR
after its first fill operation had committed was never answered. A read or
write joins an MSHR only before that point. A fill that made an overflow
entry valid hid the line from a read that had already compared the CAM, and
the read would have fetched a second copy. The RTL leaves 3 empty slots
after such a fill. The models also needed the rules on unlock-all ordering,
moves, pending overflow entries and fill credits that are stated in the
sections above. With fewer fill credits than line-buffer beats, the message
model deadlocks. The slice returns 8 credits, two for each MSHR, and that
number must not be lowered.

The RTL differs from the models in the following rules, and these RTL
rules are checked by the testbench alone.

.. list-table:: Rules in the models and in the RTL
   :header-rows: 1
   :widths: 24 38 38

   * - Rule
     - Models
     - RTL
   * - Lock bit of a lock miss into a way
     - The pipeline model sets it with the last fill operation and raises
       the count at the commit.
     - Set at the commit, together with the count. A way can be locked
       and pending.
   * - Order of the two fill operations
     - Beat 0, then beat 1, in the pipeline model.
     - Beat 0 first when both beats are in, otherwise the beat that is in.
       The first writes the tag.
   * - Tag row copies behind a tag write
     - The pipeline model corrects them and does not issue tag writers
       back to back.
     - Not needed, because 3 empty slots follow each tag writer.
   * - Operation behind a CAM write to the same line
     - Rejected and replayed in the pipeline model.
     - Can't occur, because 3 empty slots follow a fill that makes an
       entry valid.
   * - Access to a victim line before its write-back is queued
     - Left open by the message model.
     - No reject. The write-back and the fill requests keep their order
       in the evict queue.

Testbench
~~~~~~~~~

The self-checking testbench in ``tb/`` drives the request port and a memory
controller model on both links, and it checks each response and each link
transfer against a SystemVerilog reference model written from this
specification and the Slice interface. A checker compares each non-idle beat of the
pass-through with its input two ``bus_clk`` edges earlier, and checks that
the data bits hold the last non-idle beat while the sideband is idle. About
one beat in four is idle. Tag errors are injected
through the tag macro model. The bench gives a read the hit latency only
where no rule can delay it. Its line must be locked, with a second LOCK of
the line already answered, no CONFIG may be waiting, its set must have no
open tag error, and no older LOCK, UNLOCK or miss to the line may be
outstanding. A read that counts as a hit must be answered 7 edges after its
acceptance. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and
sign-off reads its figures against the limits of the specification.

.. list-table:: Bench figures
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - Meaning
     - Limit
   * - ``FIGURE throughput_gbps``
     - Workload run only. Beats of the stream times 32 B, over the time
       from its first to its last response plus one period.
     - at least 28.8
   * - ``FIGURE hit_latency_cycles``
     - All runs. The largest latency among reads that count as hits.
     - at most 7
   * - ``FIGURE locked_evictions``
     - All runs. Fill requests and write-backs of a line that the model
       holds as locked.
     - 0

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``+test=workload``
     - 64 lines locked in ways at limit 1 and 8 in the overflow buffer,
       then a stream of 2,400 requests, one per cycle and a quarter of them
       writes. Measures the throughput and gives the activity for power.
   * - ``+test=misses``
     - Capacity misses and dirty evictions in two sets, whole-line reads
       over misses with hits between, victim lines read and written right
       after the miss that evicts them, and more misses than MSHRs with
       fills arriving behind replays. A core reset then clears the slice
       and the model, and the write-beat cases follow: a joining WRITE
       against the fill of its line-buffer slot, link and moved beats
       against fills, WRITE streams that reuse their write-beat slots, and
       link beats against the line-buffer write of a joining WRITE.
   * - ``+test=locks``
     - Lock, relock and unlock at limit 1, the overflow buffer filled until
       locks are refused, unlocked entries reused (one of them dirty), the
       overflow buffer disabled, limit 7 with one way left for misses,
       repeated lock and unlock, a limit lowered below a count, writes and
       misses during a move, and fills and moves in one set.
   * - ``+test=unlock_all``
     - Unlock-all behind continuous misses with dirty locked lines in four
       sets and a lock right behind it, new locks from a count of zero, the
       formerly locked lines evicted and read back, and an unlock-all while
       misses wait for slow fills.
   * - ``+test=tag_errors``
     - Single-bit errors with hits keeping their latency and data, a double
       error in a row of two locked lines (one of them dirty) until the
       scrub, a double error written at the tag write of a fill, and a fill
       into a row with a double error.
   * - ``+test=credits``
     - One evict credit at a time with fills in bursts that use up the fill
       credits, then evict credits withheld and fill beats withheld while
       hits go on.
   * - ``+test=ordering``
     - Same-line sequences on missing and present lines, younger requests
       behind a replayed miss, three misses in each of 8 sets with one fill
       delay so that their fills meet, and overflow entries unlocked,
       reused and relocked back to back.
   * - ``+test=core_reset``
     - Two core resets of minimum length in random traffic, with requests
       waiting at release and one of them accepted in the first cycle
       after it. The pass-through is checked across each reset.
   * - ``+test=bus_reset``
     - Two bus resets of minimum length while the cache serves hits and
       misses, with an idle sideband during reset and the first beat after
       release checked.
   * - ``+test=both_resets +seed=3``
     - Both resets of minimum length from a random start, between the beats
       of a write-back, with a write-back waiting for credit, with a fill
       requested and none, one or both beats returned, and overlapped in
       mid-traffic.
   * - ``+test=random +seed=1``
     - 2,000 random reads, writes, locks, unlocks and reserved opcodes over
       36 lines in 5 sets at limit 3, with changing fill delays and request
       gaps.
   * - ``+test=random +seed=2``
     - The same with another seed, and with config packets that change the
       limit and the overflow enable and sometimes unlock all.

The runs also answer sign-off's mutants, which come in two draws. Of the 30
mutants drawn over all modules, 28 are caught. Of the 20 drawn in control
logic, not counting one that is equivalent to the design, all 20 are caught
(run 19). The two survivors, both from the first draw, change no output that
this specification defines, so they stay as they are:

* The reset value of the arbiter's empty-slot count is cleared in the first
  cycle after reset, 128 cycles before ``init_done`` lets the count matter.
* A tag bit of the line field of a CONFIG is never read, because a CONFIG
  uses only its packet bits and is never compared by line.

Run 12's control draw left a third survivor, a fill-bypass select stuck on
while no operation is in D, which loads the bypass register, whose data no
output takes without its own response, evict or move flag; the control
draw of the RTL at ``a4a4133`` (run 15 on) has no survivor.

Replacement bench
~~~~~~~~~~~~~~~~~

The reference model of the testbench holds no pseudo-LRU tree, so the runs
above do not judge which way a miss evicts. A fault that makes the tree
update of a way in ways 4-7 write the bits of the subtree of ways 0-3, and
the other way round, passes all of them. The replacement bench in
``tb/replacement`` checks the victim choice and the tree of the Slice
interface (section Replacement) at the ports of the slice. It keeps the
testbench's driver, response monitor, memory controller and reference
model, which check the answers, the data and the links, and adds a model
of the tree of each set that it uses.

The bench sends one request at a time and starts the next only when the
fill of the one before has been written, so no way is pending and each
tree follows from the requests alone. Every line enters the slice through
a WRITE miss and is dirty, so a victim that holds a line leaves on the
evict link as a write-back, and its line names the way. The bench first
fills the 8 ways of 6 sets, then runs random steps: READ and WRITE hits,
WRITE misses to tags that the set does not hold, LOCKs of up to 3 ways of
a set (below the limit of 6 after reset) and UNLOCKs. After each step the
evict link must have carried exactly the transfers that the model
predicts: none for a hit, LOCK or UNLOCK, and for a miss the write-back of
the victim's line, when the victim holds one, then the fill request. A run
fails unless at least a fifth of its steps are misses decided by the walk,
some walks turn away from a half with only locked ways, and some LOCKs
move the tree.

``make replacement`` runs seeds 1, 2 and 3 with 600 random steps each, and
``make replacement-case`` builds the bench on a copy of ``l2_plru`` in which
the tree update takes the subtree of the other half, and requires it to
fail on a step whose evict transfers differ from the predicted ones. Both
run in CI.

Because the requests go one at a time, the bench never chooses a victim
while a way of the set is pending, and it does not judge the choice among
invalid ways when one of them is pending. A probe that takes every invalid
way of the set in place of the invalid candidates in the victim select of
``l2_plru`` passed the bench. LOCK misses, moves to the overflow buffer,
tag-error repairs and resets are left out of it.
