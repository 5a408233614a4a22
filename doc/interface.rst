=====================
Crieff-RBC interface
=====================

Crieff-RBC (top module ``crieff_rbc``) takes received lines from the receive
packet pipeline on its south edge and serves host reads, consumer-index
updates and writebacks to the host-interface controller on its north edge.
Every port is synchronous to ``clk``. Every interface is valid/ready except
the writeback port, which is credit-based. A valid/ready transfer takes place
on a rising edge of ``clk`` at which valid and ready are both high. A valid
output holds its data until the transfer. No ready output depends
combinationally on a valid input. An input's valid may fall before its
transfer.

A line is 64 bytes (512 bits). Bit 0 of every field is its least significant
bit.

Top ports
=========

Budgets are external delays, from the mean clock arrival at the registers, in
the functional mode ``func`` (period 888 ps). The minimum external delay is 0.
In the scan shift mode ``shift`` (period 10 ns) every port has 40% of the
period. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads
10 fF. Ports are placed in a band centered on the spine within the middle
third of their edge.

.. list-table::
   :header-rows: 1
   :widths: 28 8 6 8 12 38

   * - Port
     - Width
     - Dir
     - Edge
     - Budget
     - Use
   * - ``clk``
     - 1
     - in
     - south
     - clock
     - the only clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - south
     - asynchronous
     - reset, active low, synchronized inside
   * - ``ingress_valid``
     - 1
     - in
     - south
     - 360 ps
     - ingress line offered
   * - ``ingress_ready``
     - 1
     - out
     - south
     - 400 ps
     - ingress line accepted
   * - ``ingress_data``
     - 512
     - in
     - south
     - 360 ps
     - line data or configuration packet
   * - ``ingress_sideband``
     - 64
     - in
     - south
     - 360 ps
     - line address and packet kind
   * - ``config_response_valid``
     - 1
     - out
     - south
     - 360 ps
     - configuration response offered
   * - ``config_response_ready``
     - 1
     - in
     - south
     - 400 ps
     - configuration response taken
   * - ``config_response_data``
     - 64
     - out
     - south
     - 360 ps
     - register value after the access
   * - ``read_request_valid``
     - 1
     - in
     - north
     - 400 ps
     - host read offered
   * - ``read_request_ready``
     - 1
     - out
     - north
     - 400 ps
     - host read accepted
   * - ``read_request_data``
     - 48
     - in
     - north
     - 400 ps
     - line address and request tag
   * - ``read_response_valid``
     - 1
     - out
     - north
     - 360 ps
     - read response offered
   * - ``read_response_ready``
     - 1
     - in
     - north
     - 400 ps
     - read response taken
   * - ``read_response_data``
     - 512
     - out
     - north
     - 360 ps
     - line data, 0 on a miss
   * - ``read_response_tag``
     - 18
     - out
     - north
     - 360 ps
     - request tag of the read
   * - ``read_response_status``
     - 2
     - out
     - north
     - 360 ps
     - status code
   * - ``consumer_update_valid``
     - 1
     - in
     - north
     - 440 ps
     - consumer-index update offered
   * - ``consumer_update_ready``
     - 1
     - out
     - north
     - 400 ps
     - consumer-index update accepted
   * - ``consumer_update_data``
     - 32
     - in
     - north
     - 440 ps
     - slot to release
   * - ``writeback_valid``
     - 1
     - out
     - north
     - 400 ps
     - one-cycle pulse per line sent
   * - ``writeback_data``
     - 512
     - out
     - north
     - 400 ps
     - line data
   * - ``writeback_address``
     - 40
     - out
     - north
     - 400 ps
     - device line address
   * - ``writeback_error``
     - 1
     - out
     - north
     - 400 ps
     - line held an uncorrectable data error
   * - ``writeback_restart``
     - 1
     - out
     - north
     - 400 ps
     - credits restart, see `Writeback credits`_
   * - ``writeback_credit``
     - 1
     - in
     - north
     - 400 ps
     - one pulse per credit
   * - ``scan_enable``
     - 1
     - in
     - south
     - 40% of period
     - scan shift enable and clock gate test enable
   * - ``test_mode``
     - 1
     - in
     - south
     - 40% of period
     - bypasses the reset synchronizer
   * - ``scan_in``
     - 8
     - in
     - south
     - 40% of period
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - 40% of period
     - scan chain outputs

``rst_n`` has no budget in ``func`` because it enters a two-flop synchronizer.
In ``shift`` ``test_mode`` is 1, the synchronizer is bypassed and ``rst_n`` is
timed like every other port. In ``func`` ``scan_enable`` and ``test_mode`` must
be held at 0.

Field layouts
=============

Line address
------------

A line is named by a 30-bit line address.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - offset
     - [7:0]
     - line within the slot
   * - slot
     - [23:8]
     - slot of the ring
   * - ring
     - [28:24]
     - one of 32 rings
   * - generation
     - [29]
     - wrap generation of the ring

The block derives these fields from it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - bank (2 bits)
     - offset[1:0] ^ slot[1:0] ^ ring[1:0]
   * - set (6 bits)
     - offset[7:2] ^ slot[7:2] ^ {generation, ring}
   * - tag (22 bits)
     - {generation, ring, slot}, which is line address [29:8]
   * - bank address (28 bits)
     - {tag, set}
   * - partial tag (4 bits)
     - bit 0: slot[1] ^ slot[4] ^ slot[8] ^ slot[12] ^ ring[0] ^ ring[3] ^ ring[4] ^ generation;
       bit 1: slot[5] ^ slot[9] ^ slot[13] ^ ring[1] ^ ring[2] ^ ring[3];
       bit 2: slot[0] ^ slot[1] ^ slot[2] ^ slot[3] ^ slot[6] ^ slot[10] ^ slot[14] ^ generation;
       bit 3: slot[1] ^ slot[7] ^ slot[11] ^ slot[15] ^ ring[2] ^ ring[3] ^ generation

The offset is recovered from the bank address and the bank number as
offset[7:2] = set ^ slot[7:2] ^ {generation, ring} and
offset[1:0] = bank ^ slot[1:0] ^ ring[1:0]. Bank n of the address map is
served by instance ``u_bankn``. Two lines with equal partial tags in one set
make a write of either one a possible duplicate, which the full tags resolve
in the bank's pipeline, at no cost while the set has an invalid way and by a
replay as a lookup otherwise (see the specification, section "Pipeline"). Slot bits 15 to 4 fold by position; the low
slot bits, the ring and the generation are spread so that lines which the
set and bank fold put together, such as neighbouring offsets of two rings at
one slot, seldom share a partial tag. A plain fold by position (bit j of
every tag bit i with i mod 4 = j) gave such lines equal partial tags whenever
their offsets differed by 4, and with it about four times as many replays in
the workload.

Ingress sideband and configuration packet
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Bits
     - Meaning
   * - ``ingress_sideband``
     - [29:0]
     - line address (ignored for a configuration packet)
   * - ``ingress_sideband``
     - [30]
     - 1 for a configuration packet, 0 for a line
   * - ``ingress_sideband``
     - [63:31]
     - reserved, ignored
   * - ``ingress_data`` (packet)
     - [63:0]
     - write data
   * - ``ingress_data`` (packet)
     - [75:64]
     - register index
   * - ``ingress_data`` (packet)
     - [76]
     - 1 write, 0 read
   * - ``ingress_data`` (packet)
     - [511:77]
     - ignored

Read request and response
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Bits
     - Meaning
   * - ``read_request_data``
     - [29:0]
     - line address
   * - ``read_request_data``
     - [47:30]
     - request tag, returned in ``read_response_tag``

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Status
     - Name
     - ``read_response_data``
   * - 0
     - hit
     - the line
   * - 1
     - miss
     - 0
   * - 2
     - error
     - the line as read after an uncorrectable data error, or 0 after a lost line
   * - 3
     - not used
     - never sent

Consumer update
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Bits
     - Meaning
   * - ``consumer_update_data``
     - [15:0]
     - slot
   * - ``consumer_update_data``
     - [20:16]
     - ring
   * - ``consumer_update_data``
     - [21]
     - generation
   * - ``consumer_update_data``
     - [30:22]
     - line count, 0 to 256 (values above 256 act as 256)
   * - ``consumer_update_data``
     - [31]
     - reserved, ignored

An update releases the lines at offsets 0 to count - 1 of the named ring, slot
and generation. A count of 0 releases nothing.

Writeback address
-----------------

``writeback_address`` = RING_BASE[ring] + (slot << size) + offset, modulo
2\ :sup:`40`, where size is RING_CONTROL[ring].size with values above 8 taken
as 8. The registers are read when the line is sent, not when it is evicted.

Registers
=========

Registers are 64 bits wide and are reached through configuration packets on
the ingress port. Bits that a register does not hold read 0 and ignore writes.
Unmapped indexes read 0 and ignore writes. Every packet, read or write, gets
one response on the configuration response port, carrying the register value
after the access. Responses leave in packet order.

.. list-table::
   :header-rows: 1
   :widths: 14 20 38 12 16

   * - Index
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000 + r
     - RING_BASE[r], r = 0 to 31
     - [39:0] device line address of slot 0, offset 0 of ring r
     - 0
     - read, write
   * - 0x020 + r
     - RING_CONTROL[r]
     - [3:0] size, log2 of lines per slot (9 to 15 act as 8), [4] write-through
     - size 8, write-through 0
     - read, write
   * - 0x040
     - INJECT
     - [0] armed, [2:1] bank, [4:3] target, [13:5] first bit, [22:14] second bit, [23] double
     - 0
     - read, write (armed is cleared by hardware)
   * - 0x041
     - ERROR_CLEAR
     - [0] write 1 to clear every bank's lost-line flags
     - 0
     - write, reads 0
   * - 0x080 + e
     - COUNTER[e], e = 0 to 7
     - [31:0] bank event e summed over the four banks
     - 0
     - read, write loads
   * - 0x088
     - INGRESS_LINES
     - [31:0] ingress lines accepted, configuration packets not counted
     - 0
     - read, write loads
   * - 0x089
     - WRITEBACK_LINES
     - [31:0] lines sent on the writeback port, write-through copies included
     - 0
     - read, write loads
   * - 0x08A
     - READ_REQUESTS
     - [31:0] host reads accepted
     - 0
     - read, write loads
   * - 0x08B
     - CONSUMER_UPDATES
     - [31:0] consumer updates accepted
     - 0
     - read, write loads

Every counter is 32 bits and wraps to 0. A size field stores the value
written, so 9 to 15 read back as written.

A packet transferred at edge t reads or writes its register at edge t + 1.
Packets are executed in ingress order, and every packet is executed in the
cycle after its transfer. Its response joins the response queue two cycles
after the access, so ``config_response_valid`` is high from edge t + 3 at the
earliest, and the response is taken at edge t + 4 at the earliest. A counter written at the edge at which events are counted holds
the written value, and those events are lost. A write of INJECT at the edge
at which a marked line is launched wins over the clearing of armed by that
launch.

Bank events
-----------

Each bank reports these events, and COUNTER[e] sums them over the banks. At
most one event of each kind is counted per bank per cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - e
     - Event
     - Counted once for
   * - 0
     - read hit
     - every read that finds its line (in the SRAMs, the write queue, an eviction in flight or the writeback buffer), whatever its status
   * - 1
     - read miss
     - every read that does not find its line, including one answered with error because of a lost-line flag
   * - 2
     - dirty eviction
     - every valid dirty victim whose tag was good or corrected (one line to the writeback buffer)
   * - 3
     - clean eviction
     - every valid clean victim whose tag was good or corrected
   * - 4
     - release invalidate
     - every release that invalidated a valid line
   * - 5
     - corrected error
     - every tag check (a lookup of all four ways, an eviction's victim, or a checked allocation's other three ways) and every data line access that corrected at least one single-bit error
   * - 6
     - uncorrectable data error
     - every data line access with at least one uncorrectable word
   * - 7
     - tag lost
     - every tag check (lookup, eviction or checked allocation) that invalidated at least one valid way because of an uncorrectable tag error

A data line access is a read answered from the data SRAMs or the eviction of a
dirty victim. A read answered from the writeback buffer is not one, so a
victim with an uncorrectable word counts event 6 once, at its eviction,
however often it is read there. The data of a clean victim is not checked, so
a clean eviction counts event 3 alone. A checked allocation is the store of a
line whose partial tag matches a valid way of a set that has an invalid way
(specification, section Pipeline, rule 4). Tags are checked only for valid
ways. Errors are not scrubbed, so a corrected tag error is counted again at
every lookup of its set until the way is written.

Error injection
---------------

While INJECT.armed is 1, the next ingress line launched to the chosen bank is
marked, and armed then clears. When the marked line is stored (by an
allocation, including one that replaces an older copy of the line, or by an
in-place overwrite), the chosen bits of the stored word are inverted. The word
is chosen by the target field.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Target
     - Word
     - Bit numbering
   * - 0
     - data
     - bit of the 512-bit line. Word k of the line, bits [64k+63:64k], has its own code.
   * - 1
     - check
     - bit of the 64-bit check word {check of word 7, ..., check of word 0}, 8 bits per word
   * - 2
     - tag
     - bit of the 28-bit tag word {check[5:0], tag[21:0]} of the way written
   * - 3
     - none
     - the line is marked and nothing is inverted

The first bit is inverted, and the second bit as well when double is 1. A bit
number beyond the width of the word inverts nothing. When both numbers are
equal the bit is inverted once. An overwrite in a set with an invalid way
takes that way and writes its tag, so a tag injection carried by it is
inverted in the new way. An in-place overwrite, in a full set, does not write
the tag SRAM, so a tag injection carried by it inverts nothing. Data and tags
are protected by Hsiao SEC-DED codes, (72,64) per data word and (28,22) per
tag, so one inverted bit in a word is corrected and two are detected.

Lost-line flags
---------------

Each bank keeps one sticky lost-line flag per set (64 per bank). A flag is set
when an uncorrectable tag error is found on a valid dirty way, by a lookup, by
an eviction reading its victim or by a checked allocation reading the other
three ways, because that line's address and data are lost. While the flag is
set, every read that misses in that set is answered with status 2 and data 0.
This includes the read whose lookup found the error. Reads that hit are
answered normally. Writing 1 to ERROR_CLEAR.[0] and reset clear the flags.

A read sees the flag as it stands when the read reaches its bank's compare
stage, not at its transfer. A clear reaches the banks a few cycles after the
packet's transfer, and a read reaches the compare stage at least six cycles
after its own. A read of a lost line transferred shortly before the packet can
therefore return status 1, and in an idle block this holds for reads
transferred up to three cycles before it (test=review).

Operations at the ports
=======================

Ingress
-------

An ingress transfer with sideband[30] = 0 writes the line into the cache as a
dirty line. When the write-through bit of its ring is 1, the line is first
sent on the writeback port (with ``writeback_error`` 0) and then stored as a
clean line. A write of a line that is already held replaces it. When the set
has an invalid way, the new line takes the lowest-numbered invalid way and the
older copy is invalidated in the same state update. When the set is full, the
line is overwritten in place. Either way the line is then held once, its dirty
bit follows the new write, and the pseudo-LRU bits are touched for the way
written. An ingress transfer with sideband[30] = 1 is a configuration packet.
It reads or writes the register named by its index and is answered on the
configuration response port.

Ready outputs are registered and depend only on what the block holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - High while
   * - ``ingress_ready``
     - fewer than 8 lines are held in the ingress pool (the input register included) and fewer than 3 configuration responses are owed (packets accepted whose response has not been taken)
   * - ``read_request_ready``
     - every bank's read wait queue in the spine (2 entries) has room for one more read
   * - ``consumer_update_ready``
     - the update queue (8 entries) will have a free entry, and fewer than 3 of its entries will hold updates of more than 32 lines. Both are judged at the end of the previous cycle, counting an update transferred in it. The first condition also holds when an entry freed in that cycle, and the second counts an entry that freed in it, so a fourth update of more than 32 lines is taken from the second cycle after one of the three frees.

Host read
---------

A read returns status 0 and the line when the line is held anywhere in the
block, status 1 when it is not, and status 2 for an uncorrectable data error
(data as read, words with single-bit errors corrected) or a lost-line flag
(data 0). A miss means that the line was never written, or was released, or
has already been sent on the writeback port. The exact rule is given under
`Ordering`_.

Responses of different banks can leave in any order. Responses of one bank
leave in the order of their requests. The request tag is returned unchanged
and need not be unique. A response that reaches the head of its bank's return
buffer in the spine leaves within 16 cycles and four transfers that the host
accepts after that, however the host's reads are spread over the banks. The
response behind it in that buffer reaches the head when it leaves, and its
own bound starts then.

Read-hit latency is counted from the edge at which the request is transferred
to the first edge at which ``read_response_valid`` is high with its response.
It is 12 cycles by design and must be at most 13 at every bank. It applies to
a read that hits in the data SRAMs while no other request is in the block and
``read_response_ready`` is high.

Release
-------

A consumer-index update is turned into one invalidate per line. A line that
matches is invalidated without writeback. The tag includes the generation, so
a release never matches a line of the other generation. A release does not
cancel an eviction already in flight or a line in the writeback buffer, and
that line is still written back.

An update of n lines launches its invalidates in offset order, up to one per
bank a cycle, from the cycle after its transfer, so its last invalidate
launches at the earliest n/4 cycles after the transfer (rounded up). An
invalidate that finds its line takes longer to return its release credit,
and reads and older lines of the same slot go first, so the time grows with
the lines held and the traffic. On an otherwise idle block, an update of 256
lines launched its last invalidate 64 cycles after its transfer when none of
its lines was held and 79 cycles after it when all were held (simulation of
the RTL). Each invalidate that finds its line is counted (event 4) a few
cycles after its launch. Lines of the update's slot that wait behind it are launched after
its last invalidate.

Writeback
---------

A dirty victim is sent on the writeback port with its device address.
``writeback_error`` is 1 when the line held an uncorrectable data error when
it was evicted, and the data is then as read. A clean victim is dropped. One
line is sent per ``writeback_valid`` pulse. The writeback port has no ready.
Lines are granted round robin over eight requesters, the four banks'
evictions and the four banks' write-through lanes, and only while the credit
count is above 0. Each grant uses one credit. One line at a time is assembled
in the output register, so lines leave in grant order.

Writeback credits
-----------------

The block counts credits from 0 after reset. The count saturates at 31, and
a credit beyond that is lost. A credit is counted at
an edge at which ``writeback_credit`` is high and ``writeback_restart`` was
low during the cycle before that edge. Credits that arrive while
``writeback_restart`` is high are ignored. ``writeback_restart`` is high while
the block is in reset and in the first cycle after it.

The receiver of the writeback port has 16 line entries and must keep these
rules, which the testbench's receiver model follows.

1. It sends no credit in a cycle that follows an edge at which it sampled
   ``writeback_restart`` high.
2. After its own reset, and at the first edge at which it samples
   ``writeback_restart`` low after having sampled it high, it voids every
   earlier grant and sends one credit for each free entry.
3. After that it sends one credit for each line that it drains.
4. It must never receive a line when it has no free entry, and this is a
   failure of the test.

A receiver that leaves reset before this block sends nothing until
``writeback_restart`` falls and then grants its free entries. A receiver that
leaves reset after this block grants its 16 entries to a count of 0. A reset
of the receiver while this block is not in reset is not supported, because the
credits that the block holds are not voided by it. ``rst_n`` must therefore be
asserted whenever the receiver is reset. A credit count above 16 is a fault of
the receiver, and the block's behaviour then is not specified.

Credits that the receiver sent before it saw ``writeback_restart`` high must
arrive while ``writeback_restart`` is still high, so that they are ignored.
Otherwise the block counts them on top of the receiver's regrant and can
overfill the receiver. Let L be the receiver's credit latency, the number of
cycles from the first edge at which ``writeback_restart`` is high at the port
(edge A + 2 in `Reset`_) to the last edge at which such a credit pulse can be
sampled at ``writeback_credit``. A receiver that stops granting at the edge
at which it samples ``writeback_restart`` high, and drives its credit from a
register, has L = 0. Credits sampled up to edge B + 2 are ignored, so every
such pulse is ignored when B - A is at least L, which sets the minimum low
time of ``rst_n`` given under `Reset`_.

Reset
=====

There is one clock domain, so a reset of the block is a reset of all of it.
``rst_n`` may be asserted at any time, in mid-traffic included. Let edge A be
the first rising edge at which it is sampled low and edge B the first at which
it is sampled high again. (An input that changes close to an edge can shift A
or B by one edge.) ``rst_n`` must stay low for at least 8 cycles and for at
least L + 1 cycles, where L is the receiver's credit latency defined under
`Writeback credits`_. The extra cycle covers the shift of A or B.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycles
     - Ports
   * - up to edge A + 1
     - normal operation, and transfers up to edge A + 1 are accepted and then lost with the rest
   * - from edge A + 1 to edge B + 1
     - in reset, every ready and valid output low, ``writeback_restart`` high
   * - from edge B + 1 to edge B + 2
     - first cycle after reset, ready outputs high, valid outputs low, ``writeback_restart`` high
   * - from edge B + 2
     - normal operation, ``writeback_restart`` low

A reset loses the cache contents, queued lines, outstanding reads and updates,
unsent configuration responses, counters, lost-line flags and registers, and
every register returns to its reset value. Reads that were accepted before the
reset get no response. A transfer in the first cycle after reset (at edge
B + 2) is handled normally. The spine launches nothing to the partitions
before edge B + 6, so a read in the first cycles after reset takes longer
than 12 cycles. It returns status 1 unless a write of its line was accepted
at or before its edge. The credit count is 0 and stays 0 until the receiver
grants again.

With ``test_mode`` at 1 the synchronizer is bypassed and ``rst_n`` resets the
block directly. This is used only for scan.

Ordering
========

A request is older than another when it was transferred at an earlier edge.
For requests transferred at the same edge on different ports, a consumer
update is older than an ingress line, and an ingress line is older than a
read. A line therefore survives an update of its slot transferred at the same
edge, and a read sees a line transferred at the same edge.
The rules below give, for every case in which requests meet on one line or one
resource, the outcome or that the order is free. Lines of different addresses
affect each other only through eviction and through the lost-line flag of
their set.

Read checker rule. For a read of line L transferred at edge t, let W be the
newest write of L transferred at or before t. The response is correct when it
is one of these:

* status 0 with the data of W or of a later write of L,
* status 1 when there is no W, or when W or a later write of L has been sent on
  the writeback port before the response, or when an update that releases L was
  transferred after W and before the response, or when W or a later write of L
  was lost to an uncorrectable tag error and was clean or had its set's
  lost-line flag cleared before the read reached its bank's compare stage,
* status 2 when the held copy has an uncorrectable data error (data as stored,
  single-bit errors corrected), or with data 0 when the read misses in a set
  whose lost-line flag is set.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Read of a line with a queued write of it, write older
     - The read returns the write's data (or a later write's), wherever the write is waiting: ingress pool, write lane or write queue. A read is not sent to its bank before every older ingress line of the same address has been launched.
   * - Read of a line with a write of it, read older
     - Order is free. The read returns the line as it was, or the younger write's data.
   * - Two reads of one line
     - Answered in request order, and the younger never returns older data than the older.
   * - Write and release of one line (same generation), update older
     - The write survives. An ingress line waits while an older update with the same ring, slot and generation still has invalidates to launch, and the bank keeps their order.
   * - Write and release of one line, write older
     - The line is released (invalidated without writeback), or written back when it was evicted before the release reached it. Either is correct.
   * - Release and a refill of the slot after wraparound (other generation)
     - The refill is never affected, in either order.
   * - Read and release of one line, read older
     - Order is free, and the read may return status 1. A release may pass an older read that still waits in the block. A released line is not written back, so the host must send an update only after the responses to its reads of that slot.
   * - Read and release of one line, update older
     - Order is free (status 0 or 1).
   * - Eviction of a line and an older read of it
     - The read returns the victim line with status 0 when it has reached the bank's pipeline before the eviction, because the eviction is not issued while an older operation on the set is in the pipeline up to and including its compare stage. A read still waiting in the bank's read queue can be passed by the write that evicts, since writes issue first. It then returns the line from the writeback buffer, or status 1 once the line has been sent on the writeback port, as for a younger read.
   * - Eviction of a line and a younger read of it
     - The read returns the line from the eviction in flight or the writeback buffer with status 0, or status 1 once the line has been sent on the writeback port.
   * - Two writes of one line (duplicate)
     - The younger write's data wins and the line is held once. Reads follow the read checker rule. When the older copy is evicted before the younger arrives, both copies are sent on the writeback port in write order.
   * - Writeback lines of different addresses
     - Order is free (round robin over the banks' evictions and write-through lanes).
   * - Write of a line after its ring's write-through bit changed, older copy still held
     - A write-through copy of the younger write can be sent before a writeback of the older dirty copy, so device memory may end with the older data. Change the bit only for a ring with no line held in the block.
   * - RING_CONTROL write-through bit written during traffic
     - Lines transferred after the packet use the new bit and lines transferred before it use the old one.
   * - RING_BASE or size written during traffic
     - A line sent on the writeback port at or after the first cycle in which the packet's response is valid uses the new value. A line sent between the packet's transfer and that cycle may use either.
   * - Counter written during traffic
     - The counter holds the written value plus the events reported after the load. Events that happen between the packet's transfer and its response may fall on either side. Bank events reach the counters a few cycles after they happen. A read is exact when no other transfer and no launch of an update's invalidate happened in the 32 cycles before the packet, and no line is waiting for a writeback credit (section `Release`_ gives an update's duration).
   * - Counter read during traffic
     - Port counters hold exactly the transfers before the packet's edge, and WRITEBACK_LINES also the line whose ``writeback_valid`` pulse starts at that edge. Bank event counters follow the rule above.
   * - INJECT armed during traffic
     - The first line of the chosen bank launched after the write takes effect is marked. Which of the lines already waiting in the block that is, is free. Armed reads 1 until that launch.
   * - ERROR_CLEAR during traffic
     - Flags set before the packet's transfer are cleared. A flag set by a lookup while the clear is in progress may survive or be cleared. A read of a lost line transferred before the packet may return status 1 or 2 (section `Lost-line flags`_).
   * - Configuration packets during traffic
     - Packets are handled in ingress order with the lines around them, and every packet gets its response in order.
   * - Reset in mid-traffic
     - See `Reset`_. Everything held is lost and nothing is sent for it afterwards.
   * - Transfer in the first cycle after reset
     - Handled normally, as the first request to an empty block.
   * - Reset of this block alone with writebacks outstanding
     - The credit count restarts at 0. The receiver grants its free entries when ``writeback_restart`` falls, so it is never overfilled and never left without credits.
   * - Receiver leaving reset before this block
     - Its grants wait for ``writeback_restart`` to fall (receiver rule 1), so none is lost.
   * - ``read_response_ready`` held low
     - Responses are held. Reads stop being issued in the banks when their response room is taken, and ``read_request_ready`` falls when the read queues are full. Ingress, releases and writebacks go on. Nothing is lost or reordered.
   * - ``config_response_ready`` held low
     - Responses are held in order. ``ingress_ready`` falls when 3 responses are owed, because the port carries both lines and packets. Nothing is lost or reordered.

Bank link
=========

The partition ``rbc_bank`` has one link to the spine. Inputs from the spine
are named ``spine_*`` and outputs to the spine ``bank_*``. Every link port is
registered on both sides except ``spine_return_credit``, whose path inside
the partition runs from the pin to the return lane's registers. No
combinational path crosses the partition boundary. ``reset`` is synchronous and active high. ``scan_enable``,
``scan_in`` and ``scan_out`` serve the partition's eight chains, and
``test_mode`` is not used inside the partition.

Spine to bank
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Meaning
   * - ``spine_write_valid``
     - 1
     - write lane beat valid
   * - ``spine_write_last``
     - 1
     - 0 for beat 0, 1 for beat 1
   * - ``spine_write_data``
     - 256
     - line bits [255:0] in beat 0, [511:256] in beat 1
   * - ``spine_write_address``
     - 28
     - bank address {tag, set}, valid in beat 0
   * - ``spine_write_clean``
     - 1
     - store as a clean line (write-through), valid in beat 0
   * - ``spine_write_inject``
     - 1
     - the line carries the armed injection, valid in beat 0
   * - ``spine_command_valid``
     - 1
     - command lane valid, one command a cycle
   * - ``spine_command_release``
     - 1
     - 0 read, 1 release
   * - ``spine_command_address``
     - 28
     - bank address {tag, set}
   * - ``spine_command_tag``
     - 18
     - request tag of a read
   * - ``spine_return_credit``
     - 1
     - one pulse per read-response slot freed in the spine
   * - ``spine_writeback_grant``
     - 1
     - pulse, send the writeback buffer's line on the return lane
   * - ``spine_writeback_sent``
     - 1
     - pulse, that line has been sent on the writeback port, free the buffer
   * - ``spine_inject_target``
     - 2
     - INJECT target, held from a marked line's launch until the bank's next marked line
   * - ``spine_inject_first``
     - 9
     - INJECT first bit
   * - ``spine_inject_second``
     - 9
     - INJECT second bit
   * - ``spine_inject_double``
     - 1
     - INJECT double
   * - ``spine_error_clear``
     - 1
     - pulse, clear the lost-line flags

Bank to spine
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Meaning
   * - ``bank_write_credit``
     - 1
     - pulse per write-queue entry freed
   * - ``bank_read_credit``
     - 1
     - pulse per read-queue entry freed
   * - ``bank_release_credit``
     - 1
     - pulse per release-queue entry freed
   * - ``bank_return_valid``
     - 1
     - return lane beat valid
   * - ``bank_return_last``
     - 1
     - 0 for beat 0, 1 for beat 1
   * - ``bank_return_writeback``
     - 1
     - 1 for a writeback line, 0 for a read response, valid in beat 0
   * - ``bank_return_data``
     - 256
     - line bits [255:0] in beat 0, [511:256] in beat 1
   * - ``bank_return_tag``
     - 18
     - request tag of a read response, 0 for a writeback line, valid in beat 0
   * - ``bank_return_status``
     - 2
     - status code (table below), valid in beat 0
   * - ``bank_return_address``
     - 28
     - bank address of the read or of the written-back line, valid in beat 0
   * - ``bank_writeback_pending``
     - 1
     - level, the writeback buffer holds a line not yet granted
   * - ``bank_event``
     - 8
     - one-cycle event pulses, indexed as in `Bank events`_

Beats and credits
-----------------

Every line crosses a lane as two beats in consecutive cycles, beat 0 first.
Read misses and errors also send two beats. After reset the spine holds, per
bank, ``WRITE_QUEUE_DEPTH`` write-queue credits (2, or up to 4 when the queue
is made deeper), ``READ_QUEUE_DEPTH`` read-queue credits (4) and
``RELEASE_QUEUE_DEPTH`` release-queue credits (4), and spends one per line or
command. A bank starts with ``RETURN_CREDITS`` return credits (2) and spends
one per read response. A writeback line needs no return credit. It is sent
only after ``spine_writeback_grant``, which the spine gives when it holds a
writeback port credit for the line. The spine grants a bank only while
``bank_writeback_pending`` is high, and that level falls in the second cycle
after the grant, before the spine can grant any bank again, so a grant never
arrives while no line waits. A granted line is sent at a line boundary of the
return lane at which no read response waits and no read is in the
bank's compare stage (the cycle before it reaches the response queue). After 8
cycles of waiting it takes the next line boundary ahead of the responses, so
its beat 0 reaches the spine 4 to 13 cycles after the grant. A return credit is
counted at the edge at which ``spine_return_credit`` reaches the bank's pin
and can be spent in that cycle. The spine grants no
other bank's line until the beat 0 of the granted line has arrived. The bank
frees its writeback buffer on ``spine_writeback_sent``. A read and a release
can both be waiting for the command lane, and the read then goes first.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Status
     - Read response
     - Writeback line
   * - 0
     - hit, data valid
     - data valid
   * - 1
     - miss, data 0
     - not used
   * - 2
     - uncorrectable data error (data as read), or a miss in a set with its lost-line flag set (data 0)
     - uncorrectable data error when evicted, sent with ``writeback_error`` 1
   * - 3
     - not used
     - not used

A write-queue entry is taken, and searched by reads, from the write's beat 0.
A command that arrives in the same cycle as a write's beat 0 is younger than
that write. The write credit pulse leaves the bank at the edge at which the
allocation issues or the replay hits. Only the head of the write queue issues,
and no other write issues while a replay is in flight, so at most one write
credit pulse leaves a bank in a cycle. The next line can then be launched 5
cycles after the beat 0 of the line whose credit it uses, at the earliest. A release that
cannot find its line completes in the command input register and takes no
release-queue entry. Its release credit pulse leaves the bank two cycles after
the release arrived. When two release credits are freed in one cycle, the
second pulse follows in a later cycle.

The spine registers its reset once for each partition's ``reset`` pin, and
the partition registers it again. A partition's outputs follow its ``reset``
pin two cycles late. The partition's link input registers are not reset. The
spine launches nothing on a link, and ignores link inputs, from its own reset
until four cycles after it leaves reset.
