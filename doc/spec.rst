=========================================
Writeback translation unit: specification
=========================================

The writeback translation unit (``wtu``) writes composed frames from the
display engine into virtual memory, for screen capture and wireless display.
It receives two ARGB2101010 pixels per pclk, translates every 4 KB page of the
output frame through its own TLB and page-table walker, holds the pixels in a
32 KB write-combining buffer until their page is resolved, and writes them
over an AXI4 master in 64-byte bursts. The chip has one such unit. It is one
flat block in ASAP7, closed at 900 MHz at SS (0.63 V, 100 C), with about
50,000 placed cells and 22 SRAM macros.

What is seen at the ports and registers is specified in the interface
specification. This document describes how the unit works inside and derives
its sizes, margins and physical plan.

Data flow
=========

Software sets up a frame over the register ring (base VA, stride, width,
height and page-table root) and sets ENABLE. The control block then copies the
configuration into working registers and starts a frame. The prefetcher
translates the pages of lines 0 and 1 at once and afterwards keeps one line
ahead of the pixels. Pixels enter in pclk, cross to wclk through an
asynchronous FIFO, and are packed into 256-bit words, which are written in
order into the buffer. The buffer is a circular FIFO of 64-byte bursts. The
burst at its head leaves as soon as its page slot holds a physical page, as
one AW and two W beats read straight from the buffer through the write-data
queue. When the buffer nears full it raises ``pix_halt`` towards the
composition engine. A page fault drops the bursts of that page and is
reported in the status registers.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 18 8 60

   * - Unit
     - Module
     - Clock
     - Contents
   * - Control
     - ``wtu_ctrl``
     - wclk
     - frame sequencing, working registers, flush control, root gate
       enables, status events and counters
   * - Ingress
     - ``wtu_ingress``
     - pclk
     - pixel port register, capture enable, write half of the pixel FIFO
   * - Pixel FIFO
     - ``wtu_async_fifo``
     - pclk, wclk
     - 8 entries of 66 bits in flops, Gray pointers
   * - Packer
     - ``wtu_packer``
     - wclk
     - four pixel pairs into one 256-bit word, line and frame position
   * - Translation
     - ``wtu_xlat``
     - wclk
     - holds the four units below and the register-file wrappers
   * - Prefetcher
     - ``wtu_prefetch``
     - wclk
     - line addresses, page slot table (2 lines of 8 slots), one lookup per
       cycle
   * - TLB
     - ``wtu_tlb``
     - wclk
     - 4 ways of 64 sets in macros, valid bits and replacement state in flops
   * - Miss handling
     - ``wtu_miss``
     - wclk
     - merge against walks in flight, miss table queue, replay
   * - Walker
     - ``wtu_walker``
     - wclk
     - 4 walk contexts, walk cache, AR and R channels
   * - Buffer
     - ``wtu_wcb``
     - wclk
     - 4 banks of 256 words of 256 bits, bank arbitration, occupancy and halt
       level
   * - Burst issue
     - ``wtu_burst``
     - wclk
     - head burst state, AW channel, buffer read, outstanding count, B channel
   * - Write-data queue
     - ``wtu_wdq``
     - wclk
     - ``WDQ_DEPTH`` entries of 256 data bits, 32 strobes and last, in flops
   * - Registers
     - ``wtu_regs``
     - rclk
     - ring interface, register file, status snapshot
   * - Crossings
     - ``wtu_cfg_cdc``, ``wtu_sync``, ``wtu_rst_sync``
     - all
     - configuration and status handshakes, level synchronizers, reset
       synchronizers
   * - Wrappers
     - ``wtu_sram_sp256x64``, ``wtu_rf_64x64``, ``wtu_rf_32x46``,
       ``wtu_clock_gate``
     -
     - the only modules that name kit cells or macros

Translation
===========

Addresses
---------

Virtual addresses are 48 bits and physical addresses 40 bits, with 4 KB
pages. A virtual page number (VPN) is VA bits 47:12 and a physical page number
(PPN) is PA bits 39:12. The page tables have four levels of 512 descriptors of
8 bytes, indexed by VA bits 47:39, 38:30, 29:21 and 20:12. The descriptor
format and the fault rules are given in the interface specification (section
Page tables), because a verifier builds tables from them.

TLB
---

The TLB has 4 ways of 64 sets. The set index is VA 17:12 and the tag is VA
47:18 (30 bits). Each way is one ``fakeregfile_64x64`` macro. A way's word
holds the PPN in bits 27:0, the tag in bits 57:28 and a copy of the valid bit
in bit 63. Bits 62:58 are written 0. The valid bits that count live in 256
flops, so a reset or a flush clears the TLB in one cycle and the macros need
no clearing.

Only one fill is written per cycle, since R carries one beat per cycle. A fill
writes the lowest-numbered way of its set that is invalid by the valid flops
at the start of the cycle. When all four are valid it writes the way named by
the set's 2-bit round-robin pointer. After every fill the pointer names the
way after the one written. The pointers (128 flops) are cleared by reset
only.

Lookup pipeline
---------------

A lookup takes three cycles, and a new one can enter every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Cycle
     - Work
   * - L0
     - n
     - The prefetcher or a replay presents a VPN. The set index drives the four
       read ports and the set's four valid flops are sampled.
   * - L1
     - n+1
     - The four ways leave the macros. Tags are compared against the VPN under
       the valid bits sampled in L0, the hit way selects the PPN, and hit and
       PPN are registered.
   * - L2
     - n+2
     - A hit writes the page slot. A miss is compared with the four walks in
       flight and merges, or starts a free walker, or is queued in the miss
       table.

L1 is the one-cycle lookup of the requirements, from macro read to registered
hit and physical page. The valid bits are taken as they stood in L0, and a way
that is written in the lookup's L0 cycle counts as invalid, because the macro
may return the old row in the cycle it is written. Without this rule a
remapped page can hit the old row after a flush (a way is refilled in cycle f,
its valid flop rises at the end of f, and a lookup in L0 at f would accept the
old tag and PPN).

When a replay and the prefetcher want L0 in the same cycle, the replay goes
first and the prefetcher presents its lookup in the next cycle. In the cycle
in which a flush acts, nothing enters L1 and L2 takes no action.

Miss handling and merge
-----------------------

A walk is in the L2 merge compare from the cycle after the miss that started
it reaches L2. A walk completes in cycle f, when it writes its TLB fill (or,
for a fault, records its fault). It stays in the compare through cycle f+2,
and its walker is free from f+3. A lookup of the same page that entered L0 at
f or earlier can still miss, because it read the macro before the fill was
visible, and it reaches L2 at f+2 at the latest. It then merges and takes the
walk's result directly, so no page is walked twice and no set holds two
entries for one VPN. A lookup that enters L0 at f+1 or later reads the filled
row and hits.

A merged miss records the walk's number in its slot. When the walk completes,
every slot that records it is written in cycle f with the PPN (or the fault).
A miss that merges in f, f+1 or f+2 takes the walk's result and writes its
slot in its own L2 cycle. A merge in the fill cycle itself must do the same,
because the walk resolves only the slots that were waiting on it at the start
of f, and the walker is reused afterwards.

The miss table is a FIFO of 32 entries in one ``fakeregfile_32x46``. An entry
holds the VPN (36 bits), the line parity and the slot index, and its 6 spare
bits are written 0. Queued misses do not merge with each other. A new miss
starts a walk only when a walker is spare and the table is empty, so it never
overtakes a queued miss. Replay is a level rule. The head entry is read and
replayed through L0 in every cycle in which the table is not empty and more
walkers are free than replays are in flight, so each replay in flight keeps
one free walker in reserve and always finds it when it misses. A replay hits
if its page was filled while it waited and merges if a walk for it is in
flight. Replaying only on the cycle in which a walker frees is not enough,
because two walkers can free in one cycle (a stale walk's read returning as
another walk's window ends), and the second queued miss would then wait for
ever with a walker free.

Each of the 16 slots has at most one lookup, queued miss or walk attached to
it at a time, so the 32-entry table never holds more than 16 entries and needs
no full stall.

A half of the slot table is refilled for line l+2 only once none of line l's
slots is still tied to a lookup, a queued miss or a walk. A slot released
with work in flight is kept as an orphan until that work returns and is then
emptied, so a late result never lands on the next line of that half.

Walker and walk cache
---------------------

There are four walk contexts, numbered 0 to 3. Each has at most one read
outstanding, with ARID equal to its number, so at most four reads are
outstanding. A walk first looks up the walk cache. On a hit it reads only the
level-3 descriptor. On a miss it reads all four levels starting from the
working ROOT. A walk that reads a valid level-2 descriptor fills the walk
cache. A completed walk fills one TLB way and resolves every slot that waits
on it. The walker registers the R beat and writes its fill and resolves the
slots in the second cycle after the R handshake of the last descriptor.

An R beat is taken only by a walker that is reading and whose AR has been
accepted. Each walker keeps an accepted bit, set by its AR handshake and
cleared by the beat that it takes, so a beat on an ARID whose AR still waits
for ARREADY, or on one with no read outstanding, is ignored. Without the bit
such a beat was taken as the descriptor of the waiting read.

The walk cache is one ``fakeregfile_64x64``, direct mapped, 64 entries keyed
by VA 47:21. The index is VA 26:21. An entry holds the PPN of the leaf table
in bits 27:0, the tag VA 47:27 in bits 48:28 and a copy of the valid bit in
bit 63. Its 64 valid flops are cleared by reset, by every flush and by a
frame start whose ROOT differs from the one in use. A ROOT change also leads
to a flush before the next frame (see Frames), so the walk cache never serves
a walk under a new root. A faulted walk or a walk that met a bus error fills
neither the TLB nor the walk cache.

Flush and stale walks
---------------------

A flush is requested over the ring, and the control block also starts one
before a frame whose ROOT differs from the previous frame's, and before the
first frame after a wclk reset. The control block holds the request in an
ungated register, reset only by ``wrst_n``, which opens the translation root
gate. It pulses ``flush_req`` only after the gate has been open for one
cycle, and starts no frame and lets no lookup begin until the translation
block answers with ``flush_ack``. Without the ungated register, a request that
arrives while writeback is disabled and the gate is closed would be lost,
because the valid flops are behind the gate.

The translation block registers ``flush_req``, acts on it in the next cycle
and pulses ``flush_ack`` in the cycle after that. In the cycle in which it
acts it

* clears the 256 TLB valid flops and the 64 walk cache valid flops,
* cancels every lookup in L0, L1 and L2,
* empties the miss table,
* ends every walk that has no read outstanding, and marks every walk with a
  read outstanding stale,
* returns every live slot (looking up, queued, waiting on a walk, resolved or
  faulted) to the state that waits for its first lookup.

The slots are then looked up again with the new tables. Emptying the miss
table together with the slots keeps one lookup for each slot. A stale walk
waits for its outstanding read, issues no further read, fills neither the TLB
nor the walk cache, resolves no slot and is left out of the merge compare, so
a miss that matches only a stale walk starts a new walk or is queued. A read
that returns in the flush cycle is taken as stale. The stale walk's walker is
free when its R response has arrived, and not before, so that a new walk on
the same ARID cannot take the old descriptor.

A flush during a frame is allowed and the frame goes on. Bursts that were
issued with the old translation may still be in the fabric, so the flush is
complete only after every burst whose AW was loaded by the end of the second
cycle after ``flush_ack`` has its B response. Only then does FLUSH_BUSY fall.

A flush request that arrives while a flush is in progress runs as a second
flush after the first completes. Further requests that arrive while one is
already waiting are merged into it.

A frame start acts on the translation block in a similar way. In its cycle
every lookup in L0 to L2 is cancelled, the miss table and the slot table are
emptied, and walks in flight go on and fill the TLB when they complete. The
TLB is not cleared, and the walk cache only when ROOT differs from the root in
use. A walk left over from the previous frame therefore always runs under the
current root, because a new root is flushed before its frame starts.

Protocol models
---------------

The miss, merge, walk and fill rules are the unit's ordering and replay
protocol, so they were model-checked in Murphi (rumur) before the translation
RTL was written, and the models have since been brought in line with the rules
that the RTL implements. ``model/wtu_messages.m`` models the messages between
lookup, miss table, walkers and fills, and treats a message that a state does
not expect as an error. ``model/wtu_pipeline.m`` models the L0 to L2 pipeline
cycle by cycle, register by register, with the slot table, the TLB valid
flops and replacement pointer, the miss table with its replay count, the
walkers, the AR register and the registered R beat. ``make model`` runs both
outside CI.

Both run at the smallest size at which requests collide. Three pages map to
one TLB set of two ways, so a fill can replace a valid entry. Four slots ask
for them, two of them for one page, so two slots can merge on one walk. There
are two walkers, so the third page has to wait in the miss table. Software
remaps one page once and flushes once, at any point. The pipeline model runs
a frame of three lines of two pages each, so that a line release and the
refill of a table half meet the flush. The models check ownership (no set
holds two entries for one page, no page has two live walks, no slot has two
miss table entries), data (a resolved slot holds its own page's current PPN
once the flush is done), order (no lookup or walk from before a flush or frame
start acts after it) and deadlock (completion stays reachable).

The models follow these rules of the RTL, all stated above.

* Replay is a count rule. The head of the miss table is replayed whenever
  more walkers are free than replays are in flight, so each replay in flight
  keeps one free walker in reserve, and a new miss starts a walk only when
  the table is empty and a walker beyond those reserves is free.
* A flush empties the miss table and returns the queued slots to pending
  with every other live slot.
* Only a walk with a read outstanding becomes stale at a flush. A walker
  that is looking up the walk cache, waiting to issue its read or in its
  merge window is freed at once.
* A slot released by burst issue while a lookup, a queued miss or a walk is
  still attached to it stays as an orphan until that work returns, and its
  half of the slot table takes the next line only then.
* A frame start cancels L0 to L2 and empties the miss table, and walks in
  flight go on.
* A stale walk keeps its walker until its read returns and is left out of
  the merge compare. A miss that merges from f to f+2 takes the walk's
  result itself, and a way written in a lookup's L0 cycle counts as invalid.

Both models pass with these rules. The messages model reaches 1,023,903
states in 17 s and the pipeline model 111,070 states in 11 s, on four threads
with the checker built at ``-O2 -mcx16``. Each model also keeps the rules that
it rejects as constants that are false, and ``make model`` turns each one on
in a copy and requires the expected error, so every check that once found a
fault is shown to still find it. With the nineteen checkers the whole run
takes about four minutes, most of it compiling.

Undoing a rule gives a counterexample in every case. Replaying only when a
walker frees, the first rule, hangs a frame when two walkers free in one
cycle (a stale read returning as another walk's window ends). Without the
reserve, a new miss takes the walker that a replay needs and the replay is
queued a second time. Keeping the miss table over a flush gives a slot two
lookups, and emptying it while the slots stay queued leaves a slot that
nothing replays. Marking every busy walk stale leaves walkers stuck in the
walk cache lookup, and freeing a walker with a read outstanding lets a new
walk on the same ARID take the old descriptor. Emptying a released slot at
once lets a late result land on the next line of its half. The models also
reproduce R1, R4 and R8 of the design review when those fixes are undone.
The model notes (Protocol models, section Bench tests from the
counterexamples) give the test for each sequence. The fill race, the flush
with walks in flight, two walkers freeing together, a release just after a
flush and a root change without a flush have directed tests in the bench or
the translation unit bench, and the flush storm of ``test=flush_remap``
meets a flush with four queued misses. A replay keeping its walker, a flush
during the walk cache lookup, a flush at a read return and a frame start
after a flush are so far met only by the random remaps and flushes of the
translation unit bench.

The models leave out page faults and read errors, so a faulted translation
and its dropped bursts are left to the bench. The four walk levels are
collapsed into one table read and the leaf read in the messages model and into
the leaf read alone in the pipeline model, which has no walk cache. Frame stop
and frames longer than three lines are not modelled, and the pipeline model
starts just after a frame start, leaving a second frame to the messages
model. Each model has one flush, so two flushes close together are not
checked. Burst issue appears only as the line release, so the end of a flush
(the wait for the B of every burst issued with an old translation) and the
burst addresses are checked only by the bench. The deadlock check shows that
completion can always be reached, not that every schedule reaches it.

Buffer and write path
=====================

Buffer
------

The buffer holds 32 KB, 1024 words of 256 bits, as a circular FIFO of 512
bursts of two words. A word's bank is its index modulo 4, so the two beats of
a burst come from two banks of different parity and a pixel write can use
another bank in the same cycle. Each bank is four ``fakeram_256x64`` macros
side by side, 256 words deep.

Reads have priority. A pixel write that meets a read on its bank waits one
cycle in a staging register. Reads are issued in buffer order and a burst
starts at an even word, so consecutive reads alternate between even and odd
banks. A staged write therefore always finds its bank free in the next cycle,
and it is never delayed twice. Pixel words come at most one every four wclk
cycles, and pad words can come every cycle, so the buffer takes a new word
only while the staging register can hold it.

A burst is read only after both of its words are in the macros, the staged
one included.

Burst issue and the write-data queue
------------------------------------

Burst issue has an address side and a read side. The address side walks the
buffered bursts in order and looks at each burst's page slot through
``slot_state`` and ``slot_ppn``. A resolved slot gives AWADDR as the PPN with
VA bits 11:6 of the burst. The burst is then issued. Its AW enters a 4-entry
AW queue, whose head drives the AW channel, and a read job enters a 4-entry
job queue. A faulted slot drops the burst. No AW is issued, a drop job frees
its words, DROPPED counts it and the fault event is raised with the page's VA.
The read side takes the jobs in order and reads the two words of each issued
burst, one per cycle, into the write-data queue.

Buffer reads feed the write-data queue directly. A read decided in cycle t
loads the macro pin registers at the end of t, the macros read in t+1, and the
word passes the registered bank select into the queue at the end of t+2, so
it can drive W in t+3. A read is decided only on a free queue entry, so the
queue never overflows. The entry is taken by the decision, and the entry of a
beat accepted in a cycle is lent to the read decided in that same cycle, so
one entry carries one beat every 3 cycles. A depth of 3 or more therefore
sustains one W beat per cycle, and a depth of 2 gives only 2 beats in 3
cycles. ``m_axi_wready`` reaches the macro pins only through their registers,
never combinationally. Deeper queues keep more of the bandwidth when the
fabric drops WREADY, since reads already decided are not lost.

W beats follow AW order. The first read of a burst is decided only once the
AWs of all older bursts have left the AW queue, so that its own AW is at the
head with AWVALID high or has already been accepted. AWVALID is therefore
high no later than the first WVALID of its burst. WVALID never waits for the
AWREADY of its own burst, so a fabric can take the W beats first, but the W
beats of a burst do wait for the AW handshakes of the bursts before it.

Outstanding limit
-----------------

A counter holds the bursts that have been issued and not yet answered by B,
and a burst is issued only while the count is below the limit. A burst is
counted from the cycle it is issued, which is one cycle before its AW
handshake at the earliest, and a B handshake lowers the count at the end of
its cycle. At one W beat per cycle a burst is issued every 2 cycles. If B
returns L cycles after the AW handshake, the place of burst n is free for
issue in cycle issue(n) + L + 2, and burst n+k is due in cycle issue(n) + 2k.
Full rate therefore needs a limit of at least (L + 2) / 2, which is 65 for
the fabric latency of 128 cycles stated in the interface specification. The
limit is 65. A limit of 64, as first planned, covers 128 cycles only without
the two cycles of registered AWVALID and registered count, and would need B
within 126 cycles.
A limit of 32 would hold the rate to 64/135 = 47% at a B latency of 135
cycles.

Issue latency
-------------

From a buffered burst whose page is resolved to its first W beat takes at most
6 wclk cycles without contention. Cycle 0 is the later of two cycles. One is
the cycle in which the burst's last word is at the macro pins and is written,
which is the cycle of the buffer's registered commit pulse. The other is the
cycle in which the burst's page slot is written resolved. The latency ends in
the first cycle in which WVALID is high with the burst's first beat, so a
burst that meets the bound has WVALID high in cycle 6 at the latest.

A burst is counted only if it meets no contention. From cycle 0 to its first
W beat, AWREADY and WREADY are high and fewer than 65 bursts are outstanding,
and every W beat of the bursts before it has been accepted before cycle 0, so
no earlier burst is waiting.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - the word count includes the word and the slot reads resolved, so the
       address side issues the burst and loads its AW and its read job
   * - 2
     - AWVALID is high with the burst's AW at the head of the AW queue, and
       the read of beat 0 is decided
   * - 3
     - the macro pin registers hold the read and the macros read beat 0
   * - 4
     - beat 0 passes the registered bank select into the queue
   * - 5
     - beat 0 drives W
   * - 6
     - margin

The commit pulse is registered so that ``m_axi_wready``, which reaches the
bank arbitration through the read decision, does not also reach the word
count. It costs one cycle and leaves one cycle of margin. The halt level below
assumes the 6-cycle bound.

Neither start is seen at the ports, so the testbench takes both from port
events with the fixed latencies below. A page resolved by a TLB hit shows
nothing at the ports, which is why the measurement uses pages that miss and
are walked.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port event
     - Start that the testbench takes
   * - last pair of the burst taken by the pixel port at pclk edge P
     - the cycle that begins at the third wclk edge after edge W, where W is
       the first wclk edge at or after the pclk edge that follows P
   * - R handshake in cycle c that returns the leaf descriptor of the
       burst's page
     - cycle c + 2

The word path goes as follows. The port register takes the pair at P and
writes it into the pixel FIFO at the next pclk edge, which also moves the
write pointer. The first synchronizer stage takes the pointer at W and the
second at W+1. The packer takes the pair in the cycle that begins at W+1 and
registers the full word at W+2. The buffer accepts the word in the next cycle
and loads the macro pin registers and the commit pulse at W+3, so the word is
written in the cycle that begins at W+3. The packer's output and the buffer's
staging register are free, because no earlier burst is waiting and the last
read of the burst before was decided at least 3 cycles ahead of its last W
beat.

In silicon the first synchronizer stage can miss W and take the pointer one
edge later, and the word is then written one cycle later than the testbench
takes it. In simulation the same happens when the pclk edge and W fall in one
time step. The testbench always takes W, so its figure is never below the
real one and at most one cycle above it.

The slot path has no crossing. The walker registers the R beat at the end of
cycle c, checks the leaf descriptor in c + 1, and its resolve pulse writes the
slot in c + 2. Where the slot is written after the word, the testbench's start
is exact. The first W beat is valid 7 cycles after that handshake, and at
most 8 under the bound.

The fill-race run of the testbench measures the latency on a frame of 64
lines of 16 pixels, one burst and one page on each line. Each line is sent
once the burst before it has left. The even lines find their page resolved
well before their last word. The odd lines have the R beat of their leaf
descriptor held and let go 0 to 12 cycles after the line's last pair, which
carries the slot write from before the word write to well after it. The run
fails on any uncontended burst over 6 cycles, and on fewer than 12 measured
bursts in either order, and prints the worst latency as ``FIGURE
issue_cycles``. It measures 5 cycles, and 6 on a burst whose FIFO write falls
in the time step of a wclk edge.

Short lines and padding
-----------------------

A line that ends early (``pix_eol`` before WIDTH pixels, or a pixel-side reset
in the middle of a line) is padded with zero pixels up to WIDTH. The packer
writes the zero words into the buffer and leaves the line's last pair in the
pixel FIFO until the pad is done, so the FIFO stands still meanwhile. A pad
can take up to 896 wclk cycles for a 7168-pixel line, far longer than the
FIFO can absorb, so the ingress raises ``pix_halt`` itself. It knows the
working WIDTH, which stays still from before capture is enabled until the
frame has drained, and counts the pairs of each line. From a short
``pix_eol`` in the port register until the packer has taken that pair out of
the FIFO it holds ``pix_halt`` at 1. The source then sends at most 5 more
pairs, which the FIFO holds.

A line whose pixels end inside a burst is completed with a zero word, so
every line is a whole number of bursts in the buffer. The burst issue takes
the strobes from the burst's position against WIDTH, so pad words up to WIDTH
carry full strobes and bytes beyond WIDTH carry none. Pad words are
translated, written and dropped on a fault like pixel words.

Halt level
----------

The buffer counts its used words, which are the words written or staged whose
burst has not yet issued its second read and has not been dropped. The halt
level is high while the count is 1008 or more, so while at most 16 words are
free. It is registered in wclk, crosses to pclk through a two-flop
synchronizer, and drives the ``pix_halt`` register. The free words must hold
every pair that can still reach the buffer after the level rises.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Pairs that can still reach the buffer
     - Pairs
   * - occupancy and level registers in wclk (under one pclk)
     - 1
   * - first synchronizer stage missing an edge
     - 1
   * - two synchronizer stages
     - 2
   * - ``pix_halt`` output register
     - 1
   * - the source's response after ``pix_halt`` rises
     - 4
   * - pixel input register
     - 1
   * - pixel FIFO
     - 8
   * - pairs in the packer's word in assembly
     - 3
   * - packer output word
     - 4
   * - staging register
     - 4
   * - zero words at a line end (2 words)
     - 8
   * - total
     - 37

Thirty-seven pairs are 9.25 words, so 10 words suffice. We keep 16, which
costs 1.6% of the buffer and leaves 6 words for registers that the RTL may
add on the ingress path.

The issue latency bounds what the buffer holds when pages are resolved and
the fabric is ready. The FIFO delivers at most one pair per wclk cycle, and a
burst leaves at most 6 cycles after its last word, plus 2 cycles for its two
reads, so the buffer then holds about 2 words and the level is never reached.

``pix_halt`` is also high while the pclk or the wclk side is in reset, and
from a short ``pix_eol`` until its pad is done. Outside a pad the pixel FIFO
is never full while the source keeps the halt rule, because the packer drains
it at up to one pair per wclk cycle, three times the pixel rate, and the
buffer accepts every word below the halt level.

Frames
======

Configuration
-------------

Ring writes land in the rclk register file. The configuration (BASE, STRIDE,
SIZE, ROOT and CTRL.ENABLE) crosses to wclk in one request and acknowledge
handshake that always carries every field, together with toggle bits for the
flush and counter-clear requests. The wclk half keeps the last transfer as the
shadow copy. The shadow is valid from the first acknowledged transfer after a
reset of either half, and after every such reset the rclk half sends all
fields again. A ring write in the first cycle after a reset is therefore
never lost.

Transfers run back to back. A round trip takes 3 rclk cycles, since the
request crosses a two-flop synchronizer into wclk within a few ns and the
acknowledge crosses a two-flop synchronizer back into rclk. A configuration
write therefore reaches wclk within about 4 rclk cycles of its word 2. Status
snapshots run back to back in the other direction, one every 3 rclk cycles.
A flush or clear toggle is sent only after the previous toggle of its kind
has come back as an echo in a status snapshot, because one bit cannot tell
two requests in flight apart. A second FLUSH or CNT_CLEAR written right
behind a first thus waits for the first one's echo. The first toggle can
leave in the cycle of the second write's word 2, its echo reaches rclk up to
6 cycles later, and the next transfer starts up to 3 cycles after that, so
the second request reaches wclk about 10 rclk cycles and a few ns after its
word 2. The interface specification states 12 rclk cycles as the bound,
which leaves room for a missed synchronizer edge.

At each frame start the control block copies the shadow into working
registers, which only ``wrst_n`` resets, and holds them until the frame has
drained. Register writes take effect from the next frame start. A reset of the
register domain alone therefore leaves a finishing frame untouched, although
the rclk side resends reset values and the shadow becomes invalid for a
while.

Frame start, end and drain
--------------------------

A frame starts when the shadow is valid, its ENABLE is 1, its SIZE is in range
(WIDTH from 16 to 7168, HEIGHT at least 1), the previous frame has drained, no
flush is pending or in progress, no disable of the previous frame is still
held, and the pixel side has closed. The pixel side has closed when wclk has
seen the pixel gate's open flag (``u_sync_pix_open``) at 0 and the pixel FIFO
empty in this cycle and the two before, or while the pixel side is in reset.
Without that wait a frame that drains at once would re-arm while the pixel
side still took pairs with the old ``capture`` level, which reaches pclk two
edges late. Those pairs would reach the armed packer while the pairs after
them were dropped at the port. The gate flag and the FIFO's write pointer
cross in separate synchronizers and can arrive a cycle apart, hence the three
cycles. If the shadow ROOT differs from the
previous frame's working ROOT, or this is the first frame after a wclk reset,
a flush is done first. At the start the control block pulses ``frame_start``
to the translation block and arms the ingress. The prefetcher begins lines 0
and 1 at once. It starts line l+1 as soon as line l-1 has been released, that
is, when every burst of line l-1 has been issued or dropped.

The armed ingress drops pairs until the first ``pix_sof``. A frame ends after
HEIGHT lines. When the shadow is valid and its ENABLE is 0, it ends at the end
of the line in progress, or at once if no line is in progress. A disable seen
while a frame is busy is held in ``disable_held`` until the frame is back in
idle, because the packer reads ``stop`` only at a line end and ENABLE can
return to 1 before then. A line ends at its ``pix_eol``: a line that reaches
WIDTH first goes on in S_DROP, dropping its extra pairs with LINE_LONG (and
SOF for a ``pix_sof``) up to its ``pix_eol`` whether ``stop`` is set or not,
and only a pixel-side reset ends it early. While the
shadow is invalid the frame goes on. A pixel-side reset ends it after padding
the line in progress. Pairs after the end are dropped. At the end the control
block pulses ``frame_stop``, and the frame drains: every buffered burst is
written or dropped, every B is received and every walk has finished. Then
FRAME_DONE is raised and FRAMES counts the frame, whatever ended it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Domain
   * - wclk
     - 900 MHz
     - 1.111 ns
     - 33 ps
     - control, translation, buffer, AXI, FIFO read half
   * - pclk
     - 297 MHz
     - 3.367 ns
     - 100 ps
     - ingress, FIFO write half, ``pix_halt``
   * - rclk
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - register ring

The three clocks are asynchronous to each other, and hold uncertainty is 8 ps
on all. Every crossing is one of four kinds: the Gray pointers of the pixel
FIFO, the two request and acknowledge handshakes between rclk and wclk, which
carry held words and toggles, two-flop synchronizers for levels (``pix_halt``,
capture enable, reset synchronizers), and the working WIDTH read in pclk,
which is held still from before capture is enabled until the frame has
drained. Each has ``set_max_delay -ignore_clock_latency`` of one wclk period
(1.111 ns) and ``set_false_path -hold``.

Resets
======

Each domain has its own active-low reset port (``wrst_n``, ``prst_n``,
``rrst_n``). Every reset port is synchronized in every clock that it acts on
by ``wtu_rst_sync``, a plain chain of two flops without a reset pin, so
assertion is synchronized as well as release. All other flops use
synchronous reset, since ASAP7's scan flops have no reset pin. An asynchronous
assertion that reached synchronously reset flops directly could clear some
bits of a register and not others in the same edge, for example part of the
FIFO read pointer, and could drive the wclk enable flop metastable.

.. list-table:: Reset signals
   :header-rows: 1
   :widths: 14 14 72

   * - Signal
     - Clock
     - Synchronized from
   * - ``w_wrst``
     - wclk
     - ``wrst_n``
   * - ``w_prst``
     - wclk
     - ``prst_n``
   * - ``w_rrst``
     - wclk
     - ``rrst_n``
   * - ``p_prst``
     - pclk
     - ``prst_n``
   * - ``p_wrst``
     - pclk
     - ``wrst_n``
   * - ``r_rrst``
     - rclk
     - ``rrst_n``
   * - ``r_wrst``
     - rclk
     - ``wrst_n``

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 40 30

   * - Flops
     - Reset by
   * - control, working registers, counters, translation, buffer, burst
       issue, write-data queue, AXI ready registers
     - ``w_wrst``
   * - packer, FIFO read half
     - ``w_wrst`` or ``w_prst``
   * - wclk half of the configuration handshake
     - ``w_wrst`` or ``w_rrst``
   * - ingress, FIFO write half
     - ``p_prst`` or ``p_wrst``
   * - ``pix_halt`` register (set to 1)
     - ``p_prst`` or ``p_wrst``
   * - register file, ring interface
     - ``r_rrst``
   * - rclk half of the configuration handshake
     - ``r_rrst`` or ``r_wrst``

Both halves of a crossing are thus held in reset while either side is. The
packer keeps its line and frame position through ``w_prst`` (only ``w_wrst``
clears it), so that it can pad the line that a pixel-side reset cut short.

Each reset alone
----------------

``wrst_n`` alone clears all wclk logic, including the working registers and
the counters, and it is also the reset of the AXI port. It must be asserted
together with the fabric's own reset, because an AXI master cannot drop
outstanding transactions on its own. A frame in progress is abandoned without
FRAME_DONE. The pclk side is held in reset through ``p_wrst`` and ``pix_halt``
is 1. The register file keeps its values. Its handshake half is reset through
``r_wrst`` and after release it sends every field again, so if ENABLE was 1 a
new frame starts with a flush and waits for ``pix_sof``.

``prst_n`` alone clears the ingress, both FIFO halves and the packer's data
path, and ``pix_halt`` is 1. If a line was in progress it is padded with zeros
to WIDTH and LINE_SHORT is set. A frame that has received pixels then ends and
drains, and a frame that has received none stays armed. Translation, the
buffer, the AXI port and the configuration are not disturbed.

``rrst_n`` alone clears the register file, the ring interface and both
handshake halves. The ring forwards nothing during the reset. The shadow
becomes invalid and a frame in progress goes on with its working
configuration. After release the rclk half sends the reset values, with
ENABLE 0, so the frame ends at the end of the line in progress when they
arrive and drains. No new frame starts until software sets up the registers
again. Counters and status in wclk are not disturbed.

All three together clear everything, and the unit comes up disabled and
idle.

Minimum reset length
--------------------

Each reset port must be held low for at least 16 rclk cycles (320 ns) with all
three clocks running. The reset must pass through the slowest synchronizer
that it reaches, open every root gate behind which it acts, give those flops
an edge in reset and let both handshakes settle, since the handshake
synchronizers have no reset and must be clocked clear.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Step, for the slowest case (rclk)
     - rclk cycles
   * - assertion through the rclk synchronizer, with one missed edge
     - 3
   * - the rclk handshake half clocked in reset, request flag cleared
     - 1
   * - the wclk handshake half cleared through its synchronizer, gate and one
       edge behind it (at most 10 wclk cycles)
     - 1
   * - acknowledge flag through its synchronizer into rclk, with one missed
       edge
     - 3
   * - total
     - 8

The pclk side runs alongside and needs at most 8 pclk cycles, under 2 rclk
cycles, for its synchronizer, the pixel gate and one edge behind it. We
double the 8 cycles to 16, so that a reset driven from a slower or stretched
ring clock still completes, and the bench runs every reset at exactly this
length. A shorter pulse may be missed by a synchronizer altogether.

Modes
=====

The modes are ``func`` and ``shift``. In ``shift`` the tester drives each of
the three clock pins at 100 MHz (10 ns), the constraints keep the clock names,
and ``scan_en`` and ``scan_mode`` are held at 1 by case analysis. Each scan
chain stays inside one clock domain and no chain ends on a synchronizer's
first stage. In ``func`` both are held at 0.

Clock gating
============

Gating serves the idle target, which allows at most 15% of full-load
standard-cell power with writeback disabled and all clocks running. There are
four root gates, placed next to their clock's root buffer. Fine gates from
synthesis hang below them. The macros' clock pins are behind the root gates.
rclk is never gated, because the ring must forward packets. A gate's test
enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 28 50

   * - Gate
     - Clock
     - Branch
     - Open while
   * - ``u_gate_pack``
     - wclk
     - packer, FIFO read half
     - ``w_wrst`` or ``w_prst``, a frame armed or active, the FIFO not empty,
       within 31 cycles after capture is turned off, or until the pixel side
       has closed, while the last pairs and the capture level cross
   * - ``u_gate_xlat``
     - wclk
     - prefetcher, TLB, miss handling, walker, 5 register-file macros
     - ``w_wrst``, a frame active or draining, a flush pending or in
       progress, or translation not idle
   * - ``u_gate_buf``
     - wclk
     - buffer and its 16 macros, burst issue, write-data queue
     - ``w_wrst``, a frame active or draining, or any burst, beat or B
       outstanding
   * - ``u_gate_pix``
     - pclk
     - ingress, FIFO write half
     - ``p_prst`` or ``p_wrst``, or capture enabled

Each enable is a register in the ungated clock whose reset value is 1 (open).
A gate opens for every reset that acts on flops behind it, including the
outputs of the second synchronizers (``w_prst`` opens ``u_gate_pack``,
``p_wrst`` opens ``u_gate_pix``), and stays open until those flops have been
clocked in reset. Without this a pixel-side reset while idle would clear the
FIFO write pointer but not the read pointer. A 1366-pixel line is 683 pairs,
which leaves both 4-bit pointers at 11, and after ``prst_n`` the FIFO would
show 5 stale entries. A 3840-pixel line (1920 pairs) leaves them at 0 and
hides the fault.

When writeback is disabled, the current frame stops at the next line end and
a gate closes only after its units have drained: no AW or W beat owed, no
burst or B outstanding, no walk in flight. ``pix_halt``, the AXI ready
outputs, the gate enables and the flush request register come from registers
outside the gated branches. A new enable takes one cycle to reach the gate
latch, so the first gated edge arrives two cycles after the request, and
control waits for it before it drives the branch.

Floorplan
=========

Outline and core
----------------

The outline is a rectangle of 1.6:1 with the long side south, sized for a
starting utilization of 53% (cells and macros over the core, as OpenROAD
computes it). Until RTL freeze the floorplan script sized it from each
synthesized netlist. It added up the area of the netlist's cells and macros,
divided by 0.53, solved for a die of 1.6:1 around that core with a margin of
2.16 um (8 rows and 40 sites), and rounded the core to whole rows and sites.
The first sizing used an estimate of 6,500 um2 of cells, which gave a die of
about 245 x 153 um. The synthesized netlist has much less, so the figures
below, from run r03 at ``WDQ_DEPTH`` 6, replaced that estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - synthesized cells
     - 4,192 um2
   * - macros
     - 12,508 um2
   * - core
     - 225.72 x 139.59 um (31,508 um2)
   * - die
     - 230.04 x 143.91 um (1.598:1)
   * - utilization at the start
     - 53.0%
   * - area left for cells after macros
     - 19,000 um2, of which the cells fill 22%
   * - utilization after placement
     - 55%

The RTL is frozen from commit 282d789. Its netlist has 4,163 um2 of cells,
and the same derivation gives a core of 4181 sites by 516 rows (225.774 x
139.320 um) and a die of 230.094 x 143.640 um (1.602:1, 33,051 um2) at
53.00% starting utilization. From then on an RTL change needs a reason from
a report, a review or a failing test.

The outline is now fixed at those figures. The floorplan script sets the die
and core to them whatever the netlist, so that the block keeps its size in
the chip's floorplan, and the sign-off limits hold the die area to 33,051
um2. The floorplan check fails on any other outline. It also reports the
starting utilization of the netlist at this outline and the aspect ratio, and
fails if the utilization is more than half a percent from 53% or the ratio
more than 1% from 1.6:1.

Macro placement
---------------

The floorplan follows the data. Pixels enter on the west edge, words fill the
buffer along the north edge, and bursts leave on the south edge. Translation
sits in the east next to the AR and R pins. Every kit macro has its signal
pins on its west edge on M4, so a macro placed MY has them on its east edge.
Macros are placed in R0 or MY and fixed. The floorplan script finds them by
master and instance name and places them by the rules below.

A buffer word is 256 bits in four 64-bit lanes. Lane l of every bank (bits
64l+63 to 64l) sits in one macro, and the four banks of a lane share its write
data and its read mux. They therefore form a group of two by two around one
10 um channel with their pins facing it. Banks 0 and 2 stand on the west side
of the channel (MY) and banks 1 and 3 on its east side (R0), with banks 0 and
1 in the north row. The four groups run west to east back to back, lane 0
flush with the west core edge and every group flush with the north core edge.
Neighbouring macros stand 0.192 um (four M4 pitches) apart rather than
abutting, both between the lanes and between the rows, and so do the macros
of a translation column. A macro's lowest pin lies 48 nm above its edge,
closer than the M4 wide-metal spacing to the obstruction of an abutting macro
(run r07 had eight such markers), and the move onto the tracks could make
abutting macros overlap by a few nanometres. The buffer is 173.8 x 84.0 um and leaves a strip of 55.6 um
below it and 52.0 um of core east of it.

The four TLB ways are read together, so they face one 10 um channel in two
columns flush with the east core edge. Ways 0 and 1 stand in the west column
(MY) with the miss table above them, and ways 2 and 3 in the east column (R0)
with the walk cache above them. The miss table is narrower than a way, so its
pin edge is set on the channel rather than on the core edge: in the other
arrangement its pins lay in a 2.3 um notch that the detailed router could not
reach. The columns are 26.7 x 84.0 um and stand 16.2 um above the south core
edge, leaving a strip beneath them where the walker meets the AR and R pins.

Every macro is then moved by less than half a routing pitch so that its M4
pins lie on the M4 tracks and its pin edge on an M5 track. The kit's macro
pins sit off both grids where they are placed on whole microns, and the
detailed router then needed many passes around every pin.

Each macro has a keep-out of 2 um, made by cutting the rows within 2 um of
it. An instance halo would do the same, but global placement then stalled at
18% overflow (run r02). Tap cells stand at both ends of every row segment, as
end caps, and every 25 um along it. Every row beside a macro thus gets its
taps however short it is, and the channels need only 10 um rather than the
14 um first planned for rows without end caps. A 10 um channel keeps 6 um of
rows after the keep-outs, about 500 um2 for each buffer lane.

Placement is timing driven and has no region constraints. The pins and the
macros draw the units to the regions below, as placed in run r03.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Region
     - Units
   * - south-west, below the buffer
     - ingress and pixel FIFO, beside the pixel pins
   * - lane channels
     - packer word registers, bank pin registers and read selects, hold
       buffers on the macro inputs
   * - south strip below the lanes
     - write-data queue, and burst issue below lane 3 next to the AW pins
   * - south-east, below the buffer's east end and the translation columns
     - prefetcher, TLB compare, walker with the AR and R registers
   * - TLB channel
     - miss handling
   * - between the buffer and the translation columns
     - control, register file, ring interface and the handshakes

Pin sides
---------

Pins of the horizontal edges are on M5 and those of the vertical edges on M4.
The pin script gives each interface a stretch of its edge next to the logic
that serves it, computed from the macro plan.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Pins
     - Edge
     - Position
   * - W data and strobes of lane l
     - south
     - under lane l
   * - AW, B, WLAST, WVALID and WREADY
     - south
     - under lane 3
   * - AR and R channels
     - south
     - from the east end of the buffer to the east corner, below the
       translation columns
   * - ``wclk``, ``wrst_n``
     - south
     - in the middle of the edge, within 1 um
   * - pixel port, ``pclk``, ``prst_n``
     - west
     - from 10 um up to the lower edge of the buffer
   * - ring port, ``rclk``, ``rrst_n``
     - north
     - east of the buffer
   * - scan ports
     - east
     - above the translation columns

The south edge carries the 706 AXI pins. A lane's stretch holds 72 pins on
43.4 um, and lane 3 holds 154 with AW and B. The densest stretch is AR and R,
336 pins on 52 um, one pin on about every third M5 track.

Power grid and IR budget
------------------------

Signals route on M2 to M7 and clocks on M4 to M7, within the M1 to M7 that
the limits allow, and M8 and M9 carry only power. The grid has M1 and M2
rails on every row, M5 and M6 straps over the logic and across the macros'
M4 supply pins, and an M8 and M9 mesh, whose M9 straps are the block's supply
pins. On M7 the grid has only the via landings between M5 and M8.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer
     - Width
     - Pitch
     - Direction
   * - M1, M2 rails
     - 0.018 um
     - 0.54 um
     - along the rows
   * - M5 straps
     - 0.12 um
     - 2.16 um
     - vertical
   * - M6 straps
     - 0.288 um
     - 5.4 um
     - horizontal
   * - M8 mesh
     - 0.544 um
     - 10.8 um
     - horizontal
   * - M9 mesh
     - 1.6 um
     - 10.8 um
     - vertical

Static IR drop must stay within 2.5% of the supply on each rail. The drop is
estimated with 3 mW for each 256x64 macro and 1.5 mW for each two-port
macro, 57 mW for the 22 macros. A trial analysis of the placed block at SS
gave a worst drop of 2.4% with the mesh at 21.6 um, next to the TLB ways, and
1.4% at 10.8 um, so the mesh is at 10.8 um. We share the 2.5% out as 0.5%
for the M8 and M9 mesh, 1.0% for the M5 and M6 straps and their vias, and
1.0% for the rails. These figures are estimates until the routed block's
power analysis.

The sign-off analysis of run r07, with the workload's own macro power (5.4
mW for each 256x64 macro in the typical-only Liberty, against the 3 mW
planned), read 2.9% at the miss table's pins and 1.1% in the cells beside
it. A register file is narrow and met only one pair of M5 straps at the 5.4
um pitch of that run, so the M5 straps now use the kit's 2.16 um pitch. The
stack from M5 to M8 leaves an M6 pad as tall as the M8 strap, and M6 may be
at most 640 nm wide, so M8 is 0.544 um wide where it was 1.6 um.

Clock tree and skew schedule
============================

The wclk tree must reach every sink within 350 ps at SS. Each clock group has
a scheduled arrival, and every flop and macro clock pin must arrive within 80
ps of its group's schedule, so no schedule may lie above 270 ps. The root and
fine gates take the place of tree stages rather than adding to them.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - SS budget
   * - port to root buffer
     - 40 ps
   * - root gate
     - 50 ps
   * - trunk on M5 and M6
     - 100 ps
   * - fine gate or leaf buffer
     - 50 ps
   * - leaf net
     - 30 ps
   * - nominal arrival
     - 270 ps

Clock buffers and gates may use SLVT (a few hundred cells against the 25%
cap).

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Group
     - Sinks
     - Intent
   * - nominal
     - every flop not listed below, every port register
     - reference arrival
   * - TLB
     - four TLB macros
     - early, gives the L1 compare its time
   * - buffer
     - sixteen buffer macros
     - early, gives the read path into the queue its time
   * - walker macros
     - walk cache and miss table
     - early or nominal, as their read paths need

An early group moves setup slack from the paths out of its macros onto the
paths into them, and hold at FF bounds how far it can move. Port registers
stay in the nominal group and within 45 ps of the mean register arrival,
because sign-off holds them within 55 ps (5% of the period), and we keep 10
ps of that for the routed tree. The offsets are measured from trial timing.
The wclk skew schedule gives each group's target arrival at SS and FF with the
path that justifies it, describes the tree as built, and is checked against
the routed block by the clock check (``scripts/clock_check.tcl``).
The macros' Liberty views are typical only and carry a 10% derate, so every
timing figure through a macro is an estimate.

Clock pins are held under 60 ps of slew at TT, as sign-off measures them. The
tree builder can hang a lone register on a branch net far from its cluster,
which is how the halt register of run r08 came to sit 73 um from a buffer
that also drove six leaf buffers, with 68 ps of slew at its clock pin. After
the tree is built, every register whose clock pin lies more than 50 um from
its driver gets a clock buffer of its own beside that driver. That buffer
drives the long wire alone, and the branch net is left with its short loads.

Hold is repaired to a margin of 10 ps after the tree and again on the routed
estimates. Detailed routing then costs a few paths part of that margin (run
r08 ended at +1.6 ps at FF), and flat timing at the chip reads hold inside a
block a few ps worse than the block alone, so the block should keep at least
5 ps at FF. The ECO stage extracts the routed block and first raises every
hold path under 8 ps by swapping LVT cells on it to RVT, one cell at a time.
These are data-path buffers and the launching or capturing flops of scan
connections that run straight from QN to SI. The RVT cell has the same
layout apart from its implant, so no wire moves. A cell is swapped only if
each of its pins has 40 ps of setup slack at SS, and a swap that lowers the
worst setup or hold slack is undone. Repairing hold to a margin with new
buffers instead was tried on the r08 database and left the detailed router
with over 1,600 markers after two passes. A path still under 5 ps after the
swaps gets its BUFx2 cells swapped to HB2xp67 of the same flavor, one at a
time, where every routed via on the cell's pins lies on the delay cell's
pins. The two cells have the same size and share the pin bars that the
router lands on, so again no wire moves. In release 1.2 this took the
path from ``scan_in[14]`` to the first flop of its chain from +1.7 ps at
sign-off to over 8 ps in the stage's extraction. After the swaps the stage repairs only what is still a miss, with
buffers and a routing pass.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Quantity
     - Value
     - Reason
   * - outstanding bursts
     - 65
     - a burst every 2 cycles over the 128-cycle B latency and 2 cycles of
       issue pipeline
   * - reads outstanding
     - 4
     - one per walk context
   * - write-data queue depth
     - 6
     - 3 entries cover the 3 cycles from a read decision to the reuse of its
       entry, and the sizing rule takes the top of the range
   * - halt reserve
     - 16 words
     - 37 pairs can arrive after the level rises, 6 words of margin
   * - pixel FIFO
     - 8 pairs
     - drained at three times the pixel rate below the halt level
   * - miss table use
     - 16 of 32
     - one miss at most for each of the 16 slots
   * - slots
     - 2 lines of 8
     - a line of up to 7168 pixels spans at most 8 pages
   * - merge window
     - f to f+2
     - the last lookup that read the old row reaches L2 at f+2
   * - reset length
     - 16 rclk
     - 8 cycles of synchronizers and handshakes, doubled
   * - issue latency
     - 6 cycles
     - 5 cycles of steps and 1 of margin

The walks keep up with the pixels even with a TLB miss on every page. A
3840-pixel line takes 1920 pclk cycles (about 5,800 wclk cycles) and touches
at most 5 pages. A walk without a walk cache hit takes four reads, about 420
cycles at an R latency of 100 cycles, so the four walkers resolve a line in
two rounds, about 840 cycles, while its pixels are still a line away. The
first line of a frame may not be resolved ahead of its pixels, and the buffer
absorbs the 140 pairs (35 words) that arrive during the first walk.

WDQ_DEPTH
---------

``WDQ_DEPTH`` is the sizing parameter of the unit. It was planned at 4, to be
set within 3 to 6 after the first synthesis so that the placed cell count
comes nearest 50,000. Depth 2 is excluded because it cannot sustain one W
beat per cycle. Each entry is 289 flops (256 data bits, 32 strobes and last)
with their muxes.

At depth 4 the design placed 26,785 cells, so the parameter went to 6, the
top of the range. The design now places 28,580 cells (run r03), 57% of the
estimate, and the two added entries cost about 1,800 placed cells. Most of
the gap comes from the datapath, whose 32 KB sits in macros and whose 256-bit
paths are registers and muxes rather than logic (run r01). The gap is
reported as it stands, because the sizing rule allows no logic that serves
no function.

Releases
========

Release 1.0 is the block as frozen (RTL at 282d789, release commit 0c37783).
Release 1.1 changed it after the freeze as a functional ECO on the routed
database of release 1.0, which fixed F1, F2 and F4 of the design review. Its
stage ``flow/eco1.tcl``, its patches in ``eco/`` and its sign-off
configuration ``signoff/wtu_eco1.toml`` run at commit 4378df4, where make
builds release 1.0 from the frozen RTL and applies them. F3 needs more than
two lines in translation, which is an architecture change, and every release
keeps it as a stated limit (interface specification, section Pixel port).

Release 1.2 fixes F5 and F6 (design review, section Review of release 1.1).
The RTL in ``rtl/`` carries the changes of release 1.1 and these two, and the
block is laid out again from it by the same flow. A second functional ECO on
the 1.1 database would have made make rebuild release 1.0, apply the 1.1 ECO
and then the new one, and sign off three levels in one run, about seven
hours on our build machine by the times of run r13. The new layout is one level, and every figure of
the targets table is measured on it again.

.. list-table:: RTL changes since the freeze
   :header-rows: 1
   :widths: 16 8 76

   * - Module
     - Finding
     - Change and reason
   * - ``wtu_packer``
     - F1
     - In S_WAIT_SOF a first pair that also ends its line stays in the pixel
       FIFO until its pad ends, as a short end in S_LINE does, because
       popping it at once let the pad's end pop the next line's first pair.
   * - ``wtu_ctrl``
     - F2
     - A disable that wclk sees while a frame is busy is held in
       ``disable_held`` until the frame is back in idle, and holds off the
       next frame start for that first idle cycle.
   * - ``wtu_prefetch``
     - F4
     - ``frame_stop`` releases both halves of the slot table, as a line
       release releases one half, because slots left resolved by a frame
       that ended early were returned to pending and walked by a later
       flush.
   * - ``wtu_packer``
     - F5
     - A line that reached WIDTH goes to S_DROP whatever ``stop`` is, and
       S_DROP leaves only at ``pix_eol`` or on a pixel-side reset, because a
       disable ended the frame at WIDTH and left the extra pairs, with any
       ``pix_sof`` among them, to the next frame.
   * - ``wtu_ctrl``
     - F6
     - A frame starts only once the pixel side has closed (section Frame
       start, end and drain), and the packer's gate stays open until then,
       because a frame that drained at once re-armed before the pixel side
       saw ``capture`` fall.
