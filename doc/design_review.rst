=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Rows R1 to R13 are the faults found
then. Rows S1 to S5 are cases found by a second reading of the plan. Rows V1
and V2 are faults that verification found later in the RTL, where the fix
changed a rule of the specification. Rows F1 to F4 and F5 to F7, in the
sections below, are faults found in releases 1.0 and 1.1. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and what
covers it: a bench run (``test=``), a protocol model, a unit bench under
``tests/unit``, or a check of the flow or of sign-off. The tables name
coverage only. Results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A fill of page P is written in cycle f. A lookup of P in L0 at f reads
       the old row, misses and reaches L2 at f+2, after the walk has left the
       merge compare and its walker counts as free. P is walked again and its
       set ends up with two entries for P.
     - medium
     - The walk stays in the compare through f+2 and its walker is free only
       from f+3.
     - ``model/wtu_pipeline.m``, ``test=fill_race``,
       ``tests/unit/xlat_tb.sv``
   * - R2
     - With a write-data queue of 2, a read in t lands at the end of t+1,
       drives W in t+2 and returns its credit for t+3, so only 2 beats leave
       in 3 cycles.
     - medium
     - Read latency fixed at 2 cycles, ``WDQ_DEPTH`` limited to 3 to 6, and
       WREADY kept off the macro address.
     - ``test=drain_stall`` at depth 6, buffer read slack in run r02,
       sign-off ``slack`` check
   * - R3
     - With 32 bursts outstanding and B returning after 135 cycles, AW stalls
       and the W rate falls to 64/135 = 47%.
     - medium
     - Limit of 64 bursts, and the interface states B within 128 wclk cycles
       as the fabric latency for full rate. Counting the two cycles of the
       issue pipeline raises the limit to 65.
     - ``test=drain_stall`` with B latency at 120 and at 160 cycles
   * - R4
     - Set 5 way 0 holds P to X. Software remaps P to Y and flushes. The
       refill goes to way 0 in cycle f and its valid flop rises at the end of
       f. A lookup of P in L0 at f reads the old row, sees valid in L1 and
       writes to X.
     - high
     - Valid bits are sampled in L0 with the macro read, and a way written in
       that cycle counts as invalid.
     - ``model/wtu_pipeline.m``, ``test=fill_race`` (remap, flush and
       refill), ``tests/unit/xlat_tb.sv``
   * - R5
     - The root gate enables come from a synchronizer held at disabled in
       reset, so no edge reaches the synchronously reset flops and
       ``m_axi_awvalid`` comes up random.
     - high
     - Every root gate is open while a reset acts on its flops, and the reset
       length covers the gates.
     - four-state reset check (``scripts/xcheck.sh``), sign-off ``gatesim``
       from random starts, ``test=reset_all``
   * - R6
     - Disabling in mid-frame closes a gate over a half-sent burst.
       ``m_axi_wvalid`` stays 1, B and R responses are taken but not counted,
       and ``pix_halt`` freezes high.
     - high
     - Disable stops the frame at the next line end, a gate closes only after
       its units have drained, and ``pix_halt`` and the ready outputs come
       from ungated registers.
     - ``test=disable``
   * - R7
     - A wclk reset alone in mid-traffic leaves the fabric waiting for the
       last beat of a burst and returning stale B and R responses (ARID 2) to
       the fresh master, which takes a stale descriptor.
     - high
     - ``wrst_n`` is the AXI port's reset and is asserted together with the
       fabric's reset, as the interface and integration notes state.
     - ``test=reset_wclk``
   * - R8
     - A walk that read the old leaf descriptor fills the TLB after a flush,
       and the walk cache, without valid bits, serves a stale leaf table after
       a flush, a root change or power-up.
     - high
     - A flush marks walks in flight stale, and the walk cache has 64 valid
       flops cleared by reset and by every flush, a root change included.
     - ``test=flush_remap``, ``model/wtu_messages.m``,
       ``tests/unit/xlat_tb.sv``, sign-off ``gatesim`` from random macro
       contents
   * - R9
     - A wclk reset alone clears the wclk half of the configuration while
       ENABLE comes back on its own, so walks start from root 0, and a ring
       write before the rclk half leaves reset is dropped.
     - high
     - Configuration and ENABLE cross in one handshake. After a reset of
       either half every field is sent again and ENABLE counts only once the
       first transfer is acknowledged.
     - ``test=reset_wclk``, ``test=reset_rclk``, each with a ring write in
       the first cycle after the reset
   * - R10
     - A cell limit of 100,000 lets a netlist of 150,000 cells pass.
     - low
     - None. The limit is twice the estimate because synthesis settings alone
       move the count by half. The placed count is reported against 50,000
       and ``WDQ_DEPTH`` is set by it.
     - placed cell count in runs r02 and r03
   * - R11
     - Two gate levels and the 80 ps window do not fit under the 350 ps cap.
       An ungated tree of this size measured 260 to 300 ps, and two gates add
       about 90 ps.
     - high
     - Every schedule at or below 270 ps, gates in place of tree stages, and
       SLVT allowed for clock cells.
     - clock check (``scripts/clock_check.tcl``) at SS and FF on the routed
       block
   * - R12
     - Port registers may sit 80 ps from their schedule, but sign-off holds
       them within 55 ps of the mean register arrival.
     - medium
     - Port registers are kept within 45 ps of the mean.
     - sign-off ``clocks`` check, clock check
   * - R13
     - The 350 ps cap is not among the locked limits, so 380 ps at one sink
       would pass every locked check.
     - low
     - None in the limits, because the command's latency figure is a mean over
       registers without macro pins. The project's script measures every sink
       against 350 ps.
     - clock check, which fails on any sink over 350 ps
   * - S1
     - A flush or ROOT write arrives while writeback is disabled and the
       translation gate is closed. The valid flops are behind the gate, so
       the request is lost and the next frame hits old translations.
     - high
     - The request is held in an ungated register that opens the gate and is
       cleared only when the TLB and walk cache acknowledge. No lookup starts
       before that.
     - ``test=flush_remap`` (flush and ROOT write with every gate closed)
   * - S2
     - A flush clears the TLB but leaves old translations in resolved slots
       and in lookups in L0 to L2, and bursts already issued with them are
       still in the fabric.
     - high
     - A flush cancels the lookups in L0 to L2 and looks up every live slot
       again. It completes only after every burst issued with an old
       translation has its B.
     - ``test=flush_remap`` (flush in mid-frame), ``model/wtu_pipeline.m``
   * - S3
     - ``rrst_n`` alone early in a 4K line, with up to 6.5 us to the line end.
       The rclk side sends its reset values, which change the configuration
       under the finishing frame.
     - high
     - The configuration is copied into wclk working registers at frame start,
       reset only by ``wrst_n`` and held until the frame has drained. Writes
       apply from the next frame.
     - ``test=reset_rclk``
   * - S4
     - An asynchronous reset assertion reaches synchronously reset flops that
       feed running logic, so the wclk enable flop can go metastable and the
       FIFO read pointer can be cleared in part.
     - high
     - Assertion is synchronized as well as release, and the minimum reset
       length includes that delay.
     - ``test=reset_all`` at the minimum length from random starts and in
       each cycle of a crossing transfer
   * - S5
     - ``prst_n`` while idle after 1366-pixel lines (683 pairs, pointers at
       11). The wclk gate stays closed, so only the write pointer is cleared
       and the FIFO shows 5 stale entries. A 3840-pixel line hides it.
     - high
     - Each root gate opens for every reset that acts on flops behind it,
       second synchronizers included, and stays open until those flops have
       been clocked in reset.
     - ``test=reset_pclk``
   * - V1
     - The fabric returns an R beat on ARID 2 while walker 2's AR still
       waits for ARREADY. The walker takes the beat as its descriptor, walks
       on from a wrong table and can write the page's bursts to a wrong
       address.
     - medium
     - Each walker keeps an accepted bit, set by its AR handshake and
       cleared by the beat that it takes. A beat counts only while the bit
       is set, so any other beat is ignored.
     - ``test=fault`` (stray R beats offered in the cycle an AR is raised)
   * - V2
     - ``capture``, which arms the ingress in pclk, was a decode of the frame
       state and fed its two-flop synchronizer through gates. A change
       between two other states can glitch through the active code, and a
       pclk edge on the glitch opens capture after the frame has ended.
     - medium
     - ``capture`` is a register in ``wtu_ctrl``, set on entering the active
       state and cleared on leaving it.
     - sign-off ``crossings`` check (one flop into each synchronizer)

Review of release 1.0
=====================

Release 1.0 was read again for functional faults, against the requirements,
the specification and the interface specification, with short simulations of
the packer, the ingress and the bench with added steps. Release 1.1 fixes F1,
F2 and F4 by a functional ECO, and the interface specification states F3 as
a limit. The covering steps of F1, F2 and F4 must fail on release 1.0.
Release 1.2 carries these fixes in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A first pair carries ``pix_sof`` and ``pix_eol``, with WIDTH 1024. In
       S_WAIT_SOF the packer pops it, although it enters S_PAD with
       ``held`` set as for a short end in S_LINE. ``pix_halt`` falls about 4
       pclk cycles into the pad, the pixel FIFO overruns after 8 pairs, and
       the pad's end pops line 1's first pair. A bench copy with this case
       fails from the beat of line 1's first burst on.
     - high
     - The pop in S_WAIT_SOF leaves a first pair that ends its line in the
       FIFO until the pad ends, as S_LINE does for a short end.
     - ``test=framing`` (a one-pair first line, then full lines, every beat
       checked)
   * - F2
     - ``stop`` is the level of ENABLE 0 in wclk, and the packer reads it
       only at a line end. CTRL = 0 and then CTRL = ENABLE within a line
       leave ENABLE 0 in wclk for about 54 to 108 cycles of a 3840-pixel
       line's 5,800, so the disable is lost and the frame runs to HEIGHT
       lines. ``rrst_n`` alone with ENABLE written again before the line
       ends does the same.
     - high
     - A disable that wclk sees while a frame is busy is held until the
       frame is back in idle. The interface specification states the
       outcome of a disable and a re-enable within one line.
     - ``test=disable`` (disable and re-enable within one line, the frame
       must end at that line with FRAME_DONE and no later write),
       ``test=reset_rclk`` (the same after ``rrst_n`` alone)
   * - F3
     - Line l+2 enters the slot table only after line l is released, so
       only two lines are translated at a time. With WIDTH 16, STRIDE 4096
       and R and B latencies of 100 cycles, a line needs about 56 wclk
       cycles of translation against 24 of pixels, and ``pix_halt`` rises
       after about 1,200 lines. 32-pixel lines over 3,000 lines also halt,
       and 48-pixel lines do not.
     - medium
     - None in an ECO, because it needs more than two lines in translation,
       an architecture change. The interface specification states the
       narrowest line for which ``pix_halt`` stays 0 with a miss on every
       page, as a known limit.
     - ``test=lookup_rate`` (1,300 lines of 40 pixels, a new page on every
       line, ``pix_halt`` never 1 and no growing backlog), and the same
       phase at 16 pixels with ``+narrow_width=16``, kept out of the twelve
       runs as a listed miss
   * - F4
     - A frame stopped by a disable leaves the slots of its next line
       resolved. A FLUSH while disabled returns them to pending, and their
       pages are walked, four reads each, while BUSY reads 0, which delays
       IDLE. The same slots leave the outcome of a flush that meets a
       draining frame open (mutant survivor 15).
     - medium
     - The frame's end releases both halves of the slot table. The
       interface specification states that a flush while disabled issues no
       read, and the outcome of a flush that meets a draining frame.
     - ``test=disable`` (a frame stopped by a disable, then FLUSH while
       disabled, no AR may issue, and a flush swept across the drain of a
       frame stopped by a disable, no AR after the flush is written)

Review of release 1.1
=====================

Release 1.1 was read again for framing faults against the interface
specification, and its skew schedule against its own rule. Release 1.2 fixes
F5 and F6 in the RTL, on a new layout built from it, and sets F7's column by
the rule. The covering steps of F5 and F6 must fail on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F5
     - WIDTH 400, HEIGHT 3. Line 1 has 210 pairs, and CTRL is written 0
       about 50 pairs into it. In S_PAD a line that reached WIDTH without
       ``pix_eol`` goes to S_DROP only while ``stop`` is 0, and S_DROP
       leaves on ``stop``, so the packer ends the frame at WIDTH and pops
       the extra pairs in S_IDLE without LINE_LONG. EVENTS reads 0x01, not
       0x21. With ENABLE set again, the next frame is armed before line 1's
       ``pix_eol`` and starts at a ``pix_sof`` among the extra pairs, so
       its lines are one line off. ``rrst_n`` alone does the same, since
       its reset values carry ENABLE 0.
     - high (data corruption)
     - A line that reached WIDTH goes to S_DROP whatever ``stop`` is, and
       S_DROP runs to ``pix_eol``, leaving early only on a pixel-side
       reset. The interface specification states the outcome.
     - ``test=disable`` (a 210-pair line ended by a disable and by
       ``rrst_n``, EVENTS 0x21, and a 72-pair line with a ``pix_sof``
       among its slow extra pairs, disabled and enabled, then a whole frame
       at a new BASE, every beat checked)
   * - F6
     - WIDTH 64, HEIGHT 2, pages in the TLB, B in 2 cycles, ENABLE held at
       1. Frame A's last line has 1 to 60 pairs past WIDTH, and frame B
       starts 2 or 3 pclk cycles after A's last ``pix_eol``. A drains at
       once, and the frame control re-arms with ``capture`` low for only 6
       or 7 wclk cycles, which the pixel side sees two edges late. B's
       ``pix_sof`` pair reaches the re-armed packer, and the pairs behind it
       are dropped at the port, so B's first burst holds pair 0 and pair 4.
     - high (data corruption)
     - A frame is armed only after wclk has seen the pixel gate closed and
       the pixel FIFO empty in three consecutive cycles, except in a
       pixel-side reset. The packer clock stays open until then. The extra
       cycles cover the one by which the gate flag and the FIFO pointer can
       cross apart.
     - ``test=framing`` (the sweep of 1 to 60 extra pairs with B 2 or 3
       pclk cycles after A, at the nominal pclk and at half of it; B must
       be taken whole or lost, every beat checked)
   * - F7
     - The skew schedule gives FF targets of 150 ps (nominal, TLB, walker)
       and 125 ps (buffer), a ratio of 0.556, while its rule scales the SS
       targets by the routed tree's FF to SS ratio, 162.5 / 241.0 = 0.674 in
       release 1.0, which gives 182 and 148 ps. The clock check held every
       sink within 80 ps of figures that the schedule does not derive.
     - low
     - The FF column is set by the rule from the release's routed layout,
       and the clock check recomputes the rule and fails when the column
       differs from it by more than 1 ps.
     - own ``clocks`` check (``scripts/clock_check.tcl``)
