prach_fde integration notes
===========================

The chip holds two copies of ``prach_fde``, one per carrier. Each is a hard
block of 307.8 x 193.86 um with its own clock pins, its own APB slave and its
own power pins on M9. Ports and registers are given in the interface note, the
floorplan and pin order in the note on floorplan, clocking and power.

Figures here come from release 1.8, the fourth base layout, built to the
1.1 GHz speed grade by one ``make signoff`` from a clean checkout and signed
off at 1.1 GHz and at 1.0 GHz on that build (run record *Release 1.8*),
unless a row names another run. The hand-off views and their checks are
those of the same build. Earlier releases are rebuilt from their own commits
(README).

Placement of the copies
-----------------------

Both copies are placed in orientation N (R0), each with its origin on a
multiple of 0.192 um in x and y. The chip's M4 and M5 tracks then meet the
pins, which sit on every second track of 0.048 um, and its M6 and M7 tracks
meet the block's reserved tracks, one in four of 0.064 um. The outline is no
multiple of these pitches, so a mirrored or turned copy puts either the pins
or the reserved tracks off the chip's grid.

- No chip cell and no chip wire may lie inside the outline, except wires on the
  reserved M6 and M7 tracks (below).
- Every edge carries pins, so the copies never abut. Two copies, or a copy and
  another macro, stand at least 14 um apart, because the flow's tap insertion
  leaves narrower rows between them without a tap cell.
- The transit pins lie on the north and south edges between x = 267.036 and
  291.612 um, so the chip's transit wires reach a copy from above and below
  its east region.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/prach_fde/handoff/`` and then runs ``make handoff-check``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``prach_fde.gds``
   * - Abstract
     - ``prach_fde.lef``, with the reserved M6 and M7 tracks left open
   * - Timing models
     - ``prach_fde_func_1100_slow.lib``, ``prach_fde_func_1100_fast.lib``
       (1.1 GHz), ``prach_fde_func_slow.lib``, ``prach_fde_func_fast.lib``
       (1.0 GHz), ``prach_fde_shift_slow.lib``, ``prach_fde_shift_fast.lib``,
       one mode and one corner each
   * - Netlist
     - ``prach_fde.v``, with the fill and tap cells
   * - Parasitics
     - ``prach_fde_slow.spef``, ``prach_fde_fast.spef``
   * - Constraints
     - ``prach_fde_func_1100.sdc`` (1.1 GHz), ``prach_fde_func.sdc`` (1.0
       GHz), ``prach_fde_shift.sdc``, each standing alone
   * - Pin order
     - ``prach_fde.pins``: edge, order along the edge, pin, layer and position
   * - Yield rules
     - ``yield_rules.py``, the script that generates the rules from the
       installed kit, with its output ``yield_rules.tcl``
   * - Yield-rule report
     - ``prach_fde_yield.txt``, from ``scripts/yield_report.py`` on the
       routed database

All views come from the one routed database that gives the GDS. The kit's
extraction rules hold one corner, so both SPEF files carry the same RC.

.. list-table:: Checks of the views (``make handoff-check``)
   :header-rows: 1

   * - Target
     - Check
   * - ``handoff-check-lef``
     - No obstruction within a reserved track's clearance, everything else on
       M6 and M7 obstructed, every pin's name, layer and shape as in the DEF
   * - ``handoff-check-route``
     - A copy of the abstract in a test die, with a net on every reserved
       track, each of which must route straight across
   * - ``handoff-check-pins``
     - The pin list has all six columns, is sorted by edge and order, and
       matches the DEF
   * - ``handoff-check-sdc``
     - Each SDC read alone with the netlist in a fresh session, without a
       ``source`` line and without any message
   * - ``handoff-check-model``
     - Every port's slack from each model against flat timing of the routed
       database at the same corner and mode
   * - ``pin-compare``
     - Outline and every pin shape of the abstract as in release 1.6
       (``tests/cases/release_1_6_pins.txt``)

``make handoff-check-bad`` shows each check failing on its bad input in
``tests/cases/``.

What the chip provides
----------------------

- ``clk`` at up to 1.1 GHz (the faster grade) or 1.0 GHz, and ``pclk`` at up
  to 100 MHz, each balanced against the block's clock arrival (Clocks).
- Both resets, asynchronous, for four ``pclk`` cycles and at least 40 ns (Resets).
- Supply on the M9 straps of both rails (Power).
- Power pads of the size and pitch given under Power.
- ``scan_en`` and ``scan_mode`` low in functional use, and the scan hookup
  (Scan).
- Drivers and loads on every port within the budgets (Port budgets).

Clocks
------

The port budgets count from the mean clock arrival at the block's registers,
so the chip balances its registers on the sample, bin and transit ports
against that mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk`` mean arrival at the registers, from the pin
     - 257.3 ps
     - 167.6 ps
     - sign-off ``clocks``
   * - ``clk`` latest arrival (insertion), with the BUFx4 driver
     - 315.4 ps
     - 214.1 ps
     - ``make clock-report``
   * - ``clk`` earliest arrival, with the BUFx4 driver
     - 219.0 ps
     - 142.6 ps
     - ``make clock-report``
   * - ``clk`` skew
     - 64.8 ps
     - 49.2 ps
     - ``make clock-report``
   * - ``pclk`` mean arrival at the registers, from the pin
     - 112.3 ps
     - 69.6 ps
     - sign-off ``clocks``
   * - ``pclk`` latest arrival (insertion), with the BUFx4 driver
     - 122.6 ps
     - 76.6 ps
     - ``make clock-report``
   * - ``pclk`` earliest arrival, with the BUFx4 driver
     - 102.7 ps
     - 62.7 ps
     - ``make clock-report``
   * - ``pclk`` skew
     - 5.0 ps
     - 4.7 ps
     - ``make clock-report``

The insertion, earliest arrival and skew are those of every register and
memory clock pin of the clock (16,180 of ``clk``, 785 of ``pclk``), with
extracted wires and the 5% derate, and are the same in both modes and both
grades, since the tree does not depend on the period. Each memory is clocked
through its own gate, set to arrive ahead of the registers that write it, as
far as the skew allows. At the slow corner the earliest ``clk`` pin of the
block is a memory clock pin. ``clk`` and
``pclk`` have no phase or frequency relation, and the block bounds every
crossing inside.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Each must stay low
for four ``pclk`` cycles, and at least 40 ns, and ``clk`` and ``pclk`` must run
during the reset. Either can be given alone, or both together, and the effect
of each is given in the interface note, section Resets. After power up both
are released, and software waits for ``STATUS.CFG_VALID``. The APB registers
enter and leave reset on ``pclk`` edges: a write set up at the third edge after
``presetn`` falls, or later, ends with PSLVERR, and so does one set up before
the third edge after it rises. Every write that ends with OKAY has landed.
PSLVERR comes from a register and has only a clock-to-output arc from
``pclk``.

Inside the block ``rst_n`` reaches every core register within 909 ps of the
pin, and each other use of a pin ends at a synchronizer's first stage within
that bound.
The models carry setup and hold arcs on both pins against both clocks, which
count the clock latency and do not stand for that bound. The chip treats both
pins as asynchronous inputs.

Occasion done
-------------

From release 1.4 software can wait for ``EVENTS.OCC_DONE`` instead of
watching the bin stream. The flag rises in the core one ``clk`` cycle before
``STATUS.BUSY`` falls, and the two cross into ``pclk`` by separate
synchronizers, whose paths the constraints bound to 909 ps each. On the
release 1.8 layout the event reaches its first synchronizer stage 5.2 ps
later than ``BUSY`` reaches its own at SS, and 3.4 ps later at FF, each
against its stage's clock, so at 1.1 GHz the order holds with 903.8 and
905.6 ps to spare, and 91 ps more at 1.0 GHz (``make event-order``, own
extraction, on a development build whose DEF is byte for byte the
release's). Software that reads ``BUSY`` =
0 and ``CFG_PENDING`` = 0 after an occasion whose last bin was sent then
reads ``OCC_DONE`` = 1.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``s_axis_smp_*``, ``occ_strobe``, ``m_axis_bin_tready``
     - ``clk``
     - input arrives at most 450 ps after the clock
   * - ``m_axis_bin_t*``
     - ``clk``
     - output valid at most 400 ps before the next clock
   * - ``txp_in_*``
     - ``clk``
     - input arrives at most 550 ps after the clock
   * - ``txp_out_*``
     - ``clk``
     - output valid at most 500 ps before the next clock
   * - ``apb_*``
     - ``pclk``
     - 4 ns in and out
   * - ``scan_in*``, ``scan_out*`` (shift)
     - ``pclk`` for chain 0, ``clk`` for chains 1 to 15
     - 4 ns in and out at 100 MHz

The block's own sign-off takes every input as driven by a BUFx4 cell and every
output as loaded with 10 fF. The hand-off models and SDCs leave the driving
cell out, so the chip's own drivers count once.

Timing models
-------------

Each model is one Liberty cell for one mode and one corner, written from the
routed database with the extracted wires and propagated clocks. Its setup and
hold arcs include the block's derates. Its clock-to-output arcs do not, so the
chip applies the block's cell derate to the model cell, 0.95 early and 1.05
late. Without it clock-to-output was up to 30.6 ps optimistic at SS in release
1.1.

With that derate the difference between a model and flat timing of the
routed block is below 0.6 ps at every port but one. At
``m_axis_bin_tready``'s setup in shift mode the model is 5.89 ps pessimistic
at SS and 1.56 ps at FF. The table gives the views of the release build,
written and checked by ``make handoff-views``:

.. list-table:: Model slack less flat slack, worst and least, ps
   :header-rows: 1

   * - Mode, corner
     - Setup at inputs
     - Hold at inputs
     - Clock to output, late
     - Clock to output, early
   * - func (1.0 GHz), SS
     - +0.01, -0.18
     - +0.01, 0.00
     - +0.19, -0.57
     - +0.01, -0.39
   * - func (1.0 GHz), FF
     - +0.01, -0.06
     - +0.01, 0.00
     - +0.10, -0.37
     - +0.01, -0.27
   * - func_1100 (1.1 GHz), SS
     - 0.00, -0.18
     - 0.00, 0.00
     - +0.19, -0.57
     - +0.01, -0.39
   * - func_1100 (1.1 GHz), FF
     - +0.01, -0.06
     - 0.00, 0.00
     - +0.10, -0.37
     - +0.01, -0.27
   * - shift, SS
     - +0.01, -5.89
     - 0.00, 0.00
     - +0.19, -0.57
     - +0.01, -0.39
   * - shift, FF
     - +0.01, -1.56
     - 0.00, 0.00
     - +0.10, -0.37
     - +0.01, -0.27

The memories (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``)
have one timing view, typical at 0.7 V and 25 C, which the block reads at SS
and at FF alike. No port path passes a memory (checked in func mode at SS), so
the model arcs do not rest on that view. The following are estimates because of it:

- The block's own setup and hold on paths that start or end at a memory, the
  bank read path among them.
- The memories' power, and with it the static drop.

Transit bus
-----------

The transit bus (``txp_in_data[255:0]``, ``txp_in_valid``) crosses the block
from the north edge to the south edge with exactly two register stages, so
``txp_out_*`` equals ``txp_in_*`` of two ``clk`` cycles earlier, in every
cycle. The stages have no reset, and neither reset of the block touches the
bus. The data registers load only with valid set, so data seen with valid low
are stale. The first stage lies within 20 um of the north edge and the second
within 20 um of the south edge, which leaves the budgets above for the chip's
wires.

Reserved tracks
---------------

One M6 and M7 track in four is free of block metal of any kind over the whole
block, for the chip's wires across it. In block coordinates the reserved M6
tracks run horizontally at y = 0.016 + 0.256 k um (k = 0 to 757), and the
reserved M7 tracks vertically at x = 0.016 + 0.256 k um (k = 0 to 1202).

The abstract leaves 0.096 um open along each of them, the track's wire and
the minimum spacing on both sides, and obstructs the rest of M6 and M7, 62.5%
of each layer. A chip wire there must be of minimum width (0.032 um) and run
straight along its track. Over the block the abstract leaves no room for a via
down to M5 or up to M8.

In the route check every reserved track took a straight net across a copy
with no violation, in two runs of every second track. In a trial
with a net on every M6 track at once, the global router counted less room than
the tracks give and sent most nets round the copy. The chip should not plan on
every reserved track over a copy unless its own route shows it.

Power
-----

The VDD and VSS pins are the block's M9 straps, 1.6 um wide and running north
to south from y = 2.151 to 191.709 um. Each rail has a strap every 10.24 um:
30 VSS straps from x = 3.36 um and 29 VDD straps from x = 8.48 um, 5.12 um
apart. M8 and M9 carry power only.

The block's static drop assumes that the chip feeds it from pads directly
above it:

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement on the chip
   * - Pad size
     - 16 um square, at least
   * - Pitch
     - one pad of each rail every 50 um in x and in y
   * - Arrangement
     - VDD pads at (25 + 50 i, 25 + 50 j) um from the block's origin, VSS
       pads 25 um east of them (24 pads a rail)
   * - Joint
     - every M9 strap of the pad's rail that lies wholly under the pad is
       joined to it over the pad's height

Any 16 um pad covers at least one M9 strap of its own rail, since each rail
has a strap every 10.24 um. The block's own drop from the pads to its cells
is 1.02% on VDD and 1.21% on VSS with this feed at 74.96 mW and 1.1 GHz,
with 3.3 mW added for each bank and 2.2 mW for each smaller memory, of the 2%
that the specification allows a rail, so the chip's grid and bumps above the
pads may take 0.79% at most. At 1.0 GHz (68.40 mW, with 3 mW and 2 mW a
memory) the drop is 0.93% on VDD and 1.10% on VSS. The figures
rest on the memories' Liberty power, which has a typical view only, and the
specification's added power a memory, so they are estimates.

Scan
----

Sixteen chains shift at 100 MHz with ``scan_en`` and ``scan_mode`` high.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``pclk``
     - 763
   * - 1 to 7, 9 to 14
     - ``clk``
     - 1,077 each
   * - 8 and 15
     - ``clk``
     - 1,078 each

The scan flops invert, so a chain of an odd number of them gives its input
back inverted, and chains 8 and 15 give it back as it went in, as many cycles
later as the chain has flops (``make scan-shift``). Chain 0 holds the APB
registers, the registered APB reset ``prst`` among them, and the two request
guards of the core (``copy_armed``, ``access_armed``) are on the ``clk``
chains. The spare flops are on no chain. From release 1.2 the flow
re-orders each chain after the clock tree by leaf net; a chain keeps its
flops, its length and its last flop, and ``make scan-shift`` shifts every
chain of the release netlist. The reset and signal synchronizer flops are on
no chain. In scan mode the reset synchronizers pass the pins straight
through, and ``prst``, a scan flop, follows the ``presetn`` pin one ``pclk``
edge later in capture. ``scan_in[i]`` and ``scan_out[i]`` sit in pairs in the lower third
of the west edge, from i = 15 down to 0, below ``scan_en`` and
``scan_mode``.

The chip times scan shift with the shift models and ``prach_fde_shift.sdc``.
The shift models hold the scan enable at the scan flops and leave it free at
the clock gates, because the timer passes no edge through a gate whose test
enable is held high. A flat analysis of shift mode with ``scan_en`` held at
the pin leaves the registers behind the clock gates untimed. The block's
scan-enable tree is built for the slow corner's slew limit, and no SE pin is
over it (sign-off ``electrical``).

Spare cells and metal-only changes
----------------------------------

From release 1.5 the block carries spare clusters, so that a logic change
after the base layers are fixed can be made in metal only. Each cluster holds
an inverter, a buffer, NAND2, NOR2, OR2, OA22, AO22 and XOR2 gates, two
scan flops (``SDFHx1``, the block's flop type) and a tie-high and a tie-low
cell, and every logic cell has a complete cluster within 30 um. The spare map
``prach_fde_spares.txt`` in the hand-off views lists every spare cell with
its cell, cluster, region, place and orientation, written from the final
database, and the hand-off netlist and DEF hold the spares. Cells are named
``spare_cNN_FUNCTION``, and every input of a cluster sits on its net
``spare_cNN_low``.

A metal-only change takes a spare as follows:

1. Pick the nearest complete cluster to the logic that changes, from the
   map. A change of several gates should stay within one or two clusters.
2. Lift dont_touch from the spare cells and the tie net that the change
   uses, because the flow sets it on both.
3. Take the used inputs off ``spare_cNN_low`` and connect them to the logic
   nets. An input that must be 1 goes to the cluster's tie-high output,
   which is left open. Unused inputs stay on the tie-low net, and unused
   spares stay as they are.
4. Connect the spare's output to its loads. A 2:1 multiplexer is the AO22
   with the select on one pair and the inverted select on the other, which
   takes the cluster's inverter.
5. A spare flop has only an inverted output (``QN``) and its clock pin on the
   tie. Its clock pin goes to a leaf net of the right clock, gated or not,
   which adds one sink to that net and no tree level. Its ``SE`` goes to the
   nearest scan-enable net, and it joins a scan chain (``SI`` from one flop's
   ``QN``, its own ``QN`` to the next ``SI``), so that the chain length
   changes by one. A spare flop is left out of the scan checks only while
   every input stays on its tie.
6. Route only the nets that the change touched, and keep every cell, tap,
   fill and supply shape in place. The metal-only ECO stage (``eco/README.rst``)
   applies such a change from a connection list, routes the touched nets on
   M2 to M4 with every other wire held, and splices their routing back.

After such a change the spare report is run with the change's connection
list (``--used``). It checks the used pins against the list, counts every
other spare as before, and gives the reach of the clusters that are still
complete as a figure. The spare map of the hand-off views marks each cell as
``free`` or with the pins and nets that a change took.

Release 1.6 (ECO 2)
-------------------

Release 1.6 is release 1.5 with ECO 2, made in metal only on five cells of
spare cluster 44 (``spare_c44_inv``, ``oa22``, ``nand2``, ``nor2`` and
``or2``). It changes the response to a write that ends while the APB reset
holds (interface note, Resets). Cells, placement, pins, outline, the clock
tree and the supply grid are those of release 1.5, and so is every GDS layer
but seven:

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.6 against release 1.5
   * - FEOL, V0, and M5 to M9 with V4 to V8 and Pad
     - the same
   * - M2, M3, M4
     - 12 nets routed again (``make eco-layers``)
   * - V1, V2, V3
     - the vias of those nets
   * - M1
     - only the landings of those nets' V1 vias; no M1 wire

A chip built with release 1.5's base layers takes release 1.6 by these seven
layers alone. The hand-off views of release 1.6 are written as for any
release (``make eco-handoff ECO=eco2``), with the spare map marking cluster
44's five used cells.

PSLVERR has a combinational path from PSEL, PENABLE and PWRITE in release
1.6, and from the ``presetn`` pin in scan mode. It changes the output only
while the APB reset holds, but timing tools see it always. In the release
1.6 models (run record *Release 1.6*) it takes 394 to 424 ps at the slow
corner and 210 to 227 ps at the fast one, at the smallest load, against the 2 ns that the 4 ns input and output budgets of
the APB leave in a 10 ns cycle.

Speed grades
------------

From release 1.7 the block is built to the 1.1 GHz constraints, and one
layout serves both chips: the derivative runs ``clk`` at 1.1 GHz and takes
the ``func_1100`` views, and the present chip runs it at 1.0 GHz and takes
the ``func`` views. Both grades share the shift views, the parasitics, the
netlist, the GDS and the abstract.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 GHz grade
     - 1.0 GHz grade
   * - ``clk`` period in func
     - 909 ps
     - 1000 ps
   * - Setup at SS, func (sign-off)
     - +45.8 ps
     - +132.5 ps
   * - Crossings and reset pins bounded at
     - 909 ps
     - 909 ps
   * - Timing models and SDC
     - ``prach_fde_func_1100_*.lib``, ``prach_fde_func_1100.sdc``
     - ``prach_fde_func_*.lib``, ``prach_fde_func.sdc``
   * - Power on the workload (TT)
     - 74.96 mW
     - 68.40 mW
   * - Drain of eight streams
     - 64,087 cycles, 58.3 us
     - 64,087 cycles, 64.1 us

Port budgets, the APB clock, the hold figures, the clock tree and the models'
arcs other than the period are the same in both grades.

Release 1.8
-----------

Release 1.8 is a new base layout on the outline, pin shapes, pin order,
edges, memory places and supply grid of releases 1.6 and 1.7 (``make
pin-compare`` checks the abstract against release 1.6), built to the 1.1 GHz
constraints and signed off at both grades. Every cell and wire is
placed and routed anew, so a chip takes all of the GDS's layers, the new
netlist, parasitics and models, and the new spare map and scan chains.

What a chip sees differently at the ports:

- ``presetn`` acts in the ``pclk`` domain from the fourth ``pclk`` edge after
  the pin falls, and a write set up from the third edge on is refused at
  once; release 1.7 acted at the first edge and let a write whose access
  ended there report OKAY and be lost. A write set up before the third edge
  after the release is refused at once, with no wait state.
- PSLVERR and PRDATA return to 0 when an access ends.
- A memory command cut off by ``rst_n`` ends two edges later than in
  release 1.7, within the same bound of four ``pclk`` cycles for PSLVERR.
- ``rst_n`` and ``presetn`` reach the other clock domain through
  synchronizers that take both edges, so no handshake is split or left
  waiting by a reset, and the core takes no request from before either reset.

The reset pins keep their bound of 909 ps, which now ends at a synchronizer's
first stage for every use but the core synchronizer's clear. PSLVERR keeps
its only arc, clock to output from ``pclk``: 250 to 297 ps at SS and 148 to
171 ps at FF at the smallest load in the release 1.8 models.

Software sequence
-----------------

After power up:

1. Release both resets and wait until ``STATUS.CFG_VALID`` is set. A write
   before that may end with PSLVERR and must then be repeated.
2. Load the 128 twiddle words through ``MEM_ADDR``, ``MEM_DATA`` and
   ``MEM_CMD``.
3. Write ``NCO_FREQ``, ``CAP_OFFSET``, ``START_BIN``, then ``CTRL`` with
   ``FILT_EN`` and the rate mode and format.
4. Wait for ``STATUS.FILT_RUN``, then give the occasion strobes.
5. From release 1.4, after each occasion wait for ``EVENTS.OCC_DONE`` and
   write 8 to ``EVENTS`` to clear it before the next strobe.

The twiddles and the histories survive both resets. After ``rst_n`` alone the
configuration is copied into the core again by itself.
