=================================================================
r13: release 1.1 signed off from a clean clone in one run
=================================================================

Run r12 signed off both levels, but its clone was advanced from 23d1a7b to
7108e35 between ``make final`` and ``make signoff``. This run is the
uninterrupted one: a fresh clone of commit 1b816cc with an empty build
folder ran ``make signoff RECORD=1`` once, from synthesis of release 1.0 to
the sign-off of both configurations, with no other heavy job on the
machine.

Sequence and times
==================

The run started at 00:15 and ended at 05:03 (4 h 48 min). Times are the
end times of each stage's log.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Ended
     - Note
   * - 1.0 synthesis, floorplan, placement, clock tree
     - 00:41
     -
   * - 1.0 routing
     - 02:32
     - 1 h 51 min at 12 threads
   * - 1.0 ECO stage and final stage
     - 02:51
     - 1.0 build 2 h 36 min in all
   * - 1.1 ECO stage
     - 03:26
     -
   * - 1.1 final stage, patched copy and its synthesis
     - 03:40
     -
   * - ``signoff run signoff/wtu.toml`` (run beside the 1.1 stages)
     - 04:15
     - SIGNOFF PASS wtu
   * - ``signoff run signoff/wtu_eco1.toml``
     - 05:03
     - SIGNOFF PASS wtu_eco1

Results
=======

- ``SIGNOFF PASS wtu: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record``, and every own check passed on the 1.0 database.
- ``SIGNOFF PASS wtu_eco1: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record``, and every own check passed on the 1.1 database.
  ``make signoff`` ended with ``signoff: every check passed on both
  levels``.
- ``RECORD=1`` rewrote ``runs/signoff.csv`` byte for byte as committed.
- The figures equal r12's: setup +16.4 ps (1.0: +17.0 ps), hold +7.0 ps at
  FF; frozen check 191 cells added, 0 removed, 0 resized, 0 moved, 344 nets
  routed again; 34,504 placed cells (1.0: 34,313).

Repeatability
=============

The MD5 sums of the databases equal those of r10 and r12:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Database
     - MD5
   * - ``build/pnr/6_final.odb`` (1.0)
     - 723daade68eddee82fd627cc575c2d5c
   * - ``build/eco1/pnr/5_eco1.odb`` (1.1 ECO)
     - 572c53074cf1474e9cf05c10e80fab4c
   * - ``build/eco1/run/pnr/6_final.odb`` (1.1 final)
     - 28860fe27f16a647072eca5df3a1dfbd

Of the hand-off views of both releases, the Liberty, LEF, netlist and SDC
files equal r12's byte for byte. The SPEF files differ only in their
``*DATE`` line. The GDS files differ only in the date fields of their
library and structure records: an MD5 over the stream with those fields
left out is the same for r12 and r13 (a short Python reading of the
records, run by hand and not committed).

Release run and views
=====================

On the same clone, whose ``runs/signoff.csv`` equals the committed file,
``signoff run signoff/wtu_eco1.toml --release -j 12`` (05:04 to 05:35)
gave ``SIGNOFF PASS wtu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``. ``make eco1-views`` read the 1.1 views back and printed
``views: every check passed``.

What failed or went unchecked
=============================

- Nothing failed. The open items of release 1.1 are those of the README:
  mutant survivor 15, the narrow-line limit (F3), the 47 untouched nets the
  router moved beside the change, and the limits of the DRC deck's sampled
  windows and the macros' typical-only views.
