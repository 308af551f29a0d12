# wtu: writeback translation unit

The writeback translation unit writes composed frames from a phone display
controller into virtual memory, for screen capture and wireless display. It
takes two ARGB2101010 pixels per pclk (297 MHz), translates every 4 KB page
of the output frame through its own 4-way, 256-entry TLB and a four-level
page-table walker, holds the pixels in a 32 KB write-combining buffer until
their page is resolved, and writes them over a 256-bit AXI4 master in
64-byte bursts at 900 MHz. It is one flat block in ASAP7 with 22 SRAM
macros, built with our own Yosys and OpenROAD Tcl flow.

<img src="runs/r10_final.png" width="450" alt="routed wtu: buffer macros north, translation macros east, logic coloured by unit">

The picture is the routed and filled block of run r10: sixteen buffer macros
along the north edge, the TLB, walk cache and miss table in two columns in
the east, logic coloured by unit, fill in grey.

## Targets and results

Figures come from run r10 in `runs/`, `make signoff RECORD=1` from a clean
checkout of commit 89236f3 with a fresh, empty build folder (RTL frozen at
282d789). The sign-off command's verdict was **SIGNOFF PASS** (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable),
every own check of `make signoff` passed, and `signoff/pending` is empty.
The block is signed off, and every project target is met.

| Target | Specification | Measured | Run |
|---|---|---|---|
| wclk setup at SS (5% OCV, 33 ps uncertainty), both modes | WNS >= 0 | +17.0 ps | r10 |
| Hold at SS and FF, both modes | >= 0 | +25.5 ps at SS, +7.0 ps at FF | r10 |
| Hold margin at FF kept for chip-level timing | >= 5 ps | +7.0 ps | r10 |
| Placed cells | about 34,000 (corrected from the first 50,000; `cells` limit 68,000) | 28,482 placed, 34,313 with tree and repair, `WDQ_DEPTH` 6 | r10 |
| Synthesized cells | at most 102,000 (`cells` x 1.5) | 31,194 (25,625 without buffers and ties) | r10 |
| SRAM macros | 22 | 22, none overlapping | r10 |
| Outline | 1.6:1, long side south, 53% at the start; die area at most 33,051 um2 | 230.094 x 143.640 um (1.602:1, 33,051 um2), 53.00% | r10 |
| wclk insertion delay, every sink | <= 350 ps | 289.2 ps at SS (latest sink, late arrival) | r10 |
| Arrival against the skew schedule | within 80 ps | every group within it (`doc/skew_schedule.rst`) | r10 |
| Port registers from the mean arrival | within 45 ps (sign-off: 55.6 ps for wclk) | wclk 18.9 ps, pclk 35.5 ps at SS | r10 |
| Clock pin slew at TT | at most 60 ps (sign-off) | 28.8 ps, worst of every register and macro clock pin | r10 |
| Hold-buffer area | under 10% of cell area | 5.85% | r10 |
| SLVT share | at most 25% of cells | 4.75% | r10 |
| Idle standard-cell power | at most 15% of full load | 11.3% (0.911 of 8.047 mW) | r10 |
| Static IR drop per rail | at most 2.5% | 1.86% (VSS, 13.0 mV), 1.66% (VDD) | r10 |
| Routing | no DRC marker, no overflow | no overflow, 0 markers | r10 |
| DRC (kit deck) | no class beyond a stock block's | 0 markers in the 72 sampled windows of 360 | r10 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass | r10 |
| Scan shift through 16 chains | pass | pass | r10 |
| Routing layers | signals M1 to M7 | no net above M7 | r10 |
| Lookups per cycle with work (`lookup_pct`) | 100 | 100 | r10 |
| W beats per eligible cycle (`wbeat_pct`) | 100 | 100 | r10 |
| Halt cycles on the workload (`halt_cycles`) | 0 | 0 | r10 |
| Issue latency, uncontended bursts (`issue_cycles`) | at most 6 cycles | 5 (64 bursts) | r10 |
| Line and branch coverage of the bench | 90% each | 98.9% lines, 98.3% branches | r10 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 (survivors 1, 8 and 106 proved equivalent by `make mutant-proofs`) | r10 |
| Workload power at TT | | 125.9 mW, of which macros 118.7 mW (estimate: typical-only views) | r10 |

The `cells` limit is twice the corrected size of about 34,000 placed cells.
The first estimate of 50,000 assumed more logic than the design has with
every unit and macro at full size and `WDQ_DEPTH` at 6, the top of its range,
and nothing is added to reach it.

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the two protocol models, the full RTL with every macro, the self-checking
bench with its twelve runs and the reference model, the four-state reset
check, constraints for both modes, the whole flow from synthesis to GDS and
hand-off views (`make final`) with the ECO stage, `make signoff`, and `make
views`, which reads the hand-off views back. Run r10 met every sign-off
target and every project target: timing in both modes at SS, TT and FF with
+7.0 ps of hold at FF, clock pin slew, routing and DRC with no marker, IR
drop, idle power, the clock schedule, LVS, equivalence, gate-level
simulation, crossings, the scan shift and the issue latency. The outline is
fixed at RTL freeze.

Open:

- Mutant survivor 15 has neither a test nor a proof. In release 1.0 it
  moves by one cycle the point at which a flush that starts as a frame
  finishes draining still belongs to the drain, an outcome that the 1.0
  specifications left free. Release 1.1 states that outcome and checks it,
  and there the mutant only moves FRAME_DONE by 2 wclk cycles, inside the
  status timing that the interface leaves free, so it stays a listed
  survivor (`runs/mutant_survivors.rst`).
- Lines narrower than 40 pixels with a new page on every line raise
  `pix_halt` with a TLB miss on every page, in releases 1.0 and 1.1 (F3),
  because only two lines are in translation at a time. The bench keeps a
  16-pixel case (`+narrow_width=16`) as a listed miss.
- The 1.0 ECO stage's threshold swaps can meet a stale worst-slack entry of
  OpenSTA at the head of a scan chain, which would stop the stage with a
  false FLW 44. It did not happen in r10, and the 1.0 flow is frozen
  (`runs/r11_eco1.rst`).
  Survivor 27 is caught by a bench step that places a flush by the B that
  completes an earlier one. Survivors 1, 8 and 106 are proved equivalent by
  `make mutant-proofs`. The sign-off command proves 8 itself in some runs
  and gives up on it in others (`runs/mutant_survivors.rst`).
- Inside the clock tree, a few buffer inputs see more than 60 ps of slew at
  TT (72.2 ps at the input of the free branch's first buffer, which lies 135
  um from its driver). Sign-off holds only register and macro clock pins to
  its limit, and the worst of those is 28.8 ps.
- The DRC deck samples windows of the die rather than reading all of it.
  Timing and power through the macros rest on typical-only views and are
  estimates. LVS traces metal to the cells' pins, since the kit has no LVS
  deck.

## Release 1.0

Release 1.0 is commit 0c37783, tagged `v1.0`.
Its flow, constraints, RTL and bench are those of commit 89236f3, from which
run r10 was made. The commits after 89236f3 change only `runs/`, `doc/` and
this README. Of those files the checks read only `runs/signoff.csv`, which
r10 wrote, and the target table of the skew schedule, which is unchanged. It
contains:

- the RTL (frozen at 282d789), the testbench and reference model, the unit
  benches and the protocol models;
- the constraints for `func` and `shift`, the flow from synthesis to GDS with
  its ECO stage, and the sign-off configuration with the locked limits;
- the hand-off views that `make final` builds from a clean checkout (GDS,
  LEF, Liberty at SS, TT and FF, the final netlist, SPEF at the three corners
  and SDC for both modes), which are not committed;
- the integration notes, the skew schedule and the run records.

Its known limits are the open items above. `make signoff` from a clean
checkout reproduces its results: r10's synthesized netlist and its clock
tree and routed databases are byte for byte equal to those of r09, an
earlier clean run, and the ECO stage's swaps are the only change after
routing. `signoff run signoff/wtu.toml --release` on the r10 database gave
`SIGNOFF PASS wtu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, and `make views` read the hand-off views back without a
miss. In the r10 checkout moved to 0c37783, `make final` found every stage
up to date.

## Release 1.1

Release 1.1 is a functional ECO on the release 1.0 database for four
findings of a review of release 1.0 (design review, section Review of
release 1.0). Run r12 routed it, and run r13 signed off both levels from
one uninterrupted `make signoff RECORD=1` on a clean clone of commit
1b816cc.

| Id | Release 1.0 at the ports | Release 1.1 |
|---|---|---|
| F1 | A first pair with both `pix_sof` and `pix_eol` (a one-pair first line) leaves the pixel FIFO at once, so the pad's end takes the next line's first pair and every beat of the frame from line 1 on can be wrong. | fixed: the pair stays in the FIFO until its pad ends |
| F2 | A disable is lost when ENABLE is written to 1 again before the line ends, or after `rrst_n` alone, and the frame is written to HEIGHT lines. | fixed: a disable seen during a frame is held until the frame is idle |
| F3 | With a TLB miss on every page, lines narrower than 40 pixels at one page a line raise `pix_halt` once the buffer has filled, because only two lines are in translation at a time. No pair is lost. | stated as a known limit in the interface specification; removing it needs more lines in translation, an architecture change |
| F4 | A FLUSH after a frame stopped by a disable walks the pages of the frame's next line while BUSY reads 0, and a flush that meets a draining frame has no stated outcome. | fixed: the frame's end releases every page slot, and the interface states both outcomes |

The RTL and bench changes are patches, `eco/wtu_eco1_rtl.patch` and
`eco/wtu_eco1_tb.patch`, that `eco/apply.sh` applies to a copy in
`build/eco1/`. `rtl/`, `tb/` and the 1.0 flow scripts are unchanged, so
`make final` still rebuilds the 1.0 database and `signoff/wtu.toml` still
signs it off. The patched RTL is synthesized only as the reference for
equivalence. The ECO stage, `flow/eco1.tcl` (`make eco1`), edits the 1.0
routed database before fill: it adds 190 gates and one flop
(`u_ctrl.disable_held`, a plain flop outside the scan chains), places them
in free sites beside their loads with every 1.0 cell locked, and routes
again only the nets whose pins changed. While the detailed router runs, the
untouched clock nets carry no non-default rule, because the router reads
their 1.0 wires as breaking it at the pins, and every untouched wire whose
shapes the router kept gets its 1.0 data back. `make eco1-final` runs the
1.0 final stage on the result in `build/eco1/run/`, whose `build/handoff/`
holds the 1.1 views. Its sign-off configuration is `signoff/wtu_eco1.toml`,
with the same locked limits, a `[frozen]` table and goals on the size of
the change. `make signoff` builds and signs off both levels.

Each of F1, F2 and F4 has a bench step that fails on the 1.0 RTL and passes
on the patched RTL (`test=framing`, `test=disable`, `test=reset_rclk`), and
`test=lookup_rate` has a phase of 40-pixel lines with a new page on every
line and no halt. The failing lines are in `runs/r11_eco1.rst`.

<img src="runs/r12_eco1_final.png" width="450" alt="the routed 1.1 layout with the ECO's 191 cells ringed in black">

The picture is the routed and filled 1.1 layout of run r12, with the ECO's
191 cells ringed in black: the read pointer hold and the head entry select
beside the pixel FIFO under the buffer macros, and the slot release and the
held disable in the translation logic.

### Release 1.1 targets and results

Figures come from run r13 (`runs/r13_straight_closing.rst`): one `make
signoff RECORD=1`, run without a break from a clean clone of commit 1b816cc
with a fresh, empty build folder, which built release 1.0 from synthesis,
applied the ECO and signed off both levels in 4 h 48 min. The sign-off
command's verdicts were **SIGNOFF PASS wtu** (28 checks passed) and
**SIGNOFF PASS wtu_eco1** (29 checks passed), every own check of `make
signoff` passed on both final databases, and `signoff/pending` is empty.
Its databases equal those of run r12 (`runs/r12_eco1_closing.rst`), which
first routed and signed off the ECO, byte for byte, so the r12 record's
trials, paths and port timing hold for r13. The 1.1 database is the 1.0
database of r10 with the change added.

| Target | Specification | Release 1.1 (r13) | Release 1.0 (r10) |
|---|---|---|---|
| wclk setup at SS, both modes | WNS >= 0 | +16.4 ps | +17.0 ps |
| Hold at SS and FF, both modes | >= 0 | +24.7 ps at SS, +7.0 ps at FF | +25.5 ps, +7.0 ps |
| Hold margin at FF kept for chip-level timing | >= 5 ps | +7.0 ps | +7.0 ps |
| Frozen layout | no 1.0 cell moved, resized or removed; ports, pins, outline and power grid unchanged | 191 cells added, 0 moved, 0 resized, 0 removed, 344 nets routed again (bound 387) | |
| Equivalence with the patched RTL | pass | pass | pass (1.0 RTL) |
| Placed cells | about 34,000 | 34,504 | 34,313 |
| wclk insertion delay, every sink | <= 350 ps | 289.2 ps at SS | 289.2 ps |
| Port registers from the mean arrival | within 45 ps | wclk 18.2 ps, pclk 35.8 ps at SS | 18.9 ps, 35.5 ps |
| Clock pin slew at TT | at most 60 ps | 37.0 ps (`u_wcb.halt`) | 28.8 ps |
| Hold-buffer area, SLVT share | under 10%, at most 25% | 5.83%, 4.73% | 5.85%, 4.75% |
| Idle standard-cell power | at most 15% of full load | 11.3% (0.913 of 8.062 mW) | 11.3% |
| Static IR drop per rail | at most 2.5% | 1.86% (VSS), 1.66% (VDD) | the same |
| Routing, DRC | no marker, no class beyond a stock block's | 0 routing markers, 0 judged DRC markers in the 72 sampled windows | 0, 0 |
| LVS, gate-level simulation, crossings, scan shift | pass | pass | pass |
| Bench figures (`lookup_pct`, `wbeat_pct`, `halt_cycles`, `issue_cycles`) | 100, 100, 0, at most 6 | 100, 100, 0, 5 | the same |
| Line and branch coverage | 90% each | 98.9%, 98.3% (patched RTL) | 98.9%, 98.3% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Workload power at TT | | 125.9 mW (estimate) | 125.9 mW |

The clock pin slew of `u_wcb.halt` rose because its leaf net also takes the
new flop. Port timing moved by at most +6.1 ps at SS (the clock-to-output
time of `scan_out[0]`) and by 2.0 ps at most on functional ports, as the
integration notes say. On the r13 clone, `make eco1-views` read the 1.1
views back without a miss, and `signoff run signoff/wtu_eco1.toml
--release` gave `SIGNOFF PASS wtu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`.

Closed for release 1.1: F1, F2 and F4 fixed by the ECO, each with the bench
step that failed on 1.0; F3 stated as a limit; the routed ECO, its final
stage and views, and the sign-off of both levels from one uninterrupted
`make signoff RECORD=1` on a clean clone (r13); the interface,
specification, design review and integration documents; the r10 setup
reading explained. Release 1.1 is tagged `v1.1`. Its flow, patches, bench
and configurations are those of commit 1b816cc, from which r13 was made;
the tagged commit adds only the r13 record and this README's figures.

Open for release 1.1:

- The detailed router moved 47 untouched nets next to the change. They
  are within the configuration's bound and listed by the stage.
- Mutant survivor 15 and the narrow-line miss (F3) stay listed, as in
  release 1.0.

## RTL freeze

The RTL is frozen from commit 282d789, which gated the counters and the
working configuration for the idle power target. Its outline, from the
floorplan of that netlist at 53% starting utilization, is a die of 230.094 x
143.640 um (1.602:1, long side south) with a core of 225.774 x 139.320 um
inside a 2.16 um margin. The floorplan stage now sets exactly this outline
whatever the netlist, and the floorplan check fails on any other. From here
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It writes the patched copy of release 1.1 (`make eco1-source`), runs the
four-state reset check on both RTLs, `signoff run signoff/wtu.toml --only
lock,design,bench` for release 1.0 and `signoff run signoff/wtu_eco1.toml
--only lock,design,bench,coverage,mutants` for the shipping release 1.1,
and beside them the flow through placement with its placed check, the
floorplan check and `signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`final` (each stage keeps a database under `build/pnr/` and reruns only when
the content of its inputs changes; `final` writes the GDS and the hand-off
views to `build/handoff/`), `make views` (reads the hand-off views back and
checks their pins, arcs and parasitics against each other and the
specification), `make eco1`, `eco1-synth`, `eco1-final` and
`eco1-views` for release 1.1 (under `build/eco1/`), `make signoff` (the
whole flow and the ECO, then for each level `signoff run` and the project's
own checks side by side, through `scripts/signoff_level.sh`; `RECORD=1`
renews `runs/signoff.csv`; the whole of it took 4 h 48 min in r13), `make
mutant-proofs` (the equivalence proofs of three mutant survivors), and `make
model` for the protocol models (outside CI; needs the Debian package
`rumur`).

Tools the project needs: `signoff` (the project's sign-off command), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file; `rtl/models/` holds simulation models of the kit macros and the clock gate |
| `tb/` | top-level testbench, fabric, pixel and ring models, reference model |
| `tests/` | unit benches, the four-state check, the scan shift bench and the idle power benches |
| `model/` | Murphi models of the translation protocol and pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage and the shared settings |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, skew schedule |
| `runs/` | the run table and a record of each run that decided something |
