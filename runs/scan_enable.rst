Scan-enable tree and resets in shift mode
=========================================

The whole sign-off of the frozen RTL's layout failed ``electrical`` on 15 SE
pins of one scan-enable leaf net, a BUFx2 driving 21 SE pins over 43 um, at
0.361 ns against the Liberty limit of 0.32 ns at SS, in both modes.
``scan_en`` is held constant by case analysis in both modes, so the flow's
repairs see no slew on it and buffer it for fanout alone. The placement
estimate also leaves out the wires of nets held by case analysis, which is
why no stage of the flow reported that net.

Both layouts below were built from the committed netlist with ``make
final`` at 6 threads, each in a build folder of its own. The old one ran the
flow as committed before this change, the new one with the tree, the shift
constraints and the decaps.

Where the tree is built
-----------------------

We first built the tree in the scan stitching hook, from the first global
placement. It did not survive the main placement, which starts again from
the core centre: at the end of placement leaf nets reached 146 um (half
perimeter), and a branch net of 8 loads over the same span gave 390 ps at a
buffer input. The tree is therefore built just before global routing
(``flow/route.tcl``), from the final placement. The flow's fanout buffers go
first, the new buffers are legalized with every other cell held in place,
and the tree is dont_touch from then on.

Leaf and branch sizes were tried on the routed and extracted layout, before
the final run:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Branch
     - Buffers
     - Worst SE pin
     - Worst tree pin
   * - 20 pins, 30 um
     - 8, 100 um
     - 1,487
     - 67.7 ps
     - 88.6 ps
   * - 32 pins, 40 um
     - 10, 100 um
     - 1,033
     - 95.6 ps
     - 105.2 ps
   * - 32 pins, 40 um, whole subtrees
     - 10, 100 um
     - 831
     - 98.1 ps
     - 113.3 ps
   * - 48 pins, 50 um, whole subtrees
     - 12, 120 um
     - 564
     - 149.0 ps
     - 149.0 ps

We kept the last: it has the area of the old fanout tree (97 um2 against
98 um2) and leaves more than half the limit in hand.

Slew by stage
-------------

Worst slew over all SE pins, at SS. Each stage's database was read in a
session of our own with the flow's libraries, with the case analysis on
``scan_en`` lifted before the parasitics; placement estimates up to the start
of global routing, extraction with the flow's rules after detailed routing.
That session script is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Stage
     - Old flow
     - New flow
   * - Scan stitching
     - no tree yet, all 17,962 pins on the port
     - the same
   * - Placement
     - 361.2 ps, 20 pins over, 393 buffers
     - the same
   * - Clock tree
     - 361.1 ps, 19 pins over, 376 buffers
     - the same
   * - Global routing, start
     - 361.1 ps, 392 buffers
     - 142.0 ps, 564 buffers
   * - Detailed routing
     - 375.4 ps, 18 pins over
     - 143.6 ps, none over
   * - Final
     - 375.4 ps, 18 pins over
     - 143.7 ps, none over

The flow's own lines on the new layout:

::

   [INFO FLW-0916] Scan enable tree: 376 fanout buffers replaced by 564 for
   17962 pins, worst slew 142.0 ps at u_decim_engine.u_engine0.sum_i[23]$_DFFE_PP_/SE
   (slow corner, placement estimate).
   [INFO FLW-0917] Scan enable tree before the ECO: worst slew 143.6 ps at
   u_capture.word[113]$_DFFE_PP_/SE (slow corner, extracted).
   [INFO FLW-0919] Scan enable tree after the ECO: 0 drivers sized up, worst
   slew 143.6 ps at u_capture.word[113]$_DFFE_PP_/SE (slow corner, extracted).

The tree holds 440 ``BUFx6f`` leaves and 124 ``BUFx12f`` branches and
repeaters. Legalizing them moved no other cell, and the new buffers by
19.7 um at most.

The ECO's sizing found nothing to do here. To see it work, the ECO was run
once on a copy of the routed database with ``ECO_SCAN_ENABLE_SLEW=110``: it
sized up 330 drivers in three rounds, reached 110.0 ps, and detailed routing
ended with no violations. The router warned of one ring of wire, on
``scan_enable_534``.

Resets in shift mode
--------------------

Shift mode now holds ``rst_n`` and ``presetn`` at 1, and their 1 ns bound
and hold exception moved from the common constraints to functional mode. The
reasons are in the timing constraints notes (*prach_fde timing
constraints*, Resets in shift mode).

.. list-table::
   :header-rows: 1

   * - Figure
     - Old flow
     - New flow
   * - Reset tree buffers, pin to the bypass and on through buffers
       (``rst_n``, ``presetn``)
     - 6, 12
     - 6, 12
   * - Buffers in the combinational fan-out of both resets
     - 415, 133
     - 414, 133
   * - Worst setup, shift, after the ECO (flow)
     - +90.6 ps, ``presetn`` to ``u_apb_regs.nco_freq[74]``
     - +145.2 ps, a crossing from ``u_apb_regs`` into ``u_decim_engine``
   * - Unconstrained endpoints (flow's timer, final layout)
     - func 2, shift 2
     - func 2, shift 0

The reset trees lose no buffer on this netlist. The shift pass of the ECO
added nothing to them in either flow, because the reset paths already met
the 1 ns bound with 90 ps to spare before it ran. In the first layout to GDS
(*First layout to GDS*) they had missed it by 28 ps, and the ECO buffered
those paths then. The unconstrained endpoints are the two unread address
bits (``apb_addr[1:0]``), which the sign-off configuration already allows.
Sign-off times 39,035 setup endpoints in shift mode, every register and port
of the 39,039 in functional mode. The other four are inputs of the reset
bypass gates, where the functional bound from the reset pins ends.

Sign-off
--------

``signoff run signoff/prach_fde.toml -D build=BUILD --only
slack,electrical`` on each final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Old flow
     - New flow
   * - ``slack``
     - 42 of 42
     - 39 of 39
   * - Setup, SS, func / shift
     - +34.1 ps / +117.5 ps
     - +34.0 ps / +159.8 ps
   * - Hold, FF
     - +7.2 ps
     - +4.0 ps
   * - ``electrical``, slew at SS
     - 15 pins over (the whole sign-off's figure)
     - none over

The three fewer ``slack`` items are the recovery checks of the reset
synchronizers in shift mode at the three corners, which no longer have a
path. Hold at FF fell from +7.2 to +4.0 ps, on the address of
``bank_g0_b0``. The tree was legalized with every other cell locked, so the
difference comes from routing; it was not pursued further. On the
previous layout of this change, ``sdc``, ``constrained`` and ``exceptions``
also passed (23, 19 and 3 items). ``electrical`` still fails, on the two rows
of ``signoff/pending`` for this slew, under which nothing fails any more.

What is not checked
-------------------

- No mode times the scan enable itself: its switching between shift and
  capture, and capture with a reset, have no constraints.
- The whole sign-off was not run on the new layout. Its ``drc`` and ``lvs``
  passed (*Decap cells*).
- A second ``make final`` in a fresh build folder, after the last edits to
  the flow scripts, gave the same tree and ECO lines.
