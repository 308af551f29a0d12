# wtu: writeback translation unit

The writeback translation unit writes composed frames from a phone display
controller into virtual memory, for screen capture and wireless display. It
takes two ARGB2101010 pixels per pclk (297 MHz), translates every 4 KB page
of the output frame through its own 4-way, 256-entry TLB and a four-level
page-table walker, holds the pixels in a 32 KB write-combining buffer until
their page is resolved, and writes them over a 256-bit AXI4 master in
64-byte bursts at 900 MHz. It is one flat block in ASAP7 with 22 SRAM
macros, built with our own Yosys and OpenROAD Tcl flow.

<img src="runs/r09_final.png" width="450" alt="routed wtu: buffer macros north, translation macros east, logic coloured by unit">

The picture is the routed and filled block of run r09: sixteen buffer macros
along the north edge, the TLB, walk cache and miss table in two columns in
the east, logic coloured by unit, fill in grey.

## Targets and results

Figures come from run r09 in `runs/`, `make signoff RECORD=1` from a clean
checkout with a fresh build folder, on the flow content of commit 7546e6c
(RTL frozen at 282d789; the run record says how the checkout was advanced
during the run). The sign-off command's verdict was **SIGNOFF PASS** (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), every own check of `make signoff` passed, and `signoff/pending`
is empty. The block is signed off. One project target beyond sign-off stays
open: 5 ps of hold margin at FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| wclk setup at SS (5% OCV, 33 ps uncertainty), both modes | WNS >= 0 | +17.0 ps | r09 |
| Hold at SS and FF, both modes | >= 0 | +16.0 ps at SS, +1.3 ps at FF | r09 |
| Hold margin at FF kept for chip-level timing | >= 5 ps | **+1.3 ps** (open, see below) | r09 |
| Placed cells | about 34,000 (corrected from the first 50,000; `cells` limit 68,000) | 28,482 placed, 34,313 with tree and repair, `WDQ_DEPTH` 6 | r09 |
| Synthesized cells | at most 102,000 (`cells` x 1.5) | 31,194 (25,625 without buffers and ties) | r09 |
| SRAM macros | 22 | 22, none overlapping | r09 |
| Outline | 1.6:1, long side south, 53% at the start; die area at most 33,051 um2 | 230.094 x 143.640 um (1.602:1, 33,051 um2), 53.00% | r09 |
| wclk insertion delay, every sink | <= 350 ps | 289.2 ps at SS (latest sink, late arrival) | r09 |
| Arrival against the skew schedule | within 80 ps | every group within it (`doc/skew_schedule.rst`) | r09 |
| Port registers from the mean arrival | within 45 ps (sign-off: 55.6 ps for wclk) | wclk 18.9 ps, pclk 35.5 ps at SS | r09 |
| Clock pin slew at TT | at most 60 ps (sign-off) | 28.8 ps, worst of every register and macro clock pin | r09 |
| Hold-buffer area | under 10% of cell area | 5.85% | r09 |
| SLVT share | at most 25% of cells | 4.75% | r09 |
| Idle standard-cell power | at most 15% of full load | 11.3% (0.911 of 8.047 mW) | r09 |
| Static IR drop per rail | at most 2.5% | 1.86% (VSS, 13.0 mV), 1.66% (VDD) | r09 |
| Routing | no DRC marker, no overflow | no overflow, 0 markers | r09 |
| DRC (kit deck) | no class beyond a stock block's | 0 markers in the 72 sampled windows of 360 | r09 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass | r09 |
| Scan shift through 16 chains | pass | pass | r09 |
| Routing layers | signals M1 to M7 | no net above M7 | r09 |
| Lookups per cycle with work (`lookup_pct`) | 100 | 100 | r09 |
| W beats per eligible cycle (`wbeat_pct`) | 100 | 100 | r09 |
| Halt cycles on the workload (`halt_cycles`) | 0 | 0 | r09 |
| Issue latency, uncontended bursts (`issue_cycles`) | at most 6 cycles | 5 (64 bursts) | r09 |
| Line and branch coverage of the bench | 90% each | 98.9% lines, 97.9% branches | r09 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30 (3 proved equivalent), 19 of 20 | r09 |
| Workload power at TT | | 125.9 mW, of which macros 118.7 mW (estimate: typical-only views) | r09 |

The `cells` limit is twice the corrected size of about 34,000 placed cells.
The first estimate of 50,000 assumed more logic than the design has with
every unit and macro at full size and `WDQ_DEPTH` at 6, the top of its range,
and nothing is added to reach it.

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the two protocol models, the full RTL with every macro, the self-checking
bench with its twelve runs and the reference model (now measuring the issue
latency), the four-state reset check, constraints for both modes, the whole
flow from synthesis to GDS and hand-off views (`make final`) with the ECO
stage, `make signoff`, and `make views`, which reads the hand-off views back.
Run r09 met every sign-off target: timing in both modes at SS, TT and FF,
clock pin slew, routing and DRC with no marker, IR drop, idle power, the
clock schedule, LVS, equivalence, gate-level simulation, crossings, the scan
shift and the issue latency. The outline is fixed at RTL freeze.

Open:

- Hold at FF has +1.3 ps of margin, against the 5 ps that chip-level flat
  timing should have. Repairing hold to a margin in the ECO stage was tried
  on the r08 database and left the detailed router with over 1,600 markers
  after two passes, so the ECO stage repairs only misses for now. A probe on
  the r09 database showed that swapping the three LVT input buffers on the
  worst hold paths to RVT, with no new routing, gives +5.4 ps with setup
  unchanged; that ECO step is the next attempt.
- Mutant survivor 15 has neither a test nor a proof. It moves by one cycle
  the point at which a flush that starts as a frame finishes draining still
  belongs to the drain, and the specifications leave that outcome free.
  Survivor 27 is now caught by a bench step that places a flush by the B
  that completes an earlier one. `runs/mutant_survivors.rst` gives the
  reasons. Survivors 1, 8 and 106 are proved equivalent by `make
  mutant-proofs`, and sign-off proved 8 itself in r09 but not in every run.
- Inside the clock tree, a few buffer inputs see more than 60 ps of slew at
  TT (72.2 ps at the input of the free branch's first buffer, which lies 135
  um from its driver). Sign-off holds only register and macro clock pins to
  its limit, and the worst of those is 28.8 ps.
- The DRC deck samples windows of the die rather than reading all of it.
  Timing and power through the macros rest on typical-only views and are
  estimates. LVS traces metal to the cells' pins, since the kit has no LVS
  deck.
- Release 1.0 is not yet cut. The hand-off views of r09 have been read back,
  and `signoff run --release` passed on the r09 database (29 checks passed,
  see the run record), but a second `make signoff` from a clean checkout of
  the release commit has not been run to show that it reproduces these
  figures.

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

It runs the four-state reset check, `signoff run signoff/wtu.toml --only
lock,design,bench,coverage,mutants`, and beside them the flow through
placement with its placed check, the floorplan check and `signoff run
--early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`final` (each stage keeps a database under `build/pnr/` and reruns only when
the content of its inputs changes; `final` writes the GDS and the hand-off
views to `build/handoff/`), `make views` (reads the hand-off views back and
checks their pins, arcs and parasitics against each other and the
specification), `make signoff` (the whole flow, then `signoff
run signoff/wtu.toml` and the project's own checks side by side; `RECORD=1`
renews `runs/signoff.csv`; it took 3 h 22 min in r09), `make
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
