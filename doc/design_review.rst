=========================
Crieff-RBC design review
=========================

The plan of Crieff-RBC, now the Crieff-RBC specification, was reviewed twice.
Each finding is a failing case worked through the plan, and each fix is part
of the specification. A third review read the specification, the interface and
the changes made after the first two. Rules are numbered as in the specification, section
"Pipeline".

Covering tests are runs of the top-level testbench, named by their plusargs
(``+test=workload``, ``+test=ordering`` and so on), runs of the pipeline and
message models by ``make model``, named as in Protocol models, section
Running the models, and the records of synthesis and of RTL freeze. The
twelve testbench runs exist and pass on the current RTL, and so do the model
runs that check the design. Two of the workload run's four figures do not yet meet their
goals on every seed (specification, section Verification). The RTL was frozen
at commit bd4ccae (specification, section "RTL freeze"), and the bank changed
after freeze at b523385 for the reason in the last row of "Changes after the
reviews".

First review
============

A review of the plan before any design work, by reviewers who had no part
in it and read only the requirements and the plan. It looked for three kinds
of fault: in ordinary operation, at limits, errors and mode changes, and in
the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write whose partial tag matched another line was replayed as a lookup after its queue entry had been freed. A read of that line in the next cycle found neither entry nor tag and missed, and a new line could take the entry.
     - serious
     - An entry frees only on the write's last pass, replays issue from the entry and reads match it until then (rules 4 and 5).
     - test=ordering (partial-tag twins, reads right behind the replayed write) passes. Model run ``pipeline`` passes and ``pipeline_entry_freed_on_issue`` shows the fault.
   * - R2
     - With the writeback credits used up, an evicted dirty line waited in the writeback buffer while a read of it missed, and the host then read device memory that did not hold the line yet. A write-through copy waiting for a credit had the same fault.
     - serious
     - A line stays in the writeback buffer until the spine reports it sent, reads that miss return it from evictions in flight or the buffer (rules 9 and 10), and a write-through copy is sent before its line goes to the bank.
     - test=evict (an eviction waits for a writeback credit while reads of its line hit) passes. Model runs ``messages`` and ``pipeline`` pass, and ``messages_buffer_freed_on_grant`` and ``pipeline_buffer_freed_on_grant`` show the fault.
   * - R3
     - A line waiting in the ingress pool for a write credit was overtaken by a later read of it on the command lane, which missed in the bank.
     - serious
     - Reads and invalidates go to a bank only after every older ingress line of the same address has launched, and the bank keeps that order (rule 6, spine read issue).
     - test=ordering (a read of a line that waits for a write credit of a busy bank) passes. Model run ``messages`` passes.
   * - R4
     - The set fold left out the ring, so one-line packets of rings that differ only in ring[4:2] at one slot shared a set, and 32 rings at slot 0 thrashed four ways.
     - serious
     - The set also folds in {generation, ring}.
     - test=evict (32 rings at slot 0 with one-line packets, 512 lines and no eviction) passes.
   * - R5
     - With every write evicting, a bank needed 1.04 pipeline slots a cycle, and each write waited two more cycles behind its eviction.
     - serious
     - The eviction issues as soon as its write arrives and the write follows it into T, unmatched releases complete in Q, writes store their data in T, and the sustained rate is specified without evictions with a second run for the evicting case (rules 2, 3, 7 and 8, section "Budgets").
     - test=workload and test=evict_regime run and pass their checks. Figures not yet met (990 lines written per 1000 cycles against 1000). The evicting regime reaches 0.167 line a cycle.
   * - R6
     - Two write credits over a loop of about 7 cycles gave 0.29 line a cycle per bank, and any wait in Q took it below 0.25.
     - serious
     - Writes go first in Q and return their credit when the allocation issues, so the loop is 5 cycles (0.4), and the ingress pool holds 8 lines at depth 2.
     - test=workload at depth 2 runs and passes its checks. Figures not yet met (990 written and 997 read per 1000 cycles). No result at depth 4 is recorded.
   * - R7
     - Five reads in a row to one bank used its four response credits, and the fifth held the north input register for about 9 cycles.
     - serious
     - A bank issues a read only when its response queue has room for it and every read in flight, so the spine needs only read-queue credits. Reads and releases have separate queues and reads win the command lane.
     - test=backpressure passes.
   * - R8
     - A reset of the block alone with 16 writebacks outstanding restored 16 credits, and the returning credits then overfilled the receiver.
     - serious
     - Credits start at 0 after reset and the receiver grants its entries after its own reset. S2 below replaces this rule.
     - test=reset passes.
   * - R9
     - The area estimate used 0.12 um\ :sup:`2` per cell, and the spine's flops alone filled 53% of a 32 um spine.
     - serious at the top, minor in a partition
     - Sizes are estimated by cell type, and the outline is fixed at RTL freeze from the scan-inserted netlist. The synthesized count gives a spine of 126.684 um (specification, section "Sizes and margins").
     - First synthesis counted 16,297 spine flops and 44,896 cells, so the spine was 126.684 um and the specification's sizes are corrected. At RTL freeze (bd4ccae) the outlines were fixed from the scan-inserted netlists: partition 160.92 um wide (53.8%), spine 133.488 um (54.0%), die 817.128 x 132.84 um.
   * - R10
     - Release-queue entries held until completion, about 10 cycles, gave 0.4 updates a cycle from 4 entries, so updates stalled with one-line slots.
     - serious
     - An entry frees when its last invalidate has launched, and the bank keeps write and release order for the same line (spine release engine, rule 6).
     - test=workload runs and passes its checks. Figure not yet met (34 update stall cycles against 0). Model run ``messages`` passes.
   * - R11
     - The plan said that the kit had no SRAM model, although its LEF and Liberty exist.
     - minor (wording)
     - The kit's Verilog for the 64x28 is an empty stub and its 256-deep models merge writes into old data, so the project writes its own models. The wording says so.
     - The project's models are used by every testbench run. The macros check of sign-off has no recorded result yet.

Not upheld: a second trigger for R1, two writes to a set with one free way
both choosing it, is already stopped by rule 2.

Not reached by this review and left to later review: double tag errors beyond
the rule in Operations, scan entry and exit with clock gates, configuration
writes during traffic, the SLVT share, per-level IR grids, shift-mode budgets
and track counts in the partition bands. The second review reached the
double tag errors.

Second review
=============

A review of the plan after the first fixes. Its cases were found by reading
the plan, and nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An eviction did not wait for an older read of its victim. With the read in K and the eviction in T, the refill entered T a cycle later and overwrote the way before the read's data access, so the host got the refill's data under the read's tag.
     - serious
     - An eviction obeys the wait of rule 2, so it chooses its victim only after every older operation on the set has passed S.
     - test=ordering (an eviction racing an older read of its victim) and test=evict pass. Model run ``pipeline`` passes and ``pipeline_eviction_ignores_rule_2`` shows the fault.
   * - S2
     - When this block was reset alone, or left reset after the receiver, its credit count restarted at 0 while the receiver, which had not been reset or had already granted, never granted again, so the writeback port hung.
     - serious
     - The ``writeback_restart`` output and the receiver's regrant rule (interface, section "Writeback credits").
     - test=reset (this block reset alone, and with the receiver leaving reset before and after it) passes with a receiver of credit latency 0, and test=credit_latency repeats these cases at latencies 1 to 4 and passes. Model run ``messages_restart`` passes.
   * - S3
     - An uncorrectable tag error on a dirty line made it a plain miss, so the host read stale device memory.
     - serious
     - A sticky lost-line flag per set makes reads that miss in the set return status 2 until ERROR_CLEAR (rule 11).
     - test=errors passes.
   * - S4
     - The reset synchronizer's flops had an asynchronous reset, so the assertion of ``rst_n`` reached thousands of spine flops at any point of the cycle.
     - serious
     - Two plain flops synchronize both edges of ``rst_n``, and every reset is synchronous.
     - test=reset passes, and so does the sign-off command's crossings check at the top (run crieff_rbc-07).

Changes after the reviews
=========================

The changes below were made to the architecture during implementation. Each
answers a failing case found by the protocol models, the testbench or the
layout. The requirements ask for an independent review whenever later work
changes the architecture, and the third review below is the first that this
table has had.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Change
     - Failing case
     - Covered by
   * - A write or eviction decides its way at issue from a registered copy of its set's state and waits while an older operation on the set is in Q, T, K or S (rule 2)
     - A write picked while the previous write to its set was in S judged a way free that S was filling, issued no eviction and had no way in T (Protocol models, counterexample "Q misses the way filled in S").
     - test=ordering (lines of one set written back to back until they evict), model run ``pipeline``. ``pipeline_queue_misses_fill_in_s`` shows the fault.
   * - Allocations and evictions use the data SRAMs at the end of Q, read hits and replays at the end of S (rule 8)
     - A read picked after a write that turned into a lookup used the data SRAMs in the cycle of the duplicate's overwrite (counterexample "A read meets a replayed overwrite").
     - test=ordering (reads right behind a replayed write), model run ``pipeline``. ``pipeline_read_meets_overwrite`` shows the fault.
   * - No write is issued while a replay is in flight, hit or miss (rule 4)
     - Two writes of a line whose partial tag matched a resident line both replayed, both missed and both allocated (counterexample "A replay that misses does not count under rule 8").
     - test=ordering (back-to-back overwrites of partial-tag twins), model run ``pipeline_bursts_of_three``. ``pipeline_replay_counts_on_hit`` shows the fault.
   * - An ingress line waits only for updates accepted before it or at the same edge
     - A line waited for a younger update that waited for the line, and the spine deadlocked (counterexample "An ingress line waits for any matching update").
     - test=ordering (a line and its update at every spacing, both orders), model run ``messages``. ``messages_line_waits_for_any_update`` shows the fault.
   * - Minimum ``rst_n`` low time of L + 1 cycles for a receiver credit latency L (interface, section "Writeback credits")
     - A credit sent before the reset arrived after ``writeback_restart`` fell and was counted on top of the regrant (counterexample "``writeback_restart`` shorter than the credit loop").
     - Model run ``messages_restart``. ``messages_restart_too_short`` shows the fault. test=credit_latency passes at receiver credit latencies 1 to 4 with ``rst_n`` low for the minimum of 8 cycles while credit pulses are on their way. Its expected-failure case, ``rst_n`` sampled low at L - 1 edges for L = 2 to 4, shows the fault: the last pulse is counted at edge B + 3 on top of the regrant, and the receiver is then overfilled (test=credit_short_reset runs it alone and fails). A reset of 7 cycles, one below the minimum, does not fail at these latencies, because the floor of 8 cycles lies above L + 1 (specification, section "Writeback credits").
   * - Write credit returned when the allocation issues, loop of 5 cycles
     - With the credit after the SRAM write the loop was 6 cycles, too slow for bursts to one bank (R6).
     - test=workload, figures not yet met.
   * - 512-bit copy register, loaded in S, for reads served from the write queue or the writeback buffer
     - With the credit returned at issue, a write-queue entry can be refilled a few cycles after it frees, and a read that matched it in Q took the new line in D.
     - test=ordering, test=random seeds 1 and 2.
   * - Reset synchronizer of two plain flops for both edges of ``rst_n``
     - The assertion of ``rst_n`` reached thousands of spine flops at any point of the cycle (S4).
     - test=reset, and the sign-off command's crossings check at the top (6 of 6 items, run crieff_rbc-07).
   * - ``writeback_restart`` output and the receiver's regrant rule
     - The block reset alone restarted its credits at 0 while the receiver never granted again (S2).
     - test=reset, model run ``messages_restart``.
   * - Update queue of 8 entries, entries that free go first, at most three updates of more than 32 lines
     - With 4 oldest-first entries, one-line updates waited behind a 24-line update on every bank and the workload stalled updates for 34 to 64 cycles a window (R10).
     - test=workload (0 stall cycles on eight seeds; 0 to 7 a window over seeds 1 to 50,000 at depth 2 and 0 to 6 over seeds 1 to 20,000 at depth 4, over 0 on 203 and 88 seeds, run workload-06, the worst of these samples and not bounds), test=random seeds 1 and 2 (the release-to-writeback window).
   * - A read or release waits while the oldest write of its set is next to issue; the response merge serves the bank that owes the most reads first
     - A stream of reads to one set kept a waiting write behind rule 2 for hundreds of cycles, the ingress pool filled with that bank's lines and ingress stalled (R6).
     - test=workload (writes 990 to 998, not yet 1000), test=ordering.
   * - Partial tag of four parities spread over the low slot bits, the ring and the generation (interface, address table)
     - With a fold by position, lines of two rings at one slot whose offsets differed by 4 shared set, bank and partial tag, and their writes were replayed in clusters that held the write queue (R6).
     - test=workload at depths 2 and 4 (``make check-workload``: at depth 2 writes 990 to 1000, at depth 4 1000 on seven of eight seeds), test=ordering (partial-tag twins built from the new table).
   * - RTL change after freeze (b523385): a possible duplicate in a set with an invalid way is a checked allocation, not a replay (rule 4); an allocation of an invalid way does not wait for reads and releases of its set (rule 2); a writeback line takes the return lane only where no response would (rule 10)
     - The failing write-rate goal (990 to 999 lines per 1000 cycles at depth 2) and the read rate on seeds other than 1 (998 to 999). The loss trace of run workload-02 charged 43 of the 73 lost ingress cycles at depth 2 to replays after false partial-tag matches, 14 to writes that waited for reads, releases and writes of their set, and 16 to evictions waiting for the writeback buffer, and 2 of the 13 lost response cycles to writebacks on the return lane.
     - ``make check-workload`` (run workload-02: writes 994 to 1000 and reads 999 to 1000, goals met on 7 of 16 runs, not yet on all), test=evict (an overwrite that moves to the invalid way), test=errors (an overwrite in place in a full set), test=ordering, model runs ``pipeline`` and ``pipeline_bursts_of_three``. ``pipeline_duplicate_kept`` shows the fault of a checked allocation that keeps the older copy.

Third review
============

An independent review of the specification, the interface and the table
"Changes after the reviews" above, by a reviewer who read only these documents
and the requirements and ran nothing. It is the first review that the table
has had. Findings are numbered T1 to T20. Every finding that could fail at the
ports was made a directed case of ``+test=review`` (or of
``+test=review_merge``) and, where the bank's internals decide it, an
assertion of ``make check-review``. Figures below come from ``make
check-review`` and ``make check-review-bad`` at commit fd58bd5, on the RTL of
b523385, which this review did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - Id
     - Finding and case
     - Outcome
     - Reason or change
     - Test
   * - T1
     - A write W of line X right behind an older update U that releases X, with reads issued ahead of the release, in a set with an invalid way and in a full set. Either W passes the release and loses the line, or W and the release wait for each other.
     - passes
     - W's write-queue entry records the release as older, because the spine launches W only after the edge at which U's last invalidate launched, and W is held until the release issues. The release never waits for W, since a release waits only for writes older than it. Rules 2 and 6 now say so and define the write next to issue.
     - test=review, 84 trials (reads 0 to 10, spacing 0 to 2, own set or other sets). W was held behind the older release for 12 cycles in each bank and then issued as 29 checked allocations, and every read of X returned W. A read passing the release while W waited was not reached. test=ordering now runs 18 of these trials, so that the sign-off bench reaches the wait (its mutants 92 and 106, which remove it, had survived).
   * - T2
     - A write-through line granted by the writeback arbiter before it holds a write credit waits for a credit that waits for a dirty line that waits for the arbiter.
     - passes
     - A write lane asks for a grant only with a write credit in hand and no update to wait for, and it launches the line's beat 0 in the cycle of the grant (specification, Writeback arbiter).
     - test=review, write-through lines mixed with dirty evictions to bank 0 with its write queue full and the receiver slow. The case's precondition held for 33 cycles without a hang. Assertion: a granted write-through line launches at once.
   * - T3
     - A granted writeback line takes the return lane only where no response would, so a read stream could hold it, and every other bank's writebacks, without bound.
     - passes, bound not proven (open)
     - With two return credits the lane has a free line boundary in every return loop, but one can coincide with a read in S. Rule 10 and the interface now say that no bound is proven and give the measured worst wait.
     - test=review, bank 1 with a saturating read stream and evicting writes at every pace from 1 to 12 cycles and at random paces with the host taking 90% of responses: 676 grants, worst wait 7 cycles (seeds 1 to 4). Assertion: at most 40 cycles.
   * - T4
     - A read of the victim issued 1 to 8 cycles after its eviction's allocation finds neither the SRAMs nor the writeback buffer and misses before the line is sent.
     - passes
     - The buffer can be read from the cycle after the eviction's S, and a read issued after the eviction reaches S two cycles after the eviction's S at the earliest (rule 9).
     - test=review, 12 reads of the victim from before the eviction to well after it, with the receiver stopped so that the line stays in the buffer, in every bank, three rounds. All 36 reads per bank returned status 0 with the victim's data, 26 of them from the buffer and the others from the SRAMs before the eviction.
   * - T5
     - A read of a line with an uncorrectable data word, served from the writeback buffer, returns status 0 with wrong data.
     - passes
     - The buffer keeps the line's error flag and the read returns status 2 with the data as read. Event 6 counts the eviction only. Rule 9 and the interface's events say so.
     - test=review, a double data error in each bank's victim, 12 reads each: all status 2 with the flipped data, event 6 counted 4.
   * - T6
     - The interface says an overwrite is always in place and writes no tag, while rule 4 moves it to an invalid way and writes its tag.
     - document fixed
     - Interface, Ingress and Error injection: the overwrite takes the lowest invalid way when there is one, writes the tag there and touches the pseudo-LRU bits for it, and only an overwrite in a full set writes no tag.
     - test=review, a double tag injection carried by an overwrite: with an invalid way the line is lost and its set flagged, in a full set nothing is inverted. test=evict and test=errors already cover the pseudo-LRU touch and the full set.
   * - T7
     - The update queue's ready was given as 4 entries in the interface and 8 in the specification, with at most three updates of more than 32 lines.
     - document fixed
     - Interface, ready table: 8 entries and at most 3 of more than 32 lines, judged at the end of the previous cycle, so a fourth long update is taken from the second cycle after one of the three frees.
     - test=review, eight updates of 32 lines taken on consecutive cycles, and of 33 lines three on consecutive cycles and each later one 10 cycles apart.
   * - T8
     - A checked allocation that finds an uncorrectable tag on a valid dirty way sets the lost-line flag by the specification but not by the interface.
     - document fixed
     - Interface, Lost-line flags and events 5 and 7, and the specification's Errors section, include the checked allocation.
     - test=review, a checked allocation of a partial-tag twin finds the lost line, frees its way and sets the flag, so that four more lines evict the twin rather than the lost line.
   * - T9
     - A replay that misses in a full set either replays for ever or must evict first.
     - passes
     - The reissue skips the partial-tag check, so it is an allocation when a way has been freed and otherwise an eviction followed by its allocation (rule 4).
     - test=review, four partial-tag twins in a full set and a fifth, with reads behind it. 65 replay misses over the four banks, each followed by an eviction. Assertion: a write whose replay missed is not replayed again.
   * - T10
     - A replay that hits and another set's allocation issue at one edge, and two write credits merge into one pulse.
     - passes
     - Only the write-queue head issues, and no write issues while a replay is in flight (rules 4 and 5).
     - test=review, an overwrite in place followed at once by a write to another set. Assertions: at most one credit a cycle, and every freed entry has sent its credit, in all 13 runs of make check-review.
   * - T11
     - A read of a lost line transferred before ERROR_CLEAR and reaching S after it returns status 1, which the interface did not allow.
     - document fixed
     - A read sees the flag in its own S (rule 11), and the interface's read checker rule allows status 1 for a lost line whose flag was cleared before that. In an idle block this holds for reads transferred up to three cycles before the packet.
     - test=review, reads of a lost line from 6 cycles before the clear to 8 cycles after it: status 2 for reads 4 or more cycles before, status 1 for the rest.
   * - T12
     - An older read of a victim still waiting in the read queue when the victim is sent returns status 1, against the ordering row that says it returns the victim.
     - document fixed
     - Interface, ordering row: the read returns the victim when it entered the pipeline before the eviction, and otherwise behaves as a younger read.
     - none new; the read checker of every run allows it
   * - T13
     - The response merge is not free of starvation: a bank owing one read waits while the others owe more.
     - reproduced, open
     - Not fixed, since aging changes the merge order that the read rate depends on. The specification's Read-return merge states the case.
     - test=review_merge fails as expected: with the host taking 70% of responses, a read of bank 0 waited 246 to 332 cycles, until the stream to banks 1 to 3 ended.
   * - T14
     - The rate goals are not met on every seed at depths 2 to 4, and the reviewer suggests 3 or 4 return credits (about 560 flops per added line per bank).
     - open
     - No change to the return credits. The figures are those of run workload-02.
     - make check-workload
   * - T15
     - The workload is said to have no evictions, yet bursts of evictions are named as a cause of lost cycles.
     - document fixed
     - Specification, Verification: 1 to 7 dirty evictions in the 4000-cycle window of each of seeds 1 to 8 at depth 2, 34 in all, and no clean evictions.
     - test=workload seeds 1 to 8 at 6abd5da
   * - T16
     - The pipeline model chooses the way in T, while the RTL chooses it at issue from a copy and lets invalid-way writes pass reads and releases in flight.
     - open
     - The difference was already listed in the specification's Protocol models section. The model was not extended.
     - none
   * - T17
     - The pseudo-LRU values are not given, and it is not said whether a read served from the write queue that also hits in the SRAMs touches them.
     - document fixed
     - Specification, Line states and replacement: a truth table of victim and touch, and the list of what touches the bits. Such a read does not touch them.
     - test=evict (check_replacement)
   * - T18
     - Editorial: the frozen and changed RTL, the spine's flop total, the cell counts, "all twelve pass", the pool named as a read source, "a read in S" against "about to reach the response queue", and rule 2's "a read changes only the pseudo-LRU bits".
     - document fixed
     - Specification: RTL freeze names both commits, the size tables give the counts at freeze (spine 16,733 flops and 49,234 cells, partition 7,897 and 23,380) and the spine table's estimate (16,656), the run list names which runs are in the sign-off list, Host read names the bank's sources only, rule 2 includes the read that finds a tag error. Interface: a read in the compare stage.
     - none
   * - T19
     - A writeback grant that arrives while no line waits spends a port credit, and the arbiter then waits for a beat 0 that never comes.
     - passes
     - The spine grants a bank only while it reports a line waiting, and the report falls in the second cycle after the grant, before the spine can grant again. The interface now says that such a grant cannot arrive.
     - Assertion: a grant reaches a bank only while its buffer holds a line waiting for one, in all 13 runs of make check-review.
   * - T20
     - Deviations already stated: outline 6.15 to 1, cells, and utilization of the frozen RTL only.
     - not handled here
     - Being handled with the layouts of the current RTL.
     - none

The reviewer also worked these cases and found them correct: a checked
allocation against an older release already in Q to S, and against a younger
read or release; an older read hitting the old copy while a checked allocation
moves the line; invalid-way writes against older reads and releases; data SRAM
port clashes under rule 8; no two copies of a line in a set; write-queue entry
reuse against the copy register; a release in the command input register; a
line and an update at the same edge; rule 9; read order and data; reset and
``writeback_restart``; back-pressure and starvation of releases; the lost-line
flag of a checked allocation; the release of a victim; and the arithmetic. For
entry reuse the reviewer advised an assertion on the margin of 0 to 1 cycle.
``make check-review`` now asserts that a read answered from the write queue
copies an entry that still holds its line, and it holds in all 13 runs.

Each assertion and each new port check was seen to fail once. ``make
check-review-bad`` runs ``+test=review`` (``+test=ordering`` for the last row)
on twelve copies of the RTL with one fault each, and each fault was reported by
the check meant for it (12 of 12).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault in the copy
     - Check that reported it
     - Finding
   * - refill issued while a replay is in S
     - at most one write credit a cycle
     - T10
   * - write credit of the refill dropped
     - every freed entry has sent its credit
     - T10
   * - bank granted without a line waiting
     - grant only with a line waiting
     - T19
   * - partial-tag check kept after a replay miss
     - no second replay
     - T9
   * - granted writeback only with both return credits home
     - grant-to-lane wait of at most 40 cycles
     - T3
   * - write-through lane asks without a write credit
     - a granted write-through line launches at once
     - T2
   * - writeback buffer not readable before its grant
     - read of the victim, status 0 expected
     - T4
   * - buffer's error flag dropped
     - read of the victim, status 2 expected
     - T5
   * - checked allocation reads no tags
     - the twin, not the lost line, is evicted
     - T8
   * - four updates of more than 32 lines held
     - the fourth long update waits
     - T7
   * - a write does not wait for an older release of its line
     - read of the write's line, status 0 expected (test=ordering reports it too)
     - T1
   * - a read copies the other write-queue entry
     - the copied entry holds the read's line
     - entry reuse

The review of the table "Changes after the reviews" drew findings on these
rows. The row for the checked allocation, the relaxed write wait and the
return-lane order (b523385) led to T1, T3, T6, T8, T9 and T16. The row for
the wait of reads and releases behind the oldest write and for the response
merge led to T1 and T13. The row for the update queue led to T7 and the row
for the write credit at issue to T10. The reviewer found no fault in the other
rows. Open after this review are T3 (no proven bound), T13 (starvation, a
listed miss), T14 (rate), T16 (model) and T20.

The sign-off command's lock, design, bench, coverage and mutant checks were run
on both levels with this testbench, the partition at commit 1dd5826 and the
top at fd58bd5, which differ only in documents and the review's wrapper. Lock
had nothing to compare, and every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 22 20

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - ``rbc_bank``
     - 14 of 14
     - 99.651%, 99.145%
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - ``crieff_rbc``
     - 15 of 15
     - 99.831%, 99.558%
     - 26 of 30 (86.7%)
     - 15 of 20 (75%)

The partition's line ``rbc_bank_release_queue.sv:94``, a write's wait for an
older release of its line, was never reached by the sign-off bench before
test=ordering took the case of T1, and its control mutant 106 is now caught.
Its twin, mutant 92, which inverts the address compare, still survives,
although the same fault written into the RTL fails test=ordering at cycle
2874. Why it survives has not been looked into.

Fourth review
=============

Release 1.1 changes the read-return and writeback path for findings T3 and
T13 and for the read goal (Specification, section "RTL freeze"). An
independent review of the changed specification and interface, by a reviewer
who read only those documents and the requirements and ran nothing, worked
sustained traffic, read bursts to one bank, resets of the block and of both
sides in mid-stream, receiver credit latencies of 1 to 4, the host taking 0 to
100% of responses, a receiver stopped and restarted, and write-queue depths 2
and 4. Findings are numbered U1 to U6. The reviewer found nothing serious.
Figures below come from ``make check-review`` and ``make check-review-bad`` on
the RTL of baa37d3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 28 20

   * - Id
     - Finding and case
     - Outcome
     - Reason or change
     - Test
   * - U1
     - The merge's bound of 16 cycles and four transfers does not hold for a response behind the head of its bank's return buffer. With the host stopped for 40 cycles and every buffer full, the last of eight responses leaves after seven others.
     - document fixed
     - The age counts at the head of a bank's return buffer, so the bound of 16 cycles and four loads is a head's. A response behind the head starts its own bound when it reaches the head, and the interface states the bound that way (section Host read).
     - Assertion: an overdue head is loaded within four loads (check-review, every run, the host taking 0 to 100% in test=backpressure and test=random). test=review_merge: 28 to 31 cycles from request to response, longest wait at the merge 19 cycles. Bad input without the aging: reported at cycle 227.
   * - U2
     - A read that passes a write of its set taking an invalid way, judged from the copy of the cycle before, can meet that write when it turns into an eviction. Rule 2 said only that evictions wait for "older" reads.
     - document fixed
     - The RTL holds an eviction or replay while any read or release of its set is in Q to S, whatever its age, so the data stays correct and the write slips by at most one allocation's flight. Rule 2 now says so, and rule 6 states the slip.
     - Assertion: no eviction or replay issues with a read or release of its set in flight (every check-review run). Bad input without that wait: reported at cycle 7529. The read checker of every run checks the data.
   * - U3
     - ``spine_return_credit`` is no longer registered at the pin, which the interface contradicted, and its timing had not been shown.
     - document fixed, timing measured
     - The interface and the partition's budgets name the exception. The credit now gates only the start of a waiting response, and the beat is chosen without it, so its path ends at a few control flops (Partition implementation, section "Port budgets").
     - Partition and flat timing of the release runs.
   * - U4
     - "The credit is spent in the cycle it reaches the pin" is false when the lane is busy, and a literal reading drops the pulse.
     - document fixed
     - The credit is counted at the edge at which it reaches the pin and can be spent in that cycle, as the RTL's counter does.
     - Assertion: no read line lands in a full slot of the spine's return buffer. Bad input with a third credit at reset: reported at cycle 27909. A lost credit hangs the bank's reads, which every run's end checks catch.
   * - U5
     - The writeback bounds of 8, 9 and 13 cycles had no common reference points.
     - document fixed
     - Rule 10 defines the wait (cycles with the buffer granted and beat 0 not selected) and the spine's 4 to 13 cycles from its grant register to beat 0.
     - Assertion at 9 waiting cycles, reached in test=review (bank 1, 661 grants). Bad input that withholds the line without the overdue rule: reported.
   * - U6
     - The return loop's budget row and the verification figures were those of release 1.0.
     - document fixed
     - Budgets and verification tables updated for the 4-cycle loop and the release runs.
     - none

Release 1.1 closes T3 and T13 of the third review: rule 10 bounds a granted
writeback line's wait at 9 cycles, which the pipeline model proves for its own
limit (Protocol models) and ``make check-review`` asserts, and the merge's
aging bounds a head response's wait, which ``make check-review`` asserts
(test=review_merge passes). T14 (rate) stays open with the figures of run
workload-04.

Defects after release 1.1
=========================

Two defects were found in the RTL of release 1.1 by directed cases worked
against the interface and the specification. Release 1.2 mends both, in the
released outlines (Specification, section "RTL freeze").

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Defect and case
     - Change
     - Test
   * - D1
     - A host that reads other sets of a bank at every second edge keeps a read in T or K in every cycle, so an eviction of that bank never gets the data SRAM port, and ingress stops once the pool is full. With 400 reads queued the victim left 733 cycles after the evicting line.
     - A write that waits only for reads on the port holds further reads back (rules 6 and 8).
     - sequence=evict_under_reads: the victim leaves 29 cycles after the line at depths 2 and 4. Bad input without the hold: reported at both depths (check-sequences-bad).
   * - D2
     - The writeback arbiter masked write-through requests while any beat was expected and granted the next bank in the beat-1 cycle of the current line, so a write-through lane waited until no bank had a line pending (333 to 361 cycles behind 60 evictions).
     - The round robin picks among all requests and waits for a pick that cannot be granted yet (Spine, Writeback arbiter).
     - sequence=through_turn: the copy leaves 6 to 19 cycles after its transfer. Bad input with the old masking: reported at both depths.
