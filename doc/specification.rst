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
   already held overwrites it in place.

Host read
   The host sends a line address and an 18-bit request tag. A hit returns the
   512-bit line, the tag and a status. A miss returns the tag and a miss
   status. A miss means that the line is on the writeback port or was never
   written, so a line that is still held anywhere (the spine's ingress pool, a
   write lane, the write queue, an eviction in flight or the writeback buffer)
   is returned from there.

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
pair that holds the victim (0 ways 0 and 1, 1 ways 2 and 3), bit 1 the way in
the first pair and bit 2 the way in the second pair. Touching a way sets the
bits on its path to point away from it. The bits are touched by a read that
hits in the SRAMs, by an allocation and by an in-place overwrite. All three
bits are 0 after reset. An allocation takes the lowest-numbered invalid way and otherwise the
victim.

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
bit and a 4-bit partial tag, an XOR fold of its 22-bit tag. Each set has three pseudo-LRU bits and one lost-line flag.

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

Pipeline
--------

The bank runs one operation a cycle through an in-order pipeline. Q, T, K, S,
D and E name the cycles in which an operation is held in each stage. An SRAM
"access in T" is clocked at the edge that ends Q, with its result available in
T.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - Q
     - Pick the next operation. Writes and the evictions that they need go first, then reads, then releases. Host reads search the write queue, the evictions in flight and the writeback buffer here.
   * - T
     - Tag SRAM access. Lookups (reads, releases and replayed writes) read all four ways. An allocation chooses its way from the state flops and writes its tag, data and check bits. An eviction chooses its victim from the state flops and reads the victim's tag, data and check bits.
   * - K
     - Tag SEC-DED check and correction.
   * - S
     - Tag compare, then the set's state read-modify-write in this one cycle, set select included.
   * - D
     - Data and check SRAM read for host-read hits, clocked at the end of S with the hit way's address. In-place write of a replayed duplicate.
   * - E
     - SEC-DED correction of the read line and launch of its two beats toward the spine.

These rules keep the pipeline correct.

1. Every state change happens in stage S, in one cycle. A release and a
   refill of the same set in consecutive cycles therefore see each other.
2. An allocation chooses its way in T from the state flops, so it enters T
   only when no older operation on the same set is in K or S. An eviction
   obeys the same wait, and so chooses its victim only after every older
   operation on the set has passed S. The one exception is the write that
   follows its own eviction into T in the next cycle and takes the victim's
   way. Without the wait for evictions, an eviction in T behind a read of the
   victim in K would let the refill overwrite the way before the read's data
   access, and the host would get the refill's data under the read's tag.
3. An eviction is issued as soon as the write that needs it has arrived, so
   the write's wait in the queue does not grow. It is issued only while the
   writeback buffer is empty. If the set has an invalid way when the eviction
   reaches T, the eviction does nothing and the write takes that way.
4. An ingress write whose partial tag matches a valid way in its set may be a
   duplicate. It is replayed as a lookup and, on a hit, overwrites that way in
   place in D. On a miss it is issued again as an allocation.
5. A write-queue entry frees only on its write's last pass (the allocation in
   T or the overwrite in D). Until then host reads match it, the youngest
   matching entry first. Later reads see the line in the SRAMs because the
   pipeline is in order.
6. No write passes an older release of the same line, and no read or release
   passes an older write of the same line. A release is older than a write
   when it arrived at the bank before the write's beat 0.
7. A release whose partial tag matches no valid way in its set, and no older
   write to that set in T, K or S, completes in Q without a pipeline slot.
8. Q issues no write or eviction whose data SRAM access would fall in the
   cycle in which an older read or replayed duplicate uses the data SRAMs.
9. A host read is issued only when the response queue has room for it and
   for every read already in flight. A read that misses is compared with
   evictions in flight and with the writeback buffer, and returns the line
   from there on a match.
10. A line leaves the writeback buffer only when the spine reports it sent on
    the writeback port.
11. An uncorrectable tag error on a valid dirty way, found by a lookup or by
    an eviction, sets the set's lost-line flag in S. A read that misses in a
    flagged set is answered with status 2 and data 0, the detecting read
    included. ``spine_error_clear`` clears every flag of the bank.

Spine
=====

The spine holds everything between the top ports and the four bank links.

Ingress distribution
   A pool of 8 lines behind the south input register takes lines from the
   ingress port. Each line goes to its bank's write lane when that bank has a
   write-queue credit and its lane is free, oldest first per bank, so a busy
   bank does not block the others. A write-through line is first sent on the
   writeback port and then launched to its bank as a clean line. The
   write-through bit is sampled in ingress order, so a line sees every
   configuration packet that came before it. ``ingress_ready`` is high while
   the pool has a free entry and the configuration response queue has room.

Host read issue
   A read waits in the north input register until its bank has a read-queue
   credit, the command lane is free and no older ingress line with the same
   line address is still in the south input register, the pool or the write
   lane. Reads win the command lane over releases.

Read-return merge
   Each bank has a return buffer of 2 lines (``RETURN_CREDITS``) in the spine.
   Lines are assembled from their two beats and sent on the response port, one
   per cycle. Responses from different banks may leave in any order, and each
   carries its request tag.

Release engine
   A 4-entry update queue. It launches up to four invalidates a cycle, one per
   bank, each after any older ingress line of the same address has launched,
   and each with a release credit. An update's entry frees when its last
   invalidate has launched. An ingress line whose ring, slot and generation
   match an update with invalidates still to launch waits until they have
   launched. With rule 6 in the bank, a release therefore always reaches its
   line before any later refill of the same address.

Writeback arbiter
   Round robin over the four banks' writeback buffers and the write-through
   path, granting only while it holds a port credit. It computes the device
   address when the line is sent, and tells the bank when the line has left.
   The credit count and its restart are specified in the interface, section
   "Writeback credits".

Configuration decoder
   Decodes configuration packets from the south input register in ingress
   order, reads or writes the register file and the counters, and queues the
   responses. It sums the four banks' event pulses into the event counters
   and drives the injection fields and the error clear to the banks. It marks
   the first line launched to the chosen bank while INJECT is armed, and
   clears armed at that launch.

Reset
   The reset synchronizer ``rbc_reset_sync`` and one reset register pair per
   partition.

Clock, reset and test
=====================

There is one clock. The top's tree is rooted in the spine and drives the
spine's registers and each partition's ``clk`` pin, which sits at the middle
of the partition's spine-facing edge. The outer partitions' clock wires run
over the inner partitions on M7 and M6 with double width and spacing. The top
balances its registers to the partitions' own insertion delay, taken from
their timing views. SRAM clock pins hang on the register tree.

``rst_n`` is synchronized in the spine by ``rbc_reset_sync``, two plain flops
without asynchronous reset. Both the assertion and the release of ``rst_n``
therefore reach the design only on a clock edge, and every reset in the design
is synchronous. This matters because the spine's reset fans out to thousands
of flops, and an asynchronous assertion could reach them at any point of the
cycle. The synchronized reset is registered twice more for each partition's
``reset`` pin. ``test_mode`` bypasses the synchronizer, so that scan controls
the reset directly. The spine gates its ready and valid outputs with its reset
so that no port takes a transfer while the logic behind it is in reset. The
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
south and the host-interface controller to the north. The two neighbours fix
its height, which is 133 um. The widths below are derived under "Sizes and
margins" and are estimates. The outline is fixed at RTL freeze from the scan-inserted
synthesized area, keeping the height, and it is not yet frozen.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - West to east
     - Width (estimate)
   * - ``u_bank0`` (R0), channel, ``u_bank1`` (R0), channel
     - 150 + 10 + 150 + 10 um
   * - Spine
     - 89 um
   * - Channel, ``u_bank2`` (MY), channel, ``u_bank3`` (MY)
     - 10 + 150 + 10 + 150 um
   * - Die
     - about 729 x 133 um (5.5 to 1)

Partitions span the full height. Channels are at most 10 um wide and hold only
top-level wires and power, so no cell is placed in them.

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
   straps) in the part away from the spine, about 60% of its width. The data
   SRAMs form two facing pairs, each pair sharing a datapath channel that
   holds its write registers, read capture and SEC-DED slice. The check and
   tag SRAMs stand next to the pipeline logic, which runs along the
   spine-facing edge. The north and south bands above and below the SRAM row
   carry the data lanes between the pairs and the pipeline logic.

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
     - 0.79 (write, read, release 0.25 each, duplicate replays 0.04)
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
     - 2 credits over at most 6 cycles, 0.33
   * - Read-queue credit loop
     - 0.25 a cycle per bank
     - 4 credits over about 5 cycles, 0.8
   * - Return credit loop
     - 0.25 line a cycle per bank
     - 2 credits over at most 6 cycles, 0.33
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
     - 25,000 per partition, 16,000 top (requirement estimates)
     - about 25,000 per partition and 25,000 at the top (below)

The rates assume the sustained workload with lines spread evenly over the
four banks, so each bank sees a quarter of one write, one read and one
release a cycle. The rows with every write evicting also assume a quarter of
an eviction a cycle per bank, which the writeback buffer does not allow (see
"Credit loops"), so they are upper bounds.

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
     - bank command input register (an outer bank's link wires run about 185 um)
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

Credit loops
------------

Write credit. The spine launches beat 0 in cycle c and beat 1 in c + 1. The
bank picks the write in c + 2 from its queue entry and the input register,
holds it in Q in c + 3 and writes it into the SRAMs at the edge ending c + 3,
which frees the entry. The credit pulse is in the bank's output register in
c + 4 and in the spine's input register in c + 5, and the next line using it
is launched in c + 6.

Return credit. A read's beat 0 leaves the bank in cycle 9 and its line moves
to the response output register at the end of cycle 11. The freed slot's
credit is launched in cycle 12 or 13 (the latter when the slot frees only as
the host takes the response), reaches the bank's input register a cycle later,
and the next line can leave in cycle 14 or 15.

The eviction rate is further bounded by the one-line writeback buffer, which
stays occupied from the eviction until the spine reports the line sent. Its
turnaround (pending, grant, two beats, send, sent report, each crossing a
registered link) is about 14 cycles, so an evicting workload writes about 0.07
line a cycle per bank, 0.29 for the block. The eviction-regime run records the
rate actually reached.

Sizes and margins
=================

Sizes are estimated by cell type. A scan flop (``SDFHx1_ASAP7_75t_R``) is
0.3645 um\ :sup:`2`, taken as 0.36, and other cells average about 0.08
um\ :sup:`2`. The SRAM areas come from the kit's LEF.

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

Partition area
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Partition flops
     - Count
   * - Line state, 256 x (valid, dirty, 4-bit partial tag)
     - 1,536
   * - Pseudo-LRU bits (64 x 3) and lost-line flags (64)
     - 256
   * - Write queue, 2 x (512 data, 28 address, flags)
     - 1,090
   * - Read queue (4 x 47) and release queue (4 x 29)
     - 304
   * - Link input registers
     - 361
   * - Link output registers
     - 319
   * - Pipeline registers Q to E with corrected tags
     - 500
   * - Beat 1 hold in E
     - 256
   * - Response queue, 4 x (512 data, tag, status, address)
     - 2,240
   * - Writeback buffer
     - 542
   * - Credit counters and control
     - 40
   * - Total
     - about 7,400

With 25,000 cells in all, the partition's cells take 7,400 x 0.36 + 17,600 x
0.08 = 4,070 um\ :sup:`2`. With the SRAMs that makes 10,740 um\ :sup:`2`,
which needs about 19,900 um\ :sup:`2` at 54%, or 150 um of width at the
full height of 133 um.

Spine area
----------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Spine flops
     - Count
   * - South input register (valid, 512 data, 31 sideband bits)
     - 544
   * - Ingress pool, 8 x (512 data, 30 address, write-through, valid)
     - 4,352
   * - Link launch registers, 4 x (write lane 288, command lane 48, pulses and injection fields 25)
     - 1,444
   * - Link input registers, 4 x 319
     - 1,276
   * - Return buffers, 8 x (512 data, tag, status)
     - 4,256
   * - Response output register
     - 533
   * - Writeback line assembly and output register
     - 840
   * - North input registers
     - 83
   * - Update queue, 4 x 40
     - 160
   * - RING_BASE (32 x 40), RING_CONTROL (32 x 5), INJECT, counters (12 x 32)
     - 1,848
   * - Configuration packet and responses
     - 207
   * - Credits, arbiter and reset registers
     - 100
   * - Total
     - about 15,600

The spine's logic besides its flops (pool and return multiplexers, the
register read multiplexer, address compares, the writeback address adder and
the counters) comes to about 9,500 cells, so the top has about 25,000 cells.
They take 15,600 x 0.36 + 9,500 x 0.08 = 6,380 um\ :sup:`2`, which needs
about 11,800 um\ :sup:`2` at 54%, or 89 um of width. The top's cell count is
above the requirements' estimate of 16,000 and below the ceiling of 32,000 in
the specification's limits. Keeping registers through synthesis adds about 5%.

Outline
-------

Four partitions of 150 um, four channels of 10 um and a spine of 89 um give a
die of about 729 x 133 um, an aspect of 5.5 to 1. The block has about 125,000
cells and 36 SRAMs.

Bank links
----------

An outer partition's link runs from the spine's west or east edge across the
inner partition and its channel to the outer partition's spine-facing edge,
170 um, plus about 15 um inside the spine and the partition, so about 185 um
on M6. The platform's M6 figures (11.9 ohm and 0.176 fF per um) give 2.2 kohm
and 33 fF. A ``BUFx4_ASAP7_75t_R`` driver at the slow corner takes about 88 ps
into 35 fF (from its Liberty table), and the wire adds about 36 ps (Elmore,
R x C / 2), so the wire stage takes about 125 ps. With a flop's clock to
output and setup of about 100 ps and the 27 ps uncertainty, a link path uses
about 250 ps of the 888 ps cycle, which leaves about 630 ps for clock skew
between the spine and the partition and for detours. No repeater is needed,
which matters because the channels hold no cells. These are estimates from
the platform's wire figures, to be replaced by extracted timing.

The partition's link ports have one set of budgets for all four placements.
Inputs (``spine_*``) and outputs (``bank_*``) are given 500 ps of external
delay each, which covers the outer placement with about 300 ps to spare and
leaves about 360 ps inside the partition for the port register.

Tracks
------

An outer link has 361 wires toward the partition and 319 back, 680 in all.
Over an inner partition they share M6 (64 nm pitch, about 2,080 tracks over
133 um) with the top-level port wires from the part of the pin band above that
partition, up to about 580. Together that is about 61% of M6 there (estimate).
The partition's own pins, about 700 with clock, reset and scan, use a quarter
of the about 2,770 M4 tracks of its spine-facing edge.

The north edge has 1,174 signal ports and the south edge 664. The pin band,
the middle third of a 729 um edge, is 243 um long, so the north edge needs one
pin every 207 nm, about every third M7 track.

Power
-----

The SRAMs of one partition draw about 20.8 mW (4 mW per 256x128, 2 mW per
256x64 and 0.7 mW per 64x28), 83 mW for the block. These per-macro figures are
assumed, since the kit's SRAM views are typical-only. The logic's share comes
from the workload run's activity. The static IR drop is held to 1% of the rail
in a partition and 2% at the top.

Verification
============

The self-checking top-level testbench is written from this specification and
the interface. Its workload run offers one line to write and one to read every
cycle, in packets of 1, 9 and 24 lines in the ratio 7:4:1, spread over all 32
rings, one packet per slot. The host sends a slot's update after the
responses to its reads of that slot. The sustained rate is specified for this
host, whose lines between write and release fit the cache, so there are no
evictions. A second run (the eviction regime) holds the host back until every
write evicts and records the rate that the return lane and the writeback
buffer then allow.

The workload run prints these lines over the steady part of the run, after
the cache has warmed up.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE write_lines_per_kilocycle N``
     - ingress transfers accepted per 1000 cycles
     - at least 1000
   * - ``FIGURE read_lines_per_kilocycle N``
     - read responses delivered per 1000 cycles
     - at least 1000
   * - ``FIGURE consumer_update_stall_cycles N``
     - cycles with an update offered and not accepted
     - 0
   * - ``FIGURE read_hit_latency_cycles N``
     - worst read-hit latency of the four banks, without contention
     - at most 13

Protocol models
---------------

Two Murphi models, run by ``make model``, check the ordering rules at the
smallest size at which requests collide. The message model covers the
messages between the spine, a bank and the writeback receiver, and treats a
message that a state does not expect as an error. The pipeline model follows
stages Q to E cycle by cycle with the stalls and bypasses of rules 1 to 11 and
no others. They check data, order, credits and deadlock. At the time of
writing neither has been run. Their counterexamples, the decisions taken in
writing them and what they leave out are to be recorded in this section.
