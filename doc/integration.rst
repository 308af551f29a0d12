=======================================
Writeback translation unit: integration
=======================================

The WTU is one hardened block, ``wtu``, placed in the display engine beside
the NoC interface. It has three functional clocks, three resets, a pixel port
from the blender, an AXI4 master to the NoC and a place on the register ring.
These notes give what the chip team needs to place, clock, reset, constrain,
test and power it. The port behaviour itself is in the interface
specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``wclk``
     - 900 MHz
     - SoC clock controller
     - main clock, AXI port, insertion delay at most 350 ps
   * - ``pclk``
     - 297 MHz
     - display pixel PLL
     - 4K60 at two pixels per clock
   * - ``rclk``
     - 50 MHz
     - register ring, daisy-chained through the display blocks
     - never gated inside the block
   * - scan clock
     - 100 MHz
     - tester, on each of the three clock pins
     - shift mode only

The three functional clocks are asynchronous to each other. The block's wclk
insertion delay is at most 350 ps at SS to every sink, macros included, so
that it balances with the display engine's other wclk blocks. The chip's
clock tree should deliver wclk to the block's pin with the same arrival as to
those blocks' pins. The block's own skew schedule gives each group's target
arrival.

The insertion delays below were measured by the clock check on the routed
and extracted block of run r14, release 1.2. Each is the late arrival (under the 5%
derate) from the clock pin to the register and macro clock pins, in ps. The
display engine balances wclk against the mean, and the spread is what its
own skew budget must take.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - SS mean
     - SS max
     - TT mean
     - TT max
     - FF mean
     - FF max
   * - ``wclk``
     - 250.6
     - 269.0
     - 195.9
     - 211.3
     - 167.8
     - 183.4
   * - ``pclk``
     - 201.1
     - 218.3
     - 155.0
     - 171.9
     - 131.5
     - 148.7
   * - ``rclk``
     - 176.8
     - 192.8
     - 135.2
     - 147.5
     - 113.9
     - 124.4

The Liberty views carry the same delays as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and
synchronized inside in every clock that it acts on, for both assertion and
release. Each reset must be held low for at least 16 rclk cycles (320 ns)
while all three clocks run. A reset asserted with a clock stopped is not seen
by that clock's logic until the clock runs, so at power-up we hold all three
resets low until every clock has run for 320 ns. The resets may be released
in any order.

``wrst_n`` is also the reset of the AXI port. It must be asserted together
with the NoC's reset of the port that the WTU masters, and released no
earlier than it, because the WTU forgets its outstanding transactions in
reset and cannot complete them. ``prst_n`` and ``rrst_n`` may be asserted
alone at any time. A pixel-side reset ends the current frame at the line in
progress, and after a register-side reset it ends at the end of the line
in progress with the configuration it started with.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 18 12 12 14

   * - Interface
     - Edge
     - Clock
     - Budget in, out
     - Driver
     - Load
     - Pins
   * - AXI4 master (``m_axi_``)
     - south
     - wclk
     - 440 ps, 440 ps
     - BUFx4
     - 5 fF
     - 706
   * - pixel port (``pix_``)
     - west
     - pclk
     - 1.68 ns, 1.68 ns
     - BUFx4
     - 10 fF
     - 68
   * - register ring (``ring_``)
     - north
     - rclk
     - 11 ns, 11 ns
     - BUFx4
     - 10 fF
     - 35
   * - scan (``scan_``)
     - east
     - shift clocks
     - 3 ns, 3 ns in shift
     - BUFx4
     - 5 fF
     - 34
   * - clocks and resets
     - south, west, north
     -
     - asynchronous resets
     - BUFx4
     - 5 fF
     - 6

The budgets are the parts of each period that the outside uses, counted from
the mean clock arrival at the block's registers. The AXI budget is short
because the NoC interface is adjacent. The pixel budget is long because the
blender sits across the display engine. Every output on the AXI, pixel and
ring ports comes from a register, and every port register is clocked within
45 ps of the mean register arrival. In ``shift`` every port that has a delay
gets 3 ns in and out of the 10 ns period.

Pins are on M5 along the south and north edges and on M4 along the west and
east edges. Along the south edge, the W data and strobes of each 64-bit lane
sit under the buffer lane that reads it, AW, B and the W controls under the
east lane, and the AR and R pins at the east end. ``wclk`` and ``wrst_n`` sit
in the middle of the south edge. The pixel pins, ``pclk`` and ``prst_n`` sit on
the lower part of the west edge, the ring pins, ``rclk`` and ``rrst_n`` at
the east end of the north edge, and the scan pins on the upper part of the
east edge.

Constraints
===========

The constraints come in one file for each mode, ``constraints/wtu_func.sdc``
and ``constraints/wtu_shift.sdc``, in ps and fF, arranged by clock and
interface. Both define the clocks ``wclk``, ``pclk`` and ``rclk`` on their
ports.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - wclk 1111 ps, pclk 3367 ps, rclk 20000 ps
     - setup uncertainty 33, 100 and 600 ps, hold uncertainty 8 ps,
       ``scan_en`` and ``scan_mode`` at 0 by case analysis, port budgets as
       above
   * - ``shift``
     - each clock 10000 ps
     - uncertainty 100 ps setup and 8 ps hold, ``scan_en`` and ``scan_mode``
       at 1 by case analysis, 3 ns on every port with a delay

Every crossing between the clocks, and each reset input, has
``set_max_delay -ignore_clock_latency`` of one wclk period (1111 ps) with
``set_false_path -hold``. There are no clock groups and no blanket false
paths. Each remaining exception has its reason beside it in the file. Timing
is signed off at SS (setup and hold) and FF (hold) with 5% OCV. The macros'
Liberty views are typical only and carry a 10% derate, so the timing of paths
through them is an estimate.

The block keeps hold margin at FF for the chip's flat timing, which reads
hold inside a block a few ps worse than the block alone. In run r14 the
worst hold slack at FF was +7.9 ps in both modes, and at SS +19.1 ps. The
ECO stage gets there by swapping LVT cells on the thinnest hold paths to
RVT, and a buffer on a path still under 5 ps to a delay cell of the same
size, which changes no wire.

Scan
====

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which
are swapped in and stitched after global placement. Each chain stays inside
one clock domain, and the flops of each domain are shared out evenly among
its chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock pin
     - Flops in each chain
   * - 0 and 1
     - ``pclk``
     - 317 and 318
   * - 2 to 13
     - ``wclk``
     - 457 in the even chains, 458 in the odd ones
   * - 14 and 15
     - ``rclk``
     - 333

A shift therefore takes 458 clocks. In shift the tester holds ``scan_en`` and
``scan_mode`` at 1 and drives all three clock pins at 100 MHz, with ``scan_in``
and ``scan_out`` timed at 3 ns in and out of the 10 ns period. ``scan_en``
and ``scan_mode`` are not timed as signals in either mode, since each mode
holds them constant by case analysis. The tester must change them only while
the clocks are stopped, and let them settle for one scan period before the
next edge. The root clock gates are open in shift, because their test enable
is ``scan_en``. Synchronizer flops and the capture registers of the
handshakes stay plain flops outside every chain. ASAP7's scan flop has only
an inverted output, so the data inverts at every flop of a chain, and a
pattern must allow for the parity of the chain's length. The project's scan
shift simulation flushes a pattern through every chain of the final netlist.

Power
=====

The block runs from one supply and one ground. It has no power domains. Its
M8 and M9 mesh is its power pin layer, and the chip grid connects to it from
above. Static IR drop inside the block is held to 2.5% of the supply on each
rail, measured from the block's own pins, with 3 mW for each of the 16
single-port macros and 1.5 mW for each of the 6 two-port macros. The chip's
drop down to the block's pins adds to this, so the chip budget must keep its
own share for that. In run r14 the block's own static drop was 1.86% of the
supply on VSS (13.0 mV) and 1.66% on VDD, at the macro powers above, with
the supply taken at the M9 straps. The worst point lies at the miss table
macro.

The block's power on the sustained workload, at TT with the workload run's
activity, was 125.9 mW in run r14, of which the macros take 118.7 mW and the
standard cells about 7 mW. The macro part rests on the macros' typical-only
views and is an estimate.

With writeback disabled and all clocks running, the root clock gates close
and the standard-cell power falls to at most 15% of full-load power. Only the
ring logic, the ungated enable and ready registers and the clock trunk up to
the gates keep switching. The block counts in the phone's standby budget in
this state, since writeback is off most of the time.

The idle figure of run r14 is 0.889 mW of standard-cell power against 8.136
mW on the sustained workload, 10.9%. Both come from the final netlist with
the TT parasitics and propagated clocks, read by OpenSTA with the activity of
a gate-level simulation (``scripts/idle_power.sh``). The idle run sets a
frame up as a driver leaves it with ENABLE at 0, waits until the
configuration has crossed and every root gate has closed, and then measures
12 us with all three clocks running. The workload window runs from the first
pixel pair to the last write response of the bench's workload run. Macro
power is left out of both, as the target counts standard cells only.

Estimates and samples
=====================

The macros have typical-only Liberty views, which stand in at every corner
under a 10% derate. Every timing figure through a macro, and the macros'
share of power, is therefore an estimate. Sign-off's DRC of this kit reads a
sample of the die's windows rather than all of them (72 of 360 in r14), so a
marker outside the sampled windows would not be seen. LVS traces the GDS's
metal and vias to the cells' pins, since the kit has no LVS deck, and the
macros are black boxes taken as their LEF pins.

Hand-off views
==============

The final stage of the flow writes these views from the routed database of a
clean checkout. They are built, never committed, and those of run r14 were
read back by ``make views`` without a miss.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the block's layout, macros merged
   * - LEF
     - abstract with the signal pins on M4 (west and east) and M5 (south and
       north), obstructions over the whole outline on M1 to M9, and the
       VDD and VSS straps on M9
   * - Liberty
     - timing model of the block at each corner, each written in its own
       session with one corner loaded
   * - netlist
     - final Verilog netlist with scan stitched
   * - SPEF
     - one extraction, written under each corner's name, since the kit has
       one set of extraction rules
   * - SDC
     - the ``func`` and ``shift`` constraints as signed off

The Liberty views are written from constraints without a driving cell on the
clock ports, because the timing model would otherwise count that cell's delay
(about 25 ps) into every arc.

``make views`` reads the views back as integration does and fails on every
miss. It checks the outline and each pin's edge and layer in the LEF, that
each Liberty view has every LEF port with its direction and an arc from or
to its clock on every pin of the AXI, pixel and ring ports, and that the
netlist and the three SPEFs name the same instances and nets.

A few things in the views are worth knowing before they are read in:

* The Liberty views carry each clock's insertion delay as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pin,
  and no clock latency attribute. The source latency is set to 0 before the
  model is written, so the chip adds its own.
* VDD and VSS are ``pg_pin`` groups in the Liberty views, under a voltage
  map at each corner's supply (0.63 V at SS). The timing model writes them as
  plain inputs, and the final stage rewrites them. The netlist leaves them
  out, and the LEF has them as supply pins on M9.
* Outputs that the design ties to a constant (the fixed AR and AW burst
  attributes, IDs and low address bits) and inputs that reach no cell (the
  unused bits of ``m_axi_rdata``, ``m_axi_rid``, ``m_axi_bid`` and
  ``m_axi_rlast``) have no arcs. ``scan_en`` and ``scan_mode`` have none
  either, because the views are written in ``func``. The resets have setup
  arcs and no hold arcs.
* The obstructions cover the whole outline on M8 and M9 as well, so no chip
  wiring crosses the block on those layers. The chip grid connects to the
  block's VDD and VSS straps on M9.

Release 1.2
===========

Release 1.2 is a new layout of the block from the RTL of release 1.1 with
two framing faults fixed. Its behaviour at the ports differs from release
1.1 only as the interface specification states (section Errata). The same
flow built it with the same floorplan, pin placement, clock schedule and
constraints, so integration takes these views again:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Release 1.2
   * - GDS
     - new
   * - LEF
     - new file with the outline, the pins and the pin places of releases
       1.0 and 1.1, so the chip floorplan stays as it is. The floorplan
       stage placed every pin at the same place for the 1.0 and the 1.2
       netlists.
   * - Liberty
     - new, at each corner
   * - netlist
     - new
   * - SPEF
     - new
   * - SDC
     - unchanged

Every arc of the Liberty views is new, since every path of the block was
placed and routed again, and top-level timing is closed again with the 1.2
views. The wclk insertion is lower than in release 1.0 (a latest sink of
269.0 ps at SS against 289.2 ps, and a mean of 250.6 ps against 260.1 ps),
so the display engine's wclk balance moves with it. The scan chains keep
their number, ports and clocks, and their lengths are those given above.
