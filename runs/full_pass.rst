First whole sign-off run
========================

The frozen RTL (commit ``ec2e462``) was built from synthesis to GDS with
``make final`` in a build folder of its own, and the sign-off command ran all
its checks on that layout (``signoff run signoff/prach_fde.toml -D
build=build/relayout -j 10``, 57 minutes). It passed 26 checks and failed
three.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_decim_engine.u_engine0.word[19]$_DFFE_PP_/SE 0.3609 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
   PASS  gatesim      12 of 12 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.995 % (at most 2), 35 mV at u_xform_engine.twiddle.u_ram (78.202, 152.976)
           fail drop/VSS: 4.919 % (at most 2), 34.4 mV at u_xform_engine.twiddle.u_ram (78.202, 152.592)
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for prach_fde: run once with --record, and commit it

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func / shift)
     - +34.1 ps / +117.5 ps
   * - Hold slack, FF
     - +7.2 ps
   * - Clock latency and skew (sign-off)
     - 253 ps, 40 ps
   * - Power on the workload, TT
     - 107.1 mW, of which 84.4 mW in the memories
   * - Static drop
     - 4.99% VDD, 4.92% VSS
   * - Router and DRC violations
     - 0 and 0
   * - Cells (synthesis, placed)
     - 58,712, 84,172
   * - Coverage
     - 100% of lines and branches (4 points excluded with reasons)
   * - Mutants
     - 29 of 30, 18 of 20 in control logic

Setup is closest in the butterfly's twiddle multiply, hold at the fast corner
on a bank's write data. Both modes and all three corners are timed with
extracted parasitics.

IR drop
-------

The drop is about 2.5 times the limit. Two things add up:

- The sign-off adds the limits' 3 mW and 2 mW to every memory on top of the
  memories' own Liberty power. Their clock pins alone draw about 2.7 mW each
  at 1 GHz, so 84.4 mW of the 107.1 mW are in the memories where the
  requirement assumes 42 mW. The worst point is the twiddle memory in the west
  region, which is fed from the same thin grid as the logic around it.
- The grid below M9 is weak. The M5 to M8 stacks are single cuts through the
  M6 and M7 landings, and the layout flow measured 4.3% with every M9 strap
  fed, so the feed pitch is not the main cause.

The next step is more cuts per stack. Each landing can use the three free
tracks between reserved ones, which triples the cuts without touching a
reserved track. The strap pitch over the west region can also be halved.

Scan-enable slew
----------------

One leaf buffer of the scan-enable tree (a BUFx2 driving 21 SE pins over
43 um) gives 361 ps of slew at SS against the library's 320 ps. ``scan_en`` is
held constant in both modes, so the timing repair of the flow and of the ECO
leaves its tree alone. The ECO should size up the drivers of SE pins over the
limit before the incremental route.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock skew and insertion, func and shift
     - 303.0 ps, 51.0 ps at SS; 199.3 ps, 36.6 ps at FF; pass
   * - Yield rules
     - 1,312 clock nets above the leaves, none below M5 (18,253 pin landings
       under 0.5 um counted apart); 36,721 padded cells intact; no shape on a
       reserved track; pass
   * - Scan shift
     - 16 chains (760 and 15 x 1,070 flops) shift correctly; pass
   * - Four-state check
     - no control output unknown after reset, RTL and synthesized netlist; pass
   * - SLVT share
     - 6.7%; pass
   * - Floorplan check
     - pass

A second whole run of the same layout with ``--record`` (``-j 12``,
53 minutes) gave the same verdicts and wrote ``runs/signoff.csv``. With the two
misses in ``signoff/pending`` it ends::

   SIGNOFF OPEN prach_fde (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record The picture ``frozen_routed.png`` is the routed
DEF of this layout drawn by OpenROAD's ``save_image`` at 1,400 pixels and
scaled to 900.
