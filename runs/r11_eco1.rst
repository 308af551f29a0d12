=============================================
r11: release 1.1 functional ECO, first trials
=============================================

Release 1.1 fixes F1, F2 and F4 of the review of release 1.0 by a
functional ECO on the 1.0 routed database, and states F3 as a limit. This
record covers the bench steps that reproduce the findings on the 1.0 RTL,
the ECO stage's trials on the r10 database, and the 1.0 rebuild that the
closing run will start from. The closing ``make signoff`` of release 1.1
has not been made, because routing the change did not converge in this run
(below).

Findings reproduced on 1.0
==========================

The patched bench (``eco/wtu_eco1_tb.patch``) ran on the 1.0 RTL and on the
patched RTL, each through ``signoff run --only design,bench`` in its own
output folder. On the patched RTL all twelve runs passed (17 of 17 bench
items). On the 1.0 RTL three runs failed, with these first lines. The F2
line of ``test=disable`` and the drain step's line come from scratch copies
that skip the earlier steps of that run, since the F4 step fails first.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Id
     - Run
     - Failure on the 1.0 RTL
   * - F1
     - ``test=framing``
     - ``one-pair first line: beat at PA e4149e9000 (line 1, burst 0) byte 0
       is 7e, expected e4``
   * - F2
     - ``test=disable``
     - ``disable and enable within line 2: 192 bursts of lines 3 to 5
       written, expected the frame to end with line 2``
   * - F2
     - ``test=reset_rclk``
     - ``register reset and enable within line 2: 192 bursts of lines 3 to 5
       written, expected the frame to end with line 2``
   * - F4
     - ``test=disable``
     - ``flush while disabled after the stopped frame: 12 reads issued and
       BUSY read 1 in 0 STATUS reads, expected no read and BUSY 0``
   * - F4
     - ``test=disable``
     - ``flush at a frame's drain, delay -3: 8 reads after the flush was
       written, expected none``

F3 was measured on the patched RTL with STRIDE 4096 (a new page on every
line), R and B latencies of 100 cycles and 3,000 lines. The interface
specification derives 38 pixels from the walk time and states 40, since a
walk of four reads at every 2 MB boundary needs the margin.
``test=lookup_rate`` now runs 1,300 lines of 40 pixels and requires no halt
and no growing backlog. With ``+narrow_width=16``, which is not one of the
twelve runs, the same phase fails on both RTLs as the listed miss (``pix_halt
high for 5335 pclk cycles``).

.. list-table::
   :header-rows: 1

   * - Width (pixels)
     - ``pix_halt`` (pclk cycles)
     - First halt at line
   * - 16
     - 26,587
     - 874
   * - 32
     - 6,928
     - 1,522
   * - 36
     - 1,662
     - 2,410
   * - 38
     - 0 (backlog grows at each 2 MB boundary)
     -
   * - 40, 48, 64
     - 0
     -

CI ran ``signoff run signoff/wtu_eco1.toml --only
lock,design,bench,coverage,mutants`` on the patched RTL in a clean clone of
commit 737d69c: 98.9% of lines and 98.3% of branches covered, 28 of 30 and
19 of 20 mutants caught. The survivors are in ``mutant_survivors.rst``.

Equivalence
===========

The stage was first run up to its fill on the r10 final database, and
``signoff run --only equiv,frozen`` read that placed database against the
patched RTL's synthesis. The first attempt failed on the seven read pointer
registers:

.. code-block:: text

   fail registers: 7 of 6835 registers' next states differ from the synthesised netlist:
   u_fifo.rd_bin[0], u_fifo.rd_bin[1], u_fifo.rd_bin[2], u_fifo.rd_bin[3], u_fifo.rd_gray[0] and 2 more

The packer's state register is recoded one-hot, and the check compares next
states over every register value, one-hot or not. The first patch changed
the S_WAIT_SOF item inside the pop's case statement, so in states with two
bits set the patched pop and "1.0 pop and not (S_WAIT_SOF bit and sof and
eol)" differ. The patch now masks the pop outside the case, which is the
same function in every legal state and the ECO's function in every state.
The F2 and F4 registers passed at the first attempt. With the buffers added
below, ``equiv`` passed (6 of 6 items, 71 s). The frozen check on the placed
database gave 184 cells added, 0 removed, 0 resized and 0 moved. Fillers do
not count: 664 of the 1.0 fillers gave way to new cells and 83 new fillers
went into the gaps beside them, and every other filler is back under its own
name. Legalizing the new cells moved them at most 4.0 um from their first
places.

Timing before routing
=====================

An STA session read the placed ECO database with r10's extracted SPEF at
SS and FF, so the new nets had no wire parasitics. In the first version,
the new loads sat directly on the output of the wclk reset synchronizer,
whose net feeds the root of a wide buffer tree. That raised its delay from
60.6 to 118.7 ps and took the worst setup from +15.8 to +0.7 ps, at
``u_ctrl.work_base[16]``. The new loads on the two reset synchronizers,
frame_stop (80 new pins) and the read pointer bits now hang on buffers and
inverters of their own.

.. list-table::
   :header-rows: 1

   * - Figure (placed, new nets without wires)
     - First version
     - As committed
   * - worst setup at SS
     - +0.7 ps
     - +15.8 ps (as 1.0, ``u_wdq.entries[221]``)
   * - worst setup at a new cell
     - +25.2 ps
     - +26.7 ps (an orphan flag of the slot table)
   * - worst hold at FF at a new cell
     - +37.4 ps
     - +37.4 ps (``u_ctrl.disable_held``)
   * - cells added
     - 172
     - 184

Routing
=======

The stage removes the wires of every net with a new or moved pin (290 nets),
reroutes them by ``global_route -start_incremental`` and ``-end_incremental``
around the edits, and runs the detailed router. A test on the r10 database
showed that incremental global routing with no edit in between keeps the
guides of the nets (201 sampled nets, none changed). The detailed router still starts with a
pass over the whole block. In the first trial, at 6 threads beside the 1.0
rebuild, its first pass took 68 minutes and left 1,889 violations, against
7,627 after the first pass of a full route of the block. The trial then hit
its own 90-minute time-out in the second pass.

A second trial, with the buffers above, ran the stage at 12 threads on the
r10 filled database with the detailed router stopped after its second pass
(``-droute_end_iter 1``), and the frozen check then read its database:

.. code-block:: text

   cells_added 184, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 622
   fail nets_rerouted: 622 (at most 320)

The first pass took about 25 minutes and left 1,876 violations, the second
1,448: 1,334 metal spacing, 51 end-of-line keep-out and 44 shorts, mostly
on M1. 1,110 of them name VSS or VDD and a 1.0 signal net, and only 317 lie
within 10 um of a new cell. Many are far from the change (for example
``clknet_0__27505__clone_24`` against VSS at x = 16.7 um, where no new cell
stands), on nets that the 1.0 route left clean. The router therefore reads
the 1.0 wiring differently from the router that drew it, and it reroutes
the nets that it then finds in violation: 622 nets changed, 290 with a new
or moved pin and 332 more. We took the fillers' supply pins for the cause
and moved the stage's start to the database before fill. A third trial from
that database left the same 1,876 violations after its first pass, so the
fillers are not the cause, and the cause is still open. The start stays
before fill, which needs no filler handling in the stage.

The frozen check reads the ``layers`` list as layers held unchanged (every
listed signal layer failed with the routed change), so the configuration
now holds the power grid's M8, M9, V7 and V8 and lets M1 to M7 change.

At the time of this record the third trial was still in its second pass.
Routing the change is the open item of release 1.1. Its next steps are to
find what the router reads as violations in the untouched 1.0 wiring (the
same database gave 0 markers when its routing stage wrote it), and, if
routing the change cannot stay near 300 nets, to build release 1.1 as a
new layout from the patched RTL, as the specification allows.

Rebuild of 1.0
==============

A fresh clone of commit f65fb4b with an empty build folder ran ``make
final``. Its synthesized netlist, clock tree, routed and ECO databases have
the same MD5 sums as r10's, so the 1.0 database that release 1.1 starts from
is reproduced from a clean checkout.

The r10 setup reading
=====================

The r10 record left unexplained a setup reading of -342.4 ps (and -327.5 ps
after the undo) in the second threshold-swap trial. A side session replayed
that trial on the r10 routed database with the stage's libraries, SDC and
SPEF and reproduced both readings to 0.1 ps. Neither is a real slack. A path
search on the same state gave +6.9 ps after the swaps (the real loss at
``u_wdq.entries[218]``) and +15.8 ps after the undo. The reading came from
OpenSTA's worst-slack record, which held an entry at
``u_wcb.addr_pins[3]/SI``, the first flop of scan chain 4, equal to zero
minus the latest arrival there (327.5 ps with ``scan_in_buffer_4`` in LVT,
342.4 ps in RVT). Its real slack is about +930 ps. The entry appears when a
pin slack query (``get_property slack_max``) runs between a swap of such a
flop and the next reading, and ``sta::find_timing_cmd 1`` clears it. The
same 28 swaps made with no queries in between read correctly.

The committed stage runs its setup-room query before each swap, so it can
meet this state. It would then undo every later swap and stop with a false
FLW 44, and it cannot keep a bad swap. A replay of the committed loop on the
r10 database gave r10's result (27 trials, 23 kept, setup +15.8 ps, hold
+7.0 ps), and every one of its readings agreed with a path search. None of
the cells it undid heads a scan chain. The 1.0 flow is frozen, so the stage
stays as it is.

Open
====

- The routing of the change and its final stage, and with them the frozen
  check's count of nets routed again, timing on the extracted layout, DRC,
  LVS and the 1.1 views.
- The closing run: ``make signoff RECORD=1`` from a clean checkout with an
  empty build folder, which gives the verdicts of ``wtu`` and ``wtu_eco1``.
