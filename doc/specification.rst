=========================
Crieff-RBC specification
=========================

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's
host interface. Received lines are written in from the receive packet pipeline
on the south edge. They are read, released and written back through the
host-interface controller on the north edge. The cache holds 1024 lines of 64
bytes in four banks. It is built in ASAP7 for one clock of 1.125 GHz (period
0.8889 ns, written as 888 ps in the constraints) at the SS corner (0.63 V,
100 C), with 27 ps setup and 8 ps hold uncertainty.

The design has two levels. The top level ``crieff_rbc`` holds the spine logic
and four instances of the hardened partition ``rbc_bank``, one bank each. The
ports, registers and ordering rules seen from outside are specified in the
Crieff-RBC interface, which this document does not repeat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top module and sign-off level
     - ``crieff_rbc``
   * - Partition module and sign-off level
     - ``rbc_bank``
   * - Partition instances
     - ``u_bank0`` (west outer), ``u_bank1`` (west inner), ``u_bank2`` (east inner, mirrored), ``u_bank3`` (east outer, mirrored)
   * - Clock port and constraint clock
     - ``clk``
   * - Modes
     - ``func`` (888 ps), ``shift`` (scan shift, 10 ns)
   * - Reset
     - ``rst_n`` at the top (active low), ``reset`` at a partition (synchronous, active high)
   * - Test ports
     - ``scan_enable``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` at both levels

Instance ``u_bankn`` serves bank n of the address map.

Line address and mapping
========================

A line is named by a 30-bit line address made of the wrap generation (1 bit),
the ring (5 bits), the slot (16 bits) and the line offset within the slot (8
bits, so a slot holds up to 16 KB). The tag, set and offset split follows the
reference thesis, section 2.2 "Caching". Each bank is 4-way set-associative
with 64 sets. The bank and set bits are the offset bits folded with slot, ring
and generation bits, so that long packets, streams of one-line packets and
many rings at the same slot all spread over the banks and sets. The tag is
{generation, ring, slot}. Because the generation is part of the tag, a line
refilled after its ring wraps never matches the previous pass of the same slot.
The offset is recovered from the bank, the set and the tag, so the writeback
address needs no extra storage. The bit-level formulas are given in the
interface, section "Field layouts".

Operations
==========

Ingress write
   A line arrives on the south ingress port with its line address in the
   sideband. It is written into its bank as a dirty line, or as a clean line
   when its ring is configured for write-through. A write-through line is sent
   on the writeback port before it goes to its bank. A write to a line that is
   already held replaces it. The new line takes an invalid way of the set and
   the older copy is invalidated in the same cycle, or, when the set has no
   invalid way, the new line overwrites the older copy in place.

Host read
   The host sends a line address and an 18-bit request tag. A hit returns the
   512-bit line, the tag and a status. A miss returns the tag and a miss
   status. A miss means that the line is on the writeback port or was never
   written. A read is held in the spine until every older ingress line of its
   address has launched to the bank, so it never reads the ingress pool or a
   write lane. In the bank, a line that is still held in the write queue, an
   eviction in flight or the writeback buffer is returned from there.

Release
   A consumer-index update names a ring, a slot with its generation and the
   number of lines in the slot. The release engine turns it into one
   invalidate per line. A line that matches is invalidated without writeback.

Eviction
   An ingress write to a set with no invalid way first evicts the tree
   pseudo-LRU victim. A dirty victim is written back on the north writeback
   port with its device address, and a clean one is dropped.

Configuration
   A line whose sideband marks it as a configuration packet is decoded by the
   spine. It reads or writes one register and gets one 64-bit response on the
   south configuration response port, in order. Registers hold each ring's
   writeback base address, slot size and write-through bit, the error
   injection control, the lost-line clear and the event counters.

Line states and replacement
---------------------------

A line is invalid, clean or dirty, which are the invalid, shared and modified
states of the reference thesis, section 3.2.2 "Cache Hierarchy". The writeback
rules are those of the reference thesis, sections 2.2 "Caching" and 3.2.2
"Cache Hierarchy". A dirty line stays in the cache until it is evicted, and
its eviction writes it to device memory. A clean line is dropped on eviction.
Here a clean line is a write-through line, which device memory already holds.
A release, which the reference thesis does not have, invalidates a line of
either state without writeback.

Replacement uses a tree pseudo-LRU of three bits per set. Bit 0 selects the
pair that holds the victim, bit 1 the way in the first pair and bit 2 the way
in the second pair. Touching a way sets the bits on its path to point away
from it and leaves the other pair's bit alone. All three bits are 0 after
reset. An allocation takes the lowest-numbered invalid way and otherwise the
victim.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bits 2, 1, 0
     - Victim
     - Touch of way
   * - x, 0, 0
     - way 0
     - 0 sets bit 0 to 1 and bit 1 to 1
   * - x, 1, 0
     - way 1
     - 1 sets bit 0 to 1 and bit 1 to 0
   * - 0, x, 1
     - way 2
     - 2 sets bit 0 to 0 and bit 2 to 1
   * - 1, x, 1
     - way 3
     - 3 sets bit 0 to 0 and bit 2 to 0

The bits are touched in stage S by a read that hits in the SRAMs and is not
answered from the write queue, by an allocation (including a checked
allocation, which touches the way it takes) and by a replay that hits. A read
answered from the write queue does not touch them, even when the SRAMs also
hold an older copy of its line, and neither does a read answered from the
writeback buffer, a release or an eviction.

Errors
------

Every 64-bit data word carries 8 check bits of a (72,64) Hsiao SEC-DED code,
and every 22-bit tag carries 6 check bits of a (28,22) Hsiao code. The exact
matrices are a choice of the RTL, because verification depends only on
correction of one bit and detection of two. Single-bit errors are corrected
on the fly and are not scrubbed. An uncorrectable data error is returned with
the read (status 2) or sent with the written-back line (``writeback_error``).
An uncorrectable error in a valid way's tag invalidates that way, since its
address is lost. When that way was dirty its data is lost too, and the set's
sticky lost-line flag is set, so that a read of the lost line does not miss
and make the host read stale device memory. Only valid ways' tags are checked,
and a clean victim's data is not checked.

The decoders treat a syndrome of odd weight as one bit in error, which they
correct, and a non-zero syndrome of even weight as uncorrectable. Three or
more flipped bits in one word are not reliably flagged and may be miscorrected.
A lookup checks the tags of the valid ways of its set, an eviction reads and
checks only its victim's tag, and a checked allocation (rule 4) checks the
valid ways among the other three.
Bank
====

Each bank holds four ``fakeram_256x128`` data SRAMs (``u_data_sram0`` to
``u_data_sram3``, where ``u_data_sramq`` holds line bits [128q+127:128q]), one
``fakeram_256x64`` check SRAM (``u_check_sram``, 8 check bits per 64-bit word)
and four ``fakeram7_64x28`` tag SRAMs (``u_tag_sram0`` to ``u_tag_sram3``, one
per way). A line's data sits at SRAM address {set, way}. Every SRAM is used
behind a wrapper module, in which the macro instance is ``u_macro``. Clock
gates and the reset synchronizer have wrappers too. The three macros
have LEF and a typical-only Liberty view in the kit, so timing and power that
rest on them are estimates. The project has its own simulation models with the
kit's pins. Their read data is registered (a read returns the old contents one
cycle later) and a write replaces the whole word, since the macros have no
write mask.

Line state is kept in flops. Each of the 256 lines has a valid bit, a dirty
bit and a 4-bit partial tag, four parities of its 22-bit tag (the interface's address table). Each set has three pseudo-LRU bits and one lost-line flag.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Queue or buffer
     - Depth
     - Use
   * - Write queue
     - 2 lines
     - ingress lines from the write lane, searched by host reads (the sizing parameter, 2 to 4 accepted)
   * - Read queue
     - 4
     - host reads from the command lane
   * - Release queue
     - 4
     - invalidates from the command lane
   * - Response queue
     - 4 lines
     - read results waiting for a return credit
   * - Writeback buffer
     - 1 line
     - an evicted dirty line until the spine reports it sent
   * - Copy register
     - 1 line
     - the line of a read served from the write queue or the writeback buffer, taken in S

Pipeline
--------

The bank runs one operation a cycle through an in-order pipeline. An
operation is issued at the edge that loads its Q register, and Q, T, K, S, D
and E name the cycles in which it is held in each stage. The SRAMs are clocked
at two edges. At the edge that ends Q, a lookup reads the four tags, an
allocation writes its tag, data and check bits, and an eviction reads its
victim's tag, data and check bits. A checked allocation (rule 4) also reads
the tags of the other three ways at that edge. At the edge that ends S, a host
read that hits reads its line's data and check bits, and a replay that hits
overwrites its line in place.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - Issue
     - Pick the next operation. Writes and the evictions that they need go first, then reads, then releases. A write that waits only for reads on the data SRAM port holds further reads back (rule 8). A write decides here whether it allocates, allocates checked, evicts first or is replayed as a lookup, and which way it takes.
   * - Q
     - SRAM access at the end of Q. A host read searches the write queue.
   * - T
     - SRAM outputs.
   * - K
     - Tag SEC-DED check and correction.
   * - S
     - Tag compare, then the set's state read-modify-write in this one cycle, set select included. A checked allocation invalidates an older copy of its line here. A read served from the write queue or the writeback buffer copies its line into the copy register. Data SRAM access at the end of S for read hits and replay hits.
   * - D
     - Raw data and check bits of a read hit.
   * - E
     - SEC-DED correction of the read line and launch of its two beats toward the spine.

These rules keep the pipeline correct.

1. Every state change happens in stage S, in one cycle. A release and a
   refill of the same set in consecutive cycles therefore see each other.
2. A write or an eviction decides its way at issue, from a registered copy of
   its set's state (valid and dirty bits, partial tags and pseudo-LRU bits)
   that includes the update made in S in the same cycle. It is issued only
   while no older operation on its set is in Q, T, K or S, so that the copy is
   final. There are two exceptions. The allocation that follows its own
   eviction into Q in the next cycle takes the victim's way. A write that
   takes an invalid way does not wait for reads and releases of its set. A
   read changes the pseudo-LRU bits, which the choice of an invalid way does
   not use, and invalidates a way whose tag it finds uncorrectable. A release
   only frees a way. Neither can make the chosen way valid, so it stays invalid
   until the write's own S. Such a write still waits for an older release of
   its own line (rule 6). Evictions and replays wait for every read and
   release of their set in Q to S, whatever its age. The wait for evictions
   keeps a victim from being chosen while a read of it is in flight, which
   would otherwise return the refill's data under the read's tag.
3. An eviction is issued as soon as its write is at the head of the write
   queue and the set has no invalid way. A dirty victim needs the writeback
   buffer free. A clean victim does not wait for it and is dropped.
4. A write whose partial tag matches a valid way in the copy of its set may be
   a duplicate. When the set has an invalid way, the write is issued as a
   checked allocation of that way, which also reads the tags of the other
   three ways. In S the full tags decide, and a valid way that holds the same
   line is invalidated in the state update that validates the new way. A false
   match therefore costs nothing, and a true duplicate moves to the new way
   with its new data. When the set has no invalid way, the write is issued as
   a lookup (a replay). A replay that hits overwrites that way in place at the
   edge ending S. A replay that misses is issued again, at the head of the
   write queue, without the partial-tag check, so it is never replayed twice.
   It is an allocation when the set then has an invalid way and otherwise an
   eviction followed by its allocation. No other write is issued while a
   replay is in flight, whether it hits or misses.
5. A write-queue entry is allocated, and matched by host reads, from its
   write's beat 0. It frees when its write issues as an allocation or its
   replay hits, and its write credit leaves the bank at that edge. Only the
   head entry issues and no other write issues while a replay is in flight, so
   at most one credit leaves a bank in a cycle. Until then
   host reads match it, the youngest matching entry first, and a read copies
   the matched line into the copy register in S. The entry cannot be refilled
   before that copy, because a new line needs at least four cycles after its
   credit to reach the entry.
6. No write passes an older release of the same line, and no read or release
   passes an older write of the same line. Each write-queue entry records the
   releases queued at its beat 0, and each read and release records the
   write-queue entries present at its arrival, so age is known in both
   directions. A command that arrives in the same cycle as a write's beat 0 is
   younger than that write. A read or release also waits while a write of its
   set that is older than it is next to issue, so that a stream of reads
   cannot hold that write back under rule 2. Reads of other sets do not wait
   here, and rule 8 keeps them from holding the write back on the data SRAM
   port. The write next to issue is the
   head of the write queue, or the entry behind it while the head's allocation
   is in Q. A read still goes while that write waits for the writeback buffer
   or takes an invalid way, since such a write does not wait for reads of its
   set (rule 2), and a release goes while the write evicts. These exceptions
   are judged from the head's copy of the cycle before, which does not yet
   show an allocation of the set in Q to K. A read can therefore pass a write
   that then has to evict, and that eviction waits for the read under rule 2.
   The slip costs the write at most the flight of one allocation, and the data
   stays correct. A release never waits for a younger
   write, so a write held behind an older release of its line (the first
   sentence) cannot deadlock with it. The spine launches a line only after the
   edge at which the last invalidate of an older update of its slot has
   launched, so such a release is already in the release queue when the
   line's beat 0 arrives.
7. A release is checked in the bank's command input register against the
   state flops of its set, the allocations and replays of that set in Q to S
   and the lines waiting in the write queue. When its partial tag matches no
   valid way and none of those holds its line, it completes there and takes no
   release-queue entry. Its release credit pulse leaves two cycles after it
   arrived. When two release credits are freed in one cycle, the second pulse
   follows in a later cycle.
8. Allocations and evictions use the data SRAMs at the edge ending Q, and
   read hits and replay hits at the edge ending S. An allocation is therefore
   not issued while a read is in K, and an eviction, with the allocation that
   follows it, not while a read is in T or K. A read and a replay cannot meet
   on the port, because both use it in S. While the head write could issue
   but for reads on the port, no read is issued: an eviction waiting for a
   read in T or K holds every read, and an allocation waiting for a read in
   K holds reads while a read is in T as well. The write then issues within
   two cycles, so a stream of reads of other sets cannot keep it off the port.
   An allocation that waits for a read in K alone issues in the next cycle,
   and a read may go meanwhile.
9. A host read is issued only while fewer than four reads hold a place in the
   response queue. A read holds its place from issue until its last beat
   leaves the bank. A read that misses in the SRAMs takes the line from the
   writeback buffer in S, unless a younger write of that line has been stored
   since. An evicted dirty line is loaded into the buffer in the eviction's T
   and can be read there from the cycle after the eviction's S. A read of the
   victim issued after the eviction reaches S in the cycle after that at the
   earliest, because the allocation takes the issue slot behind the eviction.
   The buffer keeps the line's uncorrectable-error flag, so a read answered
   from it returns status 2 with the data as read when the line had an
   uncorrectable word.
10. A line leaves the writeback buffer only when the spine reports it sent on
    the writeback port. A granted writeback line goes on the return lane at a
    line boundary at which no read response waits (queued or leaving D, with
    or without a return credit) and no read is in S, so its two beats
    normally take cycles in which the lane would carry no response. What a
    line boundary sends is therefore chosen without the return credit, which
    only decides whether a waiting response starts. A granted
    line that has waited ``WRITEBACK_WAIT_LIMIT`` (8) cycles is overdue. It
    then takes the next line boundary ahead of the responses, which wait in
    the response queue. The wait counts the cycles in which the writeback
    buffer is granted and its beat 0 is not selected for the lane, from the
    cycle after the grant reaches the bank's input register. A line boundary
    comes at least every second cycle, so the wait is at most 9 cycles,
    whatever the read stream, and beat 0 reaches the spine 4 to 13 cycles
    after the grant leaves the spine's register. The responses held meanwhile
    fit in the response queue, since a read is issued only while fewer than
    four hold a place there (rule 9).
11. An uncorrectable tag error on a valid dirty way, found by a lookup, a
    checked allocation or an eviction, sets the set's lost-line flag in S. A
    read that misses in a flagged set is answered with status 2 and data 0,
    the detecting read included. ``spine_error_clear`` clears every flag of
    the bank. A read sees the flag as it stands in its own S.

Rules 2, 4 and 8 are stricter than the first plan, which chose the way in T
and held a write back only for an older operation in K or S. The protocol
models found that reading of the rules faulty, and the rules above contain
their fixes (Protocol models, section Counterexamples).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Counterexample
     - Rule that fixes it
   * - Q misses the way filled in S
     - rule 2, the decision from a copy that includes S and the wait over Q to S
   * - A read meets a replayed overwrite
     - rule 8, a replay overwrites in S where a read uses the port
   * - A replay that misses does not count under rule 8
     - rule 4, no write is issued while a replay is in flight
   * - An ingress line waits for any matching update
     - spine rule on lines and updates (section Spine, Ingress distribution)
   * - ``writeback_restart`` shorter than the credit loop
     - the minimum ``rst_n`` low time (interface, section Reset)

Spine
=====

The spine holds everything between the top ports and the four bank links.

Ingress distribution
   A pool of 8 lines, the south input register included, takes lines from
   the ingress port. Each line goes to its bank's write lane when that bank
   has a write-queue credit, oldest first per bank, so a busy bank does not
   block the others. ``ingress_ready`` is low while 8 lines are held or 3
   configuration responses are owed. A line waits while an update entry with
   its tag (ring, slot and generation) still has invalidates to launch,
   including an update accepted at the same edge as the line, which counts as
   older. A line waits only for updates accepted before it or with it, since
   waiting for a younger update deadlocks. A waiting line at the head of its
   bank blocks only that bank. The write-through bit is sampled in ingress
   order, so a line sees every configuration packet that came before it. A
   write-through line is launched to its bank only with a writeback grant,
   and its copy for the writeback port is taken from the lane's launch
   register. A line counts as launched when its beat 1 has left.

Host read issue
   A read is held in the north input register and then in its bank's wait
   queue of 2 entries. Reads of one bank launch in request order.
   ``read_request_ready`` is high while every bank's wait queue has room. A
   read launches with a read-queue credit, at the earliest one cycle after the
   beat-1 launch of every older ingress line with the same address. The
   search covers the pool and the south input register. Reads win the command
   lane over releases.

Read-return merge
   Each bank has a return buffer of 2 lines (``RETURN_CREDITS``) in the spine.
   Its slot indices wrap by overflow, so the count must be a power of two.
   Lines are assembled from their two beats and sent on the response port, one
   per cycle. The bank that owes the most reads goes first, round robin among
   equals, so that a bank with a burst of reads does not fall behind while the
   others drain. The merge sees the oldest response of each bank. When one
   has waited ``MERGE_AGE_LIMIT`` (16) cycles at the head of its bank's return
   buffer it is overdue, and overdue responses go ahead of that order, round
   robin among themselves. An overdue response is therefore loaded into the
   response register within four loads, the other banks' overdue responses
   first. A response at the head of its return buffer leaves within 16 cycles
   and four transfers that the host accepts, however many reads the other
   banks owe. The response behind it reaches the head when it leaves, and
   its own 16 cycles start then. The age count stops at
   the limit. The return credit of a slot leaves in the cycle after the slot
   is taken. The bank counts it at the edge at which it reaches the bank's
   pin and can spend it in that cycle, so the return loop is 4 cycles
   (section "Credit loops").

Release engine
   The update queue has 8 entries. With 4, one-line updates waited behind
   longer ones and the workload stalled updates for 34 to 64 cycles in a
   window. A new entry records the older pool lines of
   its slot in its first cycle and launches invalidates from its second. It
   launches up to four invalidates a cycle, one per bank, each with a release
   credit and only in a cycle in which that bank launches no read. A bank's
   invalidates wait for the older lines of the same slot and generation bound
   for that bank, at any offset. This is more than the rule needs and costs
   little. On each bank an entry that frees with this invalidate goes first,
   taking turns with the oldest entry so that none waits for ever. At most
   three updates of more than 32 lines are held at once, which bounds the
   time from an update's acceptance to its last invalidate. An entry frees when its
   last invalidate has launched, and an entry with a count of 0 frees after
   one cycle. Counts above 256 stop at offset 255. A release may pass an older
   read that still waits in the spine.

Writeback arbiter
   Round robin over eight requesters, the four banks' writeback buffers and
   the four banks' write-through lanes, granting only while it holds a port
   credit. A credit is spent at the grant. One line at a time is assembled in
   the writeback output register. A bank's line arrives at least four cycles
   after its grant and at most 13, since a granted line waits at most 9 cycles
   for the return lane (rule 10). The next bank is granted once the current
   line's beat 0 is in. A write-through line is granted only while no beat is expected.
   The round robin picks among all requests, and while its pick may not be
   granted yet, no other requester is granted either. A write-through lane
   therefore waits for the lines in flight and is not passed by banks that
   are granted back to back, and every requester is granted within seven
   other grants. A
   write lane asks for a grant only when its head line is a write-through line
   that waits for no update and holds a write credit, and it launches that
   line's beat 0 in the cycle of the grant, so a granted write-through line
   never waits. A bank is granted only while it reports a line waiting, and
   the report falls before the spine can grant again. The device address is
   computed when the line is sent, and the bank is told when its line has
   left.

Configuration decoder
   Runs each configuration packet in the cycle after its transfer, in ingress
   order, reads or writes the register file and the counters, and queues the
   response, which reaches the port two cycles after the access. It sums the
   four banks' event pulses into the event counters and drives the injection
   fields and the error clear to the banks. It marks the first line launched
   to the chosen bank while INJECT is armed, and clears armed at that launch.
   A bank keeps the injection fields of its last marked line until its next
   marked line.

Reset
   The reset synchronizer ``rbc_reset_sync`` and one reset register per
   partition.

Clock, reset and test
=====================

There is one clock. The top's tree is rooted in the spine and drives the
spine's registers and each partition's ``clk`` pin, which sits at the middle
of the partition's spine-facing edge. The outer partitions' clock wires run
over the inner partitions on M7 and M6 with twice the spacing and a width of
0.160 um, the kit's next legal width above double on those layers. The top
balances its registers to the partitions' own insertion delay, taken from
their timing views. SRAM clock pins hang on the register tree.

``rst_n`` is synchronized in the spine by ``rbc_reset_sync``, two plain flops
without asynchronous reset. Both the assertion and the release of ``rst_n``
therefore reach the design only on a clock edge, and every reset in the design
is synchronous. This matters because the spine's reset fans out to thousands
of flops, and an asynchronous assertion could reach them at any point of the
cycle. The synchronized reset is registered once in the spine for each
partition's ``reset`` pin, and the partition's own reset input register is
the second stage. A partition's outputs follow its ``reset`` pin two cycles
late, through that register and its output registers. The spine launches and
captures nothing on a link until four cycles after it has left reset.
``test_mode`` bypasses the synchronizer, so that scan controls the reset
directly. The spine gates its ready and valid outputs with its reset and
forces ``writeback_restart`` high with it, so that no port takes a transfer
while the logic behind it is in reset. Its ready registers reset to 1. The
port-level timing of a reset is specified in the interface, section "Reset".

Scan is full except the two synchronizer flops. The kit's scan flop has no
reset, which is one more reason why every reset is synchronous. Each level
has eight chains. The top's ``scan_in`` feeds ``u_bank0``, whose ``scan_out``
feeds ``u_bank1``, then ``u_bank2`` and ``u_bank3``, and the top's own chains
run from ``u_bank3``'s ``scan_out`` to the top's ``scan_out``. The RTL ties
``scan_out`` to 0 inside each level, and the chains are stitched after
placement. Wide enable-loaded registers (queue entries and line buffers) are
clock gated through ``rbc_clock_gate``, which wraps the kit's ICG with its
test enable on ``scan_enable``. In ``func``, ``scan_enable`` and ``test_mode``
are held at 0 by case analysis. In ``shift``, ``test_mode`` is held at 1 and
``scan_enable`` is timed as an input.

Floorplan
=========

The outline is long east to west, with the receive packet pipeline to the
south and the host-interface controller to the north. Its area was fixed at
RTL freeze (commit bd4ccae, section "RTL freeze") from the scan-inserted
synthesized area at 54% utilization. Its shape follows the requirements' aspect
of about 5 to 1: the height of 147.42 um (546 rows) is the one at which the
partitions, channels and spine at that area give a die of 5.01 to 1. The
widths below are derived under "Sizes and margins".

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - West to east
     - Width
   * - ``u_bank0`` (R0), channel, ``u_bank1`` (R0), channel
     - 144.504 + 9.990 + 144.504 + 9.990 um
   * - Spine
     - 121.068 um
   * - Channel, ``u_bank2`` (MY), channel, ``u_bank3`` (MY)
     - 9.990 + 144.504 + 9.990 + 144.504 um
   * - Die
     - 739.044 x 147.42 um (5.01 to 1)

The first outline kept the 132.84 um height of the early plan and came to
6.15 to 1 (817.128 um wide). That height had itself been derived from 5 to 1
on the estimated area, so the outline was made taller at the same area once
the frozen netlists gave the real one.

Partitions span the full height. Channels are 9.990 um wide, the widest on the
site grid within 10 um, and hold only top-level wires and power, so no cell is
placed in them.

Layers
   Partitions use M1 to M5 for signals and power, with power pins on M5. The
   top routes signals up to M7 and carries power on M8 and M9, joined to the
   partitions' M5 straps by via stacks. The outer partitions' links run over
   the inner partitions on M6, with M7 for jogs, and drop to their pins in the
   channel between the two partitions.

Top-level pins
   The ports lie in a band centered on the spine inside the middle third of
   each long edge, on M5 and M7 above the spine and channels and on M7 alone
   where the band reaches over an inner partition. Clock, reset and test ports
   are on the south edge, which carries fewer signals.

Partition pins and mirroring
   A partition keeps its link, clock, reset and scan pins on its spine-facing
   edge (east in R0) on M4. The east instances are mirrored about the spine
   axis (MY), which keeps the pin order from north to south, so one pin order
   serves all four placements.

Inside a partition
   The SRAMs stand upright (R0 or MY, so that their M4 power bars cross the M5
   straps) in the part away from the spine, about 72% of its width, which
   leaves a pipeline strip of about 40 um along the spine-facing edge. The data
   SRAMs form two facing pairs, each pair sharing a datapath channel that
   carries the wires of its pins. The channels are kept free of logic, and
   each pair's write registers, read capture and SEC-DED slice sit at the
   channel's ends in the bands. The check and
   tag SRAMs stand next to the pipeline logic, which runs along the
   spine-facing edge. The north and south bands above and below the SRAM row
   (about 30 um north and 34 um south) carry the data lanes between the pairs and the
   pipeline logic. Over the second pair and the check column they are held to
   45% cell density, so that the SEC-DED and return logic can sit near the
   SRAMs while the lanes keep their tracks.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Item
     - Budget
     - Plan
   * - Read-hit latency, north request port to north response port
     - 13 cycles
     - 12 cycles at every bank (table below)
   * - Bank pipeline slots, no evictions
     - 1 a cycle
     - 0.75 (write, read, release 0.25 each), with replays only in sets that have no invalid way
   * - Bank pipeline slots, every write evicting
     - 1 a cycle
     - 0.85 (evictions 0.25, releases of evicted lines mostly skip the pipeline)
   * - Bank data SRAM port
     - 1 a cycle
     - 0.75 with every write evicting
   * - Bank write lane (spine to bank)
     - 1 beat a cycle
     - 0.5
   * - Bank return lane (bank to spine)
     - 1 beat a cycle
     - 0.5 for reads, 1.0 with every write evicting
   * - Command lane
     - 1 command a cycle
     - 0.5
   * - Write credit loop
     - 0.25 line a cycle per bank, with bursts
     - 2 credits over 5 cycles, 0.4
   * - Read-queue credit loop
     - 0.25 a cycle per bank
     - 4 credits over about 5 cycles, 0.8
   * - Return credit loop
     - 0.25 line a cycle per bank
     - 2 credits over at most 5 cycles, 0.4 (4 cycles while the host takes every response, 0.5)
   * - Static IR drop per rail
     - 3%
     - 1.0% in a partition, 2.0% at the top, because their drops add
   * - SLVT cells
     - 32% of cells
     - per partition and over the block
   * - Utilization
     - 54%
     - cells, taps and macros over the core in a partition, top-level cells over the spine region at the top
   * - Cells
     - 25,000 per partition (requirement estimate), 49,000 top (corrected at the first synthesis)
     - 23,380 per partition and 49,302 at the top (spine 49,234) at RTL freeze; the limits allow twice each

The rates assume the sustained workload with lines spread evenly over the
four banks, so each bank sees a quarter of one write, one read and one
release a cycle. The rows with every write evicting also assume a quarter of
an eviction a cycle per bank, which the single writeback assembly does not
allow (see "Credit loops"), so they are upper bounds.

Read latency
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register holding the read
   * - 1
     - spine north input register (loaded at the edge that accepts the request)
   * - 2
     - spine command launch register, after bank select
   * - 3
     - bank command input register (an outer bank's link wires run about 170 um)
   * - 4
     - bank issue register (Q)
   * - 5
     - tag SRAM output (T)
   * - 6
     - corrected tags (K)
   * - 7
     - compare and state update (S), the data SRAMs are clocked with the hit way's address
   * - 8
     - raw data and check bits (D)
   * - 9
     - corrected beat 0 in the bank's launch register (E)
   * - 10
     - beat 1 launched, spine captures beat 0
   * - 11
     - spine captures beat 1
   * - 12
     - spine response output register

The one-cycle tag and data SRAM accesses in cycles 5 and 8 rest on the
typical-only SRAM models and are estimates. The 13-cycle limit leaves one
cycle of margin.

The merge adds no cycle to a read that finds the response port free. Under
load a response at the head of its bank's return buffer waits at most 16
cycles at the merge before it is overdue, and then at most four transfers that
the host accepts (section Spine, Read-return merge).

Credit loops
------------

Write credit. The spine launches beat 0 in cycle c and beat 1 in c + 1. The
bank holds beat 0 in its input register in c + 1 and beat 1 in c + 2, and the
allocation can be issued at the end of c + 2. The credit pulse leaves at that
edge and is in the bank's output register in c + 3 and in the spine's input
register in c + 4. The next line using it is launched in c + 5. The loop is 5
cycles, so two credits carry 0.4 line a cycle per bank.

Return credit. A read's beat 0 leaves the bank in cycle 9 and its line moves
to the response output register at the end of cycle 11. The freed slot's
credit is launched in cycle 12, or 13 when the slot frees only as the host
takes the response. The bank counts it at the edge at which it reaches the
pin and can spend it in that cycle, so the next line can leave in cycle 13 or
14. The loop is 4 cycles, and
two credits carry a line every second cycle, as much as the lane carries.
``spine_return_credit`` is therefore the one link input that is not
registered at the partition's pin. Its path inside the partition runs through
the return lane's start logic to the lane's output registers, within the input
budget of section "Bank links".

Evictions. The spine assembles one writeback line at a time. A bank's line
arrives at least four cycles after its grant, and the next grant waits for the
current line's beat 0, so a grant is given about once in six cycles whatever
the bank. The one-line writeback buffer per bank cannot hide this, because a
bank holds only one line that waits for a grant, and a granted line waits on
the return lane for gaps between read responses (rule 10). With every write
evicting, the eviction-regime run measures 0.163 line a cycle for the block
(163 lines written and 163 read per 1000 cycles at both accepted depths). A write-through line needs three
cycles of the writeback output register, so write-through traffic is at most
one line every 3 cycles for the block.

Sizes and margins
=================

Sizes are counted on the synthesized netlists of the current RTL, with every
flop taken as the kit's scan flop (``SDFHx1_ASAP7_75t_R``, 0.3645
um\ :sup:`2`). The SRAM areas come from the kit's LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - Size
     - Area per partition
   * - 4 x ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 5,618 um\ :sup:`2`
   * - 1 x ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 702 um\ :sup:`2`
   * - 4 x ``fakeram7_64x28``
     - 14.63 x 6.0 um
     - 351 um\ :sup:`2`
   * - Total
     -
     - 6,671 um\ :sup:`2`

The requirements estimate about 25,000 cells a partition and 16,000 at the
top. The design differs from that estimate at the planned write-queue depth
of 2, so the planned sizes are corrected to the counts below, which are those
of the synthesized netlists at RTL freeze (bd4ccae), neither padded nor cut.
The first synthesis, before freeze, counted 16,297 spine flops and 44,896
spine cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Flops
     - Cells
     - First plan
   * - Partition
     - 7,897
     - 23,380
     - 7,400 flops, 25,000 cells
   * - Spine
     - 16,733
     - 49,234
     - 15,600 flops, 25,000 cells
   * - Block
     - 48,321
     - 142,754
     - 125,000 cells

Partition area
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Partition flops
     - Count
   * - Line state (256 x valid, dirty, 4-bit partial tag), pseudo-LRU bits and lost-line flags
     - 1,792
   * - Write queue, 2 lines with address, flags and age vectors
     - 1,330
   * - Read queue (4 x 47) and release queue (4 x 29)
     - 304
   * - Response queue, 4 x (512 data, tag, status, address)
     - 2,250
   * - Writeback buffer
     - 545
   * - Copy register for reads served from the write queue or the writeback buffer
     - 512
   * - Return lane output registers
     - 307
   * - Link input registers
     - 363
   * - Pipeline registers, credits and control
     - 450
   * - Total
     - about 7,900

At RTL freeze the synthesized partition has 7,897 flops and 23,380 cells. The
copy register is new since the first plan, and the write queue holds check
bits and age vectors that the plan left out. The cells, taps and SRAMs come to
11,502 um\ :sup:`2`, which at 54% gives the partition's outline of
144.504 x 147.42 um (21,302.8 um\ :sup:`2`, filled to 54.0%), as given in
Partition implementation, section Outline.

Spine area
----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Spine flops
     - Count
   * - South input register
     - 545
   * - Ingress pool, 8 x (512 data, 28 address, bank, flags) and the update waits
     - 4,380
   * - Write lane launch registers, 4 x 340
     - 1,360
   * - Return buffers with their link capture registers, 4 x 1,389
     - 5,556
   * - Response output register
     - 535
   * - Writeback line assembly and output register
     - 660
   * - North input register, read wait queues and command launch registers
     - 690
   * - Update queue, 8 entries with cursors and pool snapshots
     - 670
   * - RING_BASE (32 x 40), RING_CONTROL (32 x 5), INJECT, counters (12 x 32), response delay and queue
     - 2,200
   * - Credits, arbiter and reset registers
     - 60
   * - Total
     - 16,656 (estimate), 16,733 synthesized

At RTL freeze (commit bd4ccae) the synthesized spine has 16,733 flops, 23,708
logic gates and 8,632 inverters, 49,234 cells in all. Most of the inverters
serve flops, because the kit's flops have only an inverted output (QN). The
top's cell count is above the requirements' estimate of 16,000; the
specification's limits therefore plan the top at the 49,000 cells of its first
synthesis, with a ceiling of twice that (98,000), as for the partition. With scan flops the spine's cells take 9,468 um\ :sup:`2`, and the taps of its
rows about 63 um\ :sup:`2` more, which needs 17,652 um\ :sup:`2` at 54%, or
121.068 um of width over the spine's 145.8 um of rows (Top-level
implementation, section Floorplan).

Outline
-------

Four partitions of 144.504 um, four channels of 9.990 um and a spine of
121.068 um give a die of 739.044 x 147.42 um (108,950 um\ :sup:`2`), an
aspect of 5.01 to 1. At RTL freeze the spine was sized without its taps
(120.150 um, a die of 738.126 um); with them its cells and taps filled 54.5%
of the rows (crieff_rbc-10), so the taps now count, and the die stays within
the 109,300 um\ :sup:`2` of its goal. The block has about 143,000 cells after synthesis and 36
SRAMs. The first plan's 89 um spine and 729 um die rested on 15,600 spine
flops and 9,500 other spine cells, and the real spine has about 49,000 cells
in all.

Bank links
----------

An outer partition's link runs from the spine's west or east edge across the
inner partition and its channel to the outer partition's spine-facing edge,
about 155 um, plus about 15 um inside the spine and the partition, so about
170 um on M6. The platform's M6 figures (11.9 ohm and 0.176 fF per um) give 2.0 kohm
and 30 fF. A ``BUFx4_ASAP7_75t_R`` driver at the slow corner takes at most about
88 ps into such a load (35 fF in its Liberty table), and the wire adds about
30 ps (Elmore, R x C / 2), so the wire stage takes about 120 ps. With a flop's clock to
output and setup of about 100 ps and the 27 ps uncertainty, a link path uses
about 250 ps of the 888 ps cycle, which leaves about 630 ps for clock skew
between the spine and the partition and for detours. No repeater is needed,
which matters because the channels hold no cells. These are estimates from
the platform's wire figures, to be replaced by extracted timing.

The partition's link ports have one set of budgets for all four placements.
Inputs (``spine_*``) are given 480 ps of external delay and outputs
(``bank_*``) 440 ps. The outer command lane arrived 451.6 ps after the
partition's mean clock arrival in the placed contexts of rbc_bank-09 in
crieff_rbc-09, so the input budget covers the outer placement with about
28 ps to spare, and it leaves at least 381 ps inside the partition for the
port register.
On the hold side the outputs must hold for 60 ps after the partition's mean
clock arrival, and inputs may change 10 ps before it (Partition
implementation, section "Port budgets").

Tracks
------

An outer link has 361 wires toward the partition and 319 back, 680 in all.
Over an inner partition they share M6 (64 nm pitch, about 2,300 tracks over
147 um, less the rows that the grid's via stacks take). No port wire runs over an inner partition, because every pin lies
above the spine and its channels, so the links take about a third of M6 there
(estimate).
The partition's own pins, about 700 with clock, reset and scan, use about a
quarter of the about 3,070 M4 tracks of its spine-facing edge.

The north edge has 1,174 signal ports and the south edge 664. They fit in the
part of the pin band above the spine and its channels, at every fourth track
on the north edge (Top-level implementation, section Pins).

Power
-----

The SRAMs of one partition draw about 20.8 mW (4 mW per 256x128, 2 mW per
256x64 and 0.7 mW per 64x28), 83 mW for the block. These per-macro figures are
assumed, since the kit's SRAM views are typical-only. The logic's share comes
from the workload run's activity. The static IR drop is held to 1% of the rail
in a partition and 2% at the top.

The chip is assumed to feed the block from bumps with 16 um pads, VDD and VSS
alternating every 25 um along rows 50 um apart, each rail's bumps 50 um apart
in both directions, with the middle row on the partitions' centre line. The
top's grid carries that current on M9 straps 4.0 um wide at a 10.8 um pitch a
rail and M8 straps 0.8 um wide at 5.4 um, joined to the partitions' M5 straps
by via stacks at every crossing. The sign-off analysis takes a partition's
current at the middle of each of its M5 supply pins, so one pair of M8 straps
straddles the partitions' centre line. A partition is judged with its sources
at the via stacks that the top drops onto it.

RTL freeze
==========

The RTL was frozen at commit bd4ccae (the partial-tag table), and the areas
were fixed from the scan-inserted synthesized area of that RTL. The RTL has
changed since, at b523385, as recorded below. At 54% utilization and the height
at which the die is about 5 to 1 (section "Floorplan"), the outlines are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Outline
     - Die area
   * - ``rbc_bank``
     - 144.504 x 147.42 um (54.0% utilized)
     - 21,302.8 um\ :sup:`2`
   * - ``crieff_rbc``
     - 738.126 x 147.42 um (5.01 to 1; spine at 54.0%)
     - 108,815.5 um\ :sup:`2`

After freeze an RTL change needs a reason from a report, a review or a
failing test, and the design review record lists it with that reason. The
bank's pipeline and return lane changed after freeze at commit b523385 for the
workload's rate (rules 2, 4 and 10). The outlines of the table were laid out
with that RTL (runs rbc_bank-09 and crieff_rbc-08).

Release 1.1 changes the return path of both levels, in the same outlines:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Reason
   * - Response merge: a response that has waited 16 cycles is overdue and goes ahead of the owed order (section Spine, Read-return merge)
     - finding T13 (Design review, section "Third review"): a bank's response could wait without bound while the other banks owed more reads
   * - Return lane: a granted writeback line that has waited 8 cycles takes the next line boundary (rule 10)
     - finding T3: a granted line's wait for the lane had no bound, and the writeback arbiter waits for its beat 0
   * - The bank spends a return credit in the cycle in which it reaches the pin, so the return loop is 4 cycles (section "Credit loops")
     - the read goal: the loss trace charged 14 and 10 lost response cycles at depths 2 and 4 (seeds 1 to 32) to the return credit
   * - A read is not held behind an older write of its set that takes an invalid way (rule 6)
     - the read goal: such a write does not wait for reads (rule 2), and the trace charged lost response cycles to reads held behind writes

Release 1.2 changes the bank's issue control and the spine's writeback
arbiter, in the same outlines (Design review, section "Defects after release
1.1"):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Reason
   * - A write that waits only for reads on the data SRAM port holds further reads back (rules 6 and 8)
     - defect D1: a read stream to other sets of a bank kept its evictions off the port, and then all ingress
   * - The writeback arbiter's round robin picks among all requests and waits for a pick that cannot be granted yet (section Spine, Writeback arbiter)
     - defect D2: banks granted back to back kept a write-through lane out for as long as any bank had a line pending

Verification
============

The self-checking top-level testbench is written from this specification and
the interface. Its workload run offers one line to write and one to read every
cycle, in packets of 1, 9 and 24 lines in the ratio 7:4:1. Each packet's ring
is drawn at random from all 32, and each ring uses 16 slots in turn, one
packet per slot. The host starts reading once 64 lines are readable and then
reads each line once, in write order. It sends a slot's update after the
responses to its reads of that slot. The sustained rate is specified for this host,
whose lines between write and release fit the cache, so evictions are rare. At
commit 6abd5da (RTL of b523385, depth 2) the 4000-cycle window of seeds 1 to 8
holds 1 to 7 dirty evictions, 34 in all against about 32,000 lines written,
and there are no clean evictions because no ring is write-through. They come
in bursts, when a packet finds its sets full. A second run (the eviction
regime) holds the host back until every write evicts and records the rate that
the writeback path then allows.

The workload run prints these lines over the steady part of the run, after
the cache has warmed up.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Line
     - Meaning
     - Goal
     - Sign-off seed
   * - ``FIGURE write_lines_per_kilocycle N``
     - ingress transfers accepted per 1000 cycles
     - at least 1000
     - 1000
   * - ``FIGURE read_lines_per_kilocycle N``
     - read responses delivered per 1000 cycles
     - at least 1000
     - 1000
   * - ``FIGURE consumer_update_stall_cycles N``
     - cycles with an update offered and not accepted
     - 0
     - 0
   * - ``FIGURE read_hit_latency_cycles N``
     - worst read-hit latency of the four banks, without contention
     - at most 13
     - 12

The testbench runs are named by their plusargs. The twelve runs in the
sign-off command's list pass on the current RTL at a write-queue depth of 2,
and the workload run meets its goals (seed 1). The table below also names the
runs outside that list. ``make check-workload`` runs the workload at
write-queue depths 2 and 4 with seeds 1 to 1000 each, and the eviction regime
at both depths, and fails when a run misses a goal. On the RTL of release 1.2,
with more seeds (run workload-06: seeds 1 to 50,000 at depth 2 and 1 to 20,000
at depth 4), it gives:

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - Depth
     - Writes per 1000 cycles
     - Reads per 1000 cycles
     - Update stall cycles
     - Eviction regime, writes and reads
   * - 2
     - 987 to 1000 (under 1000 on 11,605 seeds)
     - 997 to 1000 (under 1000 on 19,411 seeds)
     - 0 to 7 (over 0 on 203 seeds)
     - 163 and 163
   * - 4
     - 990 to 1000 (under 1000 on 2,419 seeds)
     - 998 to 1000 (under 1000 on 7,916 seeds)
     - 0 to 6 (over 0 on 88 seeds)
     - 163 and 163

These are the worst figures of those samples, not bounds: the design bounds
none of the three, and longer samples of the same host can give fewer lines
and more stall cycles.

With ``WORKLOAD_TRACE=1`` the runs go through a wrapper of the testbench that
charges every lost ingress and response cycle of the window to the stall that
caused it. On the frozen RTL, replays after false partial-tag matches were the
main cause of lost ingress cycles, and the checked allocation of rule 4
removed them in sets with an invalid way. Before release 1.1, bursts of reads
to one bank outran its two return credits over a loop of 5 cycles. The loop
of 4 cycles removed those losses, and rule 6's exception removed some reads
held at issue (run workload-04). Three causes remain (run workload-05).
Bursts of evictions, when a packet finds its sets full in every bank, hold the
write-queue heads on the one-line writeback buffers, which the spine drains at
the rate of the eviction regime; they cost three quarters of the lost ingress
cycles at depth 2, and replays and writes that wait for a read of their set
most of the rest. A few reads are still held at issue behind a write that issues first
or a write of their set that evicts. An update is refused while all eight
update entries are held, as after a run of one-line packets: an entry frees
only once its last invalidate has launched, and an invalidate launches only in
a cycle in which its bank launches no read. So the goals hold on the sign-off
seed and on about half of the other seeds, and ``make check-workload``
fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result on the current RTL
   * - ``+test=workload``
     - passes, figures above
   * - ``+test=latency``
     - passes, read-hit latency 12 cycles at every bank
   * - ``+test=ordering``
     - passes
   * - ``+test=evict``
     - passes
   * - ``+test=errors``
     - passes
   * - ``+test=config``
     - passes
   * - ``+test=reset``
     - passes, with the receiver at credit latency 0
   * - ``+test=backpressure``
     - passes
   * - ``+test=evict_regime``
     - passes, 163 lines written and 163 read per 1000 cycles
   * - ``+test=random`` seeds 1 and 2
     - pass
   * - ``+test=credit_latency``
     - passes at credit latencies 1 to 4, and its short resets show the expected failure
   * - ``+test=credit_short_reset`` and ``+test=credit_lost``
     - fail, as they must (not in the sign-off command's list)
   * - ``+test=review``
     - passes (not in the sign-off command's list), the directed cases of the third review (Design review, section Third review)
   * - ``+test=review_merge``
     - passes (not in the sign-off command's list). A read of bank 0 waits 28 to 31 cycles for its response while reads of banks 1 to 3 keep the response port busy and the host takes 70% of responses (finding T13). It waited 246 to 332 cycles before the merge's aging.

``make check-review`` runs ``+test=review`` and the twelve runs of the list
through a wrapper of the testbench that reads the banks' and the spine's
internals, which the sign-off bench does not. It asserts that at most one write
credit leaves a bank in a cycle and every freed write-queue entry has sent its
credit (rule 5), that a write whose replay missed is not replayed again (rule
4), that a writeback grant reaches a bank only while its buffer holds a line
waiting for one, that a granted write-through line launches at once, and that
a granted writeback line reaches the return lane within 9 cycles (rule 10),
that an overdue response at the merge is loaded within four loads (section
Spine, Read-return merge), that a read line never lands in a full slot of the
spine's return buffer, that an eviction or replay never issues while a read
or release of its set is in Q to S (rule 2),
and that a read answered from the write queue copies an entry that still holds
its line (rule 5). It also counts how often the review's cases were reached.
``make check-review-bad`` runs the review run on fifteen copies of the RTL,
each with one fault, and passes when every one is reported. The copy without
the merge's aging runs ``+test=review_merge``.

An extra bench (``tests/crieff_rbc_tags_tb.sv``) runs the testbench with
request tags near the top of their range and adds directed sequences, which
both levels' sign-off runs include. Three of them check rules stated above:
``evict_under_reads`` (an eviction passes a read stream to other sets of its
bank, rules 6 and 8, and its victim leaves within 60 cycles of the line's
transfer), ``through_turn`` (a write-through lane is granted within seven
other grants, section Spine, Writeback arbiter, and its copy leaves within 120
cycles) and ``partial_updates`` (an update releases only its own offsets from
any of the eight update entries). ``make check-sequences`` runs them all, with
``SEQUENCE_DEPTH=4`` at the other write-queue depth, and ``make
check-sequences-bad`` runs the first two on the RTL without its mend at
depths 2 and 4 and passes when each is reported.

Writeback credits
-----------------

Every run drives the writeback port with a receiver model of 16 entries that
keeps the receiver rules of the interface (section "Writeback credits") at the
edge at which it decides a credit. Its credit latency L is 0 unless
``+credit_latency=L`` gives 1 to 4, and a pulse decided at edge e is sampled
by the block at edge e + 1 + L. Rule 1 applies to the decisions, so pulses
already on their way when the receiver sees ``writeback_restart`` high still
arrive. These are the pulses that the minimum low time of ``rst_n`` must let
through while ``writeback_restart`` is high. A reset of the receiver drops its
pulses on their way. The latency is modelled in the credit output alone. A
receiver that samples ``writeback_restart`` late has the same L at the port but
regrants later, and that receiver is not modelled.

The receiver's grants are open from its regrant until it next sees
``writeback_restart`` high or is reset. While they are open, and outside the
block's reset (edges A to B + 2 of the interface, section "Reset"), two checks
run in every test at every cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Fails when
   * - credit ledger
     - the receiver's free entries differ from the credits that it owes: grants not yet sent, pulses on their way, and credits counted at the port and not yet spent on a line. A credit is counted at the port by the interface's rule (pulse high, ``writeback_restart`` low in the cycle before). More owed than free is a duplicated credit, fewer a lost one.
   * - writeback without a credit
     - a line arrives beyond the pulses of the open grants that have reached the block. This check does not use the counting rule.

The receiver also fails a line that arrives while all its entries are full
(rule 4). The reference model fails a line sent while the port count is 0, and
a port count above 16.

``+test=credit_latency`` runs the cases below at L = 1, 2, 3 and 4, each
latency after a reset of both sides. Each case ends with a credit probe, which
measures the block's own count at the port. The receiver is stopped and at
least 32 dirty lines are evicted. Exactly its free entries must be filled, with
the port count at 0. The receiver then drains, and all 16 credits must be back
at the block.

.. list-table::
   :header-rows: 1
   :widths: 58 18 24

   * - Case
     - ``rst_n`` low
     - Result
   * - writeback traffic, dirty evictions and write-through copies while the receiver drains a line every 1, 3 and 5 cycles
     - no reset
     - passes
   * - this block reset alone with the receiver full (16 lines held, evictions waiting)
     - 8 cycles
     - passes
   * - this block reset alone with the receiver half full (8 lines held, 8 credits unspent in the block)
     - 8 cycles
     - passes
   * - both reset, the receiver leaving reset 4 cycles before the block
     - 12 cycles
     - passes
   * - both reset, the receiver leaving reset 24 cycles after the block
     - 8 cycles
     - passes
   * - the receiver drains a line a cycle up to the reset, so that a pulse is on its way in every stage
     - 8 cycles, the minimum
     - passes
   * - the same
     - L cycles (B - A = L)
     - passes
   * - the same, one cycle below the minimum
     - 7 cycles
     - passes
   * - the same, expected failure
     - L - 1 cycles, L = 2 to 4
     - fails as expected

At these latencies the minimum low time is the floor of 8 cycles, because
L + 1 is at most 5. A reset of 7 cycles, one cycle below the minimum, still
gives B - A = 7, which is at least L. Every pulse sent before it is therefore
sampled while ``writeback_restart`` is high, and the case passes at every
latency. The failure that the L + 1 term guards against needs B - A < L. The
expected-failure case samples ``rst_n`` low at L - 1 edges, which is what a
pulse of L cycles, one below the L + 1 term, leaves after the shift of one edge
that the term allows for. The pulse that the receiver decided at edge A + 1 is
then sampled at edge A + 2 + L = B + 3, after ``writeback_restart`` has fallen,
and the block counts it on top of the regrant. Within ``+test=credit_latency``
the messages of this case are taken as expected, the run fails if none is seen,
and a reset of both sides then clears the extra credit. At L = 1 no such case
exists, because B - A is at least 1.

``+test=credit_short_reset +credit_latency=L`` runs the expected-failure case
alone and fails. On the simulator at commit 91a90c9 it failed as follows, and
the Verilator build of the sign-off command's bench check (commit 79901e3)
stopped at the same first failure at latencies 2 to 4. Cycles count from the
start of the run.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - L
     - Edges A, B
     - Duplicated credit (ledger)
     - Receiver overfilled
   * - 1
     - none
     - the run fails at once, as the case cannot be made
     -
   * - 2
     - 344, 345
     - cycle 348 (B + 3), 12 credits owed for 11 free entries
     - cycle 515, a line at a full receiver, the 16th line of the open grants after 15 credits
   * - 3
     - 345, 347
     - cycle 350 (B + 3), 14 owed for 13, and a port count of 17 at cycle 369
     - cycle 524, the 17th line after 16 credits
   * - 4
     - 346, 349
     - cycle 352 (B + 3), 16 owed for 15, and a port count of 17 at cycle 372
     - cycle 527, the 17th line after 16 credits

``+test=credit_lost`` is a bad input for the other side of the ledger. At
latency 4 the receiver's latency is lowered to 1 while pulses are on their way,
so the pulses in the later stages are never sent. At commit 91a90c9 the latency
was lowered at cycle 344 with 5 pulses on their way. The ledger reported 4
credits owed for 7 free entries at cycle 345, the probe filled 4 of 7 free
entries at cycle 750, and after the drain the block held 13 of the 16 credits.

Protocol models
---------------

Two Murphi models, run by ``make model``, check the ordering rules at the
smallest size at which requests collide. The message model covers the
messages between the spine, a bank and the writeback receiver. The pipeline
model follows stages Q to E cycle by cycle. Both have been run, and the runs
that check the design (``messages``, ``messages_write_through``,
``messages_restart``, ``pipeline`` and ``pipeline_bursts_of_three``) find no
error. Their sizes, decisions, counterexamples and what they leave out are
recorded in Protocol models. The rules of this specification and of the
interface state the decisions taken there. The counterexamples' fixes are
listed under "Pipeline". The RTL differs from the models' choices in three
points, which have not been modelled. It chooses a write's way at issue,
where the pipeline model chooses it in T. A clean victim does not wait for the
writeback buffer, where the models let every eviction wait for it.
Write-through copies leave in arrival order per bank, where the models send
them in pool order.
