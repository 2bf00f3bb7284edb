SLVT clock tree: skew over the limit
====================================

With every tree buffer in SLVT, the insertion delay at the slow corner fell
by 28 ps, but the skew rose over its limit. The latest sinks were two banks
that shared one leaf net with about twenty registers, 6 to 12 um from its
buffer:

::

   SRAM u_bank_array.bank_g0_b0.u_ram/clk 338.6
   SRAM u_bank_array.bank_g0_b2.u_ram/clk 333.8
   flops n=16059 min 252.3 p1 256.5 median 274.3 p99 287.3 max 334.4

Each memory now gets its own copy of the nearest leaf buffer, driven from
that buffer's input, so its clock pin no longer loads a register leaf.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - r1 (LVT tree)
     - r3 (SLVT tree)
     - r4 (own leaf buffer a memory)
   * - Insertion
     - 366.6 ps
     - 338.6 ps
     - 312.8 ps
   * - Skew
     - 71.3 ps
     - 86.3 ps
     - 60.4 ps
   * - Setup after the ECO
     - +24.7 ps
     - +28.3 ps
     - +29.4 ps
   * - Hold after the ECO
     - +6.9 ps
     - +8.1 ps
     - +10.2 ps
