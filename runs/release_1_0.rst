Release 1.0: make signoff from a clean checkout
===============================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``5f315a8``, with an empty home folder and an empty build folder. It
built every stage from synthesis to GDS, wrote and checked the hand-off views,
ran the whole sign-off and then the own checks, and exited 0 after 80 minutes
(about 495 CPU minutes). The sign-off ended ``SIGNOFF PASS``, with
``signoff/pending`` empty. Its figures are in ``runs/signoff.csv`` and the
picture is ``runs/release_routed.png``. The commits after ``5f315a8`` change
documents, records and unit benches only, none of which ``make signoff``
reads.

What changed since the last whole run (frozen RTL, ``SIGNOFF OPEN``):

- the CORDIC's five guard bits (model test within its 2-LSB bound);
- a clock gate in front of every memory, enabled by its own access;
- six-cut M5 to M8 stacks and feed points under 16 um pads
  (``runs/ir_grid.rst``);
- soft blockages in the bank gaps, fenced bank registers and M6/M7 derated
  10% in global routing (``runs/routing.rst``);
- the scan-enable tree built for slew before global routing
  (``runs/scan_enable.rst``), the resets held inactive in shift mode, decap
  cells (``runs/decap.rst``);
- the hand-off views and their checks (``runs/handoff_views.rst``).

Sign-off lines
--------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 2020 s
   PASS  slack        39 of 39 items passed, 2023 s
   PASS  bench        10 of 10 items passed, 2054 s
   PASS  coverage     5 of 5 items passed, 2551 s
   PASS  power        4 of 4 items passed, 2637 s
   PASS  routing      6 of 6 items passed, 3418 s
   PASS  clocks       16 of 16 items passed, 3419 s
   PASS  ir           2 of 2 items passed, 3539 s
   PASS  gatesim      12 of 12 items passed, 3911 s
   PASS  rtl          7 of 7 items passed, 4133 s
   PASS  drc          3 of 3 items passed, 4184 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
           note: 66691 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4315 s
           note: survivor 93 (control): rtl/capture.sv:208: 'stage1_word == head_word' stuck at 0, in the logic of u_capture.conflict
           note: survivor 110 (control): rtl/bank_array.sv:104: u_decim_engine.u_engine0.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_bank_array.bank_ce
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

::

   15 passed, 0 failed                                            (model tests)
   PASS: SLVT share 9.5% is within 25%
   clock_report clk func slow: 16177 registers, 0 untimed, insertion 321.0 ps (limit 350.0), skew 55.3 ps (limit 80.0)
   clock_report clk func fast: 16177 registers, 0 untimed, insertion 222.2 ps (limit 350.0), skew 49.2 ps (limit 80.0)
   PASS  clock layers: 3013 clock nets, 1310 above the leaves, 0 trunk wires or patches below M5, 17858 landings, 0 unrouted
   PASS  padding: 37032 padded cells, 0 with a cell other than filler in the gap
   PASS  reserved tracks: 305924 shapes on M6 M7, 0 on a reserved track
   16914 scan flops, all in 16 chains ... SCAN PASS
   0 failed                                                       (floorplan check)

The four-state check and the hand-off checks passed as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Frozen layout (last whole run)
   * - Setup slack, SS, func / shift
     - +46.1 ps / +134.6 ps
     - +34.1 ps / +117.5 ps
   * - Hold slack, FF
     - +7.1 ps
     - +7.2 ps
   * - Clock insertion and skew, SS (own report)
     - 321.0 ps, 55.3 ps
     - 303.0 ps, 51.0 ps
   * - Power on the workload
     - 71.1 mW, 47.2 mW in the memories
     - 107.1 mW, 84.4 mW in the memories
   * - Static drop, VDD / VSS
     - 0.79% / 1.16% (5.5 mV / 8.2 mV)
     - 4.99% / 4.92%
   * - Cells after synthesis / placed
     - 59,004 / 88,375
     - 58,712 / 84,172
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
   * - Mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

Power, the drop and every path through a memory rest on the memories'
typical-only timing and power views and the limits' added 3 mW and 2 mW a
memory, so those figures are estimates.

Not met or not run
------------------

- Global routing of this layout ends with 136 gcell edges one track over
  (169 after the first pass), at mid-height around towers 0 and 1. Before the
  memory clock gates the same flow ended at 2. The gates' layout inserted
  15,586 hold buffers in place of 12,211, many at the memory inputs near
  mid-height. Detailed routing ended with 0 violations, but the requirement to
  start it with no overflow is not met in this release.
- ``signoff run --release`` ran later, on the same checkout and build (see
  below).
- DRC ran on the sign-off's sample of 124 windows, and LVS traces metal to
  pins without device extraction, as the kit allows.

Release bars
------------

``signoff run signoff/prach_fde.toml -j 8 --release`` ran in the same clone of
``5f315a8``, on the build of the run above, with the figures that run had
recorded in ``runs/signoff.csv``. It took 75 minutes (about 500 CPU minutes,
12.4 GB at most) and exited 0:

::

   PASS  slack        39 of 39 items passed, 717 s
   PASS  bench        10 of 10 items passed, 2268 s
   PASS  ir           2 of 2 items passed, 4063 s
   PASS  drc          3 of 3 items passed, 4348 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4513 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing open. The figures equal those above, and the
record check held all 18 of them within 2% of the recorded file.
