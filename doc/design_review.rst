Design review
=============

The slice plan was reviewed twice by reading it against the requirements.
The reviewers had no part in the plan. They worked concrete cases through it
step by step, recomputed its budgets and reported only faults that they
could show with a failing case. The first review found DR-1 to DR-9. The
second review read the corrected plan in the same way and found SR-1 to
SR-6. The protocol models then found PM-1 and PM-2 in the rules as planned.
The write-beat change was reviewed against the specification in the same
way before its RTL was written, and that review found WB-1 to WB-5.
The fixes below are part of the design described in the Slice
specification and the Slice interface. Where the RTL closes a case in
another way than the plan did, the fix gives the RTL.

A cover is a run of the testbench (given by its plusargs), an assertion in
the RTL, a property of the message model or the pipeline model (see
Protocol models), a flow run record under ``runs/``, or, for a fault in the
text alone, the specification text.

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
       mask. The commit of the unlock-all clears the locked bits of all
       overflow entries. An unlock-all waits until all older requests have
       committed and no MSHR is busy, and the requests behind it wait for
       the sweep.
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
     - ``+test=locks``, pipeline model invariant "count equals locked
       ways"
   * - DR-3
     - A miss chose a dirty way that held line V. A read of V one cycle
       later missed, and its fill request left ahead of the write-back of
       V, so the controller returned stale data.
     - high
     - The write-back is queued at the commit of the miss, ahead of its
       fill request and of all later fill requests, and queue order alone
       keeps a later fill of V behind it. Fills start after the evict
       reads commit, and the controller serves one line in link order.
     - ``+test=misses``, message model invariant "newest data at its
       owner"
   * - DR-4
     - Fill beats issued behind a read that was then rejected were
       flushed and not issued again. The MSHR did not complete and the
       slice hung.
     - high
     - An internal operation stays in its source until L commits it. A
       reject cancels no other operation, and an operation cancelled by an
       unlock-all is issued again.
     - ``+test=misses``, pipeline model liveness "every request
       answered"
   * - DR-5
     - Fill beats took the T slots after a read hit had been accepted, and
       its response was sampled at edge N+10.
     - high
     - An accepted request enters T in the next cycle. Internal
       operations, replays and empty slots use only the cycles after an
       edge at which ``req_ready`` was low. Single-bit tag errors are
       corrected in line in C, which is budgeted at 720 ps.
     - ``FIGURE hit_latency_cycles`` in all runs, ``+test=tag_errors``
   * - DR-6
     - Reading both beats of a missing line rejected the second read on
       each replay. The flush of younger hits stalled all traffic until the
       fill returned.
     - high
     - A read or write to a line that an MSHR is fetching joins that MSHR
       (see PM-1). A reject cancels no other operation, and a rejected
       request sleeps in the window until an event can have removed its
       cause.
     - ``+test=misses``
   * - DR-7
     - An invalidate of way 4 and the tag write of a fill of way 5 in one
       set each rewrote the two-way tag row from a stale copy and left a
       line in two ways. A lock that reused an unlocked overflow entry lost
       a write to the old line of the entry.
     - medium
     - The arbiter leaves 3 empty slots after each tag writer, and no
       operation behind it holds a stale row copy. An operation whose CAM
       entry is reserved for another line drops its hit, and a reused
       entry is evicted first.
     - ``+test=ordering``, ``+test=locks``, pipeline model invariant
       "one place per line" (checked with the row-copy correction of the
       plan in place of the empty slots)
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
     - No logic is added to reach a size. The depth stays at 16, and the
       planned size is corrected to the cell count of the first synthesis.
     - Run record of the first synthesis in ``runs/``, with its cell count
   * - SR-1
     - Found by reading the plan. A write to line X was rejected because
       no MSHR was free. A read of X, accepted after the reject, committed
       before the replayed write and returned the old data.
     - high
     - A request is rejected while an older request to the same line is
       uncommitted in the window, and replays go in age order.
     - ``+test=ordering``, message model invariant "newest data at its
       owner"
   * - SR-2
     - Found by reading the plan. A lock at the limit moved a line from its
       way to the overflow buffer. A write to the line during the copy went
       to the old way and was lost at the invalidate, and a miss in the set
       could choose the way as its victim while it was being copied.
     - high
     - A move holds an MSHR and marks its source way pending until its
       last fill operation invalidates that way. A read or write to the
       line waits until then and is not joined to the move.
     - ``+test=locks``, message model invariant "one owner of a line"
   * - SR-3
     - Found by reading the plan. An unlock-all waits until no MSHR is
       busy. Under a continuous stream of misses a new MSHR was always
       allocated before its replay, so the unlock-all did not commit.
     - high
     - All requests younger than an uncommitted config are rejected until
       it commits, and the MSHRs drain.
     - ``+test=unlock_all``, pipeline model liveness "every request
       answered"
   * - SR-4
     - Found by reading the plan. The handshake outputs were gated by the
       asynchronous reset, so ``req_ready`` or ``rsp_valid`` could fall at
       any time within a cycle, inside the setup window of a fabric that
       keeps running.
     - medium
     - Both edges of each reset pass a two-flop synchronizer, and the
       handshake outputs are gated by the synchronized reset. No flip-flop
       has an asynchronous reset.
     - ``+test=core_reset``, ``+test=both_resets +seed=3``
   * - SR-5
     - Found by reading the plan. A row had an uncorrectable error, and a
       fill then wrote the tag of the other way of the row. The fill
       encoded the whole row again, so the corrupt tag became a valid tag
       with a correct code, and later requests hit a wrong line.
     - high
     - A tag write over an uncorrectable row writes the other way invalid,
       clears its lock and dirty bits and corrects the count. A scrub
       invalidates a row only when the scrub read finds the row
       uncorrectable, so a row that a fill has repaired keeps its new line.
     - ``+test=tag_errors``
   * - SR-6
     - Found by reading the plan. A lock of a line already locked in a way
       of a set at its limit was handled as a new lock at the limit. The
       line was moved to the overflow buffer, or the lock was refused when
       the buffer was full or disabled, although the line stayed locked.
     - medium
     - A lock of a locked line changes nothing and is answered LOCKED_SET
       or LOCKED_OVF by where the line is.
     - ``+test=locks``, pipeline model invariant "count equals locked
       ways"
   * - PM-1
     - A lock at the limit missed and took overflow entry 0. A read of
       beat 0 of the line reached L after both beats had arrived and the
       fill operation for beat 0 had committed. It joined the MSHR, whose
       waiter slot for beat 0 was still free, and it was never answered.
     - high
     - A read or write joins an MSHR only while none of its fill
       operations has committed. Later it is rejected and replayed, and it
       hits once the last fill operation has committed.
     - Pipeline model liveness "every request answered", the join
       assertion of ``l2_mshr`` in all runs, ``+test=ordering``
   * - PM-2
     - A lock at the limit took overflow entry 0 for line Y. A read of Y
       was accepted directly behind the two fill operations of Y and
       compared the CAM before the last of them made the entry valid. The
       read then missed at L although Y was present, and it would have
       fetched a second copy of Y.
     - high
     - The models reject and replay an operation behind a CAM write to the
       same line. The RTL leaves 3 empty slots after each fill that makes an
       overflow entry valid, and the next operation compares the CAM after
       the write.
     - Pipeline model invariant "one place per line", ``+test=locks``
   * - WB-1
     - Every mutant that drops a term of the write-beat load or hold was
       to be caught at the ports, which can't be met. Without ``l_valid``,
       the request term or the opcode term, the load only adds loads that
       nothing reads. A hold without ``l_op.kind == KIND_FILL`` shows only
       for a WRITE in L directly behind a joining write with the same MSHR
       number (0, which every request carries) and beat. A hold without
       ``d_kind == DK_LB_WRITE`` shows only when the operation directly
       ahead of the fill is a committed answer whose D registers carry the
       fill's MSHR and beat: a tag error or a reserved opcode on the line
       of that MSHR, or any answer on the fill's beat while all 4 MSHRs are
       busy and the fill is of MSHR 0. A READ join can't cause it, because
       it commits with ``d_valid`` low.
     - medium
     - The port requirement covers only the terms that a port can show.
       The data path decodes the hold again from the line select and
       asserts in every cycle that the load enable of the lock manager is
       set exactly when a select is set and no hold applies.
     - Write-beat load assertion of ``l2_data_path`` in all runs, the
       write-beat cases of ``+test=misses``
   * - WB-2
     - The write-beat rule under Hazards said that the register takes its
       source together with any write into it at E. A register loaded at E
       can't see a write at E. A model written from that sentence leaves
       out the hold and writes the link beat into the way when a joining
       write is directly ahead of the first fill of its beat.
     - medium
     - The rule says that a write into the source at E is not seen. The
       hold covers the one write that can fall on E.
     - Specification text, the write-beat cases of ``+test=misses``
   * - WB-3
     - The specification said that copies of the address and enable D
       registers in the central channel would bring them no nearer, with
       the pins 78 to 83 um from the channel. A copy in the channel would
       shorten the north row's address wire from about 220 um to about
       90 um, and the worst address path is on the north row.
     - low
     - The Timing budgets section gives the trade and the pin range of 78
       to 84 um. No copies are made, because the address paths meet setup
       by 207 ps or more.
     - Specification text
   * - WB-4
     - The Sizes table and the scan chain sizes still counted ``d_slot``
       and no write-beat register or selects, 10,153 flip-flops in all, and
       so contradicted the Write beat section.
     - low
     - The counts are taken from the new RTL by Yosys after ``proc``:
       10,422 in all, with ``l2_lock_manager`` at 254, ``l2_data_path`` at
       3,140 and ``l2_fill_link`` at 2,349, and about 1,338 per
       ``core_clk`` chain.
     - Specification text
   * - WB-5
     - The fill selects were listed both as inputs of ``l2_fill_link``
       from ``l2_slice`` and as inputs of ``l2_data_path`` passed on to
       the fill link, so one of the two port lists was wrong.
     - low
     - The fill link is an instance of ``l2_data_path`` (``u_fill_link``).
       ``l2_slice`` decodes the selects, and ``l2_data_path`` passes the
       fill's MSHR and beat on to the fill link.
     - Specification text
