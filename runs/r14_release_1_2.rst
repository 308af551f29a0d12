====================================================
r14: release 1.2, a new layout from the patched RTL
====================================================

Release 1.1 had two framing faults (F5, F6) and an FF column of the skew
schedule that did not follow the schedule's rule (F7). The RTL in ``rtl/``
and the bench in ``tb/`` took the 1.1 patches and the two RTL fixes, and the
block was laid out again from synthesis in a fresh clone of commit f3776b3
with ``build/`` a fresh, empty link. The ECO stage failed once and was
mended, the first sign-off showed the old FF column failing the clock check
and hold at +1.7 ps, and the ECO stage gained a step for that. The closing
``make signoff RECORD=1`` ran in the same clone at commit 6a88868, where
every stage from synthesis to routing was up to date, and rebuilt the ECO
and final stages.

.. code-block:: text

   SIGNOFF PASS wtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff wtu: every check passed

The bench steps
===============

Each step was run on the 1.1 RTL (the 1.0 RTL with ``eco/``'s patches)
with the new bench, built with Verilator, and on the 1.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Fault
     - Release 1.1
     - Release 1.2
   * - F5, ``test=disable``
     - ``BENCH FAIL: disable at 185595.8 ns: disable in a long line: EVENTS
       reads 01, expected 21``. Run alone, the ``rrst_n`` step fails with
       ``register reset in a long line: EVENTS reads 01, expected 21`` and
       the re-armed step with ``long line with a pix_sof past WIDTH,
       disabled and enabled: stray write at PA b9fe920000 with strobes
       ffffffff`` (the next frame's line 0, written from the old line's
       extra pairs before the old frame was checked).
     - events 21, 21 and 61, the next frame's 12 bursts written whole
   * - F6, ``test=framing``
     - ``BENCH FAIL: framing at 117035.8 ns: quick drain, pclk period 3.367
       ns, 1 extra pairs, B 3 cycles after: beat at PA d2f55aa000 (line 0,
       burst 0) byte 8 is 7f, expected ed``. Pixel 2 of frame B's first
       burst holds pair 4 instead of pair 1.
     - B lost up to its next ``pix_sof`` at all 60 points at the nominal
       pclk and all 20 at half of it, every beat checked

The twelve runs pass on the 1.2 RTL. The framing run now lasts 443 us of
simulated time, so the bench's watchdog went from 400 us to 1 ms.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 11:40
     - 30,595 cells (1.0: 31,216)
   * - floorplan and placement
     - 11:49
     - fixed outline, 52.91% starting utilization
   * - clock tree
     - 11:57
     - 4,283 hold buffers
   * - global and detailed route
     - 13:05
     - 10,572, then 1,716, ..., 3, 2, 2 and 0 markers, 58 min of detailed
       routing at 12 threads
   * - ECO, first try
     - 13:09
     - stopped with STA-2201
   * - ECO and final
     - 13:37
     - 15 threshold swaps, setup +12.8 ps, hold -0.8 to +2.6 ps in the
       stage's extraction, no new routing
   * - first ``make signoff RECORD=1`` (906f36d)
     - 14:00
     - SIGNOFF PASS wtu, own ``clocks`` check failed (below)
   * - ECO, final and ``make signoff RECORD=1`` (6a88868)
     - 14:49
     - 15 threshold swaps and one delay cell, hold +8.1 ps in the stage,
       SIGNOFF PASS wtu and every own check passed

The first ECO stage stopped on the rclk port: a hold path under the stage's
8 ps margin ran through it, ``get_cells -of_objects`` returned two objects
for the port, and ``get_property`` stopped with ``[ERROR STA-2201]
get_property -object_type must be specified with object name argument``.
Release 1.0 had no such path under the margin. The stage now passes over
top-level ports when it gathers swap candidates (906f36d). The same commit
range also made the stage take a fallen worst slack again after a full
timing update before it undoes a swap, for the stale entry of the r11
record. That branch was not taken in this run, since no reading fell.

The first sign-off
==================

At 906f36d the command passed, and of the own checks only ``clocks``
failed, on the FF column that release 1.1 carried:

.. code-block:: text

   FAIL group nominal has an FF target of 150 ps, but the rule gives 181.5 ps (ratio 0.672)
   FAIL group TLB has an FF target of 150 ps, but the rule gives 181.5 ps (ratio 0.672)
   FAIL group buffer has an FF target of 125 ps, but the rule gives 147.9 ps (ratio 0.672)
   FAIL group walker has an FF target of 150 ps, but the rule gives 181.5 ps (ratio 0.672)

The skew schedule's FF column became 182 and 148 ps, and the clock check,
run alone on the same database, passed.

Hold was +1.7 ps at FF in both modes, on ``scan_in[14]`` to
``u_regs.ring_out_data[9]/SI``, the first flop of scan chain 14. The
stage's own extraction read +2.6 ps there. The path is a port, a hold
buffer and ``scan_in_buffer_14``, both BUFx2 and both RVT after the swaps,
and an 8.7 ps wire to the flop, so no threshold swap had anything left to
give. Repair with new buffers would have needed a routing pass on the
routed block, which cost the 1.1 ECO three trials (r12 record). The stage
now swaps a BUFx2 on such a path to HB2xp67 of the same flavor, which has
the same 0.27 um size and keeps the vertical bars of BUFx2's A and Y pins,
where the router lands its vias. It checks every via on the cell's pins
against the delay cell's pin shapes first. ``scan_in_buffer_14``'s vias
lie on those bars, the swap raised the path past 8 ps, and the worst hold
in the stage became +8.1 ps on internal paths, with setup unchanged.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (r10)
     - Release 1.1 (r13)
     - Release 1.2 (r14)
   * - setup at SS, func (shift)
     - +17.0 (+225.2) ps
     - +16.4 (not recorded) ps
     - +12.7 (+312.3) ps
   * - hold at SS / TT / FF, both modes
     - +25.5 / +15.8 / +7.0 ps
     - +24.7 / not recorded / +7.0 ps
     - +19.1 / +14.5 / +7.9 ps
   * - clock pin slew at TT (limit 60 ps)
     - 28.8 ps
     - 37.0 ps
     - 38.5 ps at ``u_regs.ring_out_data[3]``
   * - wclk insertion, latest sink at SS
     - 289.2 ps
     - 289.2 ps
     - 269.0 ps
   * - port registers from the mean, wclk / pclk at SS
     - 18.9 / 35.5 ps
     - 18.2 / 35.8 ps
     - 25.9 / 18.1 ps
   * - routing markers, DRC markers (72 sampled windows of 360)
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop (worst rail)
     - 1.86% (VSS)
     - 1.86% (VSS)
     - 1.86% (VSS, 13.0 mV)
   * - placed cells, synthesized cells
     - 34,313, 31,194
     - 34,504, 31,233
     - 34,215, 30,573
   * - hold-buffer area, SLVT share
     - 5.85%, 4.75%
     - 5.83%, 4.73%
     - 6.24%, 4.76%
   * - idle standard-cell power
     - 11.3%
     - 11.3%
     - 10.9% (0.889 of 8.136 mW)
   * - coverage, lines and branches
     - 98.9%, 98.3%
     - 98.9%, 98.3%
     - 99.1%, 98.7%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - workload power at TT (macros 118.7 mW, estimate)
     - 125.9 mW
     - 125.9 mW
     - 125.9 mW

``RECORD=1`` rewrote the ``wtu`` rows of ``runs/signoff.csv``. The
``wtu_eco1`` rows stay as release 1.1's, written by run r13.

Worst paths
===========

Setup at SS (+12.7 ps) runs from ``m_axi_wready`` through the write-data
queue's pop enable to ``u_wdq.entries[783]/D``, the same path as in release
1.0 (+17.0 ps there).

Hold at FF (+7.9 ps, both modes) is ``ring_in_data[6]`` to
``u_regs.address[6]/D``, a ring input whose minimum input delay is 0 at
the mean rclk arrival. The thinnest internal path is a scan connection
in the write-data queue at +8.1 ps in the ECO stage's extraction.

Views and what was not checked
==============================

The floorplan databases of release 1.0 (synthesized at 4378df4) and of
release 1.2 place every one of the 891 pin shapes at the same place on the
same layer, so the LEF keeps the 1.0 pins. ``make views`` read the 1.2
views back without a miss.

The DRC deck read 72 of the die's 360 windows, drawn by the command's
default seed. The delay cell of ``scan_in_buffer_14`` lies at (227.3,
106.9) um, near the east edge, and no window of that draw covers it. Five
more draws (``signoff run --only drc --seed 1`` to ``5``) placed no window
over it either, and they were stopped before their decks ran. The swap
therefore rests on the pin geometry alone: the delay cell has BUFx2's size,
every via on its pins lies on the pin bars that both cells share, and its
other M1 shapes lie no closer to those vias than BUFx2's. LVS traced its
pins and found no open or short. Timing and power
through the macros rest on typical-only views. LVS traces metal to the
cells' pins, and the macros are black boxes taken as their LEF pins.
Mutant survivor 15 has no test and no proof.
