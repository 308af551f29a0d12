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
   nominal  every flop, every port register         270      182
   buffer   sixteen buffer macros                   220      148
   TLB      four TLB macros                         270      182
   walker   walk cache and miss table               270      182
   =======  ======================================  =======  =======

The FF targets are the SS targets scaled by the ratio of the nominal group's
mean arrival at FF to that at SS on the routed block, given to the whole ps.
On the routed block of run r14 the ratio is 156.0 / 232.0 = 0.672, which
gives 181.5 and 147.9 ps. The clock check computes the ratio from the
layout it reads and fails when a target in the table differs from the rule
by more than 1 ps, so a new layout needs the column set again.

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

Run r14, the layout of release 1.2 (the flow content of commit 906f36d), gave
these arrivals in ps. Every sink is within 80 ps of its group's target at
SS and FF, and the latest wclk sink arrives at 269.0 ps at SS (late arrival
under the 5% derate), under the 350 ps cap.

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
     - 5,510
     - 206.1
     - 232.0
     - 248.6
     - 270
     - 136.4
     - 156.0
     - 170.7
     - 182
   * - TLB
     - 8
     - 230.2
     - 230.5
     - 231.2
     - 270
     - 154.4
     - 154.7
     - 155.5
     - 182
   * - buffer
     - 16
     - 178.3
     - 188.7
     - 203.6
     - 220
     - 120.0
     - 128.6
     - 139.2
     - 148
   * - walker
     - 4
     - 219.9
     - 220.3
     - 220.9
     - 270
     - 152.5
     - 152.9
     - 153.4
     - 182

A two-port macro has two clock pins, so the TLB group has 8 sinks and the
walker group 4. The wclk port registers lie at most 25.9 ps from the mean
register arrival at SS and 19.6 ps at FF, and the pclk ones 18.1 ps and
17.2 ps, against the 45 ps that the schedule allows. The nominal group's
mean lies 38 ps below its target at SS, inside the window, and the buffer
group's offset from it is 43 ps rather than the planned 50.
