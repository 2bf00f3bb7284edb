Hand-off views of the frozen layout
===================================

We wrote the hand-off views from the routed database of the frozen RTL
(commit ``ec2e462``, run ``frozen`` in the run table) with ``make -o final
handoff`` at 4 threads, in a copy of that build folder, so the layout was not
rebuilt. The four view sessions and the checks took 2 minutes 37 seconds. The
views that the folder held before are the "previous" case below.

Timing models
-------------

The previous models were written with ideal clocks and without wires. The
session wrote the SPEF but never read it back, and the SDC propagates the
clocks only once ``::clock_tree_built`` is set. Both models gave a clock tree
path of 0 ps, so their arcs left out about 250 ps of clock latency at SS. The sessions now
read the written SPEF back, set the flag and propagate both clocks before
``write_timing_model``.

We compare each model with flat timing of the routed database at the same
corner (``make handoff-check-model``). Each side runs alone with the same
constraints, the port delays counted from the clock at the ``clk`` pin, and
the slack of every port is compared. The model sits in a wrapper whose ports
copy the hand-off netlist's, and is read by OpenSTA. The writer puts the SDC's
derates into the setup and hold arcs but not into clock-to-output. With no
derate on the model, clock-to-output came out up to 30.6 ps optimistic at SS
(``scan_out[11]``), so the model side keeps the block's 5% cell derate, as the
chip must.

.. list-table:: Worst model slack less flat slack, ps (positive is optimistic)
   :header-rows: 1

   * - Mode, corner
     - Setup at inputs
     - Hold at inputs
     - Clock to output, late
     - Clock to output, early
   * - func, SS, previous model
     - +294.20 to -246.34
     - +283.91 to +16.15
     - +464.41 to +218.71
     - -185.79 to -408.11
   * - func, SS
     - +0.01 to -0.01
     - +0.01 to 0.00
     - +0.20 to -0.56
     - -0.02 to -0.48
   * - func, FF
     - +0.01 to -0.02
     - 0.00
     - +0.17 to -0.36
     - +0.01 to -0.28
   * - shift, SS
     - +0.01 to -0.01
     - 0.00
     - +0.20 to -0.56
     - -0.02 to -0.48
   * - shift, FF
     - +0.01 to -0.02
     - 0.00
     - +0.17 to -0.36
     - +0.01 to -0.28

The check fails a model more than 5 ps optimistic or 10 ps pessimistic at any
port, or a port that only one side times. The reset pins are printed but not
compared, because the SDC bounds them from the pin with ``set_max_delay
-ignore_clock_latency`` and the model's arcs on them count from the clock pin:

::

   NOTE  func slow rst_n: setup slack 844.88 ps and 1026.96 ps (flat and model), not compared
   NOTE  func slow presetn: setup slack 938.67 ps and 1094.58 ps (flat and model), not compared

The shift models needed one more step. A clock gate whose test enable is held
high passes no edge in the timer, so the registers behind the 1,150 gates
would have no arcs. The shift sessions hold the scan enable at the scan flops'
SE pins and leave it free at the gates. The flat side of the comparison does
the same.

The first comparison read the memories' Liberty first, which set the session's
time unit to ns, so the SDC's 450 ps budgets were read as 450 ns. Every script
now reads the cell or model library first.

Abstract
--------

The router's abstract obstructed the whole of M6 and M7. The new one is
rewritten from it by ``scripts/abstract_tracks.py``. Each reserved track keeps
0.096 um open over the whole block, its wire and the minimum spacing on both
sides, and strips with a design rule width of 0.032 um cover the rest. The
2,109 wider M6 shapes (power landings) stand beside the strips at their own
width. Before the rewrite the script checks the real M6 and M7 metal, taken
from an unbloated abstract with the reserved tracks' own blockages removed,
against the clearance of every track:

::

   abstract_tracks: M6 38997 shapes, 2109 wider than a track, 0 within a reserved track's clearance
   abstract_tracks: M7 15445 shapes, 0 wider than a track, 0 within a reserved track's clearance

``scripts/check_lef_tracks.py`` then reads the written abstract, the track
rules and the routed DEF:

::

   PASS  reserved tracks M6: 758 tracks over 307.800 um, 0 obstructions within the clearance (0.048 um from a track's centre), 100.000% of the rest obstructed (62.5% of the layer)
   PASS  reserved tracks M7: 1203 tracks over 193.860 um, 0 obstructions within the clearance (0.048 um from a track's centre), 100.000% of the rest obstructed (62.5% of the layer)
   PASS  pins: 755 in the abstract, 755 in the DEF, 0 differ in name, layer or position

We also placed the abstract in a test die of its own and routed one net
across the die on every reserved track, in two runs of every second track
(``scripts/route_over.tcl``). A net passes when its wire stays on its track
and runs the die's length, no more and no less.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Even tracks
     - Odd tracks
   * - Router's own
     - global route stopped on congestion
     - global route stopped on congestion
   * - Rewritten
     - 981 of 981 straight, 0 violations
     - 980 of 980 straight, 0 violations

In a trial with a net on every M6 track at once, only 231 of 758 nets stayed
straight. The global router counted less room than the tracks give, and sent
the rest round the copy with 1,335 violations. Without the copy in the die
all 758 routed straight.

Constraints, pins and the other views
-------------------------------------

The shift SDC was a copy of the mode's constraints, which source two files.
Both SDCs are now written by ``write_sdc`` in the session of their mode. Each
is read alone by OpenSTA in a fresh session with the hand-off netlist, and a
``source`` line or any message while it is read fails the check:

::

   PASS  prach_fde_func.sdc: read alone without a message, clocks clk pclk, 1494 port delays
   PASS  prach_fde_shift.sdc: read alone without a message, clocks clk pclk, 1494 port delays

Read in place of the source constraints on the routed database at SS, the
written func SDC gave the same worst setup and hold slack (26.07 ps and
3.53 ps without the driving cells). This comparison was run by hand and is
not a make target.

The previous pin list was sorted by position alone, so west and east pins
alternated. It now holds edge, order, pin, layer and position, edge by edge,
and ``scripts/check_pin_order.py`` checks it against the DEF (753 signal pins,
0 differences).

Every check failed on its bad input in ``tests/cases/`` (``make
handoff-check-bad``): the abstract with an obstruction on the M6 track at
2.576 um and a moved pin, the pin list out of order, the SDC that sources a
file and names a missing port, and a model table with a missing port and 30 ps
errors.

What is not checked
-------------------

- The reset pins' model arcs, as above.
- The extraction rules hold one corner, so both SPEF files carry the same RC.
- The memories have a typical view only. No port path passes a memory (func
  mode at SS, by ``report_checks -through`` their pins), so the model arcs do
  not rest on it, but the block's own setup and hold at the memories do.
- The abstract's M1 to M5 and M8 obstructions are the router's, checked
  against nothing. The abstract carries no antenna data.
- A route over every reserved track at once did not close.
- The netlist holds the fill and tap cells, which have no timing view.
- The views were not run through the sign-off command.
