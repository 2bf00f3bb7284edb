Release 1.1: make signoff from a clean checkout
===============================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``289b41a``, with an empty home folder and an empty build folder. It
built every stage from synthesis to GDS, wrote and checked the hand-off views,
ran the whole sign-off and then the own checks, and exited 0 after 70
minutes. The sign-off ended ``SIGNOFF PASS``, with ``signoff/pending`` empty.
Its figures are in ``runs/signoff.csv`` and the picture is
``runs/release_1_1_routed.png``. The commits after ``289b41a`` change
documents and records and add the ``make read-paths`` report, none of which
``make signoff`` reads.

The RTL is that of release 1.0. Two layout changes came in between
(``runs/routing_gaps.rst``):

- ``hist0`` and ``twiddle`` stand below the height of tower 0's bank gap and
  ``hist1`` above it, so that M2 to M4 wires from the west region can enter
  the gap;
- the M8 straps that cross the height of a bank gap carry no M5 to M8 stacks,
  so that their M6 tracks stay free for signals.

Global routing
--------------

Global routing left 6 gcell edges one track over the adjusted capacity, each
with free tracks, after the first pass and after each repair that followed,
against 136 in release 1.0. Its tightest area, (119.7, 70.7) to (122.0, 73.0)
um at tower 0's east column, was at 114% of what detailed routing can fill,
with 1.6% of the die above 100%, and its wire length was 1,131,873 um.
Detailed routing ended with 0 violations.

Sign-off lines
--------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 689 s
   PASS  slack        39 of 39 items passed, 692 s
   PASS  bench        10 of 10 items passed, 2035 s
   PASS  power        4 of 4 items passed, 2906 s
   PASS  routing      6 of 6 items passed, 3035 s
   PASS  ir           2 of 2 items passed, 3318 s
   PASS  gatesim      12 of 12 items passed, 3448 s
   PASS  drc          3 of 3 items passed, 3683 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
           note: 62129 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 3770 s
   PASS  mutants      2 of 2 items passed, 3790 s
           note: survivor 93 (control): rtl/capture.sv:208: 'stage1_word == head_word' stuck at 0, in the logic of u_capture.conflict
           note: survivor 110 (control): rtl/bank_array.sv:104: u_decim_engine.u_engine0.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_bank_array.bank_ce
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prach_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items put the worst drop of both rails in the east region at
mid-height, where the stacks were left off:

::

   drop/VDD  0.87257 % (at most 2), 6.11 mV at clkbuf_leaf_85_clk_spine (281.07, 101.79)
   drop/VSS  1.4431 % (at most 2), 10.1 mV at clkbuf_leaf_85_clk_spine (281.07, 102.06)

Own checks
----------

::

   15 passed, 0 failed                                            (model tests)
   PASS: SLVT share 10.7% is within 25%
   clock_report clk func slow: 16177 registers, 0 untimed, insertion 336.3 ps (limit 350.0), skew 66.2 ps (limit 80.0), earliest early arrival 231.5 ps PASS
   clock_report clk func fast: 16177 registers, 0 untimed, insertion 225.2 ps (limit 350.0), skew 48.3 ps (limit 80.0), earliest early arrival 152.8 ps PASS
   PASS  clock layers: 2834 clock nets, 1330 above the leaves, 0 trunk wires or patches below M5, 16805 landings, 0 unrouted
   PASS  padding: 37076 padded cells, 0 with a cell other than filler in the gap
   PASS  reserved tracks: 245312 shapes on M6 M7, 0 on a reserved track
   16914 scan flops, all in 16 chains ... SCAN PASS
   0 failed                                                       (floorplan check)

The four-state check and the hand-off checks passed as well. The hand-off
models differ from flat timing of the routed block by +0.43 to -0.71 ps at
SS and +0.06 to -0.29 ps at FF, at any port.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, SS, func / shift
     - +80.2 ps / +228.9 ps
     - +46.1 ps / +134.6 ps
   * - Hold slack, FF
     - +5.0 ps
     - +7.1 ps
   * - Clock insertion and skew, SS (own report)
     - 336.3 ps, 66.2 ps
     - 321.0 ps, 55.3 ps
   * - Power on the workload
     - 69.8 mW, 47.2 mW in the memories
     - 71.1 mW, 47.2 mW in the memories
   * - Static drop, VDD / VSS
     - 0.87% / 1.44% (6.1 mV / 10.1 mV)
     - 0.79% / 1.16% (5.5 mV / 8.2 mV)
   * - Routed wire length (sign-off)
     - 952,647 um
     - 1,109,690 um
   * - Cells after synthesis / placed
     - 59,004 / 84,017
     - 59,004 / 88,375
   * - Global-route overflow before detailed routing
     - 6 edges
     - 136 edges
   * - Router and DRC violations
     - 0 / 0
     - 0 / 0
   * - Mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20

The shorter wires gave 34 ps of setup slack and removed about 4,400 cells,
2,268 of them hold buffers (16,637 in place of 18,905). In release 1.0 the
hold repair after the tree stopped at its buffer limit (15,586 buffers) and left the rest to the repair after global routing; in release 1.1
it stayed under the limit. The drop rose, because the cells at the height of
the bank gaps are now fed from stacks above and below them. The clock
insertion rose by 15 ps to 336.3 ps, 13.7 ps inside the limit.

Power, the drop and every path through a memory rest on the memories'
typical-only timing and power views and the limits' added 3 mW and 2 mW a
memory, so those figures are estimates.

Not met or not run
------------------

- Global routing still ends with 6 gcell edges one track over, at the pin
  edges of the lower banks and in the channels just below the gaps. The
  requirement to start detailed routing with no overflow is not met.
- The stacks are left off the whole length of each M8 strap at the height of
  a bank gap, over the regions' and channels' cells as well as over the gaps.
  A later flow run that left them off only inside the gaps ended global
  routing at 8 edges and dropped 0.69% and 1.13% (``runs/routing_gaps.rst``);
  it has not been through a whole sign-off.
- DRC ran on the sign-off's sample of 124 windows, and LVS traces metal to
  pins without device extraction, as the kit allows.

Release bars
------------

``signoff run signoff/prach_fde.toml -j 8 --release`` ran in the same clone of
``289b41a``, on the build of the run above, with the figures that run had
recorded in ``runs/signoff.csv``. It took 68 minutes (about 440 CPU minutes,
9.7 GB at most) and exited 0:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 538 s
   PASS  bench        10 of 10 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 3510 s
   PASS  drc          3 of 3 items passed, 3934 s
           note: the deck ran on 124 of the die's 620 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4060 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing open, and the record check held all 18
figures within 2% of the recorded file.
