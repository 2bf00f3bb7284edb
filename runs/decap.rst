Decap cells
===========

The first layout to GDS filled its rows from the platform's list, which puts
decap cells among the fillers, and 871 decaps landed in padding gaps. The
fill was then held to the plain fillers. Decaps now go in before the fillers
(``flow/decap.tcl``, called by the ECO): each free gap loses one site at each
end that meets a padded cell, the widest LVT decaps that fit are laid from
its left end, and the plain fillers take the rest.

The layout was built with ``make final`` from the committed netlist, together
with the scan-enable tree and the shift constraints. The ECO reports:

::

   [INFO FLW-0920] Decaps: 88116 cells, 79476.6 um of row, 21458.7 um2, 37.31% of the core.
   [INFO DPL-0001] Placed 93830 filler instances.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``DECAPx10_ASAP7_75t_L``
     - 54,284
   * - ``DECAPx6_ASAP7_75t_L``
     - 8,532
   * - ``DECAPx4_ASAP7_75t_L``
     - 5,927
   * - ``DECAPx2_ASAP7_75t_L``
     - 10,665
   * - ``DECAPx1_ASAP7_75t_L``
     - 8,708

``make yield-report`` on the final DEF:

::

   PASS  padding: 36721 padded cells, 0 with a cell other than filler in the gap

``signoff run signoff/prach_fde.toml -D build=BUILD --only drc,lvs`` on the
same layout (20 minutes at ``-j 4``) passed both checks. The DRC deck ran on
124 of the die's 620 windows and left 62,231 markers in the 15 rules that
stock blocks break too, which it does not judge. The LVS traced metal and
vias to the cells' pins and extracted no device, so it says nothing about
the decaps' own transistors.

A second ``make final`` in a fresh build folder, after the last edits to the
flow scripts, gave the same decap, filler and scan-enable lines and the same
yield report.

The decaps have no Liberty view, so timing, power and the drop analysis do
not count them, and their leakage is not estimated.
