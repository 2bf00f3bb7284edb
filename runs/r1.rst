First routed layout: insertion delay over the limit
===================================================

The first layout through detailed routing and the ECO used the trunk and an
LVT tree of BUFx12 cells. Global routing left 413 edges over capacity, 0.5% of
the die, all at the mouths of tower 1's east column, and detailed routing
still ended with no violations after six passes. After the ECO, setup had
+24.7 ps and hold +6.9 ps.

The clock report, on extracted wires, found the insertion delay over its
limit at the slow corner:

::

   clock_report clk func slow: 16074 registers, 0 untimed, insertion 366.6 ps
   (limit 350.0), skew 71.3 ps (limit 80.0), ... FAIL
     latest   u_bank_array.bank_g1_b3.u_ram/clk

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Skew
   * - Slow
     - 366.6 ps
     - 71.3 ps
   * - Fast
     - 225.2 ps
     - 49.1 ps

The placement estimate had put the tree at 290 to 318 ps, so the routed tree
came out about 50 ps slower. The next run builds the tree from SLVT buffers.
