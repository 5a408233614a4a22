=========================
Crieff-RBC design review
=========================

The plan of Crieff-RBC, now the Crieff-RBC specification, was reviewed twice.
Each finding is a failing case worked through the plan, and each fix is part
of the specification. Rules are numbered as in the specification, section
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
layout. They have not had an independent review of the plan, although the
requirements ask for one whenever later work changes the architecture.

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
     - test=workload (0 stall cycles on eight seeds), test=random seeds 1 and 2 (the release-to-writeback window).
   * - A read or release waits while the oldest write of its set is next to issue; the response merge serves the bank that owes the most reads first
     - A stream of reads to one set kept a waiting write behind rule 2 for hundreds of cycles, the ingress pool filled with that bank's lines and ingress stalled (R6).
     - test=workload (writes 990 to 998, not yet 1000), test=ordering.
   * - Partial tag of four parities spread over the low slot bits, the ring and the generation (interface, address table)
     - With a fold by position, lines of two rings at one slot whose offsets differed by 4 shared set, bank and partial tag, and their writes were replayed in clusters that held the write queue (R6).
     - test=workload at depths 2 and 4 (``make check-workload``: at depth 2 writes 990 to 1000, at depth 4 1000 on seven of eight seeds), test=ordering (partial-tag twins built from the new table).
   * - RTL change after freeze (b523385): a possible duplicate in a set with an invalid way is a checked allocation, not a replay (rule 4); an allocation of an invalid way does not wait for reads and releases of its set (rule 2); a writeback line takes the return lane only where no response would (rule 10)
     - The failing write-rate goal (990 to 999 lines per 1000 cycles at depth 2) and the read rate on seeds other than 1 (998 to 999). The loss trace of run workload-02 charged 43 of the 73 lost ingress cycles at depth 2 to replays after false partial-tag matches, 14 to writes that waited for reads, releases and writes of their set, and 16 to evictions waiting for the writeback buffer, and 2 of the 13 lost response cycles to writebacks on the return lane.
     - ``make check-workload`` (run workload-02: writes 994 to 1000 and reads 999 to 1000, goals met on 7 of 16 runs, not yet on all), test=evict (an overwrite that moves to the invalid way), test=errors (an overwrite in place in a full set), test=ordering, model runs ``pipeline`` and ``pipeline_bursts_of_three``. ``pipeline_duplicate_kept`` shows the fault of a checked allocation that keeps the older copy.
