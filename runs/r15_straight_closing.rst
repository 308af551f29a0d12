=========================================================
r15: release 1.2 signed off from a clean clone in one run
=========================================================

Run r14 closed release 1.2 in a clone that was advanced from f3776b3 to
6a88868 while its stages ran. This run is the uninterrupted one: a fresh
clone of commit 6a88868 with an empty build folder ran ``make signoff
RECORD=1`` once, from synthesis to the sign-off. It shared the machine with
r14's last sign-off for its first half hour, and with five DRC draws and a
landing check (``.ci/run``) during routing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended
     - Note
   * - synthesis, floorplan, placement
     - 14:24
     - started 14:16
   * - clock tree
     - 14:31
     -
   * - global and detailed route
     - 15:24
     - 10,572, then 1,716, ..., 2 and 0 markers, as in r14
   * - ECO and final
     - 15:33
     - 15 threshold swaps and one delay cell, as in r14
   * - the command and the own checks
     - 15:50
     - 17 min

The whole of ``make signoff`` took 1 h 34 min.

Results
=======

.. code-block:: text

   SIGNOFF PASS wtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff wtu: every check passed

Every database is byte for byte equal to r14's (the same MD5 sums for
``2_floorplan.odb`` to ``6_final.odb``), and so are the netlist, LEF,
Liberty and SDC views, so the r14 record's figures, paths and failing lines
hold for this run. ``RECORD=1`` wrote the ``wtu`` rows of
``runs/signoff.csv`` exactly as r14 had. ``make views`` then read the views
back with ``views: every check passed``.

``signoff run signoff/wtu.toml --release -j 12 --out
build/signoff/release`` on the same clone, started after ``make signoff``
had ended, gave:

.. code-block:: text

   SIGNOFF PASS wtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's 19 figures with the
``runs/signoff.csv`` that ``make signoff`` had just written, and all were
within 2%.
