=========================================================
r16: release 1.2 signed off with the new pixel-reset step
=========================================================

The bench step of ``test=reset_pclk`` that cuts a line with a pixel reset
now cuts it at 100, 101, 102 and 103 pairs, so that the reset meets the
packer with each of the four pair positions of a buffer word filled
(``runs/mutant_survivors.rst``, section Faults outside the draw). Nothing
else changed since r15, but the bench is part of sign-off, on the RTL and on
the netlists, so this run signs off commit 3935d57. A fresh clone with an
empty build folder ran ``make signoff RECORD=1`` once, from synthesis to the
sign-off. A landing check (``.ci/run``) shared the machine for the first
15 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended
     - Note
   * - synthesis, floorplan, placement
     - 22:00
     - started 21:50
   * - clock tree
     - 22:10
     -
   * - global and detailed route
     - 00:03
     - 10,572, then 1,716, 1,251, 47, 3, 2, 2 and 0 markers, as in r14.
       Detailed routing took 1 h 53 min, against 53 min in r15
   * - ECO and final
     - 00:22
     - views written by 00:22
   * - the command and the own checks
     - 00:51
     - 29 min

The whole of ``make signoff`` took 3 h 2 min, against 1 h 34 min in r15.
The flow's inputs are those of r15 and the route log shows the same marker
counts, so we take the longer detailed route to be this machine's speed.
That was not measured.

Results
=======

.. code-block:: text

   SIGNOFF PASS wtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff wtu: every check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - setup at SS
     - +12.7 ps
     - +12.7 ps (0.012748 ns)
   * - hold at SS, TT and FF
     - +19.1, +14.5, +7.9 ps
     - +19.1, +14.5, +7.9 ps
   * - placed cells
     - 34,215
     - 34,215
   * - static IR drop
     - 1.86%
     - 1.86% (13.0 mV)
   * - idle standard-cell power
     - 10.9%
     - 10.9%
   * - latest wclk sink at SS
     - 269.0 ps
     - 269.0 ps
   * - line and branch coverage
     - 99.1%, 98.7%
     - 99.5%, 98.8%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

``RECORD=1`` rewrote the ``wtu`` rows of ``runs/signoff.csv`` with no
change, since the coverage figures are not among them. The r14 record's
paths and failing lines therefore hold for this run. The MD5 sums of r14's
databases were not kept, so the databases were not compared byte for byte
with r14's.

``signoff run signoff/wtu.toml --release -j 12 --out
build/signoff/release`` on the same clone, started after ``make signoff``
had ended, gave the line below, its record check comparing the run's 19
figures with ``runs/signoff.csv``. ``make views`` then ended with ``views:
every check passed``.

.. code-block:: text

   SIGNOFF PASS wtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
