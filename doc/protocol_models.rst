Protocol models
===============

The ordering and replay rules of the slice are checked by two Murphi models in
``model/``. Rumur turns each model into a C verifier, which visits every state
that the model can reach and stops at the first broken check. The message
model follows the traffic between the fabric, the slice and the memory
controller. The pipeline model follows stages T, C and L cycle by cycle, with
the tables that L reads and writes. Both models are kept at the smallest size
at which requests collide, so that a run ends within a few minutes.

Message model
-------------

``model/messages.m`` has three agents. The fabric issues reads, writes, locks
and unlocks with distinct IDs and checks each response. The slice holds the
request window, the lines of one set, the MSHRs with their line buffers and
waiter slots, the evict buffer, the evict queue and both credit counters. The
memory controller takes fill requests and write-back beats from the evict link
in order, keeps the memory and returns fill beats in any order. Each commit at
L is one atomic step. The evict reads of a victim, the move reads, each fill
operation, each beat sent on either link and each beat that the controller
takes are steps of their own, so every interleaving of them is explored.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Slice
   * - Lines, all in one set
     - 2
     -
   * - Ways that can be allocated
     - 1 (the other ways of the set count as locked at the limit)
     - 8
   * - Overflow entries
     - 1
     - 32
   * - MSHRs
     - 2
     - 4
   * - Evict-buffer slots
     - 1
     - 2
   * - Fill credits
     - 4
     - 8
   * - Evict credits
     - 1
     - up to 15
   * - Outstanding requests
     - 2
     -
   * - Data values
     - 2 on beat 0, a constant on beat 1
     - 256 bits a beat

Because the one free way is also the only victim, a miss always replaces the
line in that way, and every lock goes to the overflow buffer.

The model checks the following:

* Ownership. A line is held by at most one place that can hit or fetch (a way
  or overflow entry that is not pending, or a busy MSHR).
* Data. The newest value of every beat, followed from the MSHR through the
  line buffer, the array, the evict buffer, the link and memory, equals the
  last committed write. A read returns the last write that was accepted before
  it, so requests to one line take effect in acceptance order.
* Order on the evict link (DR-3). When the controller takes a fill request, no
  write-back of the line is left in the slice and memory holds the last
  committed data of every beat that no write has kept.
* Messages. A response to an idle ID, a fill beat that its MSHR does not
  expect, a second fill request for one MSHR, beat 1 of a write-back without
  beat 0 and a credit beyond its count are errors.
* Credits. The evict credits in the slice plus the beats on the link equal the
  count, and the fill credits at the controller plus the link beats held in
  line buffers equal the count.
* Locks. A locked line is never chosen as a victim, and a lock status names
  the place where the line is locked or being filled.
* Progress. Every busy ID is held exactly once, by a window entry or a waiting
  read. From every state each outstanding request can still be answered
  (a Rumur liveness property), and a state in which only rejects remain is
  reported as a deadlock.

Pipeline model
--------------

``model/pipeline.m`` advances one clock edge per step. At each edge it commits
or rejects the operation in L, shifts the stages and fills T with the accepted
request, or with the arbiter's choice when ``req_ready`` was low. It holds the
tag row of the set (valid and line for each way), the state row (lock and
pending bits, the PLRU bit and the lock count), the overflow CAM, the MSHRs
with their waiter slots, and the request window in age order. Every operation
carries the copies that it read in T. L takes the state row from the
forwarding register of the operation one ahead, else two ahead, else from its
own copy.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
   * - Lines, all in one set
     - 2
   * - Ways
     - 2, lock limit 1
   * - Overflow CAM entries
     - 1
   * - MSHRs
     - 2
   * - Outstanding requests
     - 2
   * - Operations
     - requests (including unlock-all), fill beats 0 and 1, move reads, the
       unlock-all sweep

The model contains the rules that the plan states and no other stall or
bypass. An accepted request enters T at the next edge. Internal operations
and replays take T only after an edge at which ``req_ready`` was low, in the
order sweep, fills, move reads, replays. T is left empty while a tag write is
in L, and no tag-writing operation follows another directly. A tag write
corrects the row copy of the operation behind it. A reject cancels the younger
operations to the same line in C and T, and a cancelled internal operation
stays in its MSHR and is issued again. A move holds an MSHR and marks its
source way pending until its last fill operation invalidates the way.

The model checks the following:

* Forwarding. The state row seen at L equals the register file after every
  earlier commit, which is what an in-order machine with one operation at a
  time would see.
* Tag and CAM copies. The tag row copy of a request or a tag-writing operation
  at L equals the tag array. A CAM hit at L is real, and no valid entry of the
  line is missed.
* Tag port. No tag read falls in the cycle of a tag write, and no tag write
  follows another directly.
* Lock count. The count equals the number of locked ways plus the ways whose
  lock miss is still filling, and a locked way is never pending.
* Victims. No locked or pending way is chosen, checked against the register
  file and not against the forwarded copy.
* Responses. A second response to one request is an error, each line is held
  in one place at most, and from every state each request can still be
  answered.

Coverage
--------

Each model has ``cover`` points for the events that its checks depend on, such
as a dirty victim written back, a read joining a fetch, a move to the overflow
buffer, a fill cancelled behind a reject, state forwarded from two ahead and a
corrected tag row. Rumur reports a cover point that is never reached as an
error, so a check cannot pass because its case never occurred.

Running the models
------------------

You need Rumur (``apt-get install rumur``). Then run::

   make model

The target generates each verifier into ``build/model/``, compiles it with
``cc -O2 -mcx16`` and runs it on 2 threads with a limit of 300 s. The
verifier prints its progress as it runs, and the whole output is kept in
``build/model/messages.log`` and ``build/model/pipeline.log``. The target
fails if Rumur is missing, if a check breaks, if a cover point is not reached
or if the limit is exceeded. A failing run ends its log with the trace from
the start state, one rule at a time, showing only the variables that changed.
You can run one model with ``make model-messages`` or ``make model-pipeline``.

The following results were measured on 2 threads:

.. list-table:: Model results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages
     - 1,324,285
     - 5,793,458
     - 51 s
   * - pipeline
     - 1,511,982
     - 5,845,973
     - 126 s

What the models leave out
-------------------------

The message model commits one request at a time and has no pipeline timing.
It leaves out tag errors, scrubs, config packets, unlock-all, resets and the
pass-through. It leaves the victim choice open among the ways that are
neither locked nor pending, which covers every order that the PLRU tree can
give. With one free way, a lock in a way (``LOCKED_SET``) cannot occur, and
the pipeline model covers it.

The pipeline model has no data values, dirty bits, evict reads or evict
buffer, which the message model covers. Fill beats arrive as a whole line at
any edge after the miss commits. Stages D, M and R, tag errors and scrubs, the
reset sweep and config packets are left out, and the limit and the overflow
enable are fixed. All operations go to one set, so the same-set flag is always
set. The pipeline model has no order check of its own, and it still passes
with the reject behind an older request to the line removed, so that rule is
checked by the message model only. With two lines, an overflow entry is never
reused for another line, so the case in which an operation drops its CAM hit
on an entry that now holds another line is not reached. The message model
covers the reuse itself.

Larger models were tried and cut down to these. An earlier version of the
message model with data on both beats took 378 s on two threads for 8.9
million states, so beat 1 now holds a constant. With three lines and two free
ways, the message model had not finished after 3.5 million states in 277 s on
one thread. With three lines, the pipeline model had not finished after 10.8
million states in 280 s on two threads. An arbiter that may also let a new
request in while replays wait passed with 1,953,561 states, but took 290 s,
which is too close to the limit. The arbiter in the model therefore gives
every waiting replay the next free cycle.

Findings
--------

The models found two faults in the rules as planned. Each is fixed in the
models and must be carried into the specification, and each sequence is a
directed test for the testbench.

A read that joins after the first fill operation is never answered. LOCK B
misses at the limit and allocates overflow entry 0 and an MSHR. READ B beat 0
is accepted behind it. Both fill beats arrive and the fill operation for
beat 0 commits. The READ then commits, finds the MSHR still busy with a free
waiter slot for beat 0 and joins it, but that beat has already been written,
so no response ever comes. The same happens to a READ of beat 0 behind a READ
miss of beat 1. The rule is that a read or write joins an MSHR
only while none of its fill operations has committed. Later, it is rejected
and replayed, and it hits once the last fill operation has committed.

A CAM write hides a line from the operation behind it. The cycle sequence,
with edges counted from reset, is as follows:

1. At edge 1, LOCK X is accepted. It misses and allocates way 0 (count 1).
2. At edge 2, LOCK Y is accepted. The set is at its limit, so at its commit
   (edge 5) it allocates overflow entry 0, which becomes pending.
3. At edge 6, both beats of Y arrive.
4. At edges 7 and 8, the fill operations for beats 0 and 1 of Y enter T.
5. At edge 9, READ Y beat 0 is accepted directly behind them.
6. At edge 11, fill beat 1 commits and makes entry 0 valid. READ Y, now in C,
   drops its CAM hit on the written entry.
7. At edge 12, READ Y misses at L although Y is present, and would allocate a
   second copy of Y.

The rule is that an operation behind a CAM write to its own line is rejected
and replayed. An operation to another line drops its hit on the written entry,
as planned.

Runs with one rule of the plan changed show that each of the following rules
is needed and that the checks catch its loss. Each run used a copy of the
model with that one rule edited, and none of them is part of ``make model``.

.. list-table:: Rules that the checks depend on
   :header-rows: 1

   * - Changed rule
     - Check that broke
     - States
   * - 2 fill credits with 2 MSHRs
     - deadlock
     - 77,273
   * - no reject behind an older request to the line
     - read returns other data than the last accepted write
     - 8,252
   * - write-back queued after its evict reads
     - fill request reads stale memory (DR-3)
     - 76,118
   * - no forwarding from two ahead
     - state at L differs from the in-order state
     - 1,974
   * - no correction of the row copy behind a tag write
     - tag copy at L differs from the tag array
     - 569,189
   * - T not left empty during a tag write
     - tag read in the cycle of a tag write
     - 8,797

The deadlock shows why the fill credits must equal the line-buffer beats.
READ B and LOCK A both miss, the controller returns beat 0 of each line and
uses up both credits, and neither line is complete. A fill operation waits for
both beats, so no credit comes back. The slice returns 8 credits for 4 MSHRs of
2 beats each, and that number must not be lowered.

Decisions
---------

The models needed these rules, which the plan does not state:

* An unlock-all waits until every older request in the window has committed,
  besides every MSHR. Every younger request waits in the window until the
  sweep has committed.
* A read or write to a line that is being moved to the overflow buffer is
  rejected, never joined to the move.
* An overflow entry that is pending is never chosen for a lock.
* The fill operation for beat 0 commits before the one for beat 1, because it
  carries the tag write. The last fill operation clears the pending bit and
  frees the MSHR.
* For a move, the last fill operation also invalidates the source way, so it
  counts as a tag-writing operation.
* The credit of a fill beat is returned when its line-buffer beat is written
  into the array, also when a write had kept that beat and the link data was
  dropped.
* The victim write-back is queued at the miss commit. The reject of a request
  to the victim line while its write-back is not yet queued is then needed
  only for the cycle in which the registered queue push is still on its way,
  which the message model does not resolve.
