# wtu: writeback translation unit

The writeback translation unit writes composed frames from a phone display
controller into virtual memory, for screen capture and wireless display. It
takes two ARGB2101010 pixels per pclk (297 MHz), translates every 4 KB page
of the output frame through its own 4-way, 256-entry TLB and a four-level
page-table walker, holds the pixels in a 32 KB write-combining buffer until
their page is resolved, and writes them over a 256-bit AXI4 master in
64-byte bursts at 900 MHz. It is one flat block in ASAP7 with 22 SRAM
macros, built with our own Yosys and OpenROAD Tcl flow.

<img src="runs/r07_final.png" width="450" alt="routed wtu: buffer macros north, translation macros east, logic coloured by unit">

The picture is the routed and filled block of run r07 (commit bc06d5d):
sixteen buffer macros along the north edge, the TLB, walk cache and miss
table in two columns in the east, logic coloured by unit, fill in grey.

## Targets and results

Figures come from run r07 in `runs/`, the first full pass of `make signoff`
on commit bc06d5d, unless the last column names another run. The block is
**not signed off**: that run ended in SIGNOFF FAIL with 24 checks passed and
four failed, and one of the project's own checks failed. The fixes for all
five are committed (see below) but have not yet been through sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| wclk setup at SS (5% OCV, 33 ps uncertainty), both modes | WNS >= 0 | +27.5 ps | r07 |
| Hold at SS and FF, both modes | >= 0 | +10.6 ps at SS, +0.4 ps at FF | r07 |
| Placed cells | about 50,000 | 28,420 placed (57%), 34,810 with tree and repair, `WDQ_DEPTH` 6 | r07 |
| Synthesized cells | at most 150,000 (`cells` x 1.5) | 31,332 | r07 |
| SRAM macros | 22 | 22 | r07 |
| Outline | 1.6:1, long side south, 53% at the start | 229.93 x 143.91 um, 53.0% | r07 |
| wclk insertion delay, every sink | <= 350 ps | 275.0 ps at SS (latest flop) | r07 |
| Arrival against the skew schedule | within 80 ps | every group within it (`doc/skew_schedule.rst`) | r07 |
| Port registers from the mean arrival | within 45 ps (sign-off: 55.6 ps) | 26.0 ps at SS, 21.7 ps at FF | r07 |
| Clock pin slew at TT | at most 60 ps (sign-off) | 52.8 ps | r07 |
| Hold-buffer area | under 10% of cell area | 6.53% | r07 |
| SLVT share | at most 25% of cells | 4.73% | r07 |
| Idle standard-cell power | at most 15% of full load | **19.4%** (1.78 of 9.16 mW); 0.14 mW idle on a placed netlist after the fix | r07 |
| Static IR drop per rail | at most 2.5% | **2.91% VSS, 2.84% VDD** | r07 |
| Routing | no DRC marker, no overflow | no overflow, **8 M4 spacing markers** | r07 |
| DRC (kit deck) | no class beyond a stock block's | **244 M6.W.2 markers** | r07 |
| Macro placement | legal | **8 overlaps of 8 nm** | r07 |
| LVS, equivalence, gate-level simulation, crossings | pass | pass | r07 |
| Scan shift through 16 chains | pass | pass | r07 |
| Routing layers | signals M1 to M7 | no net above M7 | r07 |
| Lookups per cycle with work (`lookup_pct`) | 100 | 100 | r07 |
| W beats per eligible cycle (`wbeat_pct`) | 100 | 100 | r07 |
| Halt cycles on the workload (`halt_cycles`) | 0 | 0 | r07 |
| Line and branch coverage of the bench | 90% each | 98.7% lines, 97.6% branches | r07 |
| Mutants caught | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 18 of 20 | r07 |
| Workload power at TT | | 126.9 mW, of which macros 118.7 mW (estimate: typical-only views) | r07 |

## What is closed and what is open

Closed: the specification and interface documents, the design review table,
the two protocol models, the full RTL with every macro, the self-checking
bench with its twelve runs and the reference model, the four-state reset
check, constraints for both modes, and the whole flow from synthesis to GDS
and hand-off views (`make final`), with the ECO stage and `make signoff`.
Run r07 passed timing in both modes at SS, TT and FF, clocks, electrical
rules, LVS, equivalence, gate-level simulation, crossings, the power grid's
connectivity, the scan shift, the clock check (insertion and schedule) and
the hold-buffer and SLVT targets. The clock check and the floorplan check
stopped in their scripts during that run; both were mended and run again on
the same database, and passed.

Open, each in `signoff/pending`: the macro overlaps, the 8 routing markers,
the IR drop, the M6 width markers and idle power. Their causes are found and
the fixes are committed after r07 (macros 0.192 um apart, M5 straps at 2.16
um, M8 0.544 um wide, gated counters and working configuration in
`wtu_ctrl`), but no run has yet taken them through routing and sign-off.
Hold at FF has only 0.4 ps of margin. The placed count stays at 57% of the
50,000 estimate at the largest `WDQ_DEPTH`, and nothing is added to reach
it. Timing and power through the macros rest on typical-only views and are
estimates.

## RTL freeze

The RTL is frozen from commit 282d789, which gated the counters and the
working configuration for the idle power target. Its outline, from the
floorplan of that netlist at 53% starting utilization, is a die of 230.094 x
143.640 um (1.602:1, long side south) with a core of 225.774 x 139.320 um
inside a 2.16 um margin. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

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
views to `build/handoff/`), `make signoff` (the whole flow, then `signoff
run signoff/wtu.toml` and the project's own checks; `RECORD=1` renews
`runs/signoff.csv`; it takes about three hours), and `make model` for the
protocol models (outside CI; needs the Debian package `rumur`).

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
