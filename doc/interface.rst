======================================
Writeback translation unit: interface
======================================

The unit has four interfaces: a pixel port from the composition engine in
pclk, an AXI4 master towards the NoC in wclk, the register ring in rclk, and
the scan ports. This document states what is seen at them in release 1.2,
fully enough to verify the unit from its ports. Where release 1.0 or 1.1
behaves otherwise, the section Errata gives what it does. How the unit works
inside is described in the specification.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Parameter
     - Value
     - Meaning
   * - ``WDQ_DEPTH``
     - 6
     - write-data queue entries, 3 to 6 allowed
   * - ``UNIT_ID``
     - 6
     - the unit number that the WTU answers on the ring

The testbench never overrides either.

Ports
=====

Every AXI, pixel and ring output comes from a register.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``wclk``
     - in
     - 1
     - 900 MHz main clock
   * - ``wrst_n``
     - in
     - 1
     - wclk domain reset, low active, asserted with the fabric's reset
   * - ``pclk``
     - in
     - 1
     - 297 MHz pixel clock
   * - ``prst_n``
     - in
     - 1
     - pixel domain reset, low active
   * - ``rclk``
     - in
     - 1
     - 50 MHz register ring clock
   * - ``rrst_n``
     - in
     - 1
     - register domain reset, low active
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     - held at 1 during a test session, 0 in function
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 until the chains are stitched

The three clocks are asynchronous to each other. wclk runs at 900 MHz, and
pclk and rclk may run at any frequency from half their nominal one up to it.
Bounds given in cycles hold in those cycles, and the throughput figures hold
at the nominal frequencies. The resets are asynchronous inputs and are
synchronized inside in every clock that they act on.

Pixel signals
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_valid``
     - in
     - 1
     - a pixel pair is offered in this cycle
   * - ``pix_data``
     - in
     - 64
     - bits 31:0 first pixel, 63:32 second pixel
   * - ``pix_sof``
     - in
     - 1
     - with the first pair of a frame
   * - ``pix_eol``
     - in
     - 1
     - with the last pair of a line
   * - ``pix_halt``
     - out
     - 1
     - asks the source to stop sending

A pixel is ARGB2101010, with alpha in bits 31:30, red in 29:20, green in 19:10
and blue in 9:0. The WTU stores each pixel word as received and does not
interpret it.

AXI write channels
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``m_axi_awid``
     - out
     - 4
     - 0
   * - ``m_axi_awaddr``
     - out
     - 40
     - 64-byte aligned burst address
   * - ``m_axi_awlen``
     - out
     - 8
     - 1 (two beats)
   * - ``m_axi_awsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``m_axi_awlock``
     - out
     - 1
     - 0
   * - ``m_axi_awcache``
     - out
     - 4
     - 4'b0011
   * - ``m_axi_awprot``
     - out
     - 3
     - 3'b000
   * - ``m_axi_awqos``
     - out
     - 4
     - 0
   * - ``m_axi_awvalid``
     - out
     - 1
     -
   * - ``m_axi_awready``
     - in
     - 1
     -
   * - ``m_axi_wdata``
     - out
     - 256
     - beat 0 holds bytes 0 to 31 of the burst, beat 1 bytes 32 to 63
   * - ``m_axi_wstrb``
     - out
     - 32
     - one bit per byte
   * - ``m_axi_wlast``
     - out
     - 1
     - 1 on beat 1
   * - ``m_axi_wvalid``
     - out
     - 1
     -
   * - ``m_axi_wready``
     - in
     - 1
     -
   * - ``m_axi_bid``
     - in
     - 4
     - not examined
   * - ``m_axi_bresp``
     - in
     - 2
     - anything but OKAY (0) sets WRITE_ERROR
   * - ``m_axi_bvalid``
     - in
     - 1
     -
   * - ``m_axi_bready``
     - out
     - 1
     - 0 in reset, otherwise 1

AXI read channels
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``m_axi_arid``
     - out
     - 4
     - walk context 0 to 3
   * - ``m_axi_araddr``
     - out
     - 40
     - 8-byte aligned descriptor address
   * - ``m_axi_arlen``
     - out
     - 8
     - 0 (one beat)
   * - ``m_axi_arsize``
     - out
     - 3
     - 3 (8 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``m_axi_arlock``
     - out
     - 1
     - 0
   * - ``m_axi_arcache``
     - out
     - 4
     - 4'b0011
   * - ``m_axi_arprot``
     - out
     - 3
     - 3'b000
   * - ``m_axi_arqos``
     - out
     - 4
     - 0
   * - ``m_axi_arvalid``
     - out
     - 1
     -
   * - ``m_axi_arready``
     - in
     - 1
     -
   * - ``m_axi_rid``
     - in
     - 4
     - selects the walk context
   * - ``m_axi_rdata``
     - in
     - 256
     - the descriptor is in lane ARADDR[4:3], bits 64*lane+63 to 64*lane
   * - ``m_axi_rresp``
     - in
     - 2
     - anything but OKAY (0) is a walk error
   * - ``m_axi_rlast``
     - in
     - 1
     - not examined
   * - ``m_axi_rvalid``
     - in
     - 1
     -
   * - ``m_axi_rready``
     - out
     - 1
     - 0 in reset, otherwise 1

The AXI port has 706 pins.

Ring signals
------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word is present
   * - ``ring_in_data``
     - in
     - 16
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_in_valid`` one rclk later
   * - ``ring_out_data``
     - out
     - 16
     - the word one rclk later, changed where the WTU answers
   * - ``ring_irq``
     - out
     - 1
     - interrupt level

Pixel port
==========

A pair is transferred in every pclk cycle in which ``pix_valid`` is 1 and the
pclk logic is not in reset. There is no ready signal. The source may send one
pair per pclk while ``pix_halt`` is 0. After ``pix_halt`` rises, the source
sends at most 4 more pairs, which is its 4-cycle response, and then none until
``pix_halt`` falls. The WTU accepts every pair it receives outside reset, and
a pair offered in a cycle in which ``pix_halt`` is 1 is accepted like any
other.

``pix_halt`` is 1 while the pclk or the wclk logic is in reset, while the
buffer is at its halt level, and from the second pclk cycle after the
``pix_eol`` of a short line until that line has been padded (section
Framing). It is 0 while writeback is disabled, and pairs are then dropped.
With a TLB miss on every page and the fabric latencies below, ``pix_halt``
stays 0 for a whole frame of full lines at two pixels per pclk, provided the
lines are at least as wide as the figure below.

Narrow lines are the exception, because only two lines are in translation at
a time. The pages of line l+2 are looked up only once every burst of line l
has been issued or dropped. With a TLB miss on every page, each new page
needs a walk of four reads at the R latency of 100 wclk cycles (section
Reads), or one read when the walk cache holds its leaf table, and at most
the pages of those two lines are walked at once, by the four walkers. When
every line starts on a new page and the lines are short, the walks fall
behind the pixels, the buffer fills over many lines and ``pix_halt`` rises.
No pair is lost, since the source keeps the halt rule.

``pix_halt`` stays 0 with a TLB miss on every page for lines of 40 pixels or
more. With one new page a line (STRIDE 4096), the walk cache holds the leaf
table for 512 lines at a time, so a walk is one read of 100 cycles, and the
lookup, the walk cache, the resolve, the burst issue and the refill of the
table half add about 14 cycles. Two lines in translation then take about 114
wclk cycles, or 57 a line, and a line of WIDTH pixels arrives in WIDTH / 2
pclk cycles, 1.515 WIDTH wclk cycles. That gives 38 pixels, and at every
2 MB boundary a walk of four reads adds about 315 cycles, which 40-pixel
lines make up within the next 512 lines. Four walkers do not help, since
only one page of each of the two lines is walked at a time. When every walk
is four reads (STRIDE of 2 MB or more), a line needs about 217 cycles and the
narrowest line is about 143 pixels. For example, 16-pixel lines with STRIDE
4096 keep ``pix_halt`` at 1 for about 5,300 pclk cycles over 1,300 lines, a
figure that moves by several percent with the clock phases and the fabric's
timing.

A source that sends more than 4 pairs after ``pix_halt`` rises can lose pairs.
The line that lost them then ends short and is handled as below.

Frame in memory
===============

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Rule
   * - BASE
     - VA of pixel 0 of line 0, 64-byte aligned
   * - STRIDE
     - bytes from one line's start to the next, a multiple of 64 from 0 to
       16,777,152
   * - WIDTH
     - pixels per line, even, 16 to 7168
   * - HEIGHT
     - lines per frame, 1 to 8191

Pixel p of line l is stored at VA BASE + l * STRIDE + 4p, modulo 2^48, little
endian. A line of WIDTH pixels is written as ceil(WIDTH / 16) bursts of 64
bytes, each at a 64-byte aligned address. The last burst of a line is partial
when WIDTH is not a multiple of 16. Its strobes then cover only the line's
bytes, and a beat wholly beyond the line has WSTRB 0. A burst never crosses a
page. Lines that overlap in memory are written in line order, so the later
line's bytes stand. A frame does not start while WIDTH or HEIGHT is out of
range.

For example, a 1366-pixel line is 5,464 bytes in 86 bursts. Its last burst
holds 6 pixels, so beat 0 has WSTRB 0x00FF_FFFF and beat 1 has WSTRB 0.

Framing
-------

The first frame after ENABLE starts with the first ``pix_sof``, and pairs
before it are dropped without an error. A frame ends after HEIGHT lines, and
pairs after its end are dropped until the next frame is armed and sees its
``pix_sof``. A new frame is armed only after the previous one has drained and
the pixel side has stopped taking pairs for it, so a source that starts a
frame earlier loses that frame up to its next ``pix_sof``. A frame whose
``pix_sof`` arrives while the unit re-arms is either taken whole or lost up
to its next ``pix_sof``, never taken with pairs missing.

A line is in progress until its ``pix_eol``, also past WIDTH. For a disable,
``rrst_n`` or ``prst_n``, the line in progress is the line that the unit is
taking in wclk. It lags the port by the pairs in the pixel FIFO (up to 8) and
a few synchronizer cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``pix_eol`` before WIDTH pixels
     - the line is padded with zero pixels to WIDTH, with full strobes, and
       LINE_SHORT is set
   * - more than WIDTH pixels before ``pix_eol``
     - the pixels past WIDTH are dropped and LINE_LONG is set, also when a
       disable or ``rrst_n`` ends the frame at this line (erratum F5 of
       release 1.1)
   * - ``pix_sof`` and ``pix_eol`` on the first pair
     - since release 1.1 the first line is a short line of one pair. It is
       padded to WIDTH like any short line and LINE_SHORT is set, and the next
       line starts with the pair after it. Release 1.0 lost the next line's
       first pair (erratum F1).
   * - ``pix_sof`` inside a frame
     - SOF is set, and the pair is taken as an ordinary pair, also past
       WIDTH in a line that ends the frame
   * - disable, or the register side reset
     - the frame ends at the end of the line in progress, or at once between
       lines, once ENABLE 0 has reached wclk (for a register-side reset, when
       the reset values have been sent again). ENABLE set to 1 again before
       that line ends does not undo it.
   * - pixel-side reset
     - the line in progress is padded to WIDTH and LINE_SHORT is set (a line
       that already holds WIDTH pixels is not padded and sets no
       LINE_SHORT), then the frame ends. A frame that has received no pixel
       stays armed. A pixel counts as received once its pair has reached
       wclk, so a reset that meets the frame's ``pix_sof`` pair in the pixel
       FIFO leaves the frame armed.

Every frame that started and has drained raises FRAME_DONE and counts in
FRAMES, whatever ended it, except one abandoned by a wclk reset. A frame
starts when it is armed (BUSY 1), so one that a disable ends before its
``pix_sof`` still raises FRAME_DONE and counts in FRAMES.

Page tables
===========

Translation uses 4 KB pages with four levels of tables. Each table is 4 KB,
holds 512 descriptors of 8 bytes, and is indexed by VA bits 47:39 (level 0),
38:30 (level 1), 29:21 (level 2) and 20:12 (level 3). The level-0 table is at
PPN ROOT. A descriptor is 64 bits, little endian.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Meaning
   * - 0
     - valid
   * - 39:12
     - PPN of the next table (levels 0 to 2) or of the page (level 3)
   * - others
     - ignored

The descriptor address is the table's PA plus 8 times the index. The burst
address is the page's PPN with VA bits 11:6 of the burst.

A walk faults on an invalid descriptor at any level, or on an R response with
RRESP other than OKAY. The bursts of that page in the line being translated
are then dropped and not written, PAGE_FAULT (or WALK_ERROR for RRESP) is set,
and DROPPED counts them. FAULT_VA holds VA 47:12 of the first faulting page
since PAGE_FAULT and WALK_ERROR were both last clear. A faulted translation is
never kept in the TLB or the walk cache, so a later line that touches the
page walks it again.

The walk cache holds the PA of the level-3 table for each 2 MB region (VA
47:21). A walk that hits it reads only the level-3 descriptor. A verifier
must therefore accept either four reads or one read for a page, with the
reads of each walk in level order. Two walks of one page are in flight at
once only when a flush has made one of them stale.

AXI usage
=========

Writes
------

Every write is one burst of two 32-byte beats with AWID 0. Bursts are issued
in buffer order, which is line order and ascending address within a line, and
W beats follow AW order. AWVALID for a burst is high no later than WVALID for
its first beat. WVALID never waits for the AWREADY of its own burst, so a
fabric may accept a burst's W beats before its AW. The first beat of a burst
does wait until the AWs of all earlier bursts have been accepted, so a fabric
that holds AWREADY low stalls W after the beats of the burst whose AW it is
holding. Once raised, a valid stays high with its payload unchanged until its
handshake.

At most 65 bursts are outstanding between their AW handshake and their B
handshake. To sustain one W beat per cycle, the fabric must return each B
within 128 wclk cycles of its AW handshake. With that latency and WREADY and
AWREADY at 1, the WTU issues a W beat in every cycle while resolved bursts are
buffered. B responses return in AW order, as AXI requires for one ID.

Reads
-----

The walker issues single 8-byte reads (ARLEN 0, ARSIZE 3) with ARID equal to
the walk context, at most one outstanding for each ARID and four in all. R
responses of different IDs may return in any order. An R beat whose ID has no
read outstanding is ignored, and so is a beat on an ID whose AR has not yet
been accepted. A read counts as outstanding from its AR handshake until its R
beat. The fabric must not return a beat in the cycle of its own AR
handshake, as AXI requires. The R latency sets only the walk time, and the
workload assumes 100 wclk cycles.

From the R handshake that completes a page's walk, with bursts of that page
buffered at the head and the fabric ready, the first W beat of the head burst
is valid within 8 wclk cycles.

Resets at the AXI port
----------------------

While the wclk logic is in reset every AXI valid output and every ready
output is 0. ``wrst_n`` is the reset of the AXI port, and it must be asserted
together with the fabric's own reset. The WTU forgets every outstanding
transaction in reset, and a fabric that kept them would deliver stale B and R
responses to it.

Register ring
=============

A packet is exactly three 16-bit words, each with ``ring_in_valid`` high.
Idle cycles, with ``ring_in_valid`` low, may come between the words of a
packet.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Word
     - Bits
     - Meaning
   * - 0, header
     - 15:12
     - unit number
   * -
     - 11
     - 1 write, 0 read
   * -
     - 10
     - done, set by the unit that answered
   * -
     - 9:8
     - 0, passed unchanged
   * -
     - 7:0
     - register word address
   * - 1
     - 15:0
     - data bits 31:16
   * - 2
     - 15:0
     - data bits 15:0

Every word leaves on ``ring_out_valid`` and ``ring_out_data`` one rclk after
it arrives, unchanged except where the WTU answers. ``ring_out_data`` carries
no meaning while ``ring_out_valid`` is 0. The WTU answers a packet whose unit
number is 6 and whose done bit is 0. It forwards the header with done set. For
a write, words 1 and 2 pass unchanged and the register is written from both
when word 2 arrives. For a read, words 1 and 2 are replaced by the register
value sampled in the cycle word 1 arrives, so both halves come from one
snapshot. An unmapped address reads 0, a write to it or to a read-only
register is ignored, and done is still set. Packets for other units, or with
done already set, pass unchanged.

While the rclk logic is in reset, ``ring_out_valid`` and ``ring_irq`` are 0,
and words that arrive are lost together with their packets. The word position
within a packet restarts with the reset. Words that arrive at the first three
rclk edges after ``rrst_n`` rises can still meet the reset, and from the
fourth edge on every word is handled.

``ring_irq`` is a registered level, EVENTS[0] and IRQ_FRAME, or any of
EVENTS[6:1] and IRQ_ERROR.

Registers
=========

Registers are 32 bits at word addresses. Every register resets to 0 with
``rrst_n``, except ID. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5754_0001
   * - 0x01
     - CTRL
     - RW
     - [0] ENABLE, [1] IRQ_FRAME mask, [2] IRQ_ERROR mask
   * - 0x02
     - STATUS
     - RO
     - [0] BUSY, [1] SYNCED, [2] FLUSH_BUSY, [3] IDLE
   * - 0x03
     - EVENTS
     - RW1C
     - [0] FRAME_DONE, [1] PAGE_FAULT, [2] WALK_ERROR, [3] WRITE_ERROR,
       [4] LINE_SHORT, [5] LINE_LONG, [6] SOF
   * - 0x04
     - BASE_LO
     - RW
     - [31:6] VA bits 31:6
   * - 0x05
     - BASE_HI
     - RW
     - [15:0] VA bits 47:32
   * - 0x06
     - STRIDE
     - RW
     - [23:6] stride in bytes
   * - 0x07
     - SIZE
     - RW
     - [12:0] WIDTH (bit 0 reads 0), [28:16] HEIGHT
   * - 0x08
     - ROOT
     - RW
     - [27:0] PPN of the level-0 table
   * - 0x09
     - FLUSH
     - W
     - a write with [0] = 1 requests a flush. Reads return [0] = FLUSH_BUSY.
   * - 0x0A
     - CNT_CLEAR
     - W
     - any write clears every counter. Reads return 0.
   * - 0x0C
     - FAULT_VA_LO
     - RO
     - [31:12] VA bits 31:12
   * - 0x0D
     - FAULT_VA_HI
     - RO
     - [15:0] VA bits 47:32
   * - 0x10
     - FRAMES
     - RO
     - frames completed and drained
   * - 0x11
     - BURSTS
     - RO
     - bursts written (AW accepted), pad bursts included
   * - 0x12
     - LOOKUPS
     - RO
     - TLB lookups issued while the prefetcher has work, replays included
   * - 0x13
     - LOOKUP_CYCLES
     - RO
     - cycles in which the prefetcher has work (a slot waiting for its first
       lookup, or a replay pending)
   * - 0x14
     - MISSES
     - RO
     - lookups that missed
   * - 0x15
     - WALKS
     - RO
     - walks started
   * - 0x16
     - WBEATS
     - RO
     - W beats accepted in eligible cycles
   * - 0x17
     - WBEAT_CYCLES
     - RO
     - eligible cycles, in which a resolved burst is buffered or a beat is
       owed, and ``m_axi_wready`` is 1
   * - 0x18
     - DROPPED
     - RO
     - bursts dropped by faults

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - BUSY
     - a frame is armed, active or draining
   * - SYNCED
     - the first configuration transfer since the last reset of either the
       rclk or the wclk side has been acknowledged
   * - FLUSH_BUSY
     - a flush has been requested, over the ring or by the unit before a
       frame with a new ROOT or the first frame after a wclk reset, and has
       not completed
   * - IDLE
     - all four root clock gates are closed

Counters are 32 bits, wrap, and are cleared by the wclk reset and by
CNT_CLEAR. They count in wclk and are read from the status snapshot.

Register timing
---------------

Configuration (BASE, STRIDE, SIZE, ROOT and ENABLE) crosses to wclk in
transfers that each carry every field as held in rclk at the transfer's
start. Without a reset, a ring write reaches wclk within 12 rclk cycles of
its word 2, and most within 5. The bound covers a FLUSH or CNT_CLEAR written
right behind another of its kind, which is sent only once the first has come
back in a status snapshot. Writes reach wclk in ring order, except that such
a waiting FLUSH or CNT_CLEAR can be overtaken by later writes of other
registers. Software that needs a flush before a new configuration takes
effect waits for FLUSH_BUSY to read 0 first. A frame takes the configuration
that wclk holds in its start cycle and keeps it until it has drained, so
writes apply from the next frame start. Fields written in separate packets
can reach wclk in separate transfers. To change the configuration between
frames, software clears ENABLE, waits for BUSY to read 0, writes the fields
and sets ENABLE. A ROOT change leads to a flush before the next frame.

Status and counters cross from wclk in snapshots that run continuously. A
read returns a snapshot taken in wclk at most 10 rclk cycles before its header
arrives. After a reset of either side, STATUS and the counters read 0 until
the first snapshot after it arrives. EVENTS and FAULT_VA are kept in rclk and
only ``rrst_n`` clears them. Events and faults that occur while ``rrst_n`` is
low are not reported, nor are those in the few wclk cycles around its
edges.

EVENTS bits are set from the snapshots and cleared by writing 1. When a
snapshot sets a bit in the cycle that a write clears it, the bit stays set.
FAULT_VA is taken from a snapshot only while PAGE_FAULT and WALK_ERROR are
both 0.

FLUSH_BUSY reads 1 in every read whose header arrives after word 2 of the
FLUSH write, and stays 1 until the flush has completed in wclk and a snapshot
taken after that has arrived. It falls within 10 rclk cycles of the flush's
completion. A flush completes once the TLB and the walk cache are clear and
every burst that may carry an old translation has its B response.

A CNT_CLEAR write clears the counters in wclk within 12 rclk cycles of its
word 2. From the cycle after word 2, counter reads return 0 until a snapshot
taken after the clear has arrived, and counts from after the clear from then
on, so no read returns a count from before the clear.

Resets at the ports
===================

Each reset port must be held low for at least 16 rclk cycles (320 ns) with all
three clocks running, alone or together with the others. No port accepts a
transfer while the logic behind it is in reset. The unit leaves reset two or
three edges of each clock after the port rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Seen at the ports
   * - ``wrst_n``
     - AXI valids and readies 0, ``pix_halt`` 1, pairs dropped, counters 0 in
       the next snapshot, SYNCED 0. The ring and the registers keep working.
       After release the configuration is sent again, and if ENABLE is 1 a
       new frame starts with a flush and waits for ``pix_sof``. The frame in
       progress is abandoned.
   * - ``prst_n``
     - ``pix_halt`` 1 and pairs dropped. The line in progress is padded and
       LINE_SHORT set, buffered bursts are written, and a frame that had
       received pixels ends and drains. A pixel counts as received once its
       pair has reached wclk (section Framing). AXI and the ring go on.
   * - ``rrst_n``
     - ring outputs 0 and words lost, registers to their reset values,
       SYNCED 0. A frame in progress goes on with the configuration it
       started with. The reset values sent after release carry ENABLE 0, so
       the frame then ends at the end of its line and drains.
   * - all three
     - everything above, and the unit comes up disabled and idle

After a reset ends, ``pix_halt`` falls only when the pclk and wclk logic are
both out of reset, and the first pair offered after it falls is accepted.
The first B or R response after a wclk reset meets RREADY and BREADY at 1. A
ring write in the first cycle that the ring logic handles after a reset of
any domain reaches wclk.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - a lookup and a fill on one set in one cycle
     - The way being filled counts as invalid for the lookup. A lookup of the
       filled page misses, merges with the completing walk and takes its
       result, so the page is walked once. A lookup of the page that the fill
       evicts misses and walks again. At the ports every burst uses the
       current mapping, and no page has two walks at once.
   * - a miss and a walk completing on one page
     - The miss merges with the walk through the second cycle after the fill
       and takes its result. No second walk of the page is started.
   * - two misses to one page one cycle apart
     - The second merges with the walk that the first started. If the first
       had to be queued, the second is queued too, and at replay it merges
       or hits. The page is walked once.
   * - a replay and a prefetcher lookup in one cycle
     - The replay goes first and the prefetcher's lookup follows in the next
       cycle. No lookup is lost and both count in LOOKUPS.
   * - a pixel write and a buffer read on one bank
     - The read goes first and the write follows one cycle later. Nothing
       changes at the ports and the W rate is not reduced.
   * - a flush with walks in flight
     - The walks finish their outstanding read, and their R responses are
       accepted but fill nothing. Their pages are walked again from the
       tables as they stand after the request. Bursts issued after the flush
       completes use only translations read after the request reached wclk.
       Bursts issued between the request and completion may use either.
   * - a register write and a frame start
     - The frame uses the configuration held in wclk in its start cycle. A
       write that reaches wclk later applies to the next frame. The order of
       the two is free.
   * - ``pix_halt`` and ``pix_valid`` in one cycle
     - The pair is accepted. Up to 4 pairs after ``pix_halt`` rises are
       accepted.
   * - two ring packets for the same register
     - They act in ring order and the later write stands. A read after a
       write returns the written value. Only the value held when a transfer
       starts reaches wclk, so two quick writes of a field can reach wclk as
       one. A flush request that arrives while a flush is in progress runs
       as a second flush after it, and one that arrives while another is
       waiting is merged into it.
   * - a flush request while writeback is disabled and BUSY reads 0, with
       the clocks gated
     - The request is held in an ungated register, opens the translation gate
       and completes. Since release 1.1 no AR is issued. FLUSH_BUSY falls once
       the flush is done and IDLE returns to 1. A ROOT write while disabled
       takes effect at the next frame start, which flushes first. In release
       1.0 a frame that had ended before HEIGHT lines left the pages of its
       next lines resolved, and the flush walked them, four reads for each
       page, while BUSY read 0. IDLE returned only after those walks (erratum
       F4).
   * - a flush and a frame start
     - The frame starts only after the flush has completed.
   * - a flush and a draining frame (the request reaches wclk after the
       frame has ended and its last burst has been issued, before
       FRAME_DONE)
     - Since release 1.1 the frame's end releases the page slots of every line
       that it has not written, so the flush walks no page of the frame. The
       frame ends with FRAME_DONE and the flush completes, and the order of
       the two is free. ARs after the frame's last burst come only from
       lookups that had started before its end, for lines that it does not
       write, and the drain waits for their walks. Between the request and the
       flush's completion such a walk may still issue a read, and after
       completion no AR for the frame is issued. A flush that reaches wclk
       earlier is a flush in mid-frame (row a flush with walks in flight), and
       it can walk pages of lines that the frame will not write. In release
       1.0 the flush returned the resolved slots of the frame's next lines to
       pending and walked their pages, and FRAME_DONE came before or after
       those walks depending on the cycle in which the flush met the drain
       (erratum F4).
   * - a CNT_CLEAR and a counted event in one cycle
     - The counter is cleared and the event is not counted.
   * - a disable and a re-enable within one line (CTRL = 0, then CTRL =
       ENABLE before the line ends)
     - Since release 1.1, once ENABLE 0 has reached wclk, the frame ends at
       the end of that line, or at once between lines, with FRAME_DONE, and no
       burst of a later line of that frame is written. ENABLE is 1 again, so
       once the frame has drained a new frame is armed and starts with the
       next ``pix_sof``. Two writes that reach wclk in one transfer act as the
       second alone (section Register timing), and the frame then goes on.
       Release 1.0 lost the disable when ENABLE was 1 again at the line end,
       and wrote the frame to HEIGHT lines (erratum F2).
   * - a disable or ``rrst_n`` in a line that runs past WIDTH
     - The frame ends at that line's ``pix_eol``. The pairs past WIDTH are
       dropped and set LINE_LONG, and a ``pix_sof`` among them sets SOF. If
       ENABLE is 1 again, the next frame is armed only after that
       ``pix_eol`` and starts at the next ``pix_sof`` after it. Release 1.1
       ended the frame where the line reached WIDTH (erratum F5).
   * - a frame's ``pix_sof`` and the re-arm after the previous frame
     - A frame is armed once the previous one has drained and the pixel side
       has stopped taking pairs for it, a few pclk cycles after the previous
       frame's last ``pix_eol`` has reached wclk at the earliest. A frame
       whose ``pix_sof`` reaches the port after the pixel side has been
       opened again is taken whole, and one whose ``pix_sof`` comes earlier
       is lost up to its next ``pix_sof``. Release 1.1 could take it from
       its ``pix_sof`` pair with the next pairs missing (erratum F6).
   * - ``rrst_n`` alone, then ENABLE written again before the line ends
     - The registers reset, and the configuration sent again after the reset
       carries ENABLE 0, which is a disable. Since release 1.1 the frame ends
       at the end of the line in progress when it reaches wclk, with
       FRAME_DONE, and no burst of a later line of the frame is written. A new
       frame starts after the drain only once the registers written since the
       reset give a valid configuration. Release 1.0 wrote the frame to HEIGHT
       lines when ENABLE was 1 again in wclk at the line end (erratum F2).

Throughput figures
==================

The testbench reads these from the counters and prints them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 30 10

   * - Figure
     - Definition
     - Run
     - Limit
   * - ``lookup_pct``
     - 100 * LOOKUPS / LOOKUP_CYCLES
     - a frame whose lines touch many pages
     - 100
   * - ``wbeat_pct``
     - 100 * WBEATS / WBEAT_CYCLES
     - a drain under fabric stalls, B latency near 120 cycles
     - 100
   * - ``halt_cycles``
     - pclk cycles with ``pix_halt`` 1 while the workload frame is in progress
     - the workload
     - 0

The workload has 3840-pixel lines, a STRIDE that makes every page of every
line new (a TLB miss on every page), R and B latencies of 100 wclk cycles and
a fabric that is always ready.

Errata
======

Release 1.0
-----------

The review of release 1.0 found four cases in which it differs from this
specification (design review, section Review of release 1.0). Release 1.1
fixes F1, F2 and F4, and states F3 as a limit, which release 1.2 keeps.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Release 1.0 at the ports
     - Release 1.1 and 1.2
   * - F1
     - A first pair with both ``pix_sof`` and ``pix_eol`` left the pixel FIFO
       at once. ``pix_halt`` fell a few pclk cycles into the pad, pairs sent
       during the pad could overrun the FIFO, and the pad's end took the
       next line's first pair, so every beat from that line's first burst
       on could be wrong.
     - The pair is a short line of one pair, padded to WIDTH, and
       ``pix_halt`` stays 1 until the pad is done (section Framing).
   * - F2
     - A disable that had reached wclk was lost when ENABLE was 1 again at
       the end of the line in progress, and the frame ran to HEIGHT lines.
       The same followed ``rrst_n`` alone with ENABLE set again before that
       line end.
     - The disable is kept until the frame has drained, and the frame ends
       at that line (section Requests that meet).
   * - F4
     - A frame that ended before HEIGHT lines left the pages of its next
       lines resolved. A FLUSH while disabled then walked them while BUSY
       read 0, and a FLUSH that met the drain made the order of FRAME_DONE
       and those walks depend on the cycle.
     - The frame's end releases every page slot. A flush while disabled
       issues no AR, and a flush that meets a draining frame walks no page
       of it (section Requests that meet).
   * - F3
     - With a TLB miss on every page and a new page on every line, lines
       narrower than the width of section Pixel port raise ``pix_halt`` once
       the buffer has filled. For example, 16-pixel lines with a STRIDE of
       4096 bytes halt after about 1,200 lines. No data is lost.
     - Unchanged, and a known limit. Removing it needs more than two lines
       in translation, which is an architecture change.

Release 1.1
-----------

Two framing cases of release 1.1 differ from this specification (design
review, section Review of release 1.1). Release 1.2 fixes both. Release 1.0
behaves as release 1.1 in both.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Id
     - Release 1.1 at the ports
     - Release 1.2
   * - F5
     - A disable or ``rrst_n`` that reached wclk in a line that runs past
       WIDTH ended the frame where the line reached WIDTH. The pairs past
       WIDTH were dropped without LINE_LONG, and a ``pix_sof`` among them
       set no SOF. With ENABLE 1 again, the next frame could be armed
       before that line's ``pix_eol`` and start at a ``pix_sof`` among its
       extra pairs. Its first line then held the old line's last pairs,
       padded to WIDTH with LINE_SHORT, and each later line held the line
       sent before it. For example, with WIDTH 400 a 210-pair line ended by
       a disable 50 pairs in left EVENTS at 0x01 instead of 0x21.
     - The frame ends at the line's ``pix_eol``, the extra pairs set
       LINE_LONG (and SOF for a ``pix_sof``), and the next frame starts at
       the next ``pix_sof`` after it (section Requests that meet).
   * - F6
     - A frame that drained within a few cycles of its last ``pix_eol``
       re-armed before the pixel side had seen it end. A next frame whose
       ``pix_sof`` came 2 or 3 pclk cycles after that ``pix_eol`` was taken
       from its ``pix_sof`` pair, the next one to three pairs were dropped
       at the port, and its first line came out early by that many pairs,
       ended short with LINE_SHORT and was padded. This needs the frame's
       pages in the TLB and B responses within a few cycles.
     - The frame is armed only after the pixel side has stopped taking
       pairs, so a next frame is taken whole or lost up to its next
       ``pix_sof`` (section Requests that meet).
