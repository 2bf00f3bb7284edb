prach_fde integration notes
===========================

The chip holds two copies of ``prach_fde``, one per carrier. Each is a hard
block with its own clock pin, its own APB slave and its own power pins on M9.
These notes give what the chip must provide and what it receives. Ports and
registers are in the interface note, the floorplan and pin order in the note on
floorplan, clocking and power.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/prach_fde/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``prach_fde.gds``
   * - Abstract
     - ``prach_fde.lef`` (reserved M6 and M7 tracks left open)
   * - Timing models
     - ``prach_fde_slow.lib``, ``prach_fde_fast.lib``, one corner each
   * - Netlist
     - ``prach_fde.v``
   * - Parasitics
     - ``prach_fde_slow.spef``, ``prach_fde_fast.spef``
   * - Constraints
     - ``prach_fde_func.sdc``, ``prach_fde_shift.sdc``
   * - Pin order
     - ``prach_fde.pins`` (edge, order and position of every pin)
   * - Yield rules
     - ``yield_rules.py``, the script that generates the rules from the
       installed kit, with its output ``yield_rules.tcl``
   * - Yield-rule report
     - ``prach_fde_yield.txt``, from ``scripts/yield_report.py`` on the
       routed database

The timing models are written from the constraints without the ports' driving
cells, in a session per corner, so that the fast view carries fast
clock-to-output delays.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 1.0 GHz, south edge at the die midpoint. The block's tree has an
       insertion delay of at most 350 ps at SS, which the chip balances
       against its own registers on the sample, bin and transit ports
   * - ``pclk``
     - up to 100 MHz, any phase and frequency relation to ``clk``
   * - ``rst_n``, ``presetn``
     - asynchronous, active low, at least 40 ns long. ``clk`` and ``pclk`` must
       run during the reset
   * - ``scan_en``, ``scan_mode``
     - tied low in functional use

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
   * - ``s_axis_smp_*``, ``occ_strobe``, ``m_axis_bin_tready``
     - ``clk``
     - input arrives at most 450 ps after the clock
   * - ``m_axis_bin_t*``
     - ``clk``
     - output valid at most 400 ps before the next clock
   * - ``txp_in_*``
     - ``clk``
     - input arrives at most 550 ps after the clock
   * - ``txp_out_*``
     - ``clk``
     - output valid at most 500 ps before the next clock
   * - ``apb_*``
     - ``pclk``
     - 4 ns in and out
   * - ``scan_in*``, ``scan_out*`` (shift)
     - ``pclk`` for chain 0, ``clk`` for chains 1 to 15
     - 4 ns in and out at 100 MHz

All inputs are taken as driven by a BUFx4 cell and all outputs as loaded with
10 fF.

Transit bus
-----------

The transmit path's 257-bit bus crosses the block from the north edge to the
south edge with exactly two register stages and no reset. The first stage
lies within 20 um of the north edge and the second within 20 um of the south
edge, and the wires between them run over the towers. Neither reset of the
block touches the bus. The data registers load only with valid set.

Power
-----

VDD and VSS pins are the M9 straps of the block's mesh. The chip must feed
every rail at points no more than 50 um apart along its M9 straps. The block's
own static drop stays within 2% of the supply with feeds at that pitch, and
the chip's own drop comes on top. M8 and M9 carry power only. One M6 and M7
track in four is free of block metal of any kind, for chip wires over the
block.

Scan
----

Sixteen chains shift at 100 MHz with ``scan_en`` and ``scan_mode`` high. Chain
0 holds the ``pclk`` registers and chains 1 to 15 the ``clk`` registers,
balanced within 5%. The scan flops invert, so a chain's output is its input
inverted once per flop. Reset synchronizer and signal synchronizer flops are
not on any chain. In scan mode the reset synchronizers pass the pins straight
through.

Software sequence
-----------------

After power up:

1. Release both resets and wait until ``STATUS.CFG_VALID`` is set.
2. Load the 128 twiddle words through ``MEM_ADDR``, ``MEM_DATA`` and
   ``MEM_CMD``.
3. Write ``NCO_FREQ``, ``CAP_OFFSET``, ``START_BIN``, then ``CTRL`` with
   ``FILT_EN`` and the rate mode and format.
4. Wait for ``STATUS.FILT_RUN``, then give the occasion strobes.

The twiddles and the histories survive both resets. After ``rst_n`` alone the
configuration is copied into the core again by itself.
