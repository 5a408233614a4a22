workload-02: lost cycles of the workload by cause, and the bank changes against them
====================================================================================

``make check-workload WORKLOAD_TRACE=1`` ran the testbench's ``+test=workload``
with seeds 1 to 8 and ``+test=evict_regime`` at write-queue depths 2 and 4, in
the simulator in four states. The trace option (commit 741887d) wraps the
testbench in ``tb/rbc_workload_trace.sv``, which reads each bank's issue and
return-lane state through ``tb/rbc_bank_probe.sv`` and leaves the sign-off
bench as it was. The first run used the frozen RTL (bd4ccae) with the
testbench of 741887d, and the second the RTL of b523385.

Every cycle of the 4000-cycle window in which the offered line is refused
(``ingress_ready`` low) or no read response is taken is charged to one cause.
A lost ingress cycle belongs to the bank that holds the most lines of the
ingress pool, and its cause is the stall that held that bank's write-queue head
longest in the last 32 cycles. Issue cycles, the cycle after an allocation and
the wait for a read in K (rule 8) are the pipeline's normal rate and are not
counted as stalls. A lost response cycle belongs to the oldest outstanding
read. Its cause is the stall that held that read longest, or, when it only
waited behind other reads of its bank, the stall that held that bank's reads
longest in the last 32 cycles.

Causes on the frozen RTL
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 26

   * - Lost
     - Cause
     - Depth 2
     - Depth 4
     - Rule
   * - ingress
     - replay after a partial-tag match
     - 43
     - 0
     - 4
   * - ingress
     - head waits for a read of its set in Q to S
     - 9
     - 1
     - 2
   * - ingress
     - head waits for a release of its set in Q to S
     - 3
     - 0
     - 2
   * - ingress
     - head waits for a write or eviction of its set
     - 2
     - 0
     - 2
   * - ingress
     - eviction waits for the writeback buffer
     - 16
     - 8
     - 3
   * - response
     - read held behind the next write of its set
     - 5
     - 1
     - 6
   * - response
     - writeback line on the return lane
     - 1
     - 1
     - 10
   * - response
     - return credit
     - 1
     - 2
     - spine return buffer
   * - response
     - response places all taken
     - 1
     - 0
     - 9
   * - response
     - write issued first
     - 0
     - 1
     - issue order

Every replay in the window was a false match: 152 replays were issued at
depth 2 and 122 at depth 4, and all of them missed. Each holds the
write-queue head for five to seven cycles, and several banks often replay at
once. Seed 4 at depth 2 lost five response cycles to reads held under rule 6
behind writes of their set, right after such a cluster of replays. The evictions come in bursts, when a
packet's lines find their sets full in every bank at once, and the single
writeback assembly of the spine then grants one line in about six cycles.

Changes
-------

Three changes follow from the trace (specification, section "Pipeline",
rules 2, 4 and 10, and the pipeline model at 35e5cab):

- A write whose partial tag matches a valid way in a set with an invalid way
  is issued as a checked allocation of the invalid way. It also reads the
  other three tags at the edge ending Q, and in S it invalidates a way that
  holds the same line. A false match costs nothing. A replay is left only for
  a set with no invalid way.
- A write that takes an invalid way no longer waits for reads and releases of
  its set in Q to S.
- A granted writeback line takes the return lane only at a line boundary at
  which no response is ready to start and no read is in S.

The bank's synthesis (``make rbc_bank-synth``, two threads, both at the same
thread count) gives 23,448 cells and 7,901 flops against 23,380 and 7,897 for
the frozen RTL. The worst path before repair is the set-state update in S in
both, -292.3 ps against -306.0 ps on the estimate of synthesis. The layout was
not rerun.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 20 40

   * - Depth
     - Seed
     - Writes, bd4ccae / b523385
     - Reads, bd4ccae / b523385
     - Lost cycles on b523385 by cause
   * - 2
     - 1
     - 999 / 1000
     - 1000 / 999
     - response: return credit 1
   * - 2
     - 2
     - 998 / 1000
     - 1000 / 1000
     - none
   * - 2
     - 3
     - 1000 / 994
     - 999 / 999
     - ingress: writeback buffer 23, read of the set 1; response: return credit 1
   * - 2
     - 4
     - 990 / 1000
     - 998 / 1000
     - none
   * - 2
     - 5
     - 999 / 1000
     - 1000 / 1000
     - none
   * - 2
     - 6
     - 998 / 998
     - 999 / 999
     - ingress: writeback buffer 7; response: return credit 1, write first 1
   * - 2
     - 7
     - 998 / 1000
     - 1000 / 1000
     - none
   * - 2
     - 8
     - 996 / 1000
     - 999 / 999
     - response: return credit 1
   * - 4
     - 1
     - 1000 / 1000
     - 999 / 999
     - response: return credit 1
   * - 4
     - 2
     - 1000 / 1000
     - 1000 / 1000
     - none
   * - 4
     - 3
     - 1000 / 996
     - 999 / 999
     - ingress: writeback buffer 16; response: write first 1
   * - 4
     - 4
     - 1000 / 1000
     - 999 / 1000
     - none
   * - 4
     - 5
     - 1000 / 997
     - 1000 / 999
     - ingress: replay in a full set 9; response: held behind a write 1
   * - 4
     - 6
     - 1000 / 1000
     - 1000 / 999
     - response: write first 1
   * - 4
     - 7
     - 1000 / 1000
     - 1000 / 1000
     - none
   * - 4
     - 8
     - 997 / 1000
     - 999 / 999
     - response: return credit 1

Every run passed its checks, with no update stall and a read-hit latency of 12
cycles. The goals are met on 7 of 16 runs, against 4 before. Lost ingress
cycles fell from 73 to 31 at depth 2 and rose from 9 to 25 at depth 4. Lost
response cycles fell from 8 to 5 at depth 2 and stayed at 5 at depth 4. The traffic that the
testbench offers follows the cycles in which lines are taken, so a seed does
not give the same traffic before and after, and single seeds do not compare.
The eviction regime gives 163 lines written and read per 1000 cycles at both
depths, against 166 and 167 before, because a writeback line now waits for
gaps between read responses and the spine grants no other bank meanwhile.

Because single seeds do not compare, the same workload run went through the
trace for seeds 9 to 32 as well, in a loop of the simulator command that the
make target uses (same wrapper, both RTL versions):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Seeds 9 to 32
     - Depth 2, bd4ccae
     - Depth 2, b523385
     - Depth 4, bd4ccae
     - Depth 4, b523385
   * - Runs that meet every goal
     - 2 of 24
     - 7 of 24
     - 9 of 24
     - 9 of 24
   * - Lost ingress cycles
     - 218
     - 86
     - 53
     - 17
   * - of them replays
     - 152
     - 23
     - 14
     - 0
   * - of them evictions waiting for the writeback buffer
     - 53
     - 50
     - 36
     - 17
   * - Lost response cycles
     - 32
     - 16
     - 34
     - 14

Replays fell from 274 to 11 in the window over the 16 runs, and none of the
remaining ones came from a set with an invalid way. The goals are still
missed. What is left has two causes, which these changes do not touch:

- Bursts of evictions, when a packet finds its sets full in every bank. The
  write-queue head then waits for its bank's one-line writeback buffer, and
  the spine drains the buffers one line in about six cycles. This is the
  limit of the eviction regime, and 7 of the 11 replays left came in such a
  burst, in sets with no invalid way.
- Bursts of reads to one bank. A bank returns at most two lines in five
  cycles (two return credits), and its reads wait behind its writes at
  issue, so a third read within five cycles comes late and the response port
  has a gap. The port gains no slack back, so each new longest delay costs
  one cycle.

Not run: the partition and top layouts with the new RTL.
