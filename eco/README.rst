ECO 1: occasion done
====================

ECO 1 adds the event ``OCC_DONE`` (``EVENTS[3]``) to release 1.3 as a change
on its routed database. The event is specified in the interface note, section
Occasions, Occasion done, and the table of cases where requests meet. The
frozen RTL, testbench and scripts stay as they are, so the release 1.3
database is still rebuilt from them, and ``make eco1`` applies this folder to
a copy under the build folder.

Patch
-----

``occ_done.patch`` changes four RTL files and adds one test file. Every
existing register keeps its name and its bit positions, so the ECO can match
registers by name.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``occ_ctrl.sv``
     - New output ``occ_done``: the term that returns the state from draining
       to idle (the output unit's done for the last stream)
   * - ``cfg_cdc.sv``
     - ``core_events`` and ``cfg_event_clear`` grow to 4 bits; bit 3 is set by
       ``occ_done`` and cleared like the others (set wins)
   * - ``apb_regs.sv``
     - ``event_clear``, ``cfg_event_clear`` and ``core_events`` grow to 4 bits;
       the new event bit is appended as the top bit of the status synchronizer,
       so the existing 8 stages keep their indices; ``EVENTS`` reads 4 bits
   * - ``prach_fde.sv``
     - Wider event buses and the ``occ_done`` connection
   * - ``tb/occ_done_tb.sv`` (new)
     - Test of ``OCC_DONE``, run as an extra bench of the same top

Registers that the patch adds or changes:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Kind
   * - ``u_cfg_cdc.core_events[3]``
     - ``clk``
     - new, scan
   * - ``u_apb_regs.event_clear[3]``
     - ``pclk``
     - new, scan
   * - ``u_apb_regs.cfg_event_clear[3]``
     - ``pclk``
     - new, scan
   * - ``u_apb_regs.u_sync.stage[8]``, ``u_apb_regs.u_sync.q[8]``
     - ``pclk``
     - new synchronizer stages, plain flip-flops like the other stages
   * - ``u_apb_regs.rdata_reg[3]``
     - ``pclk``
     - next state changed (``EVENTS`` read)

Test
----

The test drives the block through its ports only, from the specification. It
checks ``OCC_DONE`` over APB in these cases:

- one occasion, and two back to back, with a clear between them;
- an occasion in rate mode 1, whose last stream is stream 3;
- occasions abandoned by clearing ``FILT_EN`` while armed and while capturing,
  and by ``presetn`` while capturing;
- ``FILT_EN`` cleared, and ``presetn`` asserted, after the first bin beat: every
  bin is still sent and the flag is set;
- a clear applied at the edge that sets the flag, found by writing ``EVENTS``
  with bits 0 and 3 and sweeping the last beat's transfer edge, with a strobe
  sampled at that edge, over a window of ``clk`` cycles; in every trial both
  flags must end equal, and both outcomes must occur over the window;
- a core reset alone in mid-occasion, and with its first edge at the last
  beat's transfer edge (the sink has the beat, the flag reads 0, and the next
  occasion sets it again);
- an ``EVENTS`` and ``STATUS`` read in the first ``pclk`` cycle after each reset
  ends;
- the order of ``BUSY`` and ``OCC_DONE`` as seen over APB, by polling both
  registers at the end of every occasion whose last bin was sent with no clear
  pending.

Five survivors of further mutant draws on the frozen logic added a TREADY
stall at a stream boundary, MODE changed during output, strobes at the first
three edges after a core reset, transit traffic driven just after the edge
and ``CFG_PENDING`` after single register writes. ``fault.py`` plants five
faults of the new logic in the patched copy for the sign-off's faults check,
and writes the equivalence proof's bad netlist.

ECO stage
---------

The stage starts from release 1.3's final routed database:

1. synthesis of the patched copy with the release's script and settings;
2. registers matched by name between the release netlist and the new one; the
   fan-in cone of every new register and of every register whose cone differs
   is copied into the database, where it reuses every driver that the release
   database already has with the same function;
3. dead gates swept;
4. new cells placed with every other cell locked; each new flop hangs on the
   nearest leaf net of its clock that a tree buffer drives with no clock gate
   above it, its scan enable on the nearest leaf net of the scan-enable tree,
   and the scan flops are stitched into the nearest chain of their clock;
5. incremental global and detailed routing of the new nets and of every net
   whose pins changed;
6. timing repair of the paths through new cells and changed nets, in both
   modes, after which the whole design is timed again by the sign-off;
7. fill, then the database, GDS, netlist, parasitics and constraints.

The three scan flops lengthen two chains: the ``pclk`` chain by two flops and
one ``clk`` chain by one. Chain lengths and their inversion are part of the
interface, so release 1.4's integration notes give the new figures.
