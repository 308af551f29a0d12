=============================================
r07: first full pass from synthesis to sign-off
=============================================

``make signoff RECORD=1`` on commit bc06d5d, at 8 threads (12 in detailed
routing), from synthesis through placement, the clock tree, routing, the ECO
stage, fill, GDS and hand-off views, then ``signoff run signoff/wtu.toml`` in
both modes at SS, TT and FF, and the project's own checks. It is the first
run of the block to reach a GDS. The sign-off verdict was SIGNOFF FAIL with
24 checks passed and four failed (macros, routing, ir, drc). The figures
below come from this run unless a line says otherwise.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 31,354 cells (31,332 as sign-off counts), 16,419 um2 with the macros
   * - floorplan
     - 1 min
     - die 229.932 x 143.910 um, core 225.612 x 139.590 um, 53.00%
   * - placement
     - 8 min
     - 28,420 cells, setup +25.8 ps at SS with ideal clocks
   * - clock tree
     - 10 min
     - mean wclk flop arrival 283 ps at SS (placement parasitics), 4,590 hold
       buffers, setup +16.8 ps, hold +9.3 ps
   * - global route and repair
     - 7 min
     - no overflow (M2 27%, M3 24%), setup -19.4 ps before repair and +2.1
       after, hold +9.9 ps
   * - detailed route
     - 93 min
     - 15 passes, 9,633 then 1,171, 747, 34 and 8 markers from the fifth
       pass on, peak 20.1 GB
   * - ECO
     - 6 min
     - extracted setup +27.9 ps and hold +0.6 ps, so nothing to repair
   * - final
     - 25 min
     - fill, GDS, SPEF at three corners, LEF, Liberty at three corners in
       a session each, netlist, SDC for both modes

The first attempt at the final stage stopped in fill, since the fill list
held no SLVT filler for the clock tree's cells::

   [ERROR DPL-0050] No fillers found for SLVTN.

The stage now takes its fillers from every library in the database.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass. Setup +27.5 ps (func, SS), hold +0.4 ps (func, FF), +10.6 ps at
       SS. Shift: setup +266 ps, hold as func.
   * - clocks
     - pass. Mean wclk register arrival 247.6 ps at SS, 194.2 at TT, 166.9
       at FF. Port registers at most 26.0 ps from the mean (limit 55.6).
       Clock pin slew 52.8 ps at TT (limit 60).
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - lvs, equiv, gatesim, crossings, structure, grid, placement, power
     - pass. Power on the workload 126.9 mW, of which macros 118.7 mW
       (estimate: typical-only views).
   * - bench, coverage, mutants, rtl, design, size, goals, lock
     - pass. Lines 98.7%, branches 97.6%, mutants 27 of 30 and 18 of 20.
   * - macros
     - **fail**: 8 overlaps of 8 nm between the backs of neighbouring
       buffer lanes.
   * - routing
     - **fail**: 8 ``Metal Spacing`` markers on M4.
   * - ir
     - **fail**: 2.91% on VSS and 2.84% on VDD at the miss table's pins
       (limit 2.5%).
   * - drc
     - **fail**: 244 markers of M6.W.2 (maximum M6 width 640 nm). The deck
       ran on 69 of the die's 345 windows.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffer area and SLVT share
     - pass: 6.53% of cell area (limit under 10%), SLVT 4.73% of cells
       (limit 25%)
   * - scan shift
     - pass: 16 chains of 317 to 458 flops, each in one clock domain
   * - four-state reset check
     - pass
   * - floorplan targets
     - pass, after a fix: the first run stopped in the routing-layer part,
       which called a wire method that this OpenROAD does not have
   * - idle power
     - **fail**: 1.778 mW idle against 9.156 mW on the workload's frame,
       19.4% (limit 15%)
   * - clock arrivals and schedule
     - pass on the second attempt: latest wclk sink 275.0 ps at SS (cap
       350), every group within 80 ps of its schedule, port registers at
       most 26.0 ps from the mean; the first attempt stopped in the script

Diagnosis and fixes
===================

Routing and macros. Every routing marker sits between the lowest read
data pin of a north-row buffer macro (``rdata[0]``, 48 nm above the macro's
edge) and the obstruction of the macro abutting below::

   violation type: Metal Spacing
       srcs: inst:u_wcb.gen_bank\[2\].gen_lane\[0\].u_ram.u_macro net:u_wcb.gen_bank\[0\].gen_lane\[0\].u_ram.rdata\[0\]
       bbox = (18.8640, 99.7440) - (18.8880, 99.7920) on Layer M4

No route can clear it, which is why the router stopped at 8 from its fifth
pass. The overlaps come from the move onto the tracks: a buffer macro is
16.72 um wide, which is not a whole number of M5 pitches, so two macros back
to back cannot both have their pin edge on a track and still abut. The
macros now stand 0.192 um apart in both directions.

IR drop. The worst nodes are all at the translation macros' pins (miss
table 2.8%, TLB way 3 1.8%, walk cache 1.6%), with 1.1% in the cells next to
them, so most of the drop lies between the M5 straps and the macros' M4
pins. A register file is narrow and met one pair of M5 straps at the 5.4 um
pitch. The straps now use the kit's 2.16 um pitch. The workload also gives
5.4 mW for each buffer macro where the specification's budget assumed 3 mW.

DRC. The markers lie on the M8 strap centre lines at each M5 strap. The via
stack from M5 to M8 leaves an M6 pad as tall as the 1.6 um M8 strap, over
the 640 nm that M6 allows. M8 is now 0.544 um wide on the same centre lines.

Idle power. All four root gates were closed in the idle run, but 401 flops
of wtu_ctrl (the nine 32-bit counters and the working configuration) were
clocked in every cycle, and their leaf buffers with them. Synthesis puts
no clock gate on a register with a synchronous reset. The counters and the
working configuration now load only when they count, clear or reset, so
each gets a fine gate. On a placed netlist of the new RTL, the idle
standard-cell power was 0.14 mW where it had been 0.62 mW on the old one.

Clock check. Every session of the check stopped: the tree trace passed the
clock's source pins to ``get_ports``, which takes only ports, and then took a
missing net for a net. Both are fixed, and the check was run again on this
database and passed. Its tree trace found no clock tree pins in that run,
so it could have measured no clock-path slew. That part had nothing to judge,
since the constraints set no clock-path transition, and sign-off's own clock
pin slew check passed at 52.8 ps. The trace was mended afterwards and finds
11,795 tree pins on this database at TT.

Hold. Hold at FF has 0.4 ps of margin. The flow repairs hold with a 10 ps
margin against placement parasitics, and the routed wires took most of it.

The mended clock check was also run on the same database with a copy of
the schedule whose nominal SS target was lowered from 270 to 150 ps, and it
failed as it should, on every nominal sink more than 80 ps from 150 ps::

   FAIL u_xlat.u_walker.window[3][1]$_SDFFCE_PN0P_/CLK (nominal) arrives at 252.9 ps at SS, 102.9 from its schedule of 150

What was not checked
====================

The DRC deck ran on a sample of 69 windows, so markers elsewhere are not
known. The macros' timing and power rest on typical-only views, so their
figures are estimates.
