Protocol models
===============

The cache keeps its lines coherent through a few ordering rules. A host read sees
every write accepted before it, a release reaches exactly the lines written before it,
an evicted line stays visible to reads until it is on the writeback port, and the
writeback credits survive a reset of the block alone. Two Murphi models check these
rules ahead of the RTL. The message model (``murphi/messages.m``) follows each request
through the spine, the bank and the writeback receiver as a sequence of atomic steps.
The pipeline model (``murphi/pipeline.m``) runs one bank cycle by cycle through the
stages Q, T, K, S, D and E with all of its tables. Rule numbers below are those of the
bank pipeline in the specification (section Bank).

Running the models
------------------

``make model`` generates each checker with Rumur on two threads, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. Rumur comes from the Debian
package ``rumur``. The target installs nothing and is not part of CI. Generated models,
checkers and logs go to ``build/murphi/``. A run that must pass fails on any error the
checker reports, including a cover that is never reached, and on the time limit. Some
runs change a constant of the model before generation and must then fail with a given
message, which shows that the check can fail and keeps each counterexample below
reproducible.

The results of one run of ``make model`` on commit 8e86d73 (Rumur 2025.02.02, two
threads, about 9 minutes including compilation) are:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
     - States
     - Time (s)
   * - ``messages``
     - as in the file
     - no error
     - 1,716,018
     - 62
   * - ``messages_write_through``
     - ``WRITE_THROUGH_RING``
     - no error
     - 305,880
     - 8
   * - ``messages_restart``
     - ``RESET_ONCE``, no consumer updates, two receiver entries
     - no error
     - 458,376
     - 14
   * - ``pipeline``
     - wait limit 1, bursts of two
     - no error
     - 434,449
     - 19
   * - ``pipeline_bursts_of_three``
     - bursts of three, no drain property
     - no error
     - 4,962,106
     - 146
   * - ``messages_buffer_freed_on_grant``
     - ``FREE_BUFFER_ON_SENT`` false
     - read missed a line that the block still holds
     - 20,928
     - 1
   * - ``messages_line_waits_for_any_update``
     - ``LINE_WAITS_FOR_OLDER_UPDATES_ONLY`` false
     - deadlock
     - 61
     - 0
   * - ``messages_restart_too_short``
     - ``RESTART_OUTLASTS_CREDIT_LOOP`` false
     - writeback credit beyond the receiver's entries
     - 4,486
     - 0
   * - ``pipeline_eviction_ignores_rule_2``
     - ``EVICTION_WAITS_FOR_SET`` false
     - one owner of the newest copy
     - 20,747
     - 0
   * - ``pipeline_entry_freed_on_issue``
     - ``ENTRY_FREES_ON_LAST_PASS`` false
     - one owner of the newest copy
     - 186
     - 0
   * - ``pipeline_buffer_freed_on_grant``
     - ``FREE_BUFFER_ON_SENT`` false
     - read missed a line that the bank still holds
     - 47,366
     - 1
   * - ``pipeline_queue_misses_fill_in_s``
     - ``QUEUE_SEES_WAY_FILLED_IN_S`` false
     - write reached T with no way to allocate
     - 5,802
     - 0
   * - ``pipeline_read_meets_overwrite``
     - ``READ_AVOIDS_OVERWRITE_CYCLE`` false
     - data SRAM port used twice in one cycle
     - 23,282
     - 1
   * - ``pipeline_replay_counts_on_hit``
     - ``WRITE_WAITS_FOR_REPLAY_IN_S`` false, bursts of three
     - no line in two ways
     - 760,762
     - 19
   * - ``pipeline_duplicate_kept``
     - ``DUPLICATE_INVALIDATED_IN_S`` false
     - no line in two ways
     - 1,765
     - 0
   * - ``pipeline_writeback_not_overdue``
     - ``WRITEBACK_OVERDUE_FIRST`` false, bursts of three
     - granted writeback line waits at most WRITEBACK_WAIT_LIMIT + 1 cycles for the lane
     - 604,519
     - 15

The first five runs check the design and found no error at the sizes given below. The
runs that fail are the faulty variants: the writeback buffer freed on grant, the
eviction without its wait under rule 2 and the write-queue entry freed on issue are
deliberate faults, and so is the checked allocation that keeps the older copy of its
line. The return lane without the overdue rule is rule 10 of release 1.0, and the
others are the bank and spine rules as the specification first stated them (see
Counterexamples). Times vary with the load on the machine, and
a failing run stops at its first error, so its state count varies with thread timing.

Message model
-------------

The message model holds one bank with one set of one way, and two line addresses of
that set, which are one slot in two generations. One way is enough for every write of
the other line to evict. The places that can hold a line are:

.. list-table::
   :header-rows: 1

   * - Place
     - Contents in the model
   * - Ingress pool
     - one line, with its write-through copy state and whether it waits for an older release
   * - Write lane and write queue
     - two entries in order, with a launched line counted in the queue, because its credit reserved the entry and the lanes keep order
   * - Array
     - one way with valid, dirty and the line
   * - Eviction in flight
     - one victim line
   * - Writeback buffer
     - one line, pending or granted, freed when the spine reports it sent
   * - Return lane
     - the granted line on its way to the spine
   * - Writeback port and device memory
     - a wire carrying lines and ``writeback_restart`` edges in order, a receiver with one entry (two in the restart run), credit pulses in flight, and the last line written per address

The host has at most one read and one consumer update outstanding. A read waits in the
spine for older pool lines of its address, and so does the release that an update turns
into. A pool line waits for older updates of its address. A write-through line is sent
on the writeback port before it is launched to the bank. Each bank step is atomic: a
write overwrites in place or allocates, an eviction is issued for the oldest write and
lands later, a read looks up the youngest queued write, the array, the eviction in
flight and the writeback buffer in that order, and a release invalidates its line.
Rule 6 holds in both directions. The block can be reset once in a run. It then loses
its contents, counts no credits while ``writeback_restart`` is high, and the receiver
grants one credit per free entry when it sees ``writeback_restart`` fall and one per
line drained afterwards.

Three runs cover the message model, because the product of reset and host traffic
passes the time limit: dirty lines with host reads and updates, a write-through ring
with host reads and updates, and one reset with host reads but no updates and two
receiver entries.

Pipeline model
--------------

The pipeline model holds one bank with one set of two ways, a one-bit tree pseudo-LRU
and three line addresses: ``line_a`` and ``line_a_next`` are one slot in two
generations, and ``line_b`` is another slot of a write-through ring whose partial tag
and generation equal those of ``line_a``. A partial-tag collision (rules 4 and 7) is
therefore possible between ``line_a`` and ``line_b``, and a release of one generation
meets a refill of the other. One rule firing is one clock cycle.

.. list-table::
   :header-rows: 1

   * - Table
     - Size in the model
   * - Write queue
     - 2 entries: arriving (beat 0), waiting (beat 1), issued, or held for a read after the last pass
   * - Read queue, release queue
     - 2 and 1 entries
   * - State flops
     - valid, dirty and partial tag per way, pseudo-LRU per set
   * - Tag and data SRAMs
     - one tag and one line per way, one data port
   * - Pipeline registers
     - one operation each in T, K, S, D and E, with Q as the pick logic
   * - Response queue, return credits
     - 2 lines, 1 credit
   * - Return lane
     - two beats per line, responses and the writeback line, with the granted line's wait count
   * - Writeback buffer
     - one line, pending, granted, sent on the lane, and freed by the spine's report

The spine side sends a write as two beats in consecutive cycles with a write credit,
one read or release a cycle with its credit, and grant, sent and return-credit pulses
at any cycle. The model keeps at most one release in flight. To bound the state space
the spine sends at most two operations (three in the second run) between two cycles in
which the bank is idle. The array's contents carry over from one burst to the next, so
a burst works on any set contents that earlier bursts built.

Q picks a write (or the eviction its write needs) first, then a read, then a release. A
release that completes in Q under rule 7 does so in the same cycle as the pick. Every
state change of S lands at the clock edge that ends S, and T and Q see the flops as
they are before that edge.

The return lane starts a response at a line boundary when one is queued and a return
credit is held. A granted writeback line takes a line boundary at which no response can
start and no read is in E. The wait count, as in the RTL, counts the cycles in which
the line is granted and has not started, from the cycle in which the grant is in the
bank's input register. When it reaches ``WRITEBACK_WAIT_LIMIT`` the line is overdue, no
response may start, and the line starts at the first cycle without a second beat on the
lane. The model's limit is 2, where the RTL's is 8, because a burst of three operations
can hold a granted line for only a few cycles, so a limit near 8 would never be reached,
and a small limit keeps the count's states few. The bound of ``WRITEBACK_WAIT_LIMIT`` + 1
cycles carries over to the RTL, because it rests only on the overdue rule and the
two-beat lines. Once the line is overdue, only the second beat of a response that has
already started can delay it, whatever the limit. In a burst of two operations a
granted line waits behind at most one response, so the ``pipeline`` run takes a limit
of 1 to reach an overdue line that goes ahead of a response ready to start.

Properties
----------

Each copy of a line carries ghost marks: whether it is the newest write accepted,
whether it was older than the newest write when a given host read arrived, and whether
it was accepted before the release in progress. Both models check the following, except
where a row names one of them.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - The newest copy of a line has at most one owner, and exactly one while the line is neither released nor lost in a reset. Owners are the pool, the write queue, a valid dirty way (or a way being allocated), an eviction in flight, the writeback buffer until it is reported sent, and device memory. A clean copy in the bank is no owner, since its write-through copy is in device memory.
   * - Data
     - A read returns a copy that was the newest or newer when the read arrived, and of its own line. It misses only when the line was never written, was lost in a reset, or device memory holds a copy no older than the read.
   * - Order
     - A release invalidates only copies written before it, and when it completes no such copy is left in the pool, the write queue or the array. Read responses leave in request order (pipeline model).
   * - Writeback wait
     - A granted writeback line waits at most ``WRITEBACK_WAIT_LIMIT`` + 1 cycles for the return lane (pipeline model).
   * - Unexpected messages
     - A sent report with no granted line, a credit beyond its queue or the receiver's entries, a line at a full receiver (message model), a response without room (pipeline model) and an eviction into a full buffer are errors.
   * - Deadlock
     - No reachable state lacks a step that changes it, and from every state a state with all work drained can be reached (not in the bursts-of-three run).

The pipeline model also checks that the data SRAMs are used at most once a cycle, that
no tag changes while a lookup that read it is in K (so a release and a refill of the
set in consecutive cycles see each other), that an allocation never lands on a valid
way, that a write in T always has a way, that no line is held in two ways and that a
valid way holds the line its tag names. Covers show that each path was reached, among
them a replay that hits and one that misses, a checked allocation that finds its line
in the other way and one after a false match, an allocation with a read or a release
of its set in K, a writeback line that waits for a read about to be queued, an
overdue writeback line that goes ahead of a response and one that waits for a
response's second beat, an
eviction followed by its write, a read
served from the write queue, from an entry held after its write's last pass and from
the writeback buffer, a release completing in Q and a release that misses in S after a
partial-tag match.

Decisions
---------

The specification did not settle these points. The models take the choices below, and the
specification must state them.

#. A read that finds its line in the write queue takes the youngest matching entry,
   whether that write is older or younger than the read. A read and a later write of
   the same line may therefore be answered with either line.
#. A write-queue entry is allocated, and matched by reads, from its first beat. A
   command that arrives in the same cycle as a first beat is younger than that write.
   The spine counts a line as launched when its last beat has left.
#. An entry that a read has matched stays allocated after its write's last pass until
   the read takes the line in D, and only then returns its write credit.
#. Writes issue in arrival order. A write whose replay misses returns to its place.
#. A write whose partial tag matches a valid way allocates a free way when the set has
   one, and its S invalidates the other way if that holds the same line. Only a write
   in a set with no free way is replayed as a lookup. A write that will allocate a free
   way is picked while reads and releases of the set are in T or K, and the tag it
   writes in T may then be seen by a lookup in K, which cannot hit it because the way
   is not valid before the write's own S.
#. Reads compare with evictions in K, S, D and E and with the writeback buffer in Q, as
   the specification's stage table says, and take the line from the buffer in E. A buffer freed
   in between has sent the line, and the read then returns a miss. No eviction is in T
   while a read is in Q, because the write follows its eviction into T.
#. Q issues an eviction only when the writeback buffer is empty and no other eviction
   is in flight.
#. An eviction whose set has a free way again by the time it reaches T evicts nothing,
   and its write takes the free way.
#. The return lane sends a granted writeback line only at a line boundary at which no
   response can start and no read is in E, until the line is overdue (rule 10). A
   response therefore waits for a writeback only while it has no return credit or the
   line is overdue. Before commit 35e5cab the models sent the writeback line first.
#. A release may overtake an older read of its line, since a read wins the command lane
   only when it has a credit. Such a read, and a read of a line whose release came
   first, may return the line or a miss.
#. A release does not cancel the writeback of a line already evicted. That line still
   reaches device memory.
#. An ingress line waits only for consumer updates accepted before it. A line and an
   update of the same line accepted in the same cycle count the update as older, so the
   refill survives.
#. Write-through copies leave in pool order. A ring's write-through bit is not changed
   while the block holds lines of that ring (the models keep it fixed per run).
#. The receiver grants no credit while it sees ``writeback_restart`` high, and
   ``writeback_restart`` stays high until every credit pulse the receiver sent before
   seeing it has arrived. The specification must give the minimum ``rst_n`` low time
   that this needs for the receiver's credit latency.
#. The partial-tag match only decides whether a write or a release needs a lookup.
   Correctness rests on the full compare in S, so a partial tag that folds the
   generation in, without a separate generation bit, is also correct.
#. Rule 9 counts the response queue at the start of the cycle plus every read in T to E.

Counterexamples
---------------

The rules as the specification first stated them gave five counterexamples. Each led to a rule fix
that the models now contain, and each needs a testbench case.

Q misses the way filled in S
  Rule 2 lets a write be picked while the previous write to its set is in S, but that
  write's allocation reaches the flops only at the end of S. Q judged from the flops
  that a way was free and issued no eviction, and in T no way was free. Fix: Q counts
  the way that a write in S is allocating as taken. Testbench case: from reset, write
  five lines of one set of one bank, with distinct partial tags, back to back. The fifth is picked while the fourth
  is in S and must get an eviction. All five reads then return their lines (the victim
  from the writeback path, or a miss once it is sent), and one line is written back.

A read meets a replayed overwrite
  A read picked in the cycle after a write that T turns into a lookup reaches S in the
  cycle in which the duplicate overwrites in D, so both use the data SRAMs. Rule 8 held
  back only writes and evictions. Fix: Q picks no read in a cycle in which the write in
  T goes as a lookup. Testbench case: make lines X and Y of one bank resident, then
  send a second write of X together with a read of Y, sweeping the read's arrival from
  two cycles before to three cycles after the write's first beat. Y must return its
  data and a later read of X the new data.

A replay that misses does not count under rule 8
  Read literally, rule 8 holds writes back only for a replay that hits. Two writes of
  line B, whose partial tag and generation equal those of a resident line A, were then
  both replayed, both missed, and both allocated, so B was held in two ways. Fix: a
  write replayed as a lookup holds back every write while it is in S, hit or miss.
  Testbench case: choose two line addresses of one set whose partial tags and
  generation match, write A, then write B twice back to back with different data. A
  read of B must return the second data. After a release of B, a read of B must miss.

An ingress line waits for any matching update
  Read literally, the spine rule lets a line wait for an update of its slot and
  generation even when the update came after it, while that update waits for the older
  line to launch. The spine deadlocked. Fix: a line waits only for updates accepted
  before it (decision 11). Testbench case: while a line of slot s, generation g waits
  in the ingress pool behind writes that fill its bank's write queue, send a consumer
  update that releases slot s, generation g. The update must be accepted, the line
  written and then invalidated, and a later read of it must miss.

``writeback_restart`` shorter than the credit loop
  A credit pulse that the receiver sent before the block's reset arrived after
  ``writeback_restart`` fell and was counted. The receiver then granted a credit per
  free entry, and the block held one credit more than the receiver had entries. Fix:
  decision 13. Testbench case: a receiver model with a credit latency of several cycles
  and an overflow check, a block reset while credit pulses are in flight, once at the
  specification's minimum reset length (no overflow) and once shorter (the overflow the
  minimum prevents). The testbench's run test=credit_latency holds this case at latencies
  1 to 4. The overflow needs a reset shorter than L cycles, because at these latencies
  the minimum is 8 cycles (specification, section "Writeback credits").

The deliberate faults fail as expected and show three more cases for the testbench.

Eviction without its wait under rule 2
  With ``line_a`` and ``line_b`` resident, a duplicate write of ``line_a`` was in K
  when the eviction for a write of ``line_a_next`` entered T. The eviction took
  ``line_a``'s way as its victim and read the old data, the duplicate then overwrote
  that way in D, and the eviction cleared it in S, so the new data was lost and the old
  data went to the writeback buffer. Testbench case: fill a set so that line X is the
  pseudo-LRU victim, then write X again and, right behind it, a new line of the same
  set. A read of X must return the new data.

Write-queue entry freed on issue, writeback buffer freed on grant
  These reproduce findings R1 and R2 of the design review (a line that no read can
  find, and a miss while the evicted line is not yet on the writeback port), whose
  testbench cases the review lists.

Return lane without the overdue rule
  This is rule 10 of release 1.0 and reproduces finding T3 of the design review, whose
  testbench case the review lists. A write of ``line_a_next`` evicted the dirty
  ``line_a``, and two reads of ``line_a`` issued three cycles apart took it from the
  writeback buffer. The first read was in E when the grant arrived, its response then
  held the lane for two cycles, and the second read was in E at the next line
  boundary, so the granted line waited four cycles at a limit of 2.

What the models leave out
-------------------------

Both models leave out more than one bank or set, four ways with three pseudo-LRU bits,
error correction and injection, the sticky lost-line flag, configuration packets,
registers and counters, and latency. Link registers are not modelled, and credits
return at once, which only shortens the loops that the RTL has. The message model also
leaves out several outstanding reads and updates (response order is checked in the
pipeline model), the response path and its credits, and the release engine's fan-out
to four banks. Its restart run leaves out consumer updates and its other runs leave out
the reset, because together they pass the time limit. The pipeline model leaves out
reset, the spine's ordering rules (its spine may send any sequence, and the properties
are stated against arrival at the bank), more than one release in flight, read and
response queues of four, and bursts longer than three operations between idle cycles.
Deadlock freedom in the sense of the drain property is checked for bursts of two only,
because with it the bursts-of-three run takes 326 s.

Neither model holds a read or a release behind an older write of its set that is next
to issue (rule 6), and so neither has that hold's exceptions (a read passes a write
that waits for the writeback buffer or takes an invalid way, and a release passes a
write that evicts), which rule 6 judges from the head's copy of the cycle before. The
pipeline model's Q picks the write whenever rule 2 lets it issue, and only the burst
bound keeps a stream of reads from holding the write back. The response merge
of the spine and its aging bound (finding T13) are in neither model. ``make
check-review`` asserts that bound instead.
