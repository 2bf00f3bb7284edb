Static IR drop: where the drop went, and the new stacks
=======================================================

The whole sign-off of the routed layout of the frozen RTL (ec2e462) failed
``ir`` at 4.995% on VDD and 4.919% on VSS against 2%, worst at the twiddle
memory (78.2, 153.0) um, with 24 feed points a rail, 50 um apart on the M9
straps. Its power was 107 mW, 84.4 mW of it in the memories.

Split of the drop
-----------------

We solved the grid ourselves (``scripts/ir_split.tcl``), with the sign-off's
power of each instance (its ``power/instances.tsv``, with the limits' 3 mW
and 2 mW added to each memory), the kit's sheet and cut resistances and the
same feed points. The first run gave the sign-off's 35.0 mV. Each later run
made one more part of the grid ideal, from the feed downwards, so that the
difference between two runs is that part's share at a given pin.

.. list-table:: Frozen layout, 24 feed points a rail, VDD, in mV
   :header-rows: 1

   * - Part
     - Twiddle memory
     - Worst bank (bank_g0_b1)
     - Worst logic cell
   * - Feed and M9
     - 11.2
     - 10.8
     - 10.6
   * - V8
     - 0.1
     - 0.2
     - 0.1
   * - M8
     - 0.8
     - 2.4
     - 0.7
   * - M8 to M5 stacks (V7, M7, V6, M6, V5)
     - 18.6
     - 9.4
     - 13.9
   * - M5
     - 2.6
     - 0.9
     - 0.7
   * - M5 down to the rails and the memory pins
     - 1.7
     - 0.6
     - 0.0
   * - M1 rails
     - 0.0
     - 0.0
     - 0.0
   * - Total
     - 35.0
     - 24.2
     - 26.0

The single-cut stacks take more than half, and the feed a third. A bank draws
8.3 mA a rail, and the 6.9 mA of the twiddle memory pass through only six
stacks of 28.2 ohm over its 16.72 x 21.6 um.

Before building anything we scaled the cut resistances on the same layout:

.. list-table:: Frozen layout, VDD worst
   :header-rows: 1

   * - Feed
     - Stacks
     - Drop
   * - 24 points
     - as built
     - 35.0 mV
   * - 16 um pads (points under each pad)
     - as built
     - 26.7 mV
   * - 24 points
     - cuts at 1/12
     - 19.5 mV
   * - 16 um pads
     - cuts at 1/4
     - 14.5 mV
   * - 16 um pads
     - cuts at 1/12
     - 11.1 mV

Fixes
-----

- Feed. The points stand for the chip's pads. We assume a 16 um pad of each
  rail every 50 um in both directions, VSS 25 um east of VDD, and feed every
  M9 strap that lies wholly under a pad, one point every 1.6 um along it
  (``scripts/power_sources.py``): 360 points on VDD and 280 on VSS, from 24
  pads a rail. The pitch is the one that the block assumed before, so no
  denser bumping is asked of the chip.
- Stacks. ``flow/power_stacks.tcl`` builds every M5 to M8 stack after the
  grid generator: six landings on free M6 tracks across the M8 strap, each
  with V5, V6 and V7 stacked, joined by one M7 wire on the strap's centre
  track. Twelve landings were tried first; they took 2.6% of M6 and left 630
  gcell edges over capacity (``runs/routing.rst``). The reserved M6 and M7
  tracks stay empty, as the floorplan check shows (``M6 supply metal`` and
  ``M7 supply metal``).

Result
------

Sign-off ``--only slack,electrical,grid,power,ir`` on the new layout (the
CORDIC with guard bits, the six-cut stacks, the pads), run with the layout's
own power:

::

   PASS  grid         7 of 7 items passed, 588 s
   PASS  slack        42 of 42 items passed, 820 s
   PASS  power        4 of 4 items passed, 1123 s
   FAIL  ir           2 of 4 items passed, 1369 s
           fail pending/drop/VDD: nothing fails under the pending row prach_fde:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row prach_fde:ir:drop/VSS: remove the row
   figures: power_mw=106.83 period_ns=1 setup_slack_ns=0.032634 hold_slack_ns=0.001406

.. list-table::
   :header-rows: 1

   * - Rail
     - Frozen layout
     - New layout
     - Worst pin
   * - VDD
     - 35.0 mV (4.995%)
     - 11.3 mV (1.62%)
     - twiddle memory (78.2, 153.0) um
   * - VSS
     - 34.4 mV (4.919%)
     - 13.2 mV (1.88%)
     - twiddle memory (78.2, 152.6) um

No supply pin of either rail is over 14 mV. The split of the new layout at
the twiddle memory (own solver, the frozen layout's instance power, 104 mW):
feed and M9 2.8 mV, V8 and M8 0.6, stacks 4.2, M5 2.1, below M5 1.7.

The pending rows of ``ir`` were removed. The memories' power rests on their
Liberty, which has a typical view only, and on the limits' added power, so
these figures are estimates. The memories' clock pins still toggle in every
cycle in this layout, since the memory clock gates were not yet in.

Release 1.0, with the memory clock gates as well (71.1 mW), dropped 0.79% on
VDD and 1.16% on VSS (``runs/release_1_0.rst``).
Release 1.1, which leaves the stacks off the M8 straps at the height of the
bank gaps, dropped 0.87% on VDD and 1.44% on VSS at 69.8 mW, worst in the east
region at that height (``runs/release_1_1.rst``).
Release 1.2 leaves the stacks off only where the M5 strap lies inside a bank
gap, and dropped 0.75% on VDD and 1.11% on VSS at 68.3 mW
(``runs/release_1_2.rst``).

Unchecked: current density (the kit gives no limits), and the drop with the
chip's own grid above the pads.
