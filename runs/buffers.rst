Buffers of the routed layout by purpose
=======================================

Hold buffers of release 1.3
---------------------------

``make buffer-count`` on the final DEF of release 1.3's ``make signoff``
(commit ``b4f9133``), against release 1.2 counted with the same script.

.. list-table:: Hold buffers by class, count and area (um2)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - Memory inputs
     - 2,024 (171.7) in front of 1,564 pins
     - 1,843 (142.1) in front of 1,575 pins
   * - Scan inputs
     - 1,523 (111.3) in front of 1,401 SI pins
     - 1,335 (97.6) in front of 1,267 SI pins
   * - Register data inputs
     - 1,701 (126.2), 689 of them on the transit bus
     - 1,731 (140.8), 1,185 of them on the transit bus
   * - Logic inputs
     - 9 (0.7)
     - 2 (0.1)
   * - Total
     - 5,257 (409.9)
     - 4,911 (380.6)

The memory inputs lost 181 buffers. Each memory is now clocked from its own
write registers (prach_fde floorplan, clocking and power, Memory clocks),
but the skew bound sets every target 2.2 ps before the block's earliest
register, near where release 1.2 put them, so the gain is small. The
transit bus gained 496: its first stage stands in the north band of the
east region, the latest-clocked registers of the block (332.3 ps at the slow
corner), and the ports' minimum input delay of 0 stays the chip's budget.

.. list-table:: Memory-input hold buffers by memory, release 1.3 (release 1.2 in brackets)
   :header-rows: 1

   * - Memory
     - Buffers
     - Pins with a buffer
   * - ``bank_g0_b0`` / ``b1`` / ``b2`` / ``b3``
     - 148 (143) / 55 (268) / 155 (207) / 126 (262)
     - 134 / 55 / 133 / 123 of 138
   * - ``bank_g1_b0`` / ``b1`` / ``b2`` / ``b3``
     - 141 (110) / 179 (71) / 112 (106) / 35 (82)
     - 135 / 135 / 108 / 34 of 138
   * - ``bank_g2_b0`` / ``b1`` / ``b2`` / ``b3``
     - 136 (133) / 129 (132) / 193 (122) / 218 (138)
     - 131 / 128 / 134 / 137 of 138
   * - ``hist0`` / ``hist1`` / ``twiddle``
     - 85 (100) / 87 (79) / 44 (71)
     - 74 / 71 of 74, 43 of 73
   * - Total
     - 1,843 (2,024)
     - 1,575 (1,564) of 1,877

HB cells by the step that placed them: 2,879 by hold repair (1,948
HB2xp67, 557 HB3xp67, 374 HB4xp67, 228.9 um2) and one outside it, against
519 outside it in release 1.2. That one, ``rebuffer8292``, is an instance
that the tree stage's setup repair added while the cells were barred; it is
an HB2xp67 by the end of that stage, in which only the hold repair may use
them, so we infer that the hold repair resized it. The count goes by
instance name and cannot tell a resize from an insertion.

Hold buffers of releases 1.1 and 1.2
------------------------------------

``make buffer-count`` on each release's sign-off layout (the final DEF of
``make signoff`` built from the release commit) sorts the hold buffers by
what the end of each chain feeds. The baseline is release 1.1 counted again
with the same script; the figures of the frozen layout further down are
older.

.. list-table:: Hold buffers by class, count and area (um2)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - Memory inputs
     - 8,729 (749.3) in front of 1,819 pins, 4.8 a pin
     - 2,024 (171.7) in front of 1,564 pins, 1.3 a pin
   * - Scan inputs
     - 5,950 (469.5) in front of 4,991 SI pins
     - 1,523 (111.3) in front of 1,401 SI pins
   * - Register data inputs
     - 1,958 (170.1) in front of 994 D pins, 1,074 of them on the transit bus
     - 1,701 (126.2) in front of 1,252 D pins, 689 of them on the transit bus
       and 2 on the reset tree
   * - Logic inputs
     - 0
     - 9 (0.7)
   * - Total
     - 16,637 (1,388.9)
     - 5,257 (409.9)

Release 1.2 keeps 31.6% of release 1.1's hold buffers and 29.5% of their
area, against targets of at most 5,500 buffers and a third of the area
(463.0 um2). Hold repair inserted 3,441 after the tree, 1,198 after global
routing and 618 in the ECO (RSZ-0032 in each log), which sum to the count
above. Its cells are 2,199 BUFx2, 1,840 HB2xp67, 610 HB3xp67 and 608
HB4xp67, all LVT. The ECO's share comes from its hold margin of 7 ps in
place of 5 (prach_fde floorplan, clocking and power, Routing and ECO).

The causes and what removed them:

- Memory inputs. The memory views give a flat 50 ps hold on every input, and
  release 1.1 clocked each memory through its nearest leaf buffer, so the
  memory's clock came at its registers' latency plus the gate's own delay:
  at ``bank_g0_b0``, 36 to 43 ps after its write registers at the fast corner
  (a timing session on release 1.1's sign-off database). Release 1.2 sets
  each memory's clock at the slow-corner arrival of the block's earliest
  register (prach_fde floorplan, clocking and power, Memory clocks), which
  puts most memories ahead of most of their write registers, though not all
  ahead of the earliest one. The write paths had at least +469 ps of setup
  slack in release 1.1, and the reads gain what the writes give up.
- Scan inputs. The chains were stitched by location before the tree, so
  neighbours hung on different leaf buffers. Release 1.2 re-orders each of
  the 16 chains after the tree, leaf net by leaf net, and a link into a leaf
  whose clock comes more than 10 ps later than the one it leaves is avoided
  where a nearby leaf will do (``flow/scan_reorder.tcl``).
- The repair cell. The don't-use list barred every ``*xp*`` cell and so the
  kit's hold buffers; release 1.2 frees HB2xp67 to HB4xp67 (prach_fde
  floorplan, clocking and power, Hold repair cells).
- Input ports. Of the chains of release 1.2, 771 start at an input pin (688
  from ``txp_in_data``, 62 from ``s_axis_smp_tdata``, 15 from ``scan_in``, 5
  from ``s_axis_smp_tuser``, 1 from ``txp_in_valid``), against 1,214 in
  release 1.1. These come from the ports' minimum input delay of 0 at the
  registers' mean clock arrival. That delay is the chip's budget and stays as
  it is, so the block keeps these buffers.

The flow's hold margin (``HOLD_SLACK_MARGIN``, 10 ps) is that of release 1.1.
The ECO's went from 5 to 7 ps, because with 5 ps sign-off read +3.6 ps of
hold at the fast corner where the ECO's own extraction had read +5.7 ps; the
change adds buffers and takes no margin away.

Frozen layout
-------------

The routed layout of the frozen RTL (commit ``ec2e462``, the layout of the
first whole sign-off run) holds 84,172 standard cells besides fill, and 8,690
tap and end cells. Of the 84,172, 25,830 are repeaters: 22,956 buffers and
2,874 inverters that a flow step inserted. The 13,069 inverters from
synthesis are logic and are not counted. We counted them with ``make
buffer-count`` and ``FINAL_DEF`` set to ``build/relayout/final/prach_fde.def``
(20 s, 0.9 GB).

.. list-table:: Repeaters by purpose
   :header-rows: 1

   * - Purpose
     - Count
     - Area (um2)
     - Share of the count
   * - Clock tree
     - 1,992
     - 377.0
     - 7.7%
   * - Reset tree
     - 58
     - 6.8
     - 0.2%
   * - Scan-enable tree
     - 392
     - 97.1
     - 1.5%
   * - Transit bus
     - 2,017
     - 169.7
     - 7.8%
   * - Hold repair
     - 16,517
     - 1,345.7
     - 63.9%
   * - Port buffers
     - 219
     - 16.5
     - 0.8%
   * - Setup and design repair
     - 4,635
     - 395.9
     - 17.9%
   * - Unclassified
     - 0
     - 0
     - 0
   * - Total
     - 25,830
     - 2,408.8
     - 100%

The repeaters take 18.2% of the 13,211.7 um2 of standard cells.

Method
~~~~~~

The script reads the DEF, with the pin directions and cell sizes from the
kit's LEF views. A repeater is any buffer cell, and any inverter whose name
a flow step gave. The step is read from the instance name:

.. list-table:: Names by step
   :header-rows: 1

   * - Name
     - Step
     - Log of the run
   * - ``clk_root``, ``clk_centre``
     - our trunk hook before the tree
     - 2 buffers
   * - ``clkbuf_memory_*``
     - our memory clock hook after the tree
     - 15 buffers (FLW-913)
   * - ``clkbuf_*``
     - tree builder
     - 1,941 and 34 created (CTS-0018)
   * - ``hold*``
     - hold repair after the tree and after global routing
     - 14,729 and 2,859 inserted (RSZ-0032)
   * - ``input*``, ``output*``
     - port buffering before global placement
     - 358 and 389 inserted (RSZ-0027, RSZ-0028)
   * - ``rebuffer*``
     - repair inside timing-driven global placement, and timing repair after
       the tree
     - 5,711 in the placed DEF, 404 inserted after the tree (RSZ-0040)
   * - ``load_slew*``
     - design repair after placement and after global routing
     - 83 and 36 inserted (RSZ-0038)

The purpose comes from the net at the repeater's input, in this order:

- Clock tree: a net reached from ``clk`` or ``pclk`` through buffers,
  inverters and clock gates, the same walk as in the routing hook and the
  yield report.
- Reset tree: a net reached through repeaters from ``rst_n`` and
  ``presetn``, from the eight synchronizer registers, or from the five gates
  just behind them. Synthesis merged each synchronizer's scan-mode select
  into those gates.
- Scan-enable tree: a net reached from ``scan_en``.
- Transit bus: a net reached from the ``txp_in_*`` pins or from a register
  of ``u_txp_pipe``, unless it feeds only the next scan input.
- Otherwise the step decides. Hold buffers go to hold repair, port buffers
  to port buffers, and the rest of the repair to setup and design repair. A
  name of no known step is unclassified and listed by its prefix.

The hold, tree and hook counts match their logs exactly. Port buffering
inserted 747 buffers, of which the placed DEF kept 734 and the routed layout
733. The placed DEF held 5,711 ``rebuffer`` and 83 ``load_slew`` cells. After
the tree, 705 and 12 of them were gone, and 404 and 36 new ones had come,
which gives the counts of the routed layout. The timing repair after the tree
reports 776 buffers removed, and the other 58 were not traced. The new names
match the logs of the tree and global routing steps, so none of them comes
from the ECO. The final report's cell table agrees with the totals (1,975
clock buffers, 17 other buffers, 20,964 repair buffers and 2,874 repair
inverters). A copy of the DEF with three hold
buffers renamed gave ``unclassified by prefix: spare# 3``.

.. list-table:: Repeaters by purpose and step
   :header-rows: 1

   * - Purpose
     - Trunk and memory hooks
     - Tree builder
     - Hold repair
     - Port buffering
     - ``rebuffer``
     - ``load_slew``
   * - Clock tree
     - 17
     - 1,975
     - 0
     - 0
     - 0
     - 0
   * - Reset tree
     - 0
     - 0
     - 2
     - 0
     - 50
     - 6
   * - Scan-enable tree
     - 0
     - 0
     - 0
     - 0
     - 376
     - 16
   * - Transit bus
     - 0
     - 0
     - 1,069
     - 514
     - 434
     - 0
   * - Hold repair
     - 0
     - 0
     - 16,517
     - 0
     - 0
     - 0
   * - Port buffers
     - 0
     - 0
     - 0
     - 219
     - 0
     - 0
   * - Setup and design repair
     - 0
     - 0
     - 0
     - 0
     - 4,550
     - 85

Observations
~~~~~~~~~~~~

These are readings of one layout. No constraint or placement change named
below was tried, and no timing was run for this count.

Hold repair inserted 17,588 buffers of 1,442.2 um2, 60% of the repeater
area. The script sorts them by what the end of each chain feeds:

- Memory inputs take 8,816 buffers (742.5 um2) in front of 1,871 pins, which
  are 1,723 of the 1,728 write-data pins, 118 of the 119 address pins and
  every chip and write enable. That is 4.7 buffers a pin. The memory views
  give a flat 50 ps hold on every input at every slew, the flow repairs to a
  10 ps margin above the 8 ps uncertainty, and each memory is clocked by a
  copy of its nearest leaf buffer, at the registers' own latency. Clocking the
  memories earlier than the registers that write them could make many of these
  unnecessary. The read side had 200 ps to spare at global placement
  (prach_fde floorplan, clocking and power, Read path), and the write setup
  slack was not measured here. A smaller flow hold margin would also shorten
  these chains. The sign-off hold slack of this layout is +7.2 ps.
- Scan inputs take 6,751 buffers (526.7 um2) in front of 5,915 of the 16,810
  SI pins, about one a hop. Both hold repairs end with an SI pin as the worst
  endpoint (``.../held_data[6][6]$_DFFE_PP_/SI`` after the tree). The chains
  are stitched by location after the first global placement, before the tree
  is built, so neighbours can hang on different leaf buffers. Shift mode needs
  this hold whatever the constraints say, so only a placement-side change
  could help, for example stitching again after the tree with neighbours on
  one leaf net.
- Register data inputs take 2,021 buffers in front of 1,002 D pins. Of all
  hold chains, 1,297 start at an input pin (1,069 from ``txp_in_*``, 188
  from ``s_axis_smp_*``, 40 from ``scan_in``). These pins have a minimum
  input delay of 0 at the registers' mean clock arrival, so the whole hold
  requirement falls inside the block. A minimum input delay taken from the
  chip's budget would make most of these 1,297 unnecessary.

The transit bus holds 2,017 repeaters (169.7 um2). Between the pins and the
first stage there are 1,069 hold buffers, 4.2 a bit, for the reason above, and
257 input buffers. From the first stage (mean y 177.4 um) to the second (16.1
um) the wires run at least 161 um, and 434 ``rebuffer`` cells (32.6 um2) drive
them, 1.7 a bit. The pin plan and the core height set that distance, so
placement cannot shorten it. The 514 port buffers on the bus sit between a pin
and a register less than 20 um away, and skipping port buffering on these pins
would remove them.

Setup and design repair holds 4,635 repeaters (395.9 um2), nearly all
``rebuffer`` cells from the repair inside timing-driven global placement.
Its log names that step as design repair, which works on slew, load and
fan-out (``Timing-driven: repair_design delta area: 475.760 um^2
(+4.06%)``). By the unit of the driver at the head of each chain they fall
in ``u_bank_array`` (1,079), ``u_decim_engine`` (847), ``u_apb_regs``
(814), ``u_xform_engine`` (502) and ``u_capture`` (494). We did not check
which limit or path each cell serves, so this record names no fix for them.

The clock tree holds 1,992 buffers (377.0 um2). Of these, 1,331 sit behind
the 1,152 clock gates, where every gate gets a subtree of its own, and 661
between the pins and the gates or ungated registers. The 1,834 leaf nets
have 9.2 clock pins each on average. Fewer and larger gated groups from
synthesis could shrink the 1,331, which is a synthesis setting rather than a
constraint or placement fix.

The scan-enable tree holds 392 repeaters (97.1 um2) for 17,962 SE pins (the
16,810 scan flops and 1,152 clock gates), 46 pins a repeater. ``scan_en`` is
a constant in both modes, so only slew and load limits size the tree, and
sign-off still finds 15 SE pins at 0.361 ns against 0.32 ns. This tree needs
more drive, not fewer buffers.

The reset tree holds 58 repeaters (6.8 um2) for 995 pins. In shift mode it
is timed from the pins under the 1 ns bound, and the ECO repairs that mode,
yet no repeater of this layout comes from the ECO. A looser bound could
therefore save at most these 58 cells, 0.2% of the count.

The 219 other port buffers (16.5 um2), one on each port outside the trees
and the transit bus, set the load that the chip sees at each pin. They are
0.8% of the count, and no fix is proposed for them.

Not checked
~~~~~~~~~~~

- Which limit or path each ``rebuffer`` and ``load_slew`` cell serves.
- Whether a hop between two SI pins on one leaf net still needs a hold buffer.
- A repeater on two trees counts once, in the first class of the order above.
  Inverter pairs count as two repeaters.
