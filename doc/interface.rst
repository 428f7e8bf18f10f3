Slice interface
===============

The Fagnano-L2 slice (``l2_slice``) is one 64 KB slice of the shared L2
cache. It holds 128 sets of 8 ways with 64 B lines, lets you lock lines
against replacement, and carries the packet buffer's 528-bit bus across its
area from west to east. The request and response ports and the two links to
the memory controller run on ``core_clk`` at 900 MHz. The pass-through runs
on ``bus_clk`` at 1.0 GHz, which is asynchronous to ``core_clk``. No signal
crosses between the two clocks.

Ports are sampled and driven at the rising edge of their clock. In this
document, "edge N" is the rising edge at which you sample an event, and a
pulse is a signal that is high for one cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 14 40

   * - Port
     - Dir
     - Width
     - Clock
     - Die edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south, centre
     - Cache clock, 1.111 ns
   * - ``core_rst_n``
     - in
     - 1
     - none
     - south
     - Cache reset, active low
   * - ``req_valid``
     - in
     - 1
     - core_clk
     - south, west half
     - Request is offered
   * - ``req_op``
     - in
     - 3
     - core_clk
     - south, west half
     - Opcode
   * - ``req_addr``
     - in
     - 40
     - core_clk
     - south, west half
     - Byte address
   * - ``req_id``
     - in
     - 8
     - core_clk
     - south, west half
     - Source ID, returned with the response
   * - ``req_data``
     - in
     - 256
     - core_clk
     - south, west half
     - Write beat or config packet
   * - ``req_ready``
     - out
     - 1
     - core_clk
     - south, west half
     - Slice can accept a request
   * - ``rsp_valid``
     - out
     - 1
     - core_clk
     - south, east half
     - Response is valid
   * - ``rsp_id``
     - out
     - 8
     - core_clk
     - south, east half
     - ID of the request answered
   * - ``rsp_status``
     - out
     - 3
     - core_clk
     - south, east half
     - Status code
   * - ``rsp_data``
     - out
     - 256
     - core_clk
     - south, east half
     - Read beat
   * - ``fill_valid``
     - in
     - 1
     - core_clk
     - north
     - Fill beat is valid
   * - ``fill_mshr``
     - in
     - 2
     - core_clk
     - north
     - MSHR that the beat belongs to
   * - ``fill_beat``
     - in
     - 1
     - core_clk
     - north
     - Beat of the line (address bit 5)
   * - ``fill_data``
     - in
     - 256
     - core_clk
     - north
     - Fill data
   * - ``fill_credit``
     - out
     - 1
     - core_clk
     - north
     - Pulse returns one fill credit
   * - ``evict_valid``
     - out
     - 1
     - core_clk
     - north
     - Evict beat is valid
   * - ``evict_cmd``
     - out
     - 1
     - core_clk
     - north
     - 0 for a fill request, 1 for a write-back
   * - ``evict_line``
     - out
     - 34
     - core_clk
     - north
     - Line address (``req_addr[39:6]``)
   * - ``evict_mshr``
     - out
     - 2
     - core_clk
     - north
     - MSHR of a fill request, 0 for a write-back
   * - ``evict_beat``
     - out
     - 1
     - core_clk
     - north
     - Beat of a write-back, 0 for a fill request
   * - ``evict_data``
     - out
     - 256
     - core_clk
     - north
     - Write-back data, zero for a fill request
   * - ``evict_credit``
     - in
     - 1
     - core_clk
     - north
     - Pulse grants one evict credit
   * - ``bus_clk``
     - in
     - 1
     -
     - west
     - Pass-through clock, 1.0 ns
   * - ``bus_rst_n``
     - in
     - 1
     - none
     - west
     - Pass-through reset, active low
   * - ``pt_in``
     - in
     - 528
     - bus_clk
     - west
     - Packet bus in (bits 527:512 are the sideband)
   * - ``pt_out``
     - out
     - 528
     - bus_clk
     - east
     - Packet bus out
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - Scan shift enable, 0 in functional mode
   * - ``scan_in[6:0]``
     - in
     - 7
     - core_clk
     - south
     - Scan chains 0 to 6
   * - ``scan_out[6:0]``
     - out
     - 7
     - core_clk
     - south
     - Scan chains 0 to 6
   * - ``scan_in[7]``
     - in
     - 1
     - bus_clk
     - west
     - Scan chain 7
   * - ``scan_out[7]``
     - out
     - 1
     - bus_clk
     - east
     - Scan chain 7

Request port
------------

To send a request, you drive ``req_valid`` high together with the opcode,
address, ID and data. The request is accepted at the first edge at which
``req_ready`` is also high, and you must hold it until then. ``req_ready``
comes from a register and does not depend on ``req_valid``. It can fall in
any cycle, because the slice also takes cycles for its internal work and
for replays, and it stays low while the request window is full. You must
keep ``req_id`` unique among your requests that are not yet answered.

The address is split as follows.

===================  ============  =========================================
Bits                 Field         Use
===================  ============  =========================================
``req_addr[4:0]``    none          Ignored
``req_addr[5]``      beat          Selects one 256-bit half of the line
``req_addr[12:6]``   set           One of 128 sets
``req_addr[39:13]``  tag           27 bits, compared in the 8 ways
``req_addr[39:6]``   line address  34 bits, used on the evict link
===================  ============  =========================================

.. list-table:: Opcodes (``req_op``)
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Effect
   * - 0
     - READ
     - Returns the addressed beat.
   * - 1
     - WRITE
     - Writes ``req_data`` as the whole addressed beat. The line becomes
       dirty.
   * - 2
     - LOCK
     - Pins the line against replacement (see Locks).
   * - 3
     - UNLOCK
     - Releases the line (see Locks).
   * - 4
     - CONFIG
     - Takes a config packet from ``req_data``. The address is ignored.
   * - 5 to 7
     - reserved
     - No effect. Answered with BAD_OP.

Response port
-------------

Every accepted request gets one response. The slice drives ``rsp_valid``
high for one cycle with ``rsp_id``, ``rsp_status`` and ``rsp_data``. The
response port has no ready signal, because the fabric reserves room for a
response when it issues the request, so you must take a response at any
edge. While ``rsp_valid`` is low, the other response signals carry no
meaning.

``rsp_data`` holds the read beat for a READ answered with DONE and is zero
for all other responses.

.. list-table:: Status codes (``rsp_status``)
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Name
     - Meaning
   * - 0
     - DONE
     - READ, WRITE, UNLOCK or CONFIG completed.
   * - 1
     - LOCKED_SET
     - LOCK: the line is locked in a way of its set.
   * - 2
     - LOCKED_OVF
     - LOCK: the line is locked in the overflow buffer.
   * - 3
     - LOCK_REFUSED
     - LOCK: the set is at its limit and the overflow buffer is disabled or
       holds only entries that are locked or being filled. Nothing
       changed.
   * - 4
     - TAG_ERROR
     - The set has an uncorrectable tag error. The request had no effect.
   * - 5
     - BAD_OP
     - Reserved opcode. Nothing changed.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Each request commits once, in the lock manager stage, and its response is
sampled 4 edges after the commit. A request that is accepted at edge N and
is not replayed commits at edge N+3. A READ that hits a present line that is
not pending is therefore answered at edge N+7. This holds for lines in a way
and in the overflow buffer, and it holds while misses, fills, scrubs and
replays of other lines are in progress.

.. list-table:: When a request is answered
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Response sampled at
   * - READ hit, WRITE hit or miss, LOCK, UNLOCK, CONFIG, reserved opcode,
       any request answered with TAG_ERROR
     - Commit + 4, which is edge N+7 when the request is not replayed
   * - READ that misses, or that joins a miss in progress
     - Commit of the fill operation for its beat + 4

On a stream of hits, ``req_ready`` stays high and the slice accepts one
request and returns one 256-bit beat per cycle. At 900 MHz this is
32 B x 900 MHz = 28.8 GB/s.

Configuration
-------------

Two registers hold the slice settings. They are written by CONFIG requests
and can't be read back.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Register
     - Width
     - Reset value
     - Values
   * - lock limit
     - 3
     - 6
     - 1 to 7 ways of a set that locks can take
   * - overflow enable
     - 1
     - 0
     - 1 lets locks allocate overflow entries

.. list-table:: Config packet (``req_data`` of a CONFIG)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [2:0]
     - New lock limit, 1 to 7. The value 0 leaves the limit unchanged.
   * - [3]
     - Overflow enable write strobe.
   * - [4]
     - New overflow enable, written when bit 3 is 1.
   * - [5]
     - Unlock-all.
   * - [255:6]
     - Ignored.

The fields of one packet take effect together, when the CONFIG commits, and
the CONFIG is answered DONE. A CONFIG is ordered against all other requests.
It takes effect after all requests accepted before it and before all
requests accepted after it. For this, a CONFIG waits until all older
requests have committed, and the requests behind it wait for the CONFIG.

If you lower the limit below the number of ways already locked in a set, the
existing locks stay. New locks to that set then go to the overflow buffer,
or are refused, until the count falls below the new limit. Disabling the
overflow buffer stops new allocations only. Its entries keep their lines and
locks, still hit, and can be unlocked and locked again.

Besides the order that applies to any CONFIG, an unlock-all waits until no
miss or overflow move is in progress. The requests behind it wait as well,
and the misses therefore drain under continuous traffic. When it commits,
the locked bits of all overflow entries are cleared, and a sweep clears the
lock bits and lock counts of all 128 sets. Dirty bits, pending bits,
replacement state and the lines of the overflow entries are kept.
``req_ready`` is low at the edge at which the unlock-all commits and at the
65 edges after it. Requests accepted after the unlock-all take effect after
the sweep, and a LOCK that follows it stays locked.

Locks
-----

Each set has a lock count, the number of its ways that are locked. A lock
only sets the lock bit of a way while the count is below the limit. Because
the limit is at most 7, each set keeps at least one unlocked way for
ordinary traffic. Lines beyond the limit go to the overflow buffer, which is
fully associative, holds 16 lines and is searched beside the tags.

.. list-table:: LOCK outcomes
   :header-rows: 1
   :widths: 36 46 18

   * - Line found
     - Action
     - Status
   * - locked, in a way or an overflow entry
     - Nothing changes, whatever the limit or the overflow enable.
     - LOCKED_SET or LOCKED_OVF, by where the line is
   * - in a way, unlocked, count below limit
     - Lock bit set, count + 1.
     - LOCKED_SET
   * - in a way, unlocked, count at or above limit, overflow enabled and an
       entry available
     - Line moved to the overflow entry and locked there. Its way is
       invalidated.
     - LOCKED_OVF
   * - in an unlocked overflow entry
     - Entry locked, count unchanged.
     - LOCKED_OVF
   * - absent, count below limit
     - Miss to a way, which is locked from the commit on. Count + 1.
     - LOCKED_SET
   * - absent, count at or above limit, overflow enabled and an entry
       available
     - Line filled into the overflow entry, locked.
     - LOCKED_OVF
   * - any other case
     - Nothing changes.
     - LOCK_REFUSED

An overflow entry is available when it is invalid, or valid and unlocked,
and no LOCK is filling it. The lowest-numbered invalid entry is taken
first, and otherwise the lowest-numbered unlocked entry. The line in a
reused entry is evicted first, with a write-back if it is dirty, and a LOCK
that reuses a dirty entry waits for a free write-back slot.

A LOCK is answered when it commits, before a fill or a move completes. The
line is pending until then, and later requests to it are handled as
described under Misses.

.. list-table:: UNLOCK outcomes (status DONE in all cases)
   :header-rows: 1
   :widths: 40 60

   * - Line found
     - Action
   * - locked in a way
     - Lock bit cleared, count - 1.
   * - locked in an overflow entry
     - Entry unlocked. The count is unchanged. The entry stays valid and
       keeps hitting until a later lock reuses it.
   * - unlocked or absent
     - Nothing changes. Nothing is allocated.
   * - pending
     - The UNLOCK waits until the fill or move completes.

A locked line can be read and written, and a write makes it dirty. A locked
line is not chosen as a victim and stays in the slice until it is
unlocked. It is lost only through an uncorrectable tag error or a core
reset.

Replacement
-----------

A miss to a way chooses its victim among the ways of its set that are
neither locked nor pending. The lowest-numbered invalid candidate is taken
first. Otherwise the victim is found by a walk of the pseudo-LRU tree
``p[6:0]``, in which each bit selects a half of the ways below its node.

========  ===============  ========  ========
Bit       Node             0 means   1 means
========  ===============  ========  ========
``p[0]``  root             ways 0-3  ways 4-7
``p[1]``  ways 0-3         ways 0-1  ways 2-3
``p[2]``  ways 4-7         ways 4-5  ways 6-7
``p[3]``  ways 0-1         way 0     way 1
``p[4]``  ways 2-3         way 2     way 3
``p[5]``  ways 4-5         way 4     way 5
``p[6]``  ways 6-7         way 6     way 7
========  ===============  ========  ========

The walk starts at the root and follows the half that a bit selects, unless
that half holds no candidate, in which case it takes the other half. A read
or write hit in way w (bits ``w[2:0]``), a LOCK that sets the lock bit of
way w and a miss that is allocated way w set the bits on the path to point
away from it: ``p[0] = ~w[2]``, ``p[1 + w[2]] = ~w[1]`` and
``p[3 + 2*w[2] + w[1]] = ~w[0]``. A miss changes the tree when it commits.
All other requests and the fills leave the tree as it is. The tree is zero after reset. When a
set has no candidate, the miss waits.

Misses
------

The slice has 4 MSHRs. A READ, WRITE or LOCK that misses takes an MSHR and a
victim way, or an overflow entry for a LOCK above the limit, and the way or
entry is pending until its fill completes. A pending way does not hit and is
not chosen as a victim. The miss sends a fill request on the evict link. If
the victim is dirty, its write-back is queued on the evict link ahead of
that fill request. The fill completes when both beats have been written
into the array, and the line hits from then on.

* A WRITE that misses stores its beat in the line buffer of the MSHR and is
  answered DONE at commit. The fill does not overwrite a beat that a write
  stored.
* A READ that misses is answered when the fill writes its beat.
* A READ or WRITE to a pending line joins the MSHR when no other request
  waits on the same beat and neither beat of the fill has been written into
  the array yet. A READ or WRITE that took the MSHR holds the slot of its
  beat. A LOCK holds none.
  A joining WRITE stores its beat and is answered DONE at commit. A joining
  READ is answered when the fill writes its beat, with the merged data.
* Any other request to a pending line (a second request to a beat, a READ
  or WRITE after the first beat has been written, a LOCK or an UNLOCK)
  waits until the fill completes.

A LOCK that moves a line to the overflow buffer also takes an MSHR, and the
line is pending until the move completes. A READ or WRITE does not join a
move. It waits until the move completes and then hits in the overflow
buffer.

A request that can't be served in its turn is replayed. A replay is not
seen at the ports except as a later response, and it keeps the order rules
below.

.. list-table:: Reasons for a replay
   :header-rows: 1
   :widths: 50 50

   * - Reason
     - The request waits until
   * - A miss or a move finds no free MSHR.
     - An MSHR is free.
   * - A miss finds no way in its set that is neither locked nor pending.
     - A way of the set is neither locked nor pending.
   * - A miss finds no invalid way among the ways of its set that are
       neither locked nor pending, one of those ways is dirty, and both
       write-back slots of the evict buffer are taken. This holds even when
       the victim is clean.
     - The second beat of a write-back has been sampled on the evict link.
       A commit at a later edge finds its slot free.
   * - A LOCK reuses a dirty overflow entry and both write-back slots are
       taken.
     - The second beat of a write-back has been sampled on the evict link.
       A commit at a later edge finds its slot free.
   * - The line is pending and the request can't join the MSHR.
     - The fill or move completes.
   * - An older request to the same line is waiting.
     - The older request has committed.
   * - An older CONFIG has not committed.
     - The CONFIG has committed.
   * - An older unlock-all has committed and its sweep is running.
     - The sweep has finished.
   * - The request is a CONFIG and an older request has not committed, or it
       is an unlock-all and a miss or move is in progress.
     - Those requests have committed and the MSHRs are free.

Ordering
--------

Requests to one line take effect in the order in which they were accepted.
Requests to different lines take effect in the order in which they commit,
which is the acceptance order unless the older request is replayed, so the
order between them is free in that case. A CONFIG is ordered against all
requests, as described under Configuration. A reserved opcode has no effect.
It is ordered against a CONFIG like any request, and otherwise its response
can come in any order.

Responses to different lines can return in any order, because a miss is
answered when its fill arrives. Responses to one line come back in
acceptance order, except among requests that wait on one MSHR. A joining
WRITE is answered at its commit, and READs that wait on one fill are
answered as the fill writes their beats, so the order of those responses is
free.

Tag errors
----------

Each tag row holds two ways of a set under one SEC-DED code, and a set is
spread over 4 rows. A single-bit error is corrected on the fly. The request
keeps its latency, and the row is scrubbed later.

An uncorrectable error in any of the 4 rows of a set makes all requests to
that set answer TAG_ERROR, with no effect, until the row is scrubbed. A
request that hits in the overflow buffer is served normally. CONFIG and
reserved opcodes are not answered with TAG_ERROR. The scrub follows soon,
but the number of TAG_ERROR responses before it is free.

The scrub invalidates both ways of the row, except a way that is being
filled, when its read of the row is uncorrectable. It clears their lock and
dirty bits and lowers the lock count by the number of locked ways lost. A dirty line lost this way is reported
only by the TAG_ERROR status. After the scrub, requests to these lines miss.

A fill into a way writes the tag with its first beat, and the end of a move
writes the moved way invalid. If such a tag write finds its row
uncorrectable, it makes the other way of the row invalid, with its lock and
dirty bits cleared and the count corrected. A line being filled stays
valid, and the requests waiting for it are answered normally.

Fill link
---------

The memory controller returns lines on the fill link. Each beat carries its
MSHR number (from the fill request), its beat number and 256 bits of data.
You can send one beat per cycle at most, and each beat uses one fill credit.
You may send beats only for an MSHR whose fill request is outstanding, and
each of its two beats once. The two beats of a line can come in either
order and interleaved with beats of other lines in any way.

The slice returns one ``fill_credit`` pulse for each credit. After reset it
returns 8 credits, one per cycle, which is one per line-buffer beat of the 4
MSHRs. It then returns one credit for each beat from the link after that
beat has been written into the array. This also holds for a beat that the
slice drops because a WRITE already stored the same beat. The slice writes
a beat into the array without waiting for the other beat of the line, and
the credit of a beat therefore comes back even while you hold back the
other one.

Evict link
----------

The slice sends fill requests and write-backs on the evict link.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Transfer
     - ``evict_cmd``
     - Beats
   * - fill request
     - 0
     - One beat. ``evict_line`` and ``evict_mshr`` are set,
       ``evict_beat`` is 0 and ``evict_data`` is zero.
   * - write-back
     - 1
     - Two beats, beat 0 then beat 1, not always in consecutive cycles.
       ``evict_mshr`` is 0.

Each beat uses one evict credit, and each ``evict_credit`` pulse grants one.
The slice counts up to 15 credits, so the controller must not grant more
than 15 that are not yet used. Fill requests and write-backs leave in the
order in which they were queued, and a write-back is queued ahead of the
fill request of the miss that evicted the line, and of all fill requests
queued after it. The controller must serve requests to one line in link
order. A later fill of an evicted line therefore returns the written-back
data.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two requests to one line
     - They take effect in acceptance order. A later request sees the
       effect of an earlier one, also in the next cycle.
   * - A request behind a replayed request to the same line
     - It is replayed too, and the two take effect in acceptance order.
   * - Requests to different lines of one set
     - Each sees the effect of a LOCK, UNLOCK or fill committed in the
       cycle before. Their order is the commit order, which is free when
       the older one is replayed. For example, two LOCKs to a set with one
       lock place left are answered LOCKED_SET and then LOCKED_OVF or
       LOCK_REFUSED, in commit order.
   * - A request to a pending line (miss in progress)
     - A READ or WRITE joins when its beat is free and no beat of the fill
       has been written into the array. Any other request waits until the
       fill completes. See Misses.
   * - A request to a line that is being moved to the overflow buffer
     - The line is pending until its way is invalidated. All requests to
       it wait until then, READs and WRITEs included, and then hit in the
       overflow buffer.
   * - A request to a line just chosen as a victim
     - The line is no longer present, so the request misses and fetches
       the line again. If the line was dirty, its fill request follows the
       write-back and returns the latest data.
   * - All MSHRs busy
     - Misses wait. Hits to other lines keep their latency.
   * - No way of the set free for a miss
     - The miss waits until a fill to the set completes.
   * - Evict buffer full
     - A miss waits when its set has no invalid way to allocate and one of
       the ways that it could take is dirty. Other misses and hits go on.
   * - Overflow buffer holds only locked entries and entries being filled
     - A LOCK above the limit is answered LOCK_REFUSED, with no change.
   * - Lock limit changed
     - New locks see the new limit from the commit of the CONFIG on.
       Existing locks stay.
   * - Overflow buffer disabled
     - New allocations stop. Entries keep their lines and locks.
   * - Unlock-all in flight
     - Older requests take effect before it and younger ones after the
       sweep. A LOCK right behind it stays locked.
   * - LOCK of a locked line
     - Nothing changes. The status tells where the line is, even when the
       set is at its limit or the overflow buffer is disabled.
   * - UNLOCK of a line that is not locked
     - Nothing changes. DONE.
   * - Request to a set with an uncorrectable tag error
     - TAG_ERROR with no effect, unless the line hits in the overflow
       buffer.
   * - Fill and evict credits used up
     - Misses wait for their fills and write-backs wait for credits. Hits
       go on.

Resets
------

``core_rst_n`` resets the cache, and ``bus_rst_n`` resets the pass-through.
Both are active low and asynchronous at the pins. Each is synchronized on
both edges by two flip-flops on its clock, and the logic behind uses the
synchronized reset synchronously. The clock must run while the pin is low.

Edges are counted from the pin change. Edge 1 is the first edge of the
domain clock at which the synchronizer samples the pin at its new level. If
you drive the pin from a register on the same clock, edge 1 is the edge
after the one that changed the pin. Otherwise it is the first or second edge
after the change.

The minimum reset length is 8 cycles of the domain clock (``core_clk`` for
``core_rst_n``, ``bus_clk`` for ``bus_rst_n``). The synchronizer delays both
edges of the reset by the same two edges, so the logic then sees the
synchronized reset at 7 edges or more. The slice needs one of them. The
rest is margin for the memory controller, which is reset by ``core_rst_n``
as well.

Core reset
~~~~~~~~~~

.. list-table:: Core reset assertion (edges after ``core_rst_n`` falls)
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1, 2
     - Ports work normally. A request can still be accepted, and a
       response, credit or evict beat still given.
   * - after 2
     - The synchronized reset rises. It forces ``req_ready``,
       ``rsp_valid``, ``evict_valid`` and ``fill_credit`` low.
   * - 3
     - The slice is cleared. ``req_valid``, ``fill_valid`` and
       ``evict_credit`` are ignored until the slice leaves reset.

Requests that are not answered by edge 2 are lost, with no response. All
lines in the slice are lost, dirty lines included, and the memory controller
forgets its outstanding fill requests and credits.

.. list-table:: Core reset release (edges after ``core_rst_n`` rises)
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - 2
     - The synchronized reset falls after this edge.
   * - 3
     - First edge out of reset. The reset sweep starts and writes the 128
       tag rows, one per cycle, with all ways invalid and a correct code.
       It clears the state rows in the same cycles.
   * - 132
     - ``req_ready`` is high for the first time, so the first request can
       be accepted here. The first ``fill_credit`` pulse is sampled.
   * - 132 to 139
     - 8 ``fill_credit`` pulses, one per edge.
   * - 133
     - Earliest ``evict_credit`` pulse. The controller grants evict credits
       only after it has seen the first ``fill_credit``.

After the sweep the slice is empty. The lock limit is 6, the overflow buffer
is disabled and empty, the MSHRs are free and the slice holds no evict
credit. The first fill beat can come only after a fill request, which needs
an evict credit.

Bus reset
~~~~~~~~~

The pass-through has two register stages, so ``pt_out`` at edge k carries
the beat that ``pt_in`` held at edge k-2. A beat is idle when its sideband
(bits 527:512) is zero. The stages load data bits only for non-idle beats,
so while the sideband of ``pt_out`` is idle its data bits hold the last
non-idle beat that ``pt_out`` carried and do not toggle. After a bus reset
they are undefined until the first non-idle beat. In reset both stages hold the sideband at zero, which the packet
buffer reads as idle, and the data bits have no reset.

.. list-table:: Bus reset (edges after ``bus_rst_n`` changes)
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - 1 after the fall
     - The last beat that passes is sampled. It is seen at ``pt_out`` at
       edge 3.
   * - 2 after the fall
     - Beats from this edge on are dropped.
   * - 4 after the fall
     - ``pt_out`` has an idle sideband from here until the first beat
       after release.
   * - 2 after the rise
     - The synchronized reset falls after this edge. A beat sampled at or
       before this edge is dropped.
   * - 3 after the rise
     - First beat that passes. It is seen at ``pt_out`` at edge 5.

Each reset leaves the other domain running. During a core reset the
pass-through keeps passing beats, and during a bus reset the cache keeps
serving requests. The two resets can be applied together or overlap in any
way, and each then behaves as described above.

Scan
----

The slice has 8 scan chains. In functional mode ``scan_en`` is 0. In scan
shift mode it is 1, and both clocks run at 10 ns.

``scan_en`` is a static pin. It may change only when at least two functional
periods of each clock (2,222 ps for ``core_clk`` and 2,000 ps for ``bus_clk``)
pass before the next rising edge of that clock. The constraints give it two
cycles on that basis, and the scan shift testbench stops with an error on an
edge that comes sooner.

=======  ========  ==============  ===============
Chain    Clock     ``scan_in``     ``scan_out``
=======  ========  ==============  ===============
0 to 6   core_clk  south           south
7        bus_clk   west            east
=======  ========  ==============  ===============

In the RTL, ``scan_out`` is tied low. The chains are stitched in the layout
flow.

Verification notes
------------------

The tag macro model (``fakeram7_128x64`` in ``models/``) can inject tag
errors. The bench sets the variables of the package ``l2_tag_fault_pkg``:
``row``, ``flip`` (the bits to invert), ``macro_number`` (-1 for any tag
macro) and ``arm``. The model inverts those bits in the stored word at the
next write of that row, or at the next edge when ``at_once`` is set. It
then clears ``arm`` and counts the fault in ``injected``. Lines lost to an
injected uncorrectable error are not evictions, so they do not count as
locked evictions.
