Release 1.3: make signoff from a clean checkout
===============================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``b4f9133``, with an empty home folder and an empty build folder. It
built every stage from synthesis to GDS, wrote and checked the hand-off views,
ran the whole sign-off and then the own checks, and exited 2 after 69
minutes, because one own check failed. The sign-off ended ``SIGNOFF PASS``
with 28 checks passed. Every own check passed but the unit map (Units in
their regions, below). Its miss was listed in ``signoff/pending`` after the
run, under a key of the project's own, which the sign-off does not read; at
``b4f9133`` the file was empty. The sign-off's figures are in
``runs/signoff.csv`` and the picture is ``runs/release_1_3_routed.png``. The
commits after ``b4f9133`` change documents, records, a counting script that
``make signoff`` does not run, and ``signoff/pending``, whose new row the
sign-off does not read.

The RTL is that of releases 1.0 to 1.2. The flow changes since release 1.2:

- the floorplan along the data flow: three 15 um channels, the transform
  engine and ``twiddle`` in the east region, ``hist0`` and ``hist1`` at the
  south and north edges against tower 0, and the units' regions in the
  floorplan generator; no unit is fenced, and the bank-register strips of
  towers 0 and 2 are gone (prach_fde floorplan, clocking and power, Towers
  and regions; ``runs/unit_floorplan.rst``);
- each memory's clock planned from its own write registers, within a skew
  bound over every register and memory clock pin and its read paths' slack
  (Memory clocks);
- HB2xp67 to HB4xp67 barred but for the hold repairs, which now run after
  the setup repairs in the tree, global-routing and ECO stages (Hold repair
  cells);
- the tree and global-routing repairs aim for 40 ps of setup slack, and the
  clock gates that drive their registers are sized for 50 ps of slew in
  place of 80 ps (Clock gate groups, ``runs/setup_fall.rst``);
- global routing holds back 10% of M2 to M5 in place of the stock 25%
  (Routing and ECO);
- the ECO moves tree buffers that abut their clock gate and routes again
  clock trunks that dip below M5, ahead of its repairs (Routing and ECO);
- new flow messages FLW-936 and FLW-937 (memory clocks) and FLW-941 to
  FLW-944 (clock trunks).

A first run of ``7ff4b01`` stopped at the hand-off, where the yield report
failed on two gate-to-buffer nets without a trunk and one M4 jog in a
trunk. ``b4f9133`` mends both in the ECO (run ``r13_release_try`` in the
run table).

Global routing
--------------

Global routing ended with no gcell edge over capacity after its 18th extra
iteration of 30, and the incremental routing after the timing repair left 32
tracks over that it then rerouted in its own passes; the stage's log has no
GRT-9010 line, which names edges over capacity. Its tightest area, (177.8,
107.2) to (180.1, 109.4) um at the mouth of tower 1's channel, was at 119% of
what detailed routing can fill, with 4.4% of the die above 100%, and its
wire length was 991,696 um. Detailed routing ended with 0 violations and
824,417 um of wire. Hold repair inserted 3,015 buffers after the tree, 1,145
after global routing and 751 in the ECO. The ECO found two clock nets
without a trunk and one trunk shape below M5, moved two tree buffers and
routed five nets again, and then found none (FLW-942, FLW-943).

Sign-off lines
--------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  crossings    8 of 8 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 430 s
   PASS  slack        39 of 39 items passed, 435 s
   PASS  coverage     5 of 5 items passed, 1210 s
   PASS  bench        10 of 10 items passed, 1741 s
   PASS  clocks       16 of 16 items passed, 2111 s
   PASS  power        4 of 4 items passed, 2240 s
   PASS  ir           2 of 2 items passed, 2691 s
   PASS  routing      6 of 6 items passed, 3042 s
   PASS  gatesim      12 of 12 items passed, 3292 s
   PASS  rtl          7 of 7 items passed, 3540 s
   PASS  drc          3 of 3 items passed, 3542 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
           note: 57254 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3640 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

   setup/func/SS   0.081323 ns (at least 0), u_nco_mixer.u_cordic.stage[5].rotate.y[6]$_DFFE_PP_/QN to u_nco_mixer.u_cordic.stage[6].rotate.x[20]$_DFFE_PP_/D
   setup/shift/SS  0.26922 ns (at least 0), u_apb_regs.mem_data[30]$_DFFE_PP_/QN to u_decim_engine.u_engine0.mem_wdata[30]$_DFFE_PP_/D
   hold/func/FF    0.011103 ns (at least 0), u_txp_pipe.txp_out_data[246]$_DFF_P_/QN to u_txp_pipe.txp_out_data[198]$_DFF_P_/SI
   slew/func/TT    41.565 ps (at most 60), u_bank_array.dbg_rdata[75]$_DFFE_PP_/CLK; 0 of 16942 pins over
   drop/VDD        0.92643 % (at most 2), 6.48 mV at u_decim_engine.hist0.u_ram (95.86, 23.328)
   drop/VSS        1.2446 % (at most 2), 8.71 mV at clkbuf_leaf_76_clk_spine (270.27, 118.8)

The own checks: model tests 15 of 15; SLVT share 12.1%; ``make clock-report``
PASS at both corners in both modes; the yield report PASS (145 clock nets
above the leaves, all with an M5/M6 trunk, 0 landings short of a pin);
scan shift PASS through all 16 chains; the four-state check PASS on RTL and
netlist; the floorplan check 0 failed. The unit map failed (Units in their
regions).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Setup slack, SS, func / shift
     - +81.3 ps / +269.2 ps
     - +72.6 ps / +216.0 ps
   * - Hold slack, FF
     - +11.1 ps
     - +10.3 ps
   * - Clock insertion / skew, SS (own report)
     - 332.3 / 74.5 ps
     - 304.7 / 53.9 ps
   * - Power on the workload
     - 67.8 mW, 47.3 mW in the memories
     - 68.3 mW, 47.2 mW in the memories
   * - Placed cells
     - 70,799
     - 72,478
   * - Hold buffers, count and area
     - 4,911, 380.6 um2
     - 5,257, 409.9 um2
   * - Routed wire length (sign-off)
     - 824,923 um
     - 976,018 um
   * - Static drop, VDD / VSS
     - 0.93% / 1.24% (6.5 mV / 8.7 mV)
     - 0.75% / 1.11% (5.2 mV / 7.7 mV)
   * - Global-route overflow before detailed routing
     - 0 edges
     - 0 edges
   * - HB cells outside hold repair
     - 1
     - 519
   * - Memory-input hold buffers
     - 1,843
     - 2,024

Routed wire fell by 15.5%, setup rose by 8.7 ps in functional mode and
53.2 ps in shift mode, hold by 0.8 ps, power by 0.5 mW, and the placed cells
by 1,679. Every limit of the specification holds. Three figures moved the
wrong way:

- Clock insertion at SS rose by 27.6 ps and skew by 20.6 ps (own report;
  sign-off's clocks check reads 62.2 ps of skew against 39.4 ps). The
  latest pin at SS is a register of the transit bus's first stage
  (``u_txp_pipe.data_first[94]``), in the north band of the east region,
  behind its valid gate and that gate's buffer tree, and the earliest is a
  memory clock pin (``bank_g0_b1``), clocked early by the new memory target,
  which is bounded by the skew alone. We did not split the insertion's rise
  between the floorplan, the lower gate slew bound and the ECO's moved
  buffer in front of that gate's tree. Insertion keeps 17.7 ps and skew
  5.5 ps to their limits.
- The static drop rose from 0.75% to 0.93% on VDD and from 1.11% to 1.24% on
  VSS. The worst VDD point is now ``hist0``, which stands at the south edge
  (95.86, 23.33 um), and the worst VSS point a leaf buffer in the east
  region beside ``twiddle``. Both stay well inside 2%; the grid itself did
  not change.
- The transit bus's hold buffers rose from 689 to 1,185, since its first
  stage is the latest-clocked part of the block and its ports keep a
  minimum input delay of 0.

Units in their regions
----------------------

The target was at least 90% of each unit of over 1,000 cells in its region.
``make unit-map`` on the release layout fails it for every judged unit:

::

   u_apb_regs in control:      1574 of 2293 cells (68.6%)
   u_bin_out in output:         271 of 2075 cells (13.1%)
   u_capture in capture:        955 of 2295 cells (41.6%)
   u_cfg_cdc in control:        478 of 1039 cells (46.0%)
   u_decim_engine in decimation: 11632 of 15541 cells (74.8%)
   u_nco_mixer in mixer:       6663 of 9425 cells (70.7%)
   u_xform_engine in engine:  10255 of 13384 cells (76.6%)
   u_bank_array tower 0/1/2:   75.2% / 82.8% / 88.6%

More than three well-founded ways of holding the units were tried
(``runs/unit_floorplan.rst``). In this placer a region is closed to every
cell outside its group, and every fence, in the main placement, in an
incremental one or in legalization alone, cost the placement 22 to 66% more
wire or left global routing hundreds of edges over. The release therefore
leaves the units to the placer, in a floorplan whose pins, memories and
towers lead them along the data flow, and meets the wire, overflow and setup
targets that the fences missed. The best figures are the table above; what
limits them is the placer's regions, and the buses that pull the capture
unit, the output unit and the configuration copy into the towers' channels.

Memory clocks
-------------

Every memory's target at the tree stage was 275.6 ps, the block's latest
register (340.6 ps) less the 65 ps skew budget, which bound it before the
40 ps lead over its own first write register did; the planned leads came to
14.6 to 21.6 ps (FLW-913). ``make memory-clocks`` on the sign-off's layout,
one corner a session:

::

   SS: memories 258.3 to 290.6 ps, 0 of 15 after their earliest write register
       (leads 9.5 to 33.8 ps); registers 261.0 to 328.4 ps;
       skew over 16177 register and memory clock pins 70.0 ps, margin 10.0 ps
   FF: memories 169.5 to 193.7 ps, 0 of 15 after their earliest write register
       (leads 4.3 to 20.8 ps); registers 166.4 to 219.4 ps;
       skew 53.0 ps, margin 27.0 ps

Release 1.2 had 5 memories after their earliest write register at SS on its
sign-off layout (9 in our own earlier timing session) and 6 at FF. The
memory-input hold buffers fell from 2,024 to 1,843; ``runs/buffers.rst``
gives them by memory. The lead is bounded by the skew, whose margin fell
from 26 to 10 ps.

Setup fall of release 1.2
-------------------------

The fall of release 1.2 lay in the data paths of the decimation engine, not
in the direct drive of the clock gates, and the gates keep driving their
registers (``runs/setup_fall.rst``). The gate slew bound went from 80 to
50 ps, which takes up to 4 ps of clock-to-output off the registers on the
slowest gates. Setup at SS is now +81.3 ps in functional mode
and +269.2 ps in shift mode. The worst functional path runs inside the
mixer's CORDIC (``stage[5].rotate.y[6]`` to ``stage[6].rotate.x[20]``), and
the decimation engine's paths that led in release 1.2 no longer lead; the
worst shift path is the APB crossing into the decimation engine's memory
write data.

DRC windows
-----------

The drc check judges 124 of the die's 620 windows in each draw. On the
release build we ran it on four further draws, each with its own output
folder (``signoff run signoff/prach_fde.toml --only drc --seed N -j 4 --out
...``, one after the other, 16 to 17.5 minutes each, 3.3 GB at most):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Stock markers, not judged
   * - release run (no seed)
     - PASS, 0 violations
     - 57,254 in 15 rules
   * - ``--seed 2``
     - PASS, 0 violations
     - 60,344 in 15 rules
   * - ``--seed 3``
     - PASS, 0 violations
     - 57,846 in 15 rules
   * - ``--seed 4``
     - PASS, 0 violations
     - 57,877 in 13 rules
   * - ``--seed 5``
     - PASS, 0 violations
     - 57,794 in 15 rules

``scripts/drc_windows.py`` finds each window from the shapes in its GDS: the
five draws covered 293 distinct windows of the 620 (47%). A window over a
memory can hold nothing but its tap cell, and four such windows (one in draw
4, three in draw 5) were placed by their tap alone, so the count may be off
by a few. The draw favours windows that hold more wires, which is why the
draws overlap. The other 327 windows were not judged.

Release bars
------------

``signoff run signoff/prach_fde.toml --release -j 8 --out ...`` on the same
build, in its own output folder, ended ``SIGNOFF PASS`` with 29 checks
passed and exit 0 after 63 minutes; its record check compared the 18 figures
of ``runs/signoff.csv`` and found all within 2%.

::

   PASS  drc          3 of 3 items passed, 3470 s
   PASS  mutants      2 of 2 items passed, 3568 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Landing check
-------------

``.ci/run`` on a clean clone of ``d1710f3`` with an empty home folder
(``make test``: model tests, the sign-off's lock, design, bench, mutant and
coverage checks, the flow through placement, the equivalence proof, the
early sign-off, the floorplan check and every bad input, the unit map's
among them) exited 0 after 14.7 minutes, with ``signoff run --release``
running beside it.

What was not checked
--------------------

- The bank read paths were timed by ``make read-paths`` on the release's
  sign-off layout (worst +381.1 ps into the engine from ``bank_g0_b0`` and +238.2 ps into
  the output unit from ``bank_g1_b1``, against +241.8 and +164.6 ps in release
  1.2); they rest on the memories' typical-only view.
- Flow results at another thread count were not compared; the release is
  built at 8, and the floorplan runs at 4 and 8 gave the same figures.
- Mutant survivors 93 and 110, the LVS without device extraction and the
  typical-only memory views are unchanged from release 1.2.
