=========================
Crieff-RBC design review
=========================

The plan of Crieff-RBC, now the Crieff-RBC specification, was reviewed twice.
Each finding is a failing case worked through the plan, and each fix is part
of the specification. Rules are numbered as in the specification, section
"Pipeline".

Covering tests are runs of the top-level testbench, named by their plusargs
(``+test=workload``, ``+test=ordering`` and so on), the pipeline model and
the message model run by ``make model``, and the records of synthesis and of
RTL freeze. None of them exists or has been run yet, so every entry below is
planned and none is covered.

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
     - test=ordering (forced partial-tag collision, read in the next cycle) and the pipeline model, planned
   * - R2
     - With the writeback credits used up, an evicted dirty line waited in the writeback buffer while a read of it missed, and the host then read device memory that did not hold the line yet. A write-through copy waiting for a credit had the same fault.
     - serious
     - A line stays in the writeback buffer until the spine reports it sent, reads that miss return it from evictions in flight or the buffer (rules 9 and 10), and a write-through copy is sent before its line goes to the bank.
     - test=evict (credits withheld, line evicted and read), planned
   * - R3
     - A line waiting in the ingress pool for a write credit was overtaken by a later read of it on the command lane, which missed in the bank.
     - serious
     - Reads and invalidates go to a bank only after every older ingress line of the same address has launched, and the bank keeps that order (rule 6, spine read issue).
     - test=ordering (one bank starved of write credits, waiting line read), planned
   * - R4
     - The set fold left out the ring, so one-line packets of rings that differ only in ring[4:2] at one slot shared a set, and 32 rings at slot 0 thrashed four ways.
     - serious
     - The set also folds in {generation, ring}.
     - test=evict (32 rings at slot 0 with one-line packets from reset, eviction counter checked), planned
   * - R5
     - With every write evicting, a bank needed 1.04 pipeline slots a cycle, and each write waited two more cycles behind its eviction.
     - serious
     - The eviction issues as soon as its write arrives and the write follows it into T, unmatched releases complete in Q, writes store their data in T, and the sustained rate is specified without evictions with a second run for the evicting case (rules 2, 3, 7 and 8, section "Budgets").
     - test=workload figures and test=evict_regime, planned
   * - R6
     - Two write credits over a loop of about 7 cycles gave 0.29 line a cycle per bank, and any wait in Q took it below 0.25.
     - serious
     - Writes go first in Q and free their entry in T, so the loop is at most 6 cycles (0.33), and the ingress pool holds about 8 lines at depth 2.
     - test=workload at write-queue depths 2 and 4, with the stall figures, planned
   * - R7
     - Five reads in a row to one bank used its four response credits, and the fifth held the north input register for about 9 cycles.
     - serious
     - A bank issues a read only when its response queue has room for it and every read in flight, so the spine needs only read-queue credits. Reads and releases have separate queues and reads win the command lane.
     - test=backpressure (reads on one bank, read stalls), planned
   * - R8
     - A reset of the block alone with 16 writebacks outstanding restored 16 credits, and the returning credits then overfilled the receiver.
     - serious
     - Credits start at 0 after reset and the receiver grants its entries after its own reset. S2 below replaces this rule.
     - test=reset, planned
   * - R9
     - The area estimate used 0.12 um\ :sup:`2` per cell, and the spine's flops alone filled 53% of a 32 um spine.
     - serious at the top, minor in a partition
     - Sizes are estimated by cell type, and the outline is fixed at RTL freeze from the scan-inserted netlist. The itemized count in the specification, section "Sizes and margins", now gives a spine of about 89 um.
     - first synthesis cell and area count and the freeze record, planned
   * - R10
     - Release-queue entries held until completion, about 10 cycles, gave 0.4 updates a cycle from 4 entries, so updates stalled with one-line slots.
     - serious
     - An entry frees when its last invalidate has launched, and the bank keeps write and release order for the same line (spine release engine, rule 6).
     - test=workload with one-line packets (consumer_update_stall_cycles 0) and the message model, planned
   * - R11
     - The plan said that the kit had no SRAM model, although its LEF and Liberty exist.
     - minor (wording)
     - The kit's Verilog for the 64x28 is an empty stub and its 256-deep models merge writes into old data, so the project writes its own models. The wording says so.
     - the macros check of sign-off, planned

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
     - test=evict and the pipeline model, planned
   * - S2
     - When this block was reset alone, or left reset after the receiver, its credit count restarted at 0 while the receiver, which had not been reset or had already granted, never granted again, so the writeback port hung.
     - serious
     - The ``writeback_restart`` output and the receiver's regrant rule (interface, section "Writeback credits").
     - test=reset, planned
   * - S3
     - An uncorrectable tag error on a dirty line made it a plain miss, so the host read stale device memory.
     - serious
     - A sticky lost-line flag per set makes reads that miss in the set return status 2 until ERROR_CLEAR (rule 11).
     - test=errors, planned
   * - S4
     - The reset synchronizer's flops had an asynchronous reset, so the assertion of ``rst_n`` reached thousands of spine flops at any point of the cycle.
     - serious
     - Two plain flops synchronize both edges of ``rst_n``, and every reset is synchronous.
     - the crossings check of sign-off (reset synchronizer) and test=reset, planned
