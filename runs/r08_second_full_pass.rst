=====================================================
r08: second full pass, with the frozen RTL and the r07 fixes
=====================================================

The flow and RTL of commit 37c931d (RTL frozen at 282d789), from synthesis
to GDS at 8 threads (12 in detailed routing), then ``signoff run
signoff/wtu.toml --record`` in both modes at SS, TT and FF, and the
project's own checks from commit 4abe02d on the same database. It carries
the fixes for the five misses of r07: gated counters and working
configuration, macros 0.192 um apart, M5 straps at 2.16 um and M8 straps
0.544 um wide. The sign-off pending list of that run still held the r07
rows, so the verdict was SIGNOFF FAIL with 23 checks passed: four of the
five failures were r07 rows under which nothing failed any more, and one was
new (clock pin slew).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 31,216 cells (31,194 as sign-off counts)
   * - floorplan
     - die 230.094 x 143.640 um, core 225.774 x 139.320 um, 53.00%
   * - placement
     - 28,482 cells, setup +2.7 ps at SS with ideal clocks
   * - clock tree
     - mean wclk flop arrival 275.5 ps at SS (placement parasitics), 4,063
       hold buffers, setup +3.2 ps, hold +9.9 ps
   * - global route and repair
     - no overflow (M2 27%, M3 26%), setup -27.5 ps before repair and +0.9
       after, hold +10.0 ps
   * - detailed route
     - 88 min, 11,238 then 1,635, 1,059, 44, 1, 1 and 0 markers
   * - ECO
     - extracted setup +17.1 ps, hold +1.6 ps, nothing to repair
   * - final
     - GDS with 140 cells, views at three corners

Pass 0 of the router reported more markers than in r07 (11,238 against
9,633), which we put down to the denser M5 straps, but the run converged to
zero in seven passes where r07 stalled at eight.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - r07
     - r08
   * - slack, setup at SS (func)
     - +27.5 ps
     - +17.7 ps
   * - slack, hold at FF
     - +0.4 ps
     - +1.6 ps
   * - routing markers
     - 8
     - 0
   * - DRC markers (sampled windows)
     - 244 (M6.W.2)
     - 0
   * - macro overlaps
     - 8
     - 0
   * - static IR drop
     - 2.91%
     - 1.86% (13.0 mV)
   * - clock pin slew at TT (limit 60 ps)
     - 52.8 ps
     - **68.0 ps** at ``u_wcb.halt``, 1 of 6,832 pins
   * - port registers from the mean
     - 26.0 ps
     - 21.0 ps
   * - workload power
     - 126.9 mW
     - 125.9 mW (macros 118.7 mW, estimate)
   * - mutants caught
     - 27 of 30, 18 of 20
     - 26 of 30, 19 of 20

LVS, equivalence, gate-level simulation, crossings, structure, grid,
electrical rules, constraints, bench and coverage (98.7% lines, 97.7%
branches) passed as in r07.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - idle power
     - pass: 0.909 mW idle against 8.038 mW on the workload's frame, 11.3%
       (limit 15%); it was 19.4% in r07
   * - clock arrivals and schedule
     - pass: latest wclk sink 268.2 ps at SS, every group within 80 ps of its
       schedule, port registers at most 21.0 ps from the mean
   * - hold-buffer area and SLVT share
     - pass: 5.88% and 4.74%
   * - scan shift, floorplan targets
     - pass

The four-state check was not rerun on this database; it runs on the RTL,
which is unchanged since CI passed it on commit db7d63b.

The new miss
============

One wclk clock pin, that of ``u_wcb.halt``, has 68.0 ps of slew at TT. Its
leaf buffer (``clkbuf_2_0_0_clk_buf_regs``, BUFx12 SLVT at x = 147 um) drives
eight sinks over a net 68 um wide, and the halt register lies at its far
end (x = 81 um). The tree builder clustered it with the ungated registers of
the buffer branch. The fix is a clock buffer beside the flop, inserted by
the ECO stage on the routed database; it is not written yet, so the row
stands in ``signoff/pending``.
