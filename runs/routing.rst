Global-route overflow at the towers
===================================

The routed layout of the frozen RTL left 345 tracks over capacity on 339
gcell edges after global routing, and detailed routing then cleared them. We
read the congestion report of each run by binning its edges into 10 um
squares and listing the nets through them. All of them were horizontal. On
the frozen layout they sat at mid-height, in the gap between the lower and
upper banks of the columns beside tower 1's channel and in the channel
mouths:

::

   ('Horizontal', 190, 90) 54    # tower 1, east bank column, gap between the banks
   ('Horizontal', 190, 100) 36
   ('Horizontal', 120, 100) 29   # tower 0, east bank column, gap
   ('Horizontal', 180, 110) 24   # tower 1's channel, east edge, just above the gap
   ('Horizontal', 60, 90) 23     # west region, beside the history memories

Causes and fixes, in the order of the runs (all on the same placement
settings, NUM_BFLY 1, at 8 threads):

- The gaps between the banks carry every east-west bus of the towers on M2,
  M4 and M6, and the placer filled them with cells, whose pins took the M2 and
  M4 tracks. A soft placement blockage over each gap (``flow/blockages.tcl``)
  keeps cells out and leaves the taps in place. A hard one stopped detailed
  placement, since the taps lie under it.
- The new power stacks (``runs/ir_grid.rst``) put landings on M6 tracks under
  the M8 straps. With twelve landings a stack, M6 lost 2.6% of its capacity
  and its overflow rose to 473 tracks. Six landings a stack halved that.
- The overflow then sat over the upper and lower banks of towers 0 and 1. Its
  nets were the outer towers' bank registers: the placer had put the
  registers that drive ``bank_g0_b1`` (at x = 87.6 um) at (179.8, 188.5) um,
  in tower 1's channel beside the transform engine, so that each bank's own
  copy of the write bus, 138 wires a bank, crossed the towers on M6 where one
  shared 128-bit bus would do. An exclusive fence for each outer tower's bank
  registers and the gates that feed only them, a 9 um strip down the middle
  of the tower's channel (``flow/macro_place.tcl``), keeps them there. The
  channel's edges stay free for the hold buffers at the memory pins and for
  the read selection.
- M6 and M7 carry no cell pins, and their reserved quarter is already taken
  out as obstructions, so the stock 25% derating is lowered to 10% on these
  two layers in global routing (``flow/route.tcl``). The placer keeps the
  stock setting.

.. list-table:: First global-route pass after each change (tracks over capacity)
   :header-rows: 1

   * - Run
     - M2
     - M4
     - M6
     - Total
   * - Frozen layout
     - 43
     - 128
     - 166
     - 345
   * - Twelve-cut stacks
     - 27
     - 123
     - 473
     - 630
   * - Gap blockages
     - 4
     - 13
     - 608
     - 632
   * - Six-cut stacks
     - 14
     - 14
     - 294
     - 330
   * - Bank-register fences
     - 3
     - 10
     - 143
     - 164
   * - M6 and M7 at 10%
     - 3
     - 0
     - 3
     - 7

The last run ends global routing with 6 edges one track over, in tower 0's
channel at the gap's lower edge, around (110 to 119, 81 to 91) um, and in
tower 1's channel at (187, 74) um. Detailed routing ended with 0 violations
after 20 iterations, and the flow's own report gave +27.8 ps setup and met
hold.

Four further runs did not remove the last edges and were dropped:

- Inclusive regions over each whole tower for the bank registers: the placer
  treated them as separate regions, put cells over the banks, and global
  routing ended with 327,144 tracks over capacity.
- Fence strips that stop at the gap between the banks: 9 edges, then 21 after
  the repairs in global routing.
- A placement density of 0.55 in place of 0.60: 15 edges, then 10.
- The 10% derating set at the floorplan, so that the placer sees it too: 18
  edges, then 17.

What is still open: global routing does not end at zero, so detailed routing
still starts with a few edges over. The requirement to start it with none is
not met.

Release 1.2 closes it: with M6 and M7 not derated in global routing and the
outer towers' bank-register strips 10 um wide, global routing ends with no
edge over capacity before and after its repairs (``runs/release_1_2.rst``).
