workload-03: three and four return credits against the read goal and the die areas
===================================================================================

The read goal of 1000 lines per 1000 cycles is missed by one line on half of
the seeds, and run workload-02 charged most of those lost response cycles to
the two return credits of a bank. This run measures what a third and a fourth
credit give in rate and cost in area. Each variant is the RTL of d3be6bb with
the return buffer's patch below and one line of ``rtl/common/rbc_pkg.sv`` changed, ``RETURN_CREDITS = 3`` or
``RETURN_CREDITS = 4`` in place of 2. The change was made in the work tree for
the runs and is not committed. The design review lists the suggestion as
finding T14.

Return buffer at three credits
------------------------------

The spine's return buffer counted its slot indices in ``$clog2(RETURN_CREDITS)``
bits and let them wrap by overflow. At 3 credits the indices stepped to 3, a
slot that does not exist. With the RTL of d3be6bb and ``RETURN_CREDITS = 3``,
all 18 runs of ``make check-workload`` failed, the first at cycle 106 of seed 1
at depth 2::

  BENCH FAIL cycle 106: read response with tag 00000 that no outstanding read has

A patch to the return buffer wraps both indices at ``RETURN_CREDITS - 1``. It
was applied in the work tree for these runs and is not on the main line, whose
return buffer therefore takes only a power of two as its credit count. At 2 and
4 credits the wrap is the overflow it replaces, so the logic does not change
there::

  function automatic logic [SLOT_INDEX_BITS-1:0] next_slot(logic [SLOT_INDEX_BITS-1:0] slot);
    return slot == SLOT_INDEX_BITS'(RETURN_CREDITS - 1) ? '0 : slot + SLOT_INDEX_BITS'(1);
  endfunction

with ``next_slot(write_slot)`` and ``next_slot(read_slot)`` in place of the
two increments. The 2-credit figures below match those of workload-02 seed for
seed.

Rate
----

``make check-workload WORKLOAD_TRACE=1`` ran at each credit count, and seeds 9
to 32 went through the same wrapper in a loop of the simulator command that the
make target uses, as in workload-02. Every run passed its checks. Every
workload run had no update stall and a read-hit latency of 12 cycles, and the
eviction regime gave 163 lines written and read per 1000 cycles at both depths
and every credit count.

The logs at 3 and 4 credits are the same cycle for cycle, in all 66 runs. A
lane carries one line in two cycles and the return loop is 5 or 6 cycles, so 3
credits already cover the lane while the host takes every response, and the
fourth is never used.

.. list-table::
   :header-rows: 1
   :widths: 8 8 20 20 44

   * - Depth
     - Seed
     - Writes, 2 / 3 / 4 credits
     - Reads, 2 / 3 / 4 credits
     - Lost cycles at 3 and 4 credits by cause
   * - 2
     - 1
     - 1000 / 1000 / 1000
     - 999 / 999 / 999
     - response: held behind a write 1
   * - 2
     - 2
     - 1000 / 1000 / 1000
     - 1000 / 1000 / 1000
     - none
   * - 2
     - 3
     - 994 / 994 / 994
     - 999 / 999 / 999
     - ingress: writeback buffer 23, read of the set 1; response: write first 1
   * - 2
     - 4
     - 1000 / 993 / 993
     - 1000 / 1000 / 1000
     - ingress: writeback buffer 25
   * - 2
     - 5
     - 1000 / 1000 / 1000
     - 1000 / 1000 / 1000
     - none
   * - 2
     - 6
     - 998 / 1000 / 1000
     - 999 / 999 / 999
     - response: write first 1
   * - 2
     - 7
     - 1000 / 1000 / 1000
     - 1000 / 1000 / 1000
     - none
   * - 2
     - 8
     - 1000 / 994 / 994
     - 999 / 999 / 999
     - ingress: replay 24; response: held behind a write 4
   * - 4
     - 1
     - 1000 / 1000 / 1000
     - 999 / 999 / 999
     - response: held behind a write 1
   * - 4
     - 2
     - 1000 / 1000 / 1000
     - 1000 / 1000 / 1000
     - none
   * - 4
     - 3
     - 996 / 995 / 995
     - 999 / 999 / 999
     - ingress: writeback buffer 19, replay 1; response: held behind a write 2, write first 1
   * - 4
     - 4
     - 1000 / 999 / 999
     - 1000 / 1000 / 1000
     - ingress: writeback buffer 3
   * - 4
     - 5
     - 997 / 1000 / 1000
     - 999 / 1000 / 1000
     - none
   * - 4
     - 6
     - 1000 / 999 / 999
     - 999 / 999 / 999
     - ingress: writeback buffer 1; response: held behind a write 1
   * - 4
     - 7
     - 1000 / 1000 / 1000
     - 1000 / 1000 / 1000
     - none
   * - 4
     - 8
     - 1000 / 996 / 996
     - 999 / 999 / 999
     - ingress: replay 16; response: held behind a write 4

The read goal needs every cycle of the 4000-cycle window, since one to four
lost cycles all print as 999. With 3 credits no response cycle is lost to a
return credit in any run, but the reads are then held at issue instead, behind
a write of their set (rule 6) or behind a write issued first. The read goal is
still missed on seeds 1, 3, 6 and 8 at both depths, and the sign-off seed
gives 999 at every credit count.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Lost response cycles by cause
     - Depth 2, 2 credits
     - Depth 2, 3 or 4
     - Depth 4, 2 credits
     - Depth 4, 3 or 4
   * - Return credit, seeds 1 to 8 / 9 to 32
     - 4 / 10
     - 0 / 0
     - 2 / 8
     - 0 / 0
   * - Read held behind a write of its set
     - 0 / 2
     - 5 / 3
     - 1 / 3
     - 8 / 4
   * - Write issued first
     - 1 / 4
     - 2 / 5
     - 2 / 3
     - 1 / 6
   * - Response places all taken
     - 0 / 0
     - 0 / 1
     - 0 / 0
     - 0 / 2
   * - All causes
     - 5 / 16
     - 7 / 9
     - 5 / 14
     - 9 / 12
   * - Runs that meet the read goal
     - 4 / 11
     - 4 / 17
     - 3 / 11
     - 4 / 14
   * - Runs that meet every goal
     - 4 / 7
     - 3 / 14
     - 3 / 9
     - 3 / 12
   * - Lost ingress cycles
     - 31 / 86
     - 73 / 23
     - 25 / 17
     - 40 / 28

Over the 32 seeds the lost response cycles go from 21 to 16 at depth 2 and
from 19 to 21 at depth 4. Single seeds do not compare, because the offered
traffic follows the cycles in which lines are taken. The evictions in the
window of seeds 1 to 8 went from 34 to 40 at depth 2 and from 40 to 52 at
depth 4. The ingress losses of those seeds came from evictions waiting for the
writeback buffer and from replays, as at 2 credits.

Writeback wait
--------------

``make check-review`` passes at 2 credits (13 of 13 runs, longest wait of a
granted writeback for the return lane 7 cycles) and fails at 3 and at 4 (12 of
13). In ``+test=review`` (T3, a granted writeback under a stream of reads of its
bank) bank 1 held its granted line off the lane for 382 cycles at 3 credits and
378 at 4. At 3 credits the run stopped at::

  BENCH FAIL cycle 27963: review: bank 1 held a granted writeback off its return lane for more than 40 cycles

Rule 10 lets a granted line onto the lane only at a line boundary at which no
response is ready to start. With 2 credits every return loop has such a
boundary. With 3 or more, a read stream to one bank fills the lane, and the
granted line waits until the stream ends while the spine's single writeback
assembly grants no other bank. More credits therefore also need a bound on
that wait in rule 10.

Area
----

The synthesis of each variant gives the counts and areas below (the tables'
cell areas are those of the synthesis reports, SRAMs aside). The area with
scan flops is the one that sizes the outlines. It is counted as the floorplan
scripts count it, with every plain flop taken as its scan flop (the top's
floorplan script, and for the partition its cells, taps and SRAMs over the
core). The top was synthesized against the partition's stand-in views, since
this build had no partition layout, and its 2-credit spine comes to
9,464.9 um\ :sup:`2` with scan flops against the 9,458 um\ :sup:`2` of the
top-level notes.

.. list-table::
   :header-rows: 1
   :widths: 10 11 11 12 14 12 12 18

   * - Credits
     - Top cells
     - Top flops
     - Cell area (um2)
     - With scan flops (um2)
     - Spine at 54% (um)
     - Die width (um)
     - Die area (um2), goal 109,300
   * - 2
     - 49,347
     - 16,733
     - 8,245.0
     - 9,464.9
     - 120.204
     - 738.180
     - 108,822.5, met
   * - 3
     - 50,595
     - 18,873
     - 8,937.4
     - 10,313.2
     - 131.004
     - 748.980
     - 110,414.6, 1.0% over
   * - 4
     - 54,196
     - 21,005
     - 9,735.3
     - 11,266.6
     - 143.100
     - 761.076
     - 112,197.8, 2.7% over

The die is four partitions of 144.504 um, four channels of 9.990 um and the
spine, 147.42 um high, with the spine's rows 145.8 um high. The third credit
adds 535 flops per bank in the spine's return buffer (2,140 for the block) and
848 um\ :sup:`2` of cells with scan flops, or 10.8 um of spine. The fourth adds
533 flops per bank, 953 um\ :sup:`2` and 12.1 um. Added to
the outline of the notes instead, the die comes to 748.872 um
(110,398.7 um\ :sup:`2`) at 3 credits and 760.968 um (112,181.9 um\ :sup:`2`)
at 4. The goal allows a die of 741.419 um, a spine of 123.443 um and
9,715 um\ :sup:`2` of spine cells with scan flops, about 250 um\ :sup:`2` more
than the 2-credit spine.

.. list-table::
   :header-rows: 1
   :widths: 10 11 11 12 14 14 14 14

   * - Credits
     - Bank cells
     - Bank flops
     - Cell area (um2)
     - With scan flops (um2)
     - With taps and SRAMs (um2)
     - Share of 144.504 x 147.42 um
     - Die at 54% (um2), goal 21,400
   * - 2
     - 23,448
     - 7,901
     - 4,155.4
     - 4,731.4
     - 11,494.2
     - 53.96%
     - 21,285.5, met
   * - 3
     - 23,635
     - 7,901
     - 4,162.9
     - 4,738.9
     - 11,501.7
     - 53.99%
     - 21,299.4, met
   * - 4
     - 23,648
     - 7,901
     - 4,167.6
     - 4,743.6
     - 11,506.4
     - 54.01%
     - 21,308.1, met

The taps are the 3,137 of the partition's floorplan (91.5 um\ :sup:`2`) and
the SRAMs take 6,671.3 um\ :sup:`2`. In the bank only the credit counter's reset
value changes, and the partition keeps its outline at either count.

The worst paths of the synthesis estimate, before repair, are the bank's
set-state update in S (-292.3, -310.7 and -305.4 ps at 2, 3 and 4 credits) and
at the top the update queue's cursors or the configuration queue (-281.5,
-352.1 and -235.2 ps). None of them passes through a return buffer.

Conclusion
----------

No credit count meets the read goal on every seed. At 3 or 4 credits the
sign-off seed still reads 999 at both depths, the top's die exceeds the locked
109,300 um\ :sup:`2` by 1.0% or 2.7%, and a granted writeback can wait for the
return lane without bound. The partition stays within its 21,400 um\ :sup:`2`
at either count. A third credit would need a top die goal of about
110,415 um\ :sup:`2`, or a third slot that costs about 62 um\ :sup:`2` of scan
cells per bank instead of 212, together with a bound on the writeback wait.
Even then, the read goal needs the bank to issue the reads of a burst without
holding them behind writes of their set or behind writes issued first.

Two directions were not tried. A return loop of 4 cycles would let 2 credits
cover the lane without new storage, but would take away the free line boundary
that rule 10 relies on in the same way. The issue order could favour a read
over a write of its bank while the response port is saturated.

Commands
--------

Each at ``RETURN_CREDITS`` 2, 3 and 4 on d3be6bb with the patch. The failure above came from
the first of them at 3 credits with the return buffer of d3be6bb::

  make check-workload WORKLOAD_TRACE=1 THREADS=3 CHECKS_THREADS=3
  make check-review THREADS=3 CHECKS_THREADS=3
  make rbc_bank-synth THREADS=3
  make top-synth TOP_THREADS=3 THREADS=3

Seeds 9 to 32 ran at three build threads, one run after the other.

Not run: the floorplan of either level (the areas come from the netlists as
above, and the utilization check was not run on a floorplan), any layout,
timing beyond the synthesis estimate, the equivalence proof, the sign-off
bench in Verilator, ``make check-review-bad`` and the listed miss
``+test=review_merge``. The top's synthesis used 3 threads where the flow uses
4, and the stand-in views of the partition.
