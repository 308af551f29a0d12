==============================================
r06: first detailed routing, two failed starts
==============================================

Both attempts ran the clock tree and routing scripts of commit 6157819 on
a placement of the r05 netlist, from a scratch copy of the flow at 8
threads. Neither produced a routed database, and both decided changes to
the macro placement that the next run carries.

First attempt
=============

Global routing finished without overflow. The detailed router stopped in
its first pass with four unroutable nets, all in the same strip of the
translation cluster:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net net136 in worker of routeBox ( 219450 79800 ) ( 223440 83790 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_xlat.u_miss.entry_out\[0\] in worker of routeBox ( 219450 71820 ) ( 223440 75810 ).
   [ERROR DRT-0255] Maze Route cannot find path of net macro_clock_feed_16 in worker of routeBox ( 219450 87780 ) ( 223440 91770 ).

The boxes lie between x = 219.4 and 223.4 um, just above the east TLB
column. The miss table then stood at the top of the east column flush with
the core edge. It is 2.3 um narrower than a TLB way, so its pins, on its
west edge, lay in a notch 2.3 um deep between the channel and the macro,
with the 2 um keep-out leaving no row there. The router could not reach
the pins nearest the way below.

Second attempt
==============

Every macro was moved by a few nanometres so that its M4 pins sat on the
M4 tracks and its pin edge on an M5 track (the kit macros' pins sit off
both grids when a macro is placed on a whole micron). The miss table
stayed where it was. The router then completed every pass, but slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 12
   * - Markers
     - 9,458
     - 1,409
     - 867
     - 121
     - 10, then 9, then 8 from pass 7 on
   * - Time
     - 31 min
     - 44 min
     - 21 min
     - 13 min
     - about 4 min each

The run was stopped after 147 minutes with 8 markers that had not moved
in six passes. Peak memory was 18.6 GB. The markers were not written out,
so their places are not known.

Fixes carried into the next run
===============================

* The miss table moves to the top of the west column, with its pin edge on
  the channel like every other translation macro, and the walk cache to the
  top of the east column (flow/macros.tcl).
* The macro placement script puts every macro's pins on the M4 and M5
  tracks itself, moving each by less than half a pitch toward the core's
  inside.
* The router stops after 20 passes rather than running on with a few
  stubborn markers, writes what is left to its report, and leaves it to
  the sign-off DRC.
