Design review
=============

The slice plan was reviewed twice by reading it against the requirements.
The reviewers had no part in the plan. They worked concrete cases through it
step by step, recomputed its budgets and reported only faults that they
could show with a failing case. The first review found DR-1 to DR-9. The
second review read the corrected plan in the same way and found SR-1 to
SR-6. The fixes below are part of the design described in the Slice
specification and the Slice interface.

A cover is a run of the testbench (given by its plusargs), a property of
the message model or the pipeline model (the Murphi protocol models), or a
flow run record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A write hit made a line dirty, and an unlock-all sweep then cleared
       the whole state row. The line was later evicted as clean and the
       write was lost. A lock accepted behind the waiting unlock-all was
       answered as locked and then cleared, and overflow entries stayed
       locked.
     - high
     - The sweep writes only the lock bits and counts, through the write
       mask, and clears the locked bits of all overflow entries. An
       unlock-all waits until no MSHR is busy, and the requests behind it
       wait for the sweep.
     - ``+test=unlock_all``
   * - DR-2
     - At limit 7 with ways 0 to 6 locked, a lock went to the overflow
       buffer and its unlock lowered the count of the set. A later lock
       then took way 7, and misses to the set found no way and were
       replayed forever.
     - high
     - The count follows the lock bits of the ways only. An overflow
       unlock clears only the bit of the entry, and an unlock of a line
       that is not locked changes nothing.
     - ``+test=locks``, invariant "count equals locked ways" of both
       models
   * - DR-3
     - A miss chose a dirty way that held line V. A read of V one cycle
       later missed, and its fill request left ahead of the write-back of
       V, so the controller returned stale data.
     - high
     - Each MSHR records its victim line, and accesses to it wait until
       the write-back is queued. The write-back is queued at the commit of
       the miss, ahead of later fill requests. Fills start after the evict
       reads commit, and the controller serves one line in link order.
     - ``+test=misses``, message model invariant "newest data at its
       owner"
   * - DR-4
     - Fill beats issued behind a read that was then rejected were
       flushed and not issued again. The MSHR did not complete and the
       slice hung.
     - high
     - An internal operation stays in its source until L commits it and
       is issued again after a cancel.
     - ``+test=misses``, pipeline model liveness "every request
       answered"
   * - DR-5
     - Fill beats took the T slots after a read hit had been accepted, and
       its response was sampled at edge N+10.
     - high
     - An accepted request enters T in the next cycle. Internal
       operations, replays and tag-write bubbles use only the cycles after
       an edge at which ``req_ready`` was low. Single-bit tag errors are
       corrected in line in C, which is budgeted at 720 ps.
     - ``FIGURE hit_latency_cycles`` in all runs, ``+test=tag_errors``
   * - DR-6
     - Reading both beats of a missing line rejected the second read on
       each replay. The flush of younger hits stalled all traffic until the
       fill returned.
     - high
     - A read or write to a line that an MSHR is fetching joins that MSHR.
       A reject cancels only the request and younger requests to the same
       line.
     - ``+test=misses``
   * - DR-7
     - An invalidate of way 4 and the tag write of a fill of way 5 in one set each
       rewrote the two-way tag row from a stale copy and left a line in two
       ways. A lock that reused an unlocked overflow entry lost a write to
       the old line of the entry.
     - medium
     - Tag-writing operations are not issued back to back, and a tag write
       corrects the row copy of the operations behind it. An operation
       behind a CAM write drops its hit on the written entry, and a reused
       entry is evicted first.
     - ``+test=locks``, ``+test=ordering``, pipeline model invariant
       "one place per line"
   * - DR-8
     - ``req_ready`` stayed high for one edge after ``core_rst_n`` fell,
       and a request entered a window that was being cleared. Credits
       returned just after release were lost in a counter still in reset,
       and pass-through beats in the first cycles after release were read
       as idle.
     - medium
     - The handshake outputs are gated by the reset (synchronized, see
       SR-4). The controller grants evict credits only after the first
       ``fill_credit`` pulse. The Slice interface gives the cycles that a
       neighbour waits after each reset.
     - ``+test=core_reset``, ``+test=bus_reset``,
       ``+test=both_resets +seed=3``
   * - DR-9
     - The size table gives about 45,000 placed cells at 32 overflow
       entries, the largest depth allowed, and 42,900 at 16. No depth
       reaches the planned 50,000 cells.
     - medium
     - No logic is added to reach a size. The depth stays at 32, and the
       planned size is corrected to the cell count of the first synthesis.
     - Run record of the first synthesis in ``runs/``, with its cell count
   * - SR-1
     - A write to line X was rejected because no MSHR was free. A read of
       X accepted after the reject entered the pipeline after the cancel
       and committed before the replayed write, so it returned the old
       data.
     - high
     - A request is rejected while an older request to the same line is
       uncommitted in the window, and replays go in age order.
     - ``+test=ordering``, message model invariant "newest data at its
       owner"
   * - SR-2
     - A lock at the limit moved a line from its way to the overflow
       buffer. A write to the line during the copy went to the old way and
       was lost at the invalidate, and a miss in the set could choose the
       way as its victim while it was being copied.
     - high
     - A move holds an MSHR and marks its source way pending until the
       invalidate of that way commits.
     - ``+test=locks``, message model invariant "one owner of a line"
   * - SR-3
     - An unlock-all waits until no MSHR is busy. Under a continuous stream
       of misses a new MSHR was always allocated before its replay, so the
       unlock-all did not commit.
     - high
     - Once an unlock-all, or any config, has been rejected, all younger
       requests are rejected until it commits, and the MSHRs drain.
     - ``+test=unlock_all``, pipeline model liveness "every request
       answered"
   * - SR-4
     - The handshake outputs were gated by the asynchronous reset, so
       ``req_ready`` or ``rsp_valid`` could fall at any time within a cycle,
       inside the setup window of a fabric that keeps running.
     - medium
     - Both edges of each reset pass a two-flop synchronizer, and the
       handshake outputs are gated by the synchronized reset. No flip-flop
       has an asynchronous reset.
     - ``+test=core_reset``, ``+test=both_resets +seed=3``
   * - SR-5
     - A row had an uncorrectable error, and a fill then wrote the tag of the
       other way of the row. The fill encoded the whole row again, so the
       corrupt tag became a valid tag with a correct code, and later
       requests hit a wrong line.
     - high
     - A tag write over an uncorrectable row writes the other way invalid,
       clears its lock and dirty bits and corrects the count. A scrub
       invalidates a row only when the scrub read finds the row
       uncorrectable, so a row that a fill has repaired keeps its new line.
     - ``+test=tag_errors``
   * - SR-6
     - A lock of a line already locked in a way of a set at its limit was
       handled as a new lock at the limit. The line was moved to the
       overflow buffer, or the lock was refused when the buffer was full or
       disabled, although the line stayed locked.
     - medium
     - A lock of a locked line changes nothing and is answered LOCKED_SET
       or LOCKED_OVF by where the line is.
     - ``+test=locks``, message model invariant "count equals locked
       ways"
