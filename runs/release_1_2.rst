Release 1.2: make signoff from a clean checkout
===============================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``638bcf4``, with an empty home folder and an empty build folder. It
built every stage from synthesis to GDS, wrote and checked the hand-off views,
ran the whole sign-off and then the own checks, and exited 0 after 56
minutes. The sign-off ended ``SIGNOFF PASS``, with ``signoff/pending`` empty.
Its figures are in ``runs/signoff.csv`` and the picture is
``runs/release_1_2_routed.png``. The commits after ``638bcf4`` change
documents and records, none of which ``make signoff`` reads.

The RTL is that of releases 1.0 and 1.1. The flow changes since release 1.1:

- clock gates with at most 16 registers drive them directly, sized for
  their balanced arrival and a clock slew within 80 ps at the slow corner
  (prach_fde floorplan, clocking and power, Clock gate groups);
- each memory is clocked with the block's earliest register at the slow
  corner, through tree taps that are timed in turn and delay buffers
  (Memory clocks);
- the scan chains are re-ordered after the tree by leaf net and clock
  arrival (``flow/scan_reorder.tcl``);
- hold repair may use HB2xp67 to HB4xp67 (Hold repair cells);
- the M5 to M8 stacks are left off only inside the bank gaps (Power grid);
- M6 and M7 are not derated in global routing, and the outer towers'
  bank-register strips are 10 um wide (Routing and ECO);
- the ECO repairs hold to 7 ps in place of 5 ps (Routing and ECO);
- flow messages FLW-908, FLW-909 and FLW-911 each name one message; the
  stack and blockage messages became FLW-921 to FLW-923, and the new ones
  are FLW-924 to FLW-934.

Global routing
--------------

Global routing ended with no gcell edge over capacity after its first pass
(17 of its 30 extra iterations) and after each repair that followed: the
incremental routing after timing repair first left 82 tracks over and then
rerouted them in its own passes, and the log of the global-route stage has
no GRT-9010 line, which names edges over capacity. Its tightest area, (236.0, 74.1)
to (238.3, 76.4) um at the pin edge of ``bank_g2_b2``, was at 119% of what
detailed routing can fill, with 2.3% of the die above 100%, and its wire
length was 1,149,951 um. Detailed routing ended with 0 violations. Hold
repair inserted 3,441 buffers after the tree, 1,198 after global routing and
618 in the ECO.

Sign-off lines
--------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  coverage     5 of 5 items passed, 842 s
   PASS  bench        10 of 10 items passed, 918 s
   PASS  electrical   13 of 13 items passed, 969 s
   PASS  slack        39 of 39 items passed, 974 s
   PASS  clocks       16 of 16 items passed, 1536 s
   PASS  power        4 of 4 items passed, 1606 s
   PASS  ir           2 of 2 items passed, 2683 s
   PASS  routing      6 of 6 items passed, 2725 s
   PASS  rtl          7 of 7 items passed, 2736 s
   PASS  gatesim      12 of 12 items passed, 2810 s
   PASS  drc          3 of 3 items passed, 2940 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
           note: 59585 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3037 s
           note: survivor 93 (control): rtl/capture.sv:208: 'stage1_word == head_word' stuck at 0, in the logic of u_capture.conflict
           note: survivor 110 (control): rtl/bank_array.sv:104: u_decim_engine.u_engine0.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_bank_array.bank_ce
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

   setup/func/SS   0.072553 ns (at least 0), u_decim_engine.u_engine1.word_taps[10]$_DFFE_PP_/QN to u_decim_engine.u_engine1.first_q_high[22]$_DFFE_PP_/D
   setup/shift/SS  0.21596 ns (at least 0), u_apb_regs.mem_macro[2]$_DFFE_PP_/QN to u_bank_array.bank_wdata[1286]$_DFFE_PP_/D
   hold/func/FF    0.010265 ns (at least 0), u_bank_array.bank_wdata[1118]$_DFFE_PP_/QN to u_bank_array.bank_wdata[1121]$_DFFE_PP_/SI
   slew/func/TT    52.319 ps (at most 60), u_nco_mixer.u_cordic.stage[5].quadrant[0]$_DFFE_PP_/CLK; 0 of 16942 pins over
   drop/VDD        0.746 % (at most 2), 5.22 mV at clkbuf_5_0__f_clk_spine (200.232, 99.63)
   drop/VSS        1.1057 % (at most 2), 7.74 mV at output1718 (280.071, 21.06)

Own checks
----------

::

   15 passed, 0 failed                                            (model tests)
   PASS: SLVT share 10.6% is within 25%
   clock_report clk func slow: 16177 registers, 0 untimed, insertion 304.7 ps (limit 350.0), skew 53.9 ps (limit 80.0), earliest early arrival 217.9 ps PASS
   clock_report clk func fast: 16177 registers, 0 untimed, insertion 207.0 ps (limit 350.0), skew 38.7 ps (limit 80.0), earliest early arrival 146.0 ps PASS
   PASS  clock layers: 1693 clock nets, 143 above the leaves, 0 trunk wires or patches below M5, 7318 landings, 0 unrouted
   PASS  padding: 37080 padded cells, 0 with a cell other than filler in the gap
   PASS  reserved tracks: 222432 shapes on M6 M7, 0 on a reserved track
   16914 scan flops, all in 16 chains ... SCAN PASS
   0 failed                                                       (floorplan check)

Shift mode gives the same clock figures as functional mode. The yield report
also found no net above the leaves without an M5 or M6 wire and no landing
short of a pin (0 of 7,318). The four-state check and the hand-off checks
passed as well. The hand-off models differ from flat timing of the routed
block by +0.64 to -0.80 ps at SS and +0.12 to -0.45 ps at FF at any port,
except setup at the inputs in shift mode, where the model of
``m_axis_bin_tready`` is 3.50 ps (SS) and 6.11 ps (FF) more pessimistic than
flat timing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack, SS, func / shift
     - +72.6 ps / +216.0 ps
     - +80.2 ps / +228.9 ps
   * - Hold slack, FF
     - +10.3 ps
     - +5.0 ps
   * - Clock insertion and skew, SS (own report)
     - 304.7 ps, 53.9 ps
     - 336.3 ps, 66.2 ps
   * - Power on the workload
     - 68.3 mW, 47.2 mW in the memories
     - 69.8 mW, 47.2 mW in the memories
   * - Static drop, VDD / VSS
     - 0.75% / 1.11% (5.2 mV / 7.7 mV)
     - 0.87% / 1.44% (6.1 mV / 10.1 mV)
   * - Routed wire length (sign-off)
     - 976,018 um
     - 952,647 um
   * - Cells after synthesis / placed
     - 59,004 / 72,478
     - 59,004 / 84,017
   * - Hold buffers, count and area
     - 5,257, 409.9 um2
     - 16,637, 1,388.9 um2
   * - Clock tree buffers, clock nets above the leaves
     - 513, 143
     - 1,654, 1,330
   * - Global-route overflow before detailed routing
     - 0 edges
     - 6 edges
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
   * - Mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

``runs/buffers.rst`` gives the hold buffers' count and area by class. The
placed cells fell by 11,539 and the repeaters by 11,326 (25,398 to 14,072):
hold buffers by 11,380 and clock tree buffers by 1,141, while the other
repeaters grew by 1,195. Every limit of the specification holds.

Two figures moved the wrong way:

- Setup slack at SS fell by 7.6 ps in functional mode and 12.9 ps in shift
  mode, and stays positive. The worst functional path now runs inside the
  decimation engine between two clock gates on one leaf buffer (report
  above). Its launch gate is an ICGx2 that drives its nine registers
  directly, so the gate's stage lies off the common clock path and carries
  the 5% derate without credit. The path was not the worst one of release
  1.1; we read the two reports and did not isolate a single cause. The worst
  shift-mode path, from the APB register ``mem_macro[2]`` into a bank
  write-data register, passes no memory clock.
- Routed wire length rose by 2.5%, and global routing's by 1.6% (1,131,873 to
  1,149,951 um). Clock gates, scan order, memory clocks, the strip width and
  the routing derating changed together, and no run split the wire length
  among them.

Hold slack at FF rose from +5.0 to +10.3 ps, and that margin cost buffers:
the ECO's hold margin went from 5 to 7 ps, and the ECO inserted 618. With
5 ps (run ``r12_gate_slew`` below) sign-off read +3.6 ps at a bank
write-data input where the ECO had read +5.7 ps, under the +5.0 ps of
release 1.1. The flow's own hold margin stays at 10 ps.

The clock insertion fell by 31.6 ps, because 1,141 tree buffers behind the
clock gates are gone. The skew fell with it, and the memories sit at the
early end of the spread: the earliest late arrival at SS is a memory clock
pin (``bank_g2_b0``). Power, the drop and every path through a memory rest
on the memories' typical-only timing and power views and the limits' added
3 mW and 2 mW a memory, so those figures are estimates.

Flow runs toward this release
-----------------------------

All at 8 threads in one build folder unless named otherwise; each is in
``runs/runs.csv``. The hold counts are the RSZ-0032 lines of the tree stage
and of global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (tree + global route)
     - Global-route edges over
   * - ``r12_first``
     - gates drive their registers (no sizing), memory taps picked by their
       predicted arrival, scan re-order, HB1 to HB4 free
     - 3,864 + 1,613
     - 3
   * - ``r12_memory_buffers``
     - HB1 barred, gates sized for arrival, scan order weighs arrival,
       memory taps timed in turn, delay buffers, reach 150 um
     - 4,036 + 1,136
     - 6, then 4 after the repairs
   * - ``r12_lower_layers``
     - M2 to M5 derated 45% in place of the stock setting
     - (tree unchanged) + 1,172
     - 263
   * - ``r12_gap_band``
     - stacks off across the whole gap band, channels included
     - 3,867 + 1,212
     - 8, then 6
   * - ``r12_m6_5pct``
     - as ``r12_gap_band`` with M6 and M7 at 5%
     - (unchanged) + 1,212
     - 8, then 6
   * - ``r12_m6_0pct``
     - M6 and M7 not derated
     - (unchanged) + 1,218
     - 1 (M3, tower 0's strip)
   * - ``r12_candidate``
     - stacks back to the gap boxes, strip 10 um; whole sign-off
     - 3,490 + 1,141, and 316 in the ECO
     - 0
   * - ``r12_gate_slew``
     - gate sizes bounded by slew (own build folder); then ECO margin 7 ps
     - 3,441 + 1,198, then 618 in the ECO
     - 0

The whole sign-off of ``r12_candidate`` passed every check but two: clocks,
with 28 register clock pins behind three ICGx1 gates at 61.6 ps against
60 ps at the typical corner, and record, whose figures were not renewed in
that run. Its setup slack at SS was +38.4 ps, on a path launched by an ICGx1
with ten registers at 79 ps of slew. ``r12_gate_slew`` answers both, and its
slack, electrical and clocks checks passed (``signoff run --only`` in its own
folder) before this release.

Release bars
------------

``signoff run signoff/prach_fde.toml -j 8 --release`` ran in the same clone of
``638bcf4``, on the build of the run above, with the figures that run had
recorded in ``runs/signoff.csv``, into a folder of its own. It took 49
minutes and exited 0:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        10 of 10 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 2407 s
   PASS  slack        39 of 39 items passed, 2416 s
   PASS  drc          3 of 3 items passed, 2732 s
   PASS  mutants      2 of 2 items passed, 2913 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing open, and the record check held all 18
figures within 2% of the recorded file.

Not met or not run
------------------

- The memory clock target is the block's earliest register at placement,
  not each memory's own writers, and after routing 9 of the 15 memories
  arrive after their earliest write register (prach_fde floorplan, clocking
  and power, Memory clocks).
- DRC ran on the sign-off's sample of 124 windows, and LVS traces metal to
  pins without device extraction, as the kit allows.
