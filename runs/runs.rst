====
Runs
====

Each row is one run of the flow that decided something. Setup figures are
wclk at SS with 5% OCV, 10% on the macros and 33 ps of uncertainty. Before
the clock tree the clocks are ideal, so hold is not judged there. Figures
that rest on the macros' typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Design area (um2)
   * - :doc:`r01_first_synthesis`
     - a627226
     - synthesis
     - -123
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,039
     - 16,129 (3,621 cells)
   * - :doc:`r02_trial_placement`
     - b7941f2
     - placement
     - +21
     - 0
     - not judged
     - 0 (trial global route)
     - n/a
     - 26,785
     - not recorded
   * - :doc:`r03_wdq6_placement`
     - 76afaa2
     - placement
     - +15.5
     - 0
     - not judged
     - 0.10 (placement density)
     - n/a
     - 28,580
     - 17,212
   * - :doc:`r04_supplies_and_fixes`
     - 361da7b
     - placement
     - +30.6
     - 0
     - not judged
     - 0.10 (placement density)
     - n/a
     - 28,277
     - 17,182
   * - :doc:`r05_landing_check`
     - 6f40a86
     - placement
     - +9.7
     - 0
     - not judged
     - 0.10 (placement density)
     - n/a
     - 28,446
     - 17,216
   * - :doc:`r06_first_routing`
     - 6157819
     - detailed route, stopped
     - not read
     - not read
     - +9.9 (clock tree)
     - 0
     - unroutable nets, then 8 after 147 min
     - not read
     - not read
   * - :doc:`r07_first_full_pass`
     - bc06d5d
     - sign-off
     - +27.5
     - 0
     - +0.4 (FF)
     - 0
     - 8 routing markers, 244 M6.W.2
     - 34,810
     - 18,019
   * - :doc:`r08_second_full_pass`
     - 37c931d
     - sign-off
     - +17.7
     - 0
     - +1.6 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,332
     - 17,980
   * - :doc:`r09_closing_run`
     - 7546e6c
     - sign-off
     - +17.0
     - 0
     - +1.3 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,313
     - 17,978
   * - :doc:`r10_release_run`
     - 89236f3
     - sign-off
     - +17.0
     - 0
     - +7.0 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,313
     - 17,978
   * - :doc:`r11_eco1`
     - 7b1b7a8
     - release 1.1 ECO placed, routing not finished
     - +15.8 (placed, estimate)
     - 0
     - +7.0 (FF, 1.0 paths), +37.4 (new cells)
     - n/a
     - 1,889 routing after the first pass
     - 34,497
     - n/a
   * - :doc:`r12_eco1_closing`
     - 7108e35
     - release 1.1 sign-off (ECO routed, both levels)
     - +16.4
     - 0
     - +7.0 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,504
     - 17,997
   * - :doc:`r13_straight_closing`
     - 1b816cc
     - release 1.1 sign-off from a clean clone, uninterrupted
     - +16.4
     - 0
     - +7.0 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,504
     - 17,997
   * - :doc:`r14_release_1_2`
     - 6a88868
     - release 1.2 sign-off, a new layout from the patched RTL
     - +12.7
     - 0
     - +7.9 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,215
     - 17,985
   * - :doc:`r15_straight_closing`
     - 6a88868
     - release 1.2 sign-off from a clean clone, uninterrupted
     - +12.7
     - 0
     - +7.9 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,215
     - 17,985
   * - :doc:`r16_pixel_reset_step`
     - 3935d57
     - release 1.2 sign-off with the pixel-reset bench step, from a clean clone
     - +12.7
     - 0
     - +7.9 (FF)
     - 0
     - 0 routing, 0 DRC
     - 34,215
     - 17,985

Design area is cells and macros as OpenROAD reports it (the macros are
12,508 um2). From r07 on, WNS, TNS and hold are sign-off's on the extracted
layout, and the cell count is sign-off's placed_cells figure. r11's
figures are from the placed ECO with r10's parasitics and no wires on the
new nets.
