prach_fde floorplan, clocking and power
=======================================

The block is one flat ASAP7 level with fifteen memories. The units follow
the data flow from west to east: the sample pins, the mixer, the decimation
engine with its two history memories, the control registers and the capture
unit, the three towers of capture banks, the transform engine with its
twiddle memory, the output unit and the bin pins. The outline was fixed at
RTL freeze, and the floorplan generator places towers, memories, regions,
fences and pins inside it.

Outline
-------

The outline was sized once, from the netlist of the frozen RTL, and is now a
fixed input of the floorplan generator (``scripts/floorplan.py``). The
floorplan check fails on any other core or die.

- standard cells, with every flop that will become a scan flop counted at the
  scan flop's area;
- tap and end cells, estimated from the rows that the towers cut;
- the fifteen memories.

The sum was divided by 0.52, and the core got a width to height ratio of
1.6:1, with the height a multiple of two rows. A margin of 2.16 um (eight
rows) lies between core and die on every side. The towers set a floor of
168 um on the core height.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - At RTL freeze (um2)
     - Present netlist (um2)
   * - Standard cells
     - 9,571.2
     - 9,655.2
   * - Scan flops over plain flops
     - 1,225.4
     - 1,233.0
   * - Taps and end cells (estimate)
     - 494.1
     - 494.1
   * - Memories (12 banks, 2 history, 1 twiddle)
     - 18,619.4
     - 18,619.4
   * - Utilization of the 57,522 um2 core
     - 52.0%
     - 52.2%

The core is 303.480 x 189.540 um (57,522 um2, 1.601:1) and the die 307.800 x
193.860 um (59,670 um2). The present netlist is the CORDIC with guard bits
(the only RTL change since freeze at the time of this table). The floorplan
check measures 51.7% on the placed cells of that run, since the tap estimate
is generous.

Towers and regions
------------------

A tower holds the four banks of one group g (g = 0, 1, 2 from west to east) in
two columns of two. The pin edges of both columns face the tower's vertical
channel, and every ``rd_out`` pin lies near the tower's mid-height:

.. list-table::
   :header-rows: 1

   * - Bank
     - Column
     - Level
     - Orientation
   * - ``bank_g<g>_b0``
     - west
     - lower
     - R180
   * - ``bank_g<g>_b1``
     - west
     - upper
     - MY
   * - ``bank_g<g>_b2``
     - east
     - lower
     - MX
   * - ``bank_g<g>_b3``
     - east
     - upper
     - R0

The lower banks are flush with the south core edge and the upper banks with
the north edge. Each channel is 15 um wide and holds its tower's bank
registers, read selections and the hold buffers at the bank pins, so a tower
is 48.44 um wide and the three add up to 145.32 um. The towers abut each
other, since a gap narrower than 14 um would hold rows that get no tap cell.
Of the 158.16 um left, the east region takes 55.02 um and the west region
103.14 um.

Up to release 1.2, tower 1's channel was 35 um wide because the plan gave it
the transform engine. The placer never put the engine there. It used the
channel for part of the front end and put the engine in the east region, so
the front end was split by tower 0 and the west memories. Release 1.3 sizes
the regions from what each unit needs and gives the engine the east region.
The engine reads 128 bits from every tower and writes 128 bits to every
tower, and the output unit beside it reads a 32-bit lane from every tower.
In the east region the reads from tower 0 cross two bank columns, and the
bank read paths keep their margin (Read path). The one arrangement with the
engine fenced in a 40 um tower 1 channel and the output unit in a 25 um east
region used 7% more wire and ended global routing 8 edges over
(``runs/unit_floorplan.rst``).

.. list-table:: Unit areas, placed cells of release 1.2, and the regions of release 1.3
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Region
     - Region area (um2)
     - Cell area / region area
   * - ``u_nco_mixer``, ``u_smp_in``
     - 9,471
     - 1,656.6
     - mixer
     - 3,954
     - 42%
   * - ``u_decim_engine``
     - 15,555
     - 3,351.4
     - decimation
     - 7,604
     - 44%
   * - ``u_apb_regs``, ``u_cfg_cdc``, ``u_occ_ctrl``
     - 3,955
     - 812.2
     - control
     - 3,722
     - 22%
   * - ``u_capture``
     - 2,309
     - 503.6
     - capture
     - 1,680
     - 30%
   * - ``u_xform_engine``
     - 13,343
     - 2,444.2
     - engine
     - 6,711
     - 36%
   * - ``u_bin_out``
     - 2,070
     - 333.7
     - output
     - 828
     - 40%
   * - ``u_bank_array``
     - 8,211
     - 1,381.0
     - the three channels
     - 8,530
     - 16%

The top level holds a further 16,798 cells (1,460.8 um2) of tree, hold,
port and repair buffers, and the padding of the yield rules adds about a
fifth to each unit's area. The regions are sized for about 40% of their area
in cells, which with the padding and the top-level buffers brings them near
the placement's target density of 60%. The control region is larger,
because it takes the whole north band beside ``hist1``, toward the APB pins,
and the channels are set by the banks' pins and the hold buffers, not by the
bank array's cells.

.. figure:: floorplan_regions.svg

   Regions of the release 1.3 floorplan, drawn by ``make drawings``
   (``scripts/floorplan_drawing.py``) from the floorplan database and the
   generator's regions.

The mixer takes the west edge beside the sample pins. The decimation engine
fills the middle and the south, against ``hist0``'s pins, and reaches
``hist1`` along the north. The control registers stand in the north beside
``hist1`` and below it in front of tower 0, and the capture unit in front of
tower 0's bank gap, through which its write bus reaches the channels. In the
east region the output unit stands at the mouth of tower 2's bank gap, where
the towers' lane paths arrive, below ``twiddle``, and the engine takes the
rest between the transit bands, ``twiddle`` included.

No unit is fenced. In this placer every region is closed to cells outside
its group, and a fence anywhere in the placement, even round the three
smallest units or round tower 1's bank registers alone, cost the whole
placement 22 to 66% more wire; fences for the legalization alone moved the
stray cells up to 270 um. The bank-register strips that releases 1.1 and
1.2 fenced in the outer towers' channels are gone for the same reason: the
same flow without them ended with 4% less routed wire and 26 ps more setup
slack after the ECO (``runs/unit_floorplan.rst``). The units therefore stand
where the placer puts them, led by the pins, the memories and the towers.
``make unit-map`` measures each unit's share in its region on the layout and
fails below 90%; the bank array is judged by the part of it that serves each
tower, found through the netlist from the tower's banks. The unit map of the
release is in the section below.

The 21.54 um between the upper and lower banks of a column carries the
towers' east-west buses at mid-height. A soft placement blockage keeps cells
out of each of these six gaps and leaves their taps in place.

``hist0`` and ``hist1`` stand against tower 0's west column in R0, so that
their pins face the decimation engine, and flush with the south and north
core edges (2.16 to 44.16 um and 149.66 to 191.66 um). The memories block M1
to M4, so a wire on those layers between the west region and the towers can
pass only through tower 0's bank gap. With the histories at the edges, the
whole height between them stays open to the gap. ``twiddle`` stands against
tower 2's east column just above its bank gap (108.82 to 130.42 um), in MY so
that its pins face the engine.

Every memory gets a keep-out of 1.08 um (four rows), both as a placement halo
and as the gap left by the rows. Memories are found by master and instance
name (``bank_g<g>_b<b>``, ``hist0``, ``hist1``, ``twiddle``), never by a fixed
list.

The memories' M4 pins are 0.288 um apart and must sit on the M4 tracks
(0.012 + 0.048 k um), or the router finds no access point. After placement
each memory moves by less than one track pitch towards the core until its
pins are on tracks: the lower banks by +0.024 um, the upper banks and
``hist1`` by -0.036 um, ``twiddle`` by +0.036 um, and ``hist0`` not at all.

Unit map
~~~~~~~~

``make unit-map`` on the final layout of release 1.3 (``make signoff`` of
``b4f9133``) gives each unit's share in its region. It fails, and the miss
stands in ``signoff/pending``.

.. list-table:: Units in their regions, release 1.3
   :header-rows: 1

   * - Unit
     - Region
     - Cells
     - In the region
   * - ``u_nco_mixer``
     - mixer
     - 9,425
     - 70.7%
   * - ``u_decim_engine``
     - decimation
     - 15,541
     - 74.8%
   * - ``u_apb_regs``
     - control
     - 2,293
     - 68.6%
   * - ``u_cfg_cdc``
     - control
     - 1,039
     - 46.0%
   * - ``u_capture``
     - capture
     - 2,295
     - 41.6%
   * - ``u_xform_engine``
     - engine
     - 13,384
     - 76.6%
   * - ``u_bin_out``
     - output
     - 2,075
     - 13.1%
   * - ``u_bank_array``, tower 0 / 1 / 2
     - the tower
     - 2,362 / 2,241 / 2,025
     - 75.2% / 82.8% / 88.6%

A further 1,684 cells of the bank array serve more than one tower and are
not judged. Of the cells outside their regions, most stand one region away:
the mixer's top rows reach over the decimation engine towards the APB pins,
the decimation engine runs into the control and capture regions in front of
tower 0, and the engine's lane registers stand in tower 2's channel and
bank gap beside the banks that they read. The units that fall furthest
short are pulled by the buses they drive or read through the channels: the
capture unit's write data (749 cells in tower 1's channel), the output
unit's lane paths (in the channels of towers 0 to 2 at gap height) and the
configuration copy, which feeds every unit.

.. figure:: floorplan_units.svg

   Cells of release 1.3 by unit, the unit with most cells in each 4 um bin,
   over the regions (``make drawings``).

Transit bus
-----------

The transit bus enters on the north edge and leaves on the south edge above
and below the east region, which has the least logic. Its first stage is fenced
into an 18 um band along the north core edge and its second stage into the
same band along the south edge, both as wide as the pin row plus 4 um each
side. The flops are found from the ports through at most one buffer or
inverter (257 in each stage).

Up to release 1.4 each data stage sat behind one clock gate on its valid
bit, and the tree builder hung the 256 flops on a buffer subtree behind that
gate: two levels more than the gated registers elsewhere, which made the
first stage the block's latest clock pin (332.3 ps at SS in release 1.3)
and its late clock cost 1,185 hold buffers on the inputs, whose minimum
delay is 0. From release 1.5 each 16-bit slice of either stage has its own
gate on the same valid bit (``rtl/txp_pipe.sv``), so each gate drives its
16 flops directly once the tree is built (Clock gate groups) and the bus is
clocked with the other gated registers. The input paths give up setup for
this, since their capture clock comes earlier, and the run record gives
their worst setup and hold slack before and after (``make transit-paths``).

Pins
----

Pins sit on every second M4 track of the west and east edges and every second
M5 track of the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins, in order
   * - West
     - upper third
     - ``pclk``, ``presetn``, ``apb_addr``, ``apb_sel``, ``apb_enable``,
       ``apb_write``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``,
       ``apb_slverr`` (north to south, buses MSB first)
   * - West
     - middle third
     - ``rst_n``, ``occ_strobe``, ``s_axis_smp_tvalid``,
       ``s_axis_smp_tuser``, ``s_axis_smp_tdata``
   * - West
     - lower third
     - ``scan_en``, ``scan_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       in pairs from i = 15 down to 0
   * - East
     - middle half
     - ``m_axis_bin_tdata``, ``m_axis_bin_tkeep``, ``m_axis_bin_tuser``,
       ``m_axis_bin_tlast``, ``m_axis_bin_tvalid``, ``m_axis_bin_tready``
   * - North
     - above the east region
     - ``txp_in_data[255:0]``, ``txp_in_valid`` (west to east)
   * - South
     - below the east region
     - ``txp_out_data[255:0]``, ``txp_out_valid`` (west to east)
   * - South
     - midpoint of the die
     - ``clk``

The ``clk`` pin falls at the foot of tower 1's west bank column, where the
clock trunk starts.

Yield rules
-----------

The fab's rules hold from the first floorplan:

- Every cell with five or more signal pins, scan flops and full adders
  included, keeps one empty site on each side. The padding is set before
  every placement step, and only filler may use the gap.
- One track in four on M6 and M7 is a routing blockage across the whole die.
  No wire of any kind is drawn there, power included.
- Clock nets above the leaf drivers run on M5 and M6 only.

The padded masters and the reserved tracks are read from the installed
platform, so a new kit release gives a new list.

Routing layers
--------------

Signals use M2 to M7. M8 and M9 carry power only. With one M6 and M7 track in
four reserved, signals keep 75% of both layers, less the power landings below.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.192 apart
     - 0.12
     - 5.376
   * - M6
     - stack landings, six tracks across each M8 strap
     - 0.032
     -
   * - M7
     - stack landings, one track at each M5 strap's centre
     - 0.032
     -
   * - M8
     - horizontal straps, VDD and VSS 5.12 apart
     - 1.6
     - 10.24
   * - M9
     - vertical straps, supply pins
     - 1.6
     - 10.24

The two strap pitches are whole multiples of four tracks on the layer above:
5.376 um is 84 M7 tracks and 10.24 um is 160 M6 tracks. Each M5 strap's
centre lies on a free M7 track, two tracks after a reserved one for VDD and
one after for VSS. The memories' M4 supply pins are joined through the M5
straps that cross them. Vias between M8 and M9 use a cut pitch of 0.114 um.
The platform gives M8 and M9 no resistance, so the final report sets 8.4e-3
and 8.9e-3 for them.

Every crossing of an M5 strap and an M8 strap of the same net gets a stack
(``flow/power_stacks.tcl``, after the grid is built), except where the M5
strap lies inside a bank gap, the space between a column's lower and upper
bank. The gaps carry the towers' east-west buses and hold no cell, so their
M6 tracks are kept for signals, and the M5 straps there are fed from the
stacks above and below the gap. Release 1.1 left the stacks off along the
whole length of every M8 strap at the height of a gap, so that the regions
and channels at that height were fed from above and below, and its worst
drop lay there. Release 1.2 keeps those stacks outside the bank columns,
which gives 936 stacks on VDD and 1,010 on VSS (FLW-921). Across the M8 strap's
1.6 um, six M6 tracks carry a short landing, each on the first or third
track after a reserved one, so that cuts stand 0.096 um apart. V5, V6 and V7
are stacked on each landing, and one M7 wire on the strap's centre track
joins the six. A V5 cut is 11.8 ohm and a V6 or V7 cut 8.2 ohm, so a stack of
six cuts on each layer is 4.7 ohm, against 28.2 ohm for the single cut that
the grid generator gives.

The landings cost routing. An M6 track with a landing every 2.7 um is of no
use to a long wire, so six of the 25 M6 tracks under each M8 strap are lost,
12 in 160 over the block, on top of the reserved quarter. On M7, one track in
84 carries a 1.6 um landing wire at each M8 strap. We chose six cuts because
twelve took twice the M6 tracks and left 630 gcell edges over capacity in
global routing (``runs/ir_grid.rst``).

Static IR drop
--------------

The limit is 2% of 0.7 V, 14 mV on each rail. The sign-off's power adds 3 mW
for each bank and 2 mW for each smaller memory to the memories' own Liberty
power, clock-pin energy included. On the workload this gave 107 mW on the
routed layout of the frozen RTL, 84 mW of it in the memories. With a clock
gate in front of every memory, release 1.0 draws 71.1 mW, 47.2 mW of it in
the memories, and its drop is 0.79% on VDD and 1.16% on VSS. Release 1.1,
without stacks at the height of the bank gaps, draws 69.8 mW and drops 0.87%
on VDD and 1.44% on VSS, worst at (281.07, 101.79) um in the east region.
Release 1.2, with the stacks left off only inside the gaps, drew 68.3 mW
(47.2 mW in the memories) and dropped 0.75% on VDD and 1.11% on VSS. Release
1.3, with the same grid, draws 67.8 mW (47.3 mW in the memories) and drops
0.93% on VDD, worst at ``hist0`` (95.86, 23.33 um), which now stands at the
south edge, and 1.24% on VSS, worst at a leaf buffer in the east region
(270.27, 118.80 um).

The block is fed from pads above it. We assume a 16 um square pad of each
rail every 50 um in both directions, with the VSS pads 25 um east of the VDD
pads, and feed the M9 straps that lie wholly under each pad
(``scripts/power_sources.py``, a point every 1.6 um along each such strap).
Any 16 um pad covers at least one M9 strap of its rail, since they repeat
every 10.24 um. The integration notes state this as a requirement on the
chip.

We split the drop by making one part of the grid after another ideal in our
own solver runs (``scripts/ir_split.tcl``), from the feed down to the rails.
On the frozen layout, with one feed point a rail every 50 um, the M5 to M8
stacks took 18.6 mV of the 35.0 mV at the twiddle memory and the feed and M9
another 11.2 mV:

.. list-table:: Drop at the twiddle memory's supply pins, VDD, in mV
   :header-rows: 1

   * - Part
     - Frozen layout, one point a rail every 50 um
     - Six-cut stacks, pads
   * - Feed and M9
     - 11.2
     - 2.8
   * - V8 and M8
     - 0.9
     - 0.6
   * - M8 to M5 stacks
     - 18.6
     - 4.2
   * - M5
     - 2.6
     - 2.1
   * - M5 down to the rails and the memory pins
     - 1.7
     - 1.7
   * - Total
     - 35.0
     - 11.3

The budget follows from the right column: about 3 mV for the feed and M9,
4 mV for the stacks, 2 mV for M5 and 2 mV below it, 11 mV (1.6%) at the worst
memory, and 7 to 8 mV in the logic and at the banks. ``runs/ir_grid.rst`` has
the runs, the other points and the sign-off figures.

Clocking
--------

``clk`` enters at the south midpoint, at the foot of tower 1's west bank
column. A BUFx12 at the foot of tower 1's channel drives a trunk up on M5 to
a second BUFx12 at the core centre, in the bank gap of tower 1's west column,
and the tree builder grows the tree from there, with a skew aim of 40 ps. Both trunk buffers are legalized, fixed and
kept from the builder, which otherwise moves them. The tree is built from
SLVT buffers (BUFx4 to BUFx12, BUFx12 at the upper levels) and estimated on
M5 (19 ohm/um) rather than the platform's 51 ohm/um. The one level of gating
is the inferred clock gates and the memories' own gates. ``pclk`` gets a small
tree of its own.

Clock gate groups
~~~~~~~~~~~~~~~~~

The tree builder puts one buffer behind every clock gate. Where the gate's
registers are few, that buffer lands next to the gate, and the net between
them, a net above the leaves, is a fraction of a micron long and has no wire
on M5 or M6. Release 1.1 had 209 such nets, which passed the layout check
only because their whole route counted as landings. From release 1.2 each
gate's group is built so that the gate drives its registers itself, which
makes the gate's output a leaf net. After the tree (``flow/post_cts.tcl``,
clock gate groups), a gate whose only load is a tree buffer that drives at
most 16 register clock pins and nothing else takes those pins over, and the
buffer goes. The gate is then sized from ICGx1 to ICGx5 (LVT) for the mean
arrival of its registers nearest the one that the tree builder balanced
them to, among the sizes whose slow-corner slew at the registers is at most
50 ps on placement parasitics (FLW-924). Without a bound, three ICGx1
gates with nine or ten registers each gave 61.6 ps of clock slew at the
typical corner, over sign-off's 60 ps. Release 1.2 bounded it at 80 ps. The
paths between two gate groups on one leaf buffer are the worst functional
paths of both releases, and the direct drive costs them no common-path
credit against a gate with a buffer of its own; it costs them the clock slew
at the launching registers, about 4 ps of clock-to-output on release 1.2's
worst path (``runs/setup_fall.rst``). From release 1.3 the bound is 50 ps,
which gives most groups an ICGx2 or ICGx5.

Memory clocks
~~~~~~~~~~~~~

Each memory is clocked through a gate of its own, an ``ICGx8DC_ASAP7_75t_SL``
in its wrapper. The gates are taken off the clock before the tree is built, so
that the builder does not give the memories a macro tree of their own. The
gate is sized for the 25 fF macro pin; the smallest gate, which synthesis
uses for the registers, would delay the memory clock enough to break the
bank read budget. The flow stops
if a memory's clock pin is not driven by a gate of its own on ``clk``.

The memory views give a flat 50 ps hold on every input. Release 1.1 clocked
each memory through its nearest leaf buffer's input net, so the memory came
at its registers' latency plus the gate's delay, and hold repair put 4.8
buffers in front of each memory input pin (``runs/buffers.rst``). Release 1.2
clocked every memory with the block's earliest register, which left 9 of the
15 after their own earliest write register once routed.

From release 1.3 each memory's clock is planned from its own write
registers, the registers whose paths end at its address, data, enable and
write-enable pins (138 for a bank, 74 for a history memory, 73 for
``twiddle``), found through the timing graph. At the slow corner on
placement parasitics the intended arrival is

- ``MEMORY_CLOCK_LEAD`` = 40 ps ahead of the earliest of those registers,
  which covers most of the 50 ps hold and the 8 ps uncertainty with the
  write register's own clock-to-output;
- but no earlier than the block's latest register less
  ``MEMORY_CLOCK_SKEW_BUDGET`` = 55 ps, since skew and insertion are measured
  over every register and memory clock pin, and from release 1.5 the skew is
  held to 70 ps. On the release 1.5 work the memories came out 10 to 16 ps
  earlier on extracted wires than on placement parasitics, which the 15 ps
  left over cover. A budget of 40 ps kept the skew at 57.7 ps but put 3,182
  hold buffers in front of the memories (1,843 in release 1.3), and 65 ps
  gave 101.4 ps of skew before the late leaves below were pulled in;
- and no later than its arrival before the choice plus the setup slack of
  its read paths less ``MEMORY_CLOCK_READ_MARGIN``, 100 ps up to release
  1.6 and 60 ps from release 1.7, where the read into the output unit has
  only about 75 ps at 909 ps (plan, Speed grade of 1.1 GHz).

The registers spread about 60 ps at the slow corner (277.8 to 340.6 ps on
placement parasitics in release 1.3), so the skew bound decides for every
memory: each is targeted at 275.6 ps, 2.2 ps before the block's earliest
register, which is close to where release 1.2 put them. What changes is
that the lead over each memory's own writers is now the planned quantity,
and a memory whose writers come early gets as much lead as the skew bound
leaves, not less. A larger lead would need a tighter register tree or more
of the 80 ps skew. An earlier memory clock costs the write paths nothing
that matters, since they start at registers in the tower channels next to
the pins, and the reads leave the macro earlier, which adds to the bank read
slack (Read path).

After the tree (``flow/post_cts.tcl``, memory clocks) each gate is first
connected to the input net of the nearest leaf buffer and placed at the
macro's clock pin, which gives the gate's own delay. The tree nets whose
driver lies within 150 um are then ranked by their arrival plus that delay,
and hooked up and timed in that order, until one gives an arrival no later
than the target and no more than 15 ps ahead of it (at most 30 tries a
memory, three passes over the memories, because each gate also loads its
tap). Delay buffers (BUFx2 to BUFx6f, SLVT, named ``clkbuf_memory_*``) then
make up the rest, each 8 um further from the gate toward its tap so that
each net between them is long enough for a trunk on M5 and M6 (FLW-913).
The target is met only roughly, because legalizing the gates and delay
buffers and the later steps of the stage move the arrivals after each choice
was timed. ``make memory-clocks`` reports each memory's arrival on the
sign-off's layout against its earliest and latest write register, at the
slow and the fast corner, each in a timing session of its own.

.. list-table:: Memory clocks of release 1.3: the tree stage's target and its offset before the first write register (slow corner, placement parasitics, FLW-913), and the arrival less the earliest and the latest write register on the sign-off's layout (``make memory-clocks``), ps
   :header-rows: 1

   * - Memory
     - Target, offset
     - SS, first / last
     - FF, first / last
   * - ``bank_g0_b0``
     - 275.6, 18.6
     - -16.0 / -25.7
     - -10.2 / -16.6
   * - ``bank_g0_b1``
     - 275.6, 19.3
     - -33.7 / -56.8
     - -20.1 / -39.7
   * - ``bank_g0_b2``
     - 275.6, 17.2
     - -18.0 / -27.2
     - -9.9 / -18.1
   * - ``bank_g0_b3``
     - 275.6, 14.6
     - -31.4 / -68.1
     - -9.8 / -42.9
   * - ``bank_g1_b0``
     - 275.6, 21.6
     - -19.7 / -37.0
     - -12.4 / -24.7
   * - ``bank_g1_b1``
     - 275.6, 18.5
     - -15.2 / -37.4
     - -6.4 / -25.6
   * - ``bank_g1_b2``
     - 275.6, 18.2
     - -19.7 / -37.2
     - -12.6 / -27.1
   * - ``bank_g1_b3``
     - 275.6, 14.7
     - -31.0 / -69.9
     - -13.0 / -46.5
   * - ``bank_g2_b0``
     - 275.6, 18.3
     - -14.6 / -24.7
     - -7.3 / -15.7
   * - ``bank_g2_b1``
     - 275.6, 16.4
     - -33.8 / -49.3
     - -20.8 / -31.7
   * - ``bank_g2_b2``
     - 275.6, 16.2
     - -23.0 / -37.9
     - -4.4 / -18.1
   * - ``bank_g2_b3``
     - 275.6, 16.6
     - -16.0 / -30.9
     - -7.0 / -17.6
   * - ``hist0``
     - 275.6, 16.0
     - -9.5 / -18.2
     - -4.3 / -12.2
   * - ``hist1``
     - 275.6, 15.6
     - -16.4 / -27.7
     - -6.5 / -16.2
   * - ``twiddle``
     - 275.6, 23.0
     - -26.0 / -44.9
     - -15.7 / -27.7

The intended offset is the target's lead over each memory's first write
register at the end of the tree stage, 14.6 to 21.6 ps, where 40 ps was
asked. On the sign-off's layout every memory arrives ahead of its earliest
write register at both corners, by 9.5 to 33.8 ps at SS and 4.3 to 20.8 ps
at FF, where 9 of the 15 came after it in release 1.2. The skew over every
register and memory clock pin is 70.0 ps at SS (10.0 ps left to 80 ps) and
53.0 ps at FF, and the earliest pin at SS is a memory clock pin
(``bank_g1_b3``, 258.3 ps).

Timing is then repaired with the constraints read again against the built
tree, because the port budgets count from the registers' mean clock arrival.
Ahead of that repair the buffers and inverters on signal port nets are held,
and a port left without a buffer gets one at its pin, because the repair once
took the port buffer of ``m_axis_bin_tready`` away.

A leaf net is one whose loads are all register or memory clock pins, so the
net from a memory's gate to its macro is a leaf. Every other net of the clock
network, walked from the clock ports through the tree buffers and the clock
gates, is held to M5 and M6 before global routing. The nets that feed a
memory gate and its delay buffers are among these. The router still needs
via stacks and short landing wires down to the cells' M1 clock pins.

.. list-table:: Clock tree of the release layouts, ``make clock-report``
   :header-rows: 1

   * - Corner
     - Release 1.3 insertion, skew
     - Release 1.2 insertion, skew
     - Limit
   * - Slow
     - 332.3 ps, 74.5 ps
     - 304.7 ps, 53.9 ps
     - 350 ps, 80 ps
   * - Fast
     - 221.1 ps, 56.2 ps
     - 207.0 ps, 38.7 ps
     - 350 ps, 80 ps

Insertion delay is the latest late arrival at a register or memory clock
pin, and skew is the spread of the late arrivals. In release 1.3 the
earliest pin at the slow corner is a memory clock pin (``bank_g0_b1``), as
the memory clock target intends, and the latest a register of the transit
bus's first stage (``u_txp_pipe.data_first[94]``), in the north band of the
east region behind its valid gate and that gate's buffer tree; at the fast
corner both ends are registers. Insertion rose by 27.6 ps and skew by
20.6 ps against release 1.2, and the rise of the insertion was not split
between the floorplan, the gates' lower slew bound and the ECO's moved
buffer. Sign-off's clocks check gives the worst clock slew as 41.6 ps at the
typical corner (limit 60 ps; 52.3 ps in release 1.2). Both modes give the
same figures, because in shift mode the clock gates' enable is freed for the
measurement (the timer passes no edge through a gate held open by case
analysis).

Late leaves
-----------

The tree builder leaves a tail of registers behind leaves that hang deeper
than the rest, and that tail sets the insertion delay. At the end of the
tree stage, after its timing repair and legalization (``flow/late_leaves.tcl``,
FLW-973), each register clocked after 312 ps on placement parasitics at the
slow corner is traced up to the first cell that takes its clock from the
ungated tree: a tree buffer, or the clock gate in front of a gated subtree,
never a buffer behind a gate. Worst first, that cell takes its clock from an
earlier tree net within 60 um whose predicted arrival lies within 25 ps
below 302 ps. A move stays only if its registers come at least 2 ps earlier
and no register behind the new net ends up later than the next cell in
line, so the block's latest register never moves later. A tree net takes at
most two such loads, and the memories' delay chains none. Without the 25 ps
window a trial moved gated registers to 213 ps and the skew to 114 ps.
Routing then moves the arrivals by a few ps either way, and the release's
figures are those of ``make clock-report`` on the final layout.

Hold repair cells
-----------------

The kit's hold buffers HB1xp67 to HB4xp67 fall under the ``*xp*`` pattern
that the platform's don't-use list bars, so in release 1.1 hold repair built
its delay from chains of plain buffers. Read from the kit's fast-corner LVT
Liberty at 15 ps input slew and 0.8 fF load:

.. list-table:: Delay per area at the fast corner
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Area (um2)
     - ps per um2
   * - BUFx2
     - 12.6
     - 0.0729
     - 173
   * - HB1xp67
     - 13.9
     - 0.0583
     - 238
   * - HB2xp67
     - 20.8
     - 0.0729
     - 285
   * - HB3xp67
     - 27.9
     - 0.0875
     - 319
   * - HB4xp67
     - 35.9
     - 0.1021
     - 352

Hold repair may use HB2xp67 to HB4xp67 (LVT): each gives 1.7 to 2.8 times
a BUFx2's delay for 1.0 to 1.4 times its area, so a chain needs fewer cells
and less area. HB1xp67 stays barred. It gives no more delay than a BUFx2,
and in a flow run with it free the repair took it for two thirds of its
cells. The SL versions stay barred with the other SL ``xp`` cells. In
release 1.2 the cells were free for every repair step, and 519 of the 3,577
HB cells were placed outside hold repair, as port buffers and setup
repeaters, where a delay cell costs delay that nobody wants. From release
1.3 they stay on the don't-use list, and the timing repairs of the tree,
global-routing and ECO stages each run setup first and then hold, with
``HOLD_REPAIR_CELLS`` freed around the hold repair alone. The ECO's hold
round adds no buffers in its own setup repair. ``make buffer-count`` counts
the HB cells by the step that placed them. In the kit's LEF their pins are
M1 shapes much like a BUFx2's, and detailed routing ends with no violation.

Routing and ECO
---------------

Global routing takes signals on M2 to M7 around the reserved M6 and M7
tracks. The soft blockages in the gaps between the banks and the fences of
the outer towers' bank registers (Towers and regions) took its overflow from
345 to a few single tracks at the lower mouth of tower 0's channel
(``runs/routing.rst``). The memory clock gates raised it to 136 edges, and
the open gap beside the west memories with the gaps' free M6 tracks brought
it down to 6 single tracks at the pin edges of the lower banks in release 1.1
(``runs/routing_gaps.rst``). With the stacks kept outside the bank gaps, 4 to
6 edges stayed one track over on M6, over the banks beside the towers'
channels, all with free tracks. Such an edge has five or six M6 tracks, so
any derating takes a whole track; M6 and M7 carry no cell pins and their
reserved quarter is already an obstruction, so from release 1.2 they are not
derated in global routing. Release 1.2 ended with no edge over capacity,
with 10 um bank-register strips in the outer channels. Release 1.3 has no
strips, and the last edges, one track over with free tracks, lie at the
mouths of the towers' channels where the read selections, the hold buffers
at the bank pins and the buses through the gaps meet on M2 to M4. With the
flow's stock 25% held back on M2 to M5, global routing ended 4 edges over,
with 15% one, and with 10% none; detailed routing ends clean in each case.
From release 1.3 M2 to M5 keep 10% back (``flow/route.tcl``).

Two cases break the rule that a clock net above the leaves routes on M5 and
M6 alone, and the ECO mends both. A clock gate with more registers than it
may drive keeps the tree buffer behind it, and where that buffer abuts the
gate, the net between them is routed by its landings alone. And where an M6
landing of the grid blocks a trunk's track, detailed routing can jog the
trunk through a short M4 wire between two M5 wires. The ECO runs the yield
rules' report on its routed database, moves each such buffer 3 um north or
south to a free site, and routes each such net again with the stray shape's
place blocked on its layer (FLW-942, FLW-943). Release 1.2 had neither case;
the first layout of release 1.3 had two of the first and one of the second.
Moving those buffers before global routing instead changed the whole route,
which then ended two edges over.

A scripted ECO (``flow/eco.tcl``, ``make eco``) follows on the routed
database. It extracts the wires, removes the fillers, repairs the last setup
and hold misses with incremental routing in functional mode and then in
shift mode, and puts the fill back. It repairs hold to a margin of 7 ps in
its own extraction: with 5 ps, sign-off's fast corner read +3.6 ps on a bank
write-data input where the ECO had read +5.7 ps (run record *Release 1.2*). Shift mode gets its own pass for its own
clocks and the tester's port budgets. The ECO's database replaces the routed
one ahead of the finishing stage.

Functional ECOs
---------------

Release 1.4 was release 1.3's final database with ECO 1, the occasion-done
event, and nothing of the layout above changed with it. From release 1.5
the event is in the RTL. The stage (``flow/logic_eco.tcl``, ``make
eco-layout ECO=name``, outside ``make signoff``) copies the cones of the changed
registers from a synthesis of the patched RTL into a copy of that database,
places the new cells with every other cell locked, where fillers and decaps
give way in a window of 3 by 0.6 um round each, and hangs each new flop on
the nearest ungated leaf net of its clock, so that the tree keeps its levels
and its buffers. Only the nets that the change touched are routed again and
may be repaired. The record is ``runs/eco1.rst``.

Spare cells
-----------

From release 1.5 every base layout carries spare clusters, so that a logic
change after the base layers are fixed can be made in metal alone. Such an
ECO connects spare cells with new wires on M1 to M7 and keeps every cell,
tap, fill and supply shape of the base in place.

Contents
~~~~~~~~

A cluster holds twelve cells, all LVT. Each function takes the drive that
the synthesized netlist uses most for it, as counted by
``scripts/spare_plan.py`` when the flow runs:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Sites
   * - Inverter
     - ``INVx1``
     - 3
   * - Buffer
     - ``BUFx4``
     - 7
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 6 each
   * - OR2
     - ``OR2x2``
     - 6
   * - 2-2 OR-AND
     - ``OA22x2``
     - 10
   * - 2:1 multiplexer as AO22 (select and its inverse on the two pairs)
     - ``AO22x1``
     - 9
   * - XOR2
     - ``XOR2x2``
     - 11
   * - Scan flip-flops, the design's own type
     - two ``SDFHx1``
     - 25 each
   * - Tie-high and tie-low
     - ``TIEHIx1``, ``TIELOx1``
     - 3 each

OR2 is used more than AND2 (1,118 against 840 cells), and NOR2 with the
inverter makes either. AO21, the most used gate after the inverter and the
flop, is left out to keep the count under 1.5% (below). The 2:1 multiplexer
has no cell in the kit's library, so the AO22 stands in with the cluster's
inverter making the inverted select.

A cluster is two rows tall and 4.48 um wide (83 sites). The lower row holds
the six small gates side by side. The upper row holds the tie-high cell,
``OA22x2``, the two flops, ``AO22x1`` and the tie-low cell. The three padded
cell types (five or more signal pins) keep one free site to the tie cells at
the row's ends and two between each other, because the legalizer's check
does not let two paddings overlap. No padded cell stands at a cluster's end,
so a logic cell may abut the cluster on either side.

Spread and count
~~~~~~~~~~~~~~~~

Cluster sites are chosen by ``scripts/spare_plan.py`` from the global
placement. Every point of the core outside the memories (on a 1.5 um grid,
bank gaps included), every movable cell and every signal pin (where a port
buffer will stand) must lie within 24.5 um (24 um up to release 1.6,
Manhattan distance) of a site,
with cell positions taken to 0.5 um. The whole core counts, and not only the
placed cells, because the tree, the scan-enable tree, the repairs and the
legalizer later put buffers where global placement left none. The densest
cover for that distance is a diamond lattice of 24 um pitch, so the script
tries that lattice at 25 offsets, moves each point to the nearest legal
site, adds sites until every place is reached, and removes any site whose
places all have another within reach. The fewest sites win. A site must lie
3 um (east-west) and 1.5 um (north-south) clear of the memories, the
placement blockages in the bank gaps and the transit fences. A region that
holds logic but received no site gets one at its nearest legal point to the
centre of its cells. The regions are those of the floorplan (mixer,
decimation, capture, control, engine, output), the three tower channels,
and the rest of the west and east regions.

The 24 um reach leaves 6 um of the 30 um that the block promises, and 24.5
um leaves 5.5 um. Half a
cluster's width takes 2.3 um, a cluster may stand up to 6 um (in practice
under 3 um) from its site, and the rest covers rounding and the cells that
land in the bank gaps, which hold no site.

The whole core takes 84 to 92 clusters on the placements tried. With
thirteen cells a cluster this came to 1.5 to 1.6% of the placed cells, so the
cluster keeps only the cells that the block asks for, twelve. Release 1.5
has 90 clusters, 1,080 cells or 1.49% of its 72,638 placed cells, within the
0.8 to 1.5% that the plan allows, and its worst logic cell lies 26.5 um from
a complete cluster (run record *Release 1.5*). A cluster takes 1.66 um2. On release 1.7's placement 24 um took 92 clusters,
1.503% of the placed cells, so its reach is 24.5 um, which takes 90.

Insertion
~~~~~~~~~

The global placement hook (``flow/spares.tcl``) inserts the clusters after
global placement and before the first legalization:

- each cluster takes the free span of two rows nearest its site, within
  6 um, that no tap, memory, blockage, fence or other cluster occupies
  (FLW-970, FLW-971 if none is free);
- every spare cell is placed with status FIRM, so the legalizer, the tree,
  the repairs and the routing-stage moves treat it as fixed;
- every input pin is tied to the cluster's tie-low cell (net
  ``spare_cNN_low``), every output is left open, and the tie-high cell's
  output stays open for an ECO to use;
- gates, tie cells and the tie net are dont_touch. The flops are not,
  because the tree builder stops on a dont_touch flop. With their clock pin
  on the tie net they are no sink of the tree;
- scan stitching runs before the spares exist, and the re-order after the
  tree leaves out every ``spare_*`` flop, so no spare flop is in a chain.
  The floorplan check and the scan shift check leave a spare flop out of
  the chains only while every input of it sits on its tie net;
- the padding rule of the yield rules holds for the spare cells as for any
  other cell.

Cells are named ``spare_cNN_FUNCTION`` (``spare_c07_nand2``), and the hook
writes the placed position of every spare cell to ``spares_inserted.txt`` in
the flow's results.

Checks and hand-off
~~~~~~~~~~~~~~~~~~~

``make spare-report`` reads the final DEF and gives the counts by function
and region, the worst distance from a logic cell to the farthest cell of its
nearest complete cluster, and confirms that every spare input is on a tie
net, no spare output has a load, and no spare cell moved between insertion
and the final database. It fails on a layout with one cluster removed and on
one with a spare output loaded. The hand-off views carry a spare map
(instance, cell, cluster, region and location) written from the final DEF,
and the netlist and DEF hold the spares.

The spares cost no timing path and only their leakage in power. Their inputs
are held low, so they never switch.

Fill and decap
--------------

The ECO lays decap cells (``DECAPx10`` down to ``DECAPx1``, LVT) into the
free rows before the fillers. Each gap between two cells loses one site at
each end that meets a padded cell, and the widest decaps that fit are laid
from its left end. The plain fillers then take what is left, the padding
sites included, so a padding gap still holds nothing but filler.

.. list-table:: Decaps of the routed layout (run record *Decap cells*)
   :header-rows: 1

   * - Figure
     - Value
   * - Decap cells
     - 88,116
   * - Row length
     - 79,476.6 um
   * - Area
     - 21,458.7 um2, 37.3% of the core
   * - Fillers after them
     - 93,830

The decaps have no Liberty view, so neither timing nor power counts them, and
their leakage is not estimated.

Layout checks
-------------

``scripts/yield_report.py`` reads the routed DEF and fails on any breach of
the three yield rules: a trunk wire below M5 on a clock net above the leaves,
a cell other than a filler within one site of a padded cell, and any shape,
supply included, on a reserved M6 or M7 track. On a clock net above the
leaves, a wire or patch on M1 to M4 whose drawn extent is under 0.5 um is a
landing, the stub between a via stack and a clock pin, and a longer one fails
as a trunk wire. A landing must reach a pin of its own net through shapes
below M5, and every net above the leaves must have a wire on M5 or M6; the
report fails a net without one and a landing that reaches no pin. It gives
the longest landing and the total landing length against the length of the
same nets on M5 and M6.
``scripts/clock_report.py`` measures insertion delay and skew of ``clk`` and
of ``pclk`` at both corners and in both modes, one fresh timing session each,
and fails over 350 ps or 80 ps. ``tests/cases/bad_yield.def`` and
``tests/cases/bad_clock.def`` break every rule of the two reports (``make
yield-report-bad``, ``make clock-report-bad``), and
``tests/cases/bad_pclk.def``, with a short ``clk`` tree beside a long ``pclk``
one, fails ``make clock-report`` on the ``pclk`` figures alone. The bad yield layout also
holds a 0.618 um M3 wire on a trunk net, which must fail, beside a 0.468 um
M3 landing that reaches no pin. ``tests/cases/bad_yield_landing.py`` writes
two more bad layouts, each with one fault alone: a net above the leaves with
no M5 or M6 wire (``bad_yield_no_trunk.def``) and a landing that ends short
of the pin (``bad_yield_stub.def``); ``make yield-report-bad`` sees each fail.

Read path
---------

A bank read leaves the macro 240 ps after the clock (typical view, 10%
derate). The worst such path at global placement, from ``bank_g0_b3`` into the
output unit's data register, arrives at 746 ps against 946 ps required, with
200 ps to spare for the tree's skew and for routing.

On the routed layout of release 1.1, with the engine in the east region,
``make read-paths`` times each tower's reads on the sign-off's layout and
slow-corner parasitics. The worst read into the engine starts in tower 0
(+241.4 ps, ``bank_g0_b3`` into an engine lane register), and the worst read
of all goes from tower 0 into the output unit's data register (+161.4 ps). On
release 1.2's sign-off layout, with the memories clocked with the block's
earliest register, the same report gives +241.8 ps into the engine
(``bank_g0_b3``) and +164.6 ps into the output unit (``bank_g0_b1``). On
release 1.3's sign-off layout, with the engine and the output unit in the
east region and each memory clocked ahead of its own write registers, the
worst reads are +381.1 ps into the engine (``bank_g0_b0``) and +238.2 ps
into the output unit (``bank_g1_b1``); the reads from tower 2 keep +441.6
and +309.4 ps. These paths rest on the memories' typical-only view and are
estimates.

Scan
----

After the floorplan every plain flop becomes its scan twin (``DFFHQNx<n>`` to
``SDFHx<n>``). The scan flops have only QN, so the chains invert. The reset
synchronizers (asynchronous flops) and the flops of every ``sync_cell``
instance stay plain. Every clock gate's SE goes to ``scan_en``.

After a first global placement the flops are stitched by location into 16
chains. The ``pclk`` flops form chain 0. The ``clk`` flops are cut into 15
slabs of equal count from west to east, and each slab runs from south to
north. A flop that samples another clock's flop never ends a chain.

.. list-table:: Scan on the first full netlist
   :header-rows: 1

   * - Item
     - Value
   * - Scan flops
     - 17,553
   * - Plain synchronizer flops
     - 20
   * - Clock gates tied to ``scan_en``
     - 1,143
   * - Chain 0 (``pclk``)
     - 760 flops
   * - Chains 1 to 15 (``clk``)
     - 1,119 or 1,120 flops

During shift the tester holds ``scan_en`` and ``scan_mode`` high and both
resets high (inactive), and drives and strobes every scan pin 4 ns into its
10 ns cycle. In scan mode the reset synchronizers pass the pins straight
through, so a reset reaches the registers only through their D logic, which
SE deselects while the chains shift. Shift mode's constraints therefore hold
``rst_n`` and ``presetn`` at 1.

Scan-enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flop and clock gate, 17,962 pins
on the committed netlist, and is held constant in both modes. The repairs
then see no slew on it and buffer it for fanout alone, which left leaf nets
over the 320 ps limit at SS. Its tree is built just before global routing,
from the final placement:

- The SE pins are cut by location into leaves of at most 48 pins whose
  bounding box has a half perimeter of 50 um or less. Each leaf is driven by
  a ``BUFx6f`` (LVT) at the centre of its pins.
- ``BUFx12f`` branches take up to 12 children each. A group wider than
  120 um (half perimeter) is first cut in two across its longer side, so
  that no branch net runs far.
- A chain of ``BUFx12f`` repeaters, at most 80 um apart, runs from the pin to
  the top of the tree.
- A leaf whose pins all lie in one fence (the transit stages) puts its buffer
  in that fence.

The flow's fanout buffers on ``scan_en`` are removed first. The new buffers
go into free sites with every other cell held in place, so the clock tree
and the repaired paths do not move, and the tree is dont_touch from then on.
It is built that late because the main placement starts again from the core
centre: a tree built at scan stitching spread out there, to leaf nets of up
to 146 um. The ECO sizes up any driver whose loads still see more than
250 ps at SS (``ECO_SCAN_ENABLE_SLEW``). The tree nets are plain signal
nets, so neither the clock tree builder nor the clock layer rules touch them.

.. list-table:: Scan-enable tree of the routed layout (run record *Scan-enable tree and resets in shift mode*)
   :header-rows: 1

   * - Figure
     - Value
   * - Buffers
     - 564 (440 ``BUFx6f``, 124 ``BUFx12f``)
   * - Worst SE slew, SS, extracted
     - 143.6 ps (limit 320 ps)
   * - Drivers sized up by the ECO
     - 0

Results at placement
--------------------

First full netlist, slow corner with the constraints' derates, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst functional setup slack, ``clk``
     - +6.5 ps (``u_decim_engine.u_engine0.first_i_low[22]``)
   * - Worst bank read path
     - +199.7 ps
   * - Worst ``pclk`` setup slack
     - +4,959 ps
   * - Global route, edges over the derated capacity
     - 271 (272 tracks), all within the layers' real capacity

Two path sets still fail in the functional constraints, both through scan
ports: ``scan_out[13]`` misses its 400 ps output budget by 5 ps, and paths
between ``scan_in``/``scan_out`` and the chains' ``clk`` flops fall under the
1 ns limit between ``pclk`` and ``clk`` (-3,358 ps), because the scan ports
are timed against ``pclk``. Both belong to the shift mode.

Results after routing
---------------------

Committed netlist with one butterfly, after the ECO, flow figures at both
corners unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func
     - +33.3 ps
   * - Worst setup slack, shift, slow corner
     - +11.5 ps
   * - Worst hold slack
     - +9.8 ps
   * - Global route, edges over capacity
     - 265 (0.2% of the die), cleared by detailed routing
   * - Detailed route violations
     - 0
   * - Cells without fillers
     - 93,019 (8,690 taps)
   * - SLVT share
     - 6.4%
   * - Clock insertion delay and skew, slow corner
     - 300.7 ps, 46.6 ps
   * - Static IR drop, 50 um feed points, typical corner
     - 37.7 mV VDD, 38.7 mV VSS (limit 14 mV)

