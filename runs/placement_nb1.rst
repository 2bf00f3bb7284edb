Placement with one butterfly
============================

``make placed`` took the one-butterfly netlist through floorplan, power grid,
scan swap, global placement, scan stitching and detailed placement at 8
threads, in about a minute. The outline follows the 52% rule at 1.6:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two butterflies
     - One butterfly
   * - Core
     - 307.9 x 192.2 um
     - 303.1 x 189.5 um
   * - Utilization at the floorplan
     - 51.6%
     - 51.6%
   * - Worst setup slack, SS, ideal clocks
     - +6.5 ps (global placement)
     - +20.4 ps (detailed placement)
   * - Worst hold slack, FF, ideal clocks
     - 
     - -14.8 ps
   * - Scan chains
     - 16 (pclk 760, clk 1,119 to 1,120)
     - 16 (clk 1,070 to 1,071)

The worst setup path after detailed placement is inside the 3-point pass
(``u_dft3`` lane 0, 920 ps of arrival against 941 ps required). The worst
bank-read path with two butterflies ran from ``bank_g0_b3`` to the output
unit's TDATA register with +199.7 ps: ``rd_out`` comes 240 ps after the clock,
and the lane path crosses one bank column. The only hold miss is the 50 ps
hold of the twiddle macro's write-data pins, which the tree and hold repair
must cover.

The floorplan check (``make check-floorplan``) passes on utilization, outline,
macro placement and orientation, pin sides, the transit fences, scan coverage
and balance, padding and the reserved M6 and M7 tracks. It fails on one item:

::

    FAIL  scan chains: 16 chains stitched, chain 11 does not reach scan_out[11]

Timing repair placed an inverter pair on the path to ``scan_out[11]``, and the
check follows buffers but not inverters. The chain itself is intact in the
netlist. The check needs to follow inverter pairs before it can pass here.

The early sign-off (``signoff run --early``) passes lock, placement (taps),
sdc, constrained and exceptions on this placement.
