workload-04: the return path of release 1.1 against the rate goals
===================================================================

Three attempts left the read goal at 999 lines per 1000 cycles on the sign-off
seed (workload-01 to workload-03). This run measures the fourth, the return path
of release 1.1 (Specification, section "RTL freeze"), against the RTL of release
1.0. "Before" is the RTL of fc17ba1, "after" that of baa37d3. Both went through
``make check-workload WORKLOAD_TRACE=1`` with seeds 1 to 32 at write-queue
depths 2 and 4. Every run passed its checks, with no update stall and a read-hit
latency of 12 cycles.

Causes
------

Before the change the trace charged most lost response cycles to the return
credit (14 at depth 2, 10 at depth 4). A lane carries a line in two cycles, and
two credits over a loop of 5 cycles carry only 0.4 line a cycle, so a burst of
reads to one bank ran the lane dry. Three or four credits had removed these
losses for 560 flops a line and bank (workload-03). The change makes the loop 4
cycles instead: the bank counts the credit at the edge at which it reaches its
pin, with no input register, and two credits then cover the lane. To keep that
path short the lane chooses what a line boundary sends without the credit,
which only decides whether a waiting response starts.

The remaining response losses were reads held at issue. A read waited behind
an older write of its set that was next to issue (rule 6) even when that write
took an invalid way, although such a write does not wait for reads. Rule 6 now
lets the read go in that case.

The merge's aging (T13) and the overdue writeback (T3) do not change the
figures: with the host taking every response, no response waited 16 cycles at
the merge and no granted line waited 8 cycles for the lane in these runs.

Rate
----

Writes and reads per 1000 cycles on seeds 1 to 8:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Seed
     - Depth 2, before / after
     - Depth 4, before / after
   * - 1
     - 1000, 999 / 1000, 1000
     - 1000, 999 / 1000, 1000
   * - 2
     - 1000, 1000 / 1000, 1000
     - 1000, 1000 / 1000, 1000
   * - 3
     - 994, 999 / 994, 999
     - 996, 999 / 995, 999
   * - 4
     - 1000, 1000 / 993, 1000
     - 1000, 1000 / 999, 1000
   * - 5
     - 1000, 1000 / 1000, 1000
     - 997, 999 / 1000, 1000
   * - 6
     - 998, 999 / 1000, 1000
     - 1000, 999 / 999, 999
   * - 7
     - 1000, 1000 / 1000, 1000
     - 1000, 1000 / 1000, 1000
   * - 8
     - 1000, 999 / 1000, 1000
     - 1000, 999 / 1000, 1000

Lost cycles in the 4000-cycle window, seeds 1 to 8 / 9 to 32:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Cause
     - Depth 2, before
     - Depth 2, after
     - Depth 4, before
     - Depth 4, after
   * - Response: return credit
     - 4 / 10
     - 0 / 0
     - 2 / 8
     - 0 / 0
   * - Response: read held behind a write of its set
     - 0 / 2
     - 0 / 2
     - 1 / 3
     - 3 / 1
   * - Response: write issued first
     - 1 / 4
     - 1 / 3
     - 2 / 3
     - 1 / 3
   * - Response: response places all taken
     - 0 / 0
     - 0 / 1
     - 0 / 0
     - 0 / 2
   * - Ingress: eviction waits for the writeback buffer
     - 30 / 50
     - 48 / 21
     - 16 / 17
     - 23 / 22
   * - Ingress: replay
     - 0 / 23
     - 0 / 0
     - 9 / 0
     - 1 / 4
   * - Ingress: write waits for a read or release of its set
     - 1 / 13
     - 1 / 11
     - 0 / 0
     - 0 / 2
   * - Runs that meet the read goal
     - 4 / 11
     - 7 / 18
     - 3 / 11
     - 6 / 18
   * - Runs that meet every goal
     - 4 / 7
     - 6 / 14
     - 3 / 9
     - 5 / 15

The lost response cycles fell from 21 to 7 at depth 2 and from 19 to 10 at
depth 4, and the sign-off seed now meets both goals at both depths. The goals
are still missed on seeds 3 and 4 at depth 2 and on seeds 3, 4 and 6 at depth
4. Single seeds do not compare one to one, because the offered traffic follows
the cycles in which lines are taken.

The writes that remain lost wait for the writeback buffer. A packet that finds
its sets full evicts in several banks at once, and the spine grants one
writeback line about every six cycles, since it assembles one line at a time
and grants the next bank once the current line's beat 0 is in. The eviction
regime, in which every write evicts, gives 163 lines written and read per 1000
cycles before and after, at both depths, for the same reason. A second
assembly register in the spine would let the next grant follow the current one,
and it is the next step for the write goal. It was not tried here, because the
spine's 54% utilization leaves about one point for new logic in the released
outline.

The reads that remain lost wait at issue in their bank: behind a write that
issues first or behind a write of their set that evicts or replays. Letting
reads go ahead of every write (tried in the work tree and not kept) moved the
losses to ingress, and 29 of 32 runs at depth 2 then missed the write goal.

Bounds
------

``make check-review`` on the RTL of baa37d3: a granted writeback line waited
at most 9 cycles for the lane (bank 1, 661 grants in test=review), the proven
bound. In test=review_merge a read of bank 0 waited 28 to 31 cycles for its
response while banks 1 to 3 kept the port busy and the host took 70% of
responses, against 246 to 332 cycles before. No overdue response at the
merge was passed by another load in any run.
