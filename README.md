# wtu: writeback translation unit

The writeback translation unit writes composed frames from a phone display
controller into virtual memory, for screen capture and wireless display. It
takes two ARGB2101010 pixels per pclk (297 MHz), translates every 4 KB page
of the output frame through its own 4-way, 256-entry TLB and a four-level
page-table walker, holds the pixels in a 32 KB write-combining buffer until
their page is resolved, and writes them over a 256-bit AXI4 master in
64-byte bursts at 900 MHz. It is one flat block in ASAP7 with 22 SRAM
macros, built with our own Yosys and OpenROAD Tcl flow.

<img src="runs/r14_final.png" width="450" alt="routed wtu: buffer macros north, translation macros east, logic coloured by unit">

The picture is the routed and filled block of release 1.2 (run r14):
sixteen buffer macros along the north edge, the TLB, walk cache and miss
table in two columns in the east, logic coloured by unit, fill in grey.

## Targets and results

The shipping level is release 1.2. Figures come from run r16
(`runs/r16_pixel_reset_step.rst`), one uninterrupted `make signoff
RECORD=1` from a clean clone of commit 3935d57 with an empty build folder,
which took 3 h 2 min. The sign-off command's verdict was **SIGNOFF PASS
wtu** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record
not applicable), every own check of `make signoff` passed, and
`signoff/pending` is empty. On that clone, `signoff run signoff/wtu.toml
--release` gave `SIGNOFF PASS wtu: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, and `make views` read the views back without a
miss. Run r16 differs from the closing runs r14 and r15 (`runs/r14_release_1_2.rst`,
`runs/r15_straight_closing.rst`, on the flow, RTL and bench of commit
6a88868) only in a bench step that cuts a line with a pixel reset at each
pair position of a buffer word. Every layout, timing and power figure came
out as in r14, and the bench's coverage rose. The block is signed off, and
every project target is met.

| Target | Specification | Measured |
|---|---|---|
| wclk setup at SS (5% OCV, 33 ps uncertainty), both modes | WNS >= 0 | +12.7 ps |
| Hold at SS, TT and FF, both modes | >= 0 | +19.1 ps at SS, +14.5 ps at TT, +7.9 ps at FF |
| Hold margin at FF kept for chip-level timing | >= 5 ps | +7.9 ps |
| Placed cells | about 34,000 (corrected from the first 50,000; `cells` limit 68,000) | 34,215 with tree and repair, `WDQ_DEPTH` 6 |
| Synthesized cells | at most 102,000 (`cells` x 1.5) | 30,573 (25,282 without buffers and ties) |
| SRAM macros | 22 | 22, none overlapping |
| Outline | 1.6:1, long side south, 53% at the start; die area at most 33,051 um2 | 230.094 x 143.640 um (1.602:1, 33,051 um2), 52.91% |
| wclk insertion delay, every sink | <= 350 ps | 269.0 ps at SS (latest sink, late arrival) |
| Arrival against the skew schedule | within 80 ps at SS and FF | every group within it (`doc/skew_schedule.rst`) |
| Port registers from the mean arrival | within 45 ps (sign-off: 55.6 ps for wclk) | wclk 25.9 ps, pclk 18.1 ps at SS |
| Clock pin slew at TT | at most 60 ps (sign-off) | 38.5 ps, worst of every register and macro clock pin |
| Hold-buffer area | under 10% of cell area | 6.24% |
| SLVT share | at most 25% of cells | 4.76% |
| Idle standard-cell power | at most 15% of full load | 10.9% (0.889 of 8.136 mW) |
| Static IR drop per rail | at most 2.5% | 1.86% (VSS, 13.0 mV), 1.66% (VDD) |
| Routing | no DRC marker, no overflow | no overflow, 0 markers |
| DRC (kit deck) | no class beyond a stock block's | 0 judged markers in the sampled windows |
| LVS, equivalence, gate-level simulation, crossings | pass | pass |
| Scan shift through 16 chains | pass | pass |
| Routing layers | signals M1 to M7 | no net above M7 |
| Lookups per cycle with work (`lookup_pct`) | 100 | 100 |
| W beats per eligible cycle (`wbeat_pct`) | 100 | 100 |
| Halt cycles on the workload (`halt_cycles`) | 0 | 0 |
| Issue latency, uncontended bursts (`issue_cycles`) | at most 6 cycles | 5 (64 bursts) |
| Line and branch coverage of the bench | 90% each | 99.5% lines, 98.8% branches |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 28 of 30, 19 of 20 (survivors 1 and 106 proved equivalent by `make mutant-proofs`, 15 open) |
| Workload power at TT | | 125.9 mW, of which macros 118.7 mW (estimate: typical-only views) |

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
views`, which reads the hand-off views back. Release 1.2 met every sign-off
target and every project target in runs r14 and r16, and the faults F1, F2 and F4 to
F7 of the design review are fixed.

Open, and known limits of release 1.2:

- Lines narrower than 40 pixels with a new page on every line raise
  `pix_halt` with a TLB miss on every page (F3), because only two lines are
  in translation at a time. The interface specification states the limit,
  and the bench keeps a 16-pixel case (`+narrow_width=16`) as a listed
  miss.
- Mutant survivor 15 has neither a test nor a proof. It moves FRAME_DONE by
  2 wclk cycles when a flush meets a draining frame, inside the status
  timing that the interface leaves free (`runs/mutant_survivors.rst`).
  Survivors 1, 8 and 106 are proved equivalent by `make mutant-proofs`.
- The DRC deck samples windows of the die rather than reading all of it.
  No drawn window covers the delay cell that the ECO stage put in place of
  `scan_in_buffer_14`, so that swap rests on the pin geometry that the r14
  record gives, and on LVS. Timing and power through the macros rest on
  typical-only views and are estimates. LVS traces metal to the cells' pins, since the kit has no LVS
  deck.

## Releases

| Release | Commit | Layout | Contents |
|---|---|---|---|
| 1.0 | 0c37783 | run r10 | the RTL frozen at 282d789 |
| 1.1 | 4378df4 | run r13 | a functional ECO on the 1.0 database for F1, F2 and F4 |
| 1.2 | the flow and RTL of 6a88868, the bench of 3935d57 | runs r14 and r16 | a new layout from the RTL with the 1.1 changes and the fixes of F5 and F6, and the skew schedule's FF column by its rule (F7) |

Release 1.1 is built by its own scripts, which stay in the tree but are no
longer part of the build or CI: the ECO stage `flow/eco1.tcl`, the patches
and `eco/apply.sh` in `eco/`, and the configuration
`signoff/wtu_eco1.toml`. They run at commit 4378df4, where `make signoff`
rebuilds release 1.0 and applies them.

### Release 1.2

A review of release 1.1 found two framing faults and a fault of the skew
schedule (design review, section Review of release 1.1). The interface
specification gives what releases 1.0 and 1.1 do at the ports in each case
(section Errata).

| Id | Release 1.1 at the ports | Release 1.2 |
|---|---|---|
| F5 | A disable or `rrst_n` that reaches wclk in a line that runs past WIDTH ends the frame where the line reaches WIDTH, without LINE_LONG, and with ENABLE set again the next frame can start at a `pix_sof` among the extra pairs, one line off. | the frame ends at the line's `pix_eol`, with LINE_LONG and SOF as the pairs past WIDTH require |
| F6 | A frame that drains within a few cycles re-arms before the pixel side has seen it end, and a next frame 2 or 3 pclk cycles behind keeps its `pix_sof` pair and loses the pairs after it. | a frame is armed only once the pixel side has closed, so the next frame is taken whole or lost up to its next `pix_sof` |
| F7 | The skew schedule's FF targets (150 and 125 ps) do not follow the schedule's rule. | the FF column is set by the rule from the routed layout (182 and 148 ps), and the clock check recomputes the rule |

Release 1.2 is a new layout of the whole block from the patched RTL rather
than a second functional ECO. Stacked on 1.1, an ECO would have made `make
signoff` rebuild release 1.0, apply both ECOs and sign off three levels, an
estimated seven hours on our build machine by the times of run r13, while
the new layout is one level, which r15 built and signed off in 1 h 34 min.
The RTL in `rtl/` and the bench in `tb/` now carry the 1.1 patches and the new fixes, and `make
signoff` builds and signs off the one level `wtu`. The ECO stage of the
flow gained two steps for the new layout: it reads a fallen worst slack
again after a full timing update before undoing a threshold swap, and it
raises a hold path still under 5 ps after the swaps with a delay cell of
the same size as its buffer (the r14 record).

Each of F5 and F6 has a bench step that fails on the 1.1 RTL and passes on
1.2: `test=disable` fails on 1.1 with `disable in a long line: EVENTS reads
01, expected 21`, and `test=framing` with `quick drain, pclk period 3.367
ns, 1 extra pairs, B 3 cycles after: beat at PA ... (line 0, burst 0) byte 8
is 7f, expected ed`. The failing lines are in the r14 record. The clock
check failed on the 1.1 FF column with `group nominal has an FF target of
150 ps, but the rule gives 181.5 ps (ratio 0.672)`.

Integration takes every view of release 1.2 again except the SDC, which is
unchanged. The LEF keeps the outline, pins and pin places of releases 1.0
and 1.1. The integration notes give the details.

## RTL freeze

The RTL was frozen at commit 282d789, which gated the counters and the
working configuration for the idle power target. Its outline, from the
floorplan of that netlist at 53% starting utilization, is a die of 230.094 x
143.640 um (1.602:1, long side south) with a core of 225.774 x 139.320 um
inside a 2.16 um margin. The floorplan stage sets exactly this outline
whatever the netlist, and the floorplan check fails on any other. An RTL
change needs a reason from a report, a review or a failing test, named in
its commit. The changes since the freeze are those of F1, F2 and F4 to F6
(specification, section Releases).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the four-state reset check and `signoff run signoff/wtu.toml --only
lock,design,bench,coverage,mutants`, and beside them the flow through
placement with its placed check, the floorplan check and `signoff run
--early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`final` (each stage keeps a database under `build/pnr/` and reruns only when
the content of its inputs changes; `final` writes the GDS and the hand-off
views to `build/handoff/`), `make views` (reads the hand-off views back and
checks their pins, arcs and parasitics against each other and the
specification), `make signoff` (the whole flow, then `signoff run` and the
project's own checks side by side, through `scripts/signoff_level.sh`;
`RECORD=1` renews `runs/signoff.csv`; 1 h 34 min in r15 and 3 h 2 min in r16), `make mutant-proofs`
(the equivalence proofs of three mutant survivors), and `make model` for the
protocol models (outside CI; needs the Debian package `rumur`).

Tools the project needs: `signoff` (the project's sign-off command), Yosys,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file; `rtl/models/` holds simulation models of the kit macros and the clock gate |
| `tb/` | top-level testbench, fabric, pixel and ring models, reference model |
| `tests/` | unit benches, the four-state check, the scan shift bench, the idle power benches and the mutant proofs |
| `model/` | Murphi models of the translation protocol and pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage and the shared settings; `eco1.tcl` is release 1.1's ECO stage |
| `eco/` | release 1.1's RTL and bench patches, applied at commit 4378df4 |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list; `wtu_eco1.toml` is release 1.1's |
| `doc/` | specification, interface, design review, integration notes, skew schedule |
| `runs/` | the run table and a record of each run that decided something |
