==================
wclk skew schedule
==================

The wclk tree of the WTU reaches about 5,000 flops and the clock pins of the
22 SRAM macros. Its insertion delay must stay within 350 ps at SS at every
sink, and every flop and macro clock pin must arrive within 80 ps of the
scheduled arrival of its group, so no group is scheduled above 270 ps at SS.
This document gives each group's target arrival at SS and FF and the path
that justifies it, and records what the routed block measures. The clock
check (``scripts/clock_check.tcl``) reads the schedule table below and holds
the routed design to it.

How the tree is built
=====================

The three root gates and one stand-in buffer for the ungated flops stand in a
row just inside the core at the wclk pin on the south edge, next to the tree
builder's root buffer. Each root gate is the kit's strongest gate (ICGx8DC),
since it drives the long wire to the first buffer of its branch. The
stand-in buffer gives the ungated flops one stage of the same kind and place
as the gated ones.

Synthesis leaves the fine gates as the weakest gate, placed next to their
enable logic. The clock tree stage raises them to ICGx4, and clones a gate
once for every 25 um tile that its flops occupy, with each clone at the
middle of its flops. Without the clones, one gate that clocks the 256
write-data staging flops across all four buffer lanes set the latency of the
whole tree, because the tree builder pads every other branch up to its
slowest one with delay buffers. The tree is built from SLVT buffers and
gates, which takes about 15% off each stage at SS. They are a few hundred
cells, and timing repair uses no SLVT.

The macros come off the tree before it is built. Each macro group then gets
a branch of its own from its root gate: a trunk of buffers to the channel
that its macros face, and a feed buffer beside each macro's clock pins. A
fakeram clock pin loads a net as much as forty flop clock pins, so no macro
pin hangs on a net of the register tree. A branch has fewer stages than the
register tree and arrives early by itself. Delay buffers at the start of a
trunk bring a branch that is earlier than its schedule up to it. The
schedule's offsets are set in the clock tree stage against the mean flop
arrival at SS.

Schedule
========

.. table:: Target arrival of each group

   =======  ======================================  =======  =======
   Group    Sinks                                   SS (ps)  FF (ps)
   =======  ======================================  =======  =======
   nominal  every flop, every port register         270      150
   buffer   sixteen buffer macros                   220      125
   TLB      four TLB macros                         270      150
   walker   walk cache and miss table               270      150
   =======  ======================================  =======  =======

The FF targets are the SS targets scaled by the ratio of the tree's mean
arrival at FF to that at SS on the routed block.

Why each group sits where it does
=================================

An offset moves setup slack from the paths out of a group onto the paths
into it, and hold at FF bounds how far it can go. We tried the macro groups
at the mean flop arrival and early on the clock-tree database, before timing
repair, and read the worst path on each side of each group. The slacks
below are at SS with the placement's parasitics. Figures through a macro
rest on its typical-only Liberty view with a 10% derate, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Group
     - Offset
     - Path that sets it
   * - buffer
     - -50 ps
     - The buffer read into the write-data queue (fakeram ``rd_out`` to
       ``u_wdq.entries``) has over 500 ps of setup slack, and so do the
       pixel writes into the macros. The binding check is hold on the
       macros' write data and address from the packer and burst issue,
       which needs 50 ps at every corner and had 46 ps of hold slack at
       -50 ps before repair. Each picosecond of offset saves hold buffers
       on 16 macros of 74 input pins each.
   * - TLB
     - 0 ps
     - The L1 compare out of the ways into ``u_tlb.result_ppn`` has 350 ps
       of setup slack. The path into the ways binds: the walker's fill
       select (``u_walker.fill_vpn`` to the ways' ``wen_in``) had 32 ps of
       setup slack with the ways 19 ps early, so the ways stay with the
       flops.
   * - walker
     - 0 ps
     - Both sides have over 170 ps of setup slack, and hold into the walk
       cache and miss table is the tighter check, so they stay with the
       flops.
   * - nominal
     - 0 ps
     - The reference. Port registers stay in it, within 45 ps of the mean
       flop arrival, because sign-off holds them within 55 ps (5% of the
       period).

Measured on the routed block
============================

The clock check reads the arrivals from the routed database with its
extracted parasitics, one corner per session. An arrival is the midpoint of
the early and late arrival under the 5% derate, as sign-off takes it, and
the insertion delay is the late arrival.

Run r07 (commit bc06d5d) gave these arrivals in ps, all within the 80 ps
window of their schedule and under the 350 ps cap at every sink.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS min
     - SS mean
     - SS max
     - SS target
     - FF mean
     - FF target
   * - nominal
     - 5,507
     - 217.8
     - 247.6
     - 275.0
     - 270
     - 166.9
     - 150
   * - TLB
     - 8
     - 248.2
     - 248.8
     - 249.4
     - 270
     - 167.7
     - 150
   * - buffer
     - 16
     - 174.9
     - 188.9
     - 210.3
     - 220
     - 127.5
     - 125
   * - walker
     - 4
     - 231.6
     - 232.0
     - 232.4
     - 270
     - 159.6
     - 150

A two-port macro has two clock pins, so the TLB group has 8 sinks and the
walker group 4. The port registers were at most 26.0 ps from the mean wclk
register arrival at SS and 21.7 ps at FF, against the 45 ps that the
schedule allows. The nominal group's mean lies 22 ps below its target at SS,
so the buffer group's offset from it is 59 ps rather than the planned 50.

Run r08 (commit 37c931d) kept every group within its window too: at SS the
nominal group spans 206.6 to 268.2 ps (mean 240.7), the buffer macros 179.2
to 199.8, the TLB ways 227.1 to 228.6 and the walker macros 239.7 to 240.6,
and the port registers lie at most 21.0 ps from the mean.

Run r10, the release run (commit 89236f3), gave these arrivals in ps, the
same as the closing run r09 to the tenth of a ps, since the two share their
tree and the ECO stage's threshold swaps do not touch it. Every group is
within 80 ps of its schedule at SS and FF, and the latest wclk sink arrives
at 289.2 ps at SS (late arrival under the 5% derate), under the 350 ps cap.

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS min
     - SS mean
     - SS max
     - SS target
     - FF min
     - FF mean
     - FF max
     - FF target
   * - nominal
     - 5,507
     - 207.0
     - 241.0
     - 268.2
     - 270
     - 141.2
     - 162.5
     - 183.6
     - 150
   * - TLB
     - 8
     - 226.4
     - 227.0
     - 227.9
     - 270
     - 152.7
     - 153.3
     - 154.0
     - 150
   * - buffer
     - 16
     - 178.6
     - 190.4
     - 199.8
     - 220
     - 121.1
     - 129.1
     - 136.1
     - 125
   * - walker
     - 4
     - 240.8
     - 241.1
     - 241.7
     - 270
     - 166.7
     - 167.1
     - 167.6
     - 150

The wclk port registers lie at most 18.9 ps from the mean register arrival at
SS and 15.9 ps at FF. The far-pin buffer of the clock tree stage puts
``pix_halt``'s register 35.5 ps after the mean pclk register arrival at SS,
where r08 had 16.8 ps, still inside the 45 ps that the schedule allows.
