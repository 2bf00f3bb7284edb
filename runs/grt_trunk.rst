Memory pins off the M4 tracks
=============================

The first global route after the clock tree stopped at pin access:

::

   [ERROR DRT-0073] No access point for u_bank_array.bank_g2_b1.u_ram/rd_out[0]
   (fakeram_256x128). 3620 pins have none

Every signal pin of all fifteen memories lay between two M4 tracks. The pins
of a memory are 0.288 um apart on M4, and the track grid is 0.012 + 0.048 k.
The lower banks, flush with the south core edge and mirrored, had their pins
0.024 um off the grid, the upper banks 0.036 um, and the three west memories
0.006 um.

Each memory is now moved after its placement by less than one M4 pitch,
towards the core, until its first M4 pin sits on a track. The lower banks
move up by 0.024 um and the upper banks down by 0.036 um.

.. list-table::
   :header-rows: 1

   * - Placement
     - Memory pins on a track
     - Pins without access
   * - As generated
     - 0 of 3,606
     - 3,620
   * - Shifted onto the tracks
     - all
     - 0
