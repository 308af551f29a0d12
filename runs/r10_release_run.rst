=========================================
r10: release run from a clean checkout
=========================================

``make signoff RECORD=1`` in a fresh clone of commit 89236f3 with ``build/``
a fresh, empty link, from synthesis to GDS at 8 threads (12 in detailed
routing), then ``signoff run signoff/wtu.toml --record`` in both modes at SS,
TT and FF beside the project's own checks. The clone was not advanced during
the run. Against r09 it carries one flow change, threshold swaps for hold
margin in the ECO stage, and one bench change, a new last step of
``test=flush_remap``. The synthesized netlist, the clock tree database and
the routed database came out byte for byte equal to r09's (the same MD5
sums), so the flow reproduces its results from a clean checkout. The
verdict line was:

.. code-block:: text

   SIGNOFF PASS wtu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every check passed

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 31,216 cells, as in r09
   * - floorplan and placement
     - 13 min
     - 28,482 cells, as in r09
   * - clock tree
     - 11 min
     - 4,057 hold buffers, as in r09
   * - global and detailed route
     - 118 min
     - 11,206, then 1,552, 1,160, 18 and 0 markers, as in r09
   * - ECO
     - 7 min
     - extracted setup +15.8 ps and hold +1.7 ps before, 23 cells swapped
       from LVT to RVT, hold +7.0 ps after with setup unchanged, no new
       routing
   * - final
     - 12 min
     - fill, GDS, extraction, and the five views written side by side
   * - sign-off
     - 44 min
     - the command and the own checks side by side

The whole of ``make signoff`` took 3 h 27 min.

What changed since r09
======================

Hold at FF was +1.3 ps in r09, short of the 5 ps that the block keeps for
chip-level flat timing. Repairing it with buffers on the routed database had
cost a detailed route that did not converge in two passes (r09 record). The
ECO stage now swaps LVT cells on every hold path under 8 ps to RVT, one at a
time. The two flavors have the same layout apart from the implant, so no
wire changes and no routing pass is needed. A cell is tried only if every
one of its pins has 40 ps of setup slack at SS, and a swap that lowers the
worst setup or hold slack is undone.

The stage took three trials on the r09 routed database in a side checkout.
The first swapped only data-path buffers. It swapped ``scan_in_buffer_6``
alone and reached +5.4 ps, because the other thin paths are scan connections
from a flop's QN straight to the next flop's SI, with no buffer to swap. The
second also swapped the launching flops of those paths, judging setup room
at the cell's outputs only, and checked setup once after every swap of a
round. Setup read -342.4 ps after the swaps, and -327.5 ps after they had
all been undone. Neither was a real slack (see the r11 record): the worst
slack that OpenSTA keeps was left with a stale entry at the head of scan
chain 4. Swapping the same candidates
one at a time in a diagnostic session showed that ``u_wdq.entries[218]``
alone took the worst setup from +15.8 to +6.9 ps. Its own data input, on the
queue's paths from ``m_axi_wready``, has little room, and the RVT flop has a
longer setup time. The third trial, which is the stage as committed, reads
the room at every pin, inputs included, and checks both slacks after each
swap. It swapped three scan input buffers (``scan_in_buffer_4`` to ``_6``)
and twenty scan flops, the launching or capturing flop of such connections,
and hold at FF rose from +1.7 to +7.0 ps in the ECO session with setup
unchanged at +15.8 ps.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - r09
     - r10
   * - slack, setup at SS (func)
     - +17.0 ps
     - +17.0 ps
   * - slack, hold at SS / TT / FF (both modes)
     - +16.0 / +12.1 / +1.3 ps
     - +25.5 / +15.8 / +7.0 ps
   * - slack, setup at TT / FF (func)
     - +175.9 / +264.3 ps
     - +175.9 / +264.3 ps
   * - slack, setup at SS / TT / FF (shift)
     - +225.2 / +508.1 / +664.3 ps
     - +225.2 / +508.1 / +664.3 ps
   * - clock pin slew at TT (limit 60 ps)
     - 28.8 ps at ``u_wcb.halt``
     - 28.8 ps at ``u_wcb.halt``
   * - wclk port registers from the mean (limit 55.6 ps)
     - 18.9 ps
     - 18.9 ps
   * - pclk port registers from the mean (limit 168 ps)
     - 35.5 ps
     - 35.5 ps
   * - routing markers, opens, shorts
     - 0
     - 0
   * - DRC markers (72 sampled windows of 360)
     - 0
     - 0
   * - static IR drop (worst rail)
     - 1.86% (13.0 mV, VSS)
     - 1.86% (13.0 mV, VSS)
   * - placed cells
     - 34,313
     - 34,313
   * - bench issue latency (goal at most 6)
     - 5 cycles
     - 5 cycles
   * - coverage, lines and branches
     - 98.9%, 97.9%
     - 98.9%, 98.3%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - workload power at TT
     - 125.9 mW
     - 125.9 mW (macros 118.7 mW, estimate)

LVS, equivalence, gate-level simulation, crossings, structure, grid,
electrical rules, constraints, exceptions, macros, placement, bench, IR drop
and the goals passed. ``runs/signoff.csv`` was renewed by this run, and
differs from r09's only in ``hold_slack_ns`` (0.007029 against 0.00126). The
record check was not applicable, since the run wrote the file.

The mutant check caught survivor 27 with the new step of
``test=flush_remap``. It left survivors 1, 8 and 15 of the 30 and 106 of the
20 in control. Survivor 8 it proved equivalent in r09 but not here, as its
own proof gives up after about a minute on a loaded machine. 1, 8 and 106 are
proved equivalent by ``make mutant-proofs``, and 15 has neither a test nor a
proof (``runs/mutant_survivors.rst``).

``signoff run signoff/wtu.toml --release`` ran on the same database in the
same checkout, in its own output folder, starting three minutes after the
sign-off command, and gave:

.. code-block:: text

   SIGNOFF PASS wtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's 19 figures with the ``runs/signoff.csv``
that the sign-off command had just written, and all were within 2%. ``make
views`` then read the hand-off views back and printed ``views: every check
passed``. Moved to the release commit 0c37783, which adds this record and
changes only documents and ``runs/``, the same checkout's ``make final``
found every stage up to date.

Worst paths
===========

Setup at SS in ``func`` (+17.0 ps) is r09's path, unchanged by the swaps.
It runs from ``m_axi_wready`` through the write-data queue's pop enable,
which fans out to every entry through two buffers that drive 88 loads, to
``u_wdq.entries[221]``. A wider buffer tree for the enable, a later arrival
for the queue's gated branch, or a register on ``m_axi_wready`` (one cycle
more of W latency) would move it.

Hold at FF (+7.0 ps, both modes) is now a scan connection inside the
write-data queue, from the QN of ``u_wdq.entries[640]`` straight to the SI of
``u_wdq.entries[1221]``, which the ECO stage made RVT.

.. code-block:: text

   Startpoint: u_wdq.entries[640]$_DFF_P_
   Endpoint: u_wdq.entries[1221]$_DFF_P_
               0.1463 ^ u_wdq.entries[640]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0315    0.1777 v u_wdq.entries[640]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.0003    0.1781 v u_wdq.entries[1221]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
               0.1733 ^ u_wdq.entries[1221]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               0.1710   data required time
               0.0070   slack (MET)

The two flops hang on different gated branches of the buffer clock, and the
capturing one is clocked 27 ps later, so the flop's own clock-to-output
carries the path. The stage left the launching flop LVT, because its data
input, on the queue's setup paths from ``m_axi_wready``, has 33.9 ps of
setup slack at SS, under the 40 ps asked. A hold buffer on that SI net (a routing
change), or stitching the chain so that it keeps to one branch, would move
it.

The worst path of ``shift`` (+225.2 ps at SS) is the pixel FIFO's read
crossing, from ``u_fifo.storage[0][64]`` to ``u_packer.out_data[246]``, as in
r09. Only shorter logic on that crossing would move it.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock arrivals and schedule
     - pass: latest wclk sink 289.2 ps at SS (late arrival), every group
       within 80 ps of its schedule at SS and FF, port registers at most
       18.9 ps (wclk) and 35.5 ps (pclk) from the mean, the worst register
       or macro clock pin slew at TT 28.8 ps, all as in r09
   * - idle power
     - pass: 0.911 mW idle against 8.047 mW on the workload's frame, 11.3%
       (limit 15%)
   * - hold-buffer area and SLVT share
     - pass: 5.85% and 4.75%
   * - floorplan targets
     - pass: frozen outline, 53.00% starting utilization, 1.602:1, macros,
       keep-outs, pin edges and layers, 16 chains
   * - scan shift through every chain
     - pass, 16 chains
   * - four-state reset check
     - pass

What failed or was not checked
==============================

Before this run, the ECO stage's result was tried on the r09 routed
database in a side checkout, through a final stage and ``signoff run
--only slack,clocks,lvs,equiv,electrical,drc``, which passed with the same
slack figures. The ECO database of that trial and of this run have the same
MD5 sum.

The second ECO trial's setup reading after it had undone its swaps
(-327.5 ps against +15.8 ps before) was explained later, in the r11 record.
It is a stale entry in OpenSTA's worst-slack record at the first flop of
scan chain 4, equal to zero minus the latest arrival at its SI pin, left by
a pin slack query between a swap of that flop and the next reading. The
committed stage checks both slacks after every swap and stops with an error
if setup ends below its value before the swaps, so such a state cannot pass
unseen, and r10's readings all agree with a path search.

Inside the clock tree, buffer inputs reach 72.2 ps of slew at TT (the first
buffer of the free branch, 135 um from its driver), as in r09. Sign-off
limits only register and macro clock pins, and the SDC sets no clock-path
transition.

The DRC deck read 72 of the die's 360 windows. Timing and power through the
macros rest on typical-only views. LVS traces metal to the cells' pins, and
the macros are black boxes taken as their LEF pins. Mutant survivor 15 has
no test and no proof.
