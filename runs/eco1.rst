ECO 1: the occasion-done event on release 1.3's routed database
================================================================

ECO 1 adds ``EVENTS[3]`` ``OCC_DONE`` (interface note, Occasion done) to
release 1.3 without rebuilding its layout. The frozen RTL, bench and scripts
still rebuild release 1.3's database, and ``make eco1-layout`` changes a copy
of its final database in a variant of the flow (``flow/eco1.tcl``). The
figures below come from the release 1.4 run, one ``make signoff`` from a
clean checkout of ``cd2cd17`` (run record *Release 1.4*), unless a line names
another run. A development build of the same commit gave the same stage log
line for line and the same DEF byte for byte, so the route comparison and
the event-order figures, taken there, hold for the release.

Patch
-----

``eco/occ_done.patch`` changes four RTL files and adds the test:

.. list-table::
   :header-rows: 1

   * - File
     - Lines added / removed
     - Change
   * - ``rtl/occ_ctrl.sv``
     - 4 / 0
     - ``occ_done``, the term that returns the state from draining to idle
   * - ``rtl/cfg_cdc.sv``
     - 6 / 5
     - event flags and clears 4 bits wide, bit 3 set by ``occ_done``
   * - ``rtl/apb_regs.sv``
     - 10 / 9
     - clears 4 bits wide, the new bit as the status synchronizer's top
       stage, ``EVENTS`` read 4 bits wide
   * - ``rtl/prach_fde.sv``
     - 5 / 2
     - wider buses and the ``occ_done`` net
   * - ``tb/occ_done_tb.sv`` (new)
     - 851 / 0
     - the occasion-done test, six runs

The patched copy synthesizes to 59,064 cells against release 1.3's 59,004,
with 16,947 registers against 16,942.

Cones
-----

``scripts/eco_cones.py`` compares the release's synthesized netlist with the
patched one register by register. A whole-design synthesis does not keep its
structure: 15,475 register inputs differ structurally between the two
netlists although only six change in function. The script therefore takes
each register's next state as values over 4,096 random patterns, with
registers, memories and ports as named leaves, and folds a clock gate's
enable into the next state. A register changes when its values differ or
when a new register reaches it. That gives the five new registers and one
changed one, ``u_apb_regs.rdata_reg[3]`` (the ``EVENTS`` read of bit 3).

The patched cone of each of these six inputs is copied into the database.
It stops at every net whose values a net of the database also carries, as
long as that function is true for 2 to 98% of the patterns; a rarely true
term, such as a 10-bit address decode, looks like any other over random
patterns, so its cone is copied instead. An input port's net is taken behind
its input buffer. The equivalence checker's proof of the ECO netlist against the patched
RTL, and the sign-off's ``equiv`` and ``rtl`` checks, confirm every reuse.

.. list-table:: What the stage changed (ECO log, FLW-951 to FLW-964)
   :header-rows: 1

   * - Item
     - Count
   * - Gates copied from the patched netlist
     - 35 (8 OR3, 8 OR2, 7 INV, 2 AND5, 2 OA22, 2 OA332, 2 AO32, OR5, AO21,
       OAI22, OA331)
   * - New flip-flops
     - 5: three scan flops (``u_cfg_cdc.core_events[3]``,
       ``u_apb_regs.event_clear[3]``, ``u_apb_regs.cfg_event_clear[3]``)
       and the two synchronizer stages ``u_apb_regs.u_sync.stage[8]`` and
       ``q[8]``, plain flip-flops like the other stages
   * - Database nets reused at the cone boundary
     - 45
   * - New nets
     - 40
   * - Dead gates swept
     - 8, the old read of ``EVENTS`` bit 3 in ``u_apb_regs``
   * - Fillers and decaps cleared round the new cells
     - 743 fillers and 428 decaps, replaced by fillers after placement
   * - Cells added by repair
     - 0; none resized

Placement, clocks and scan
--------------------------

Each new cell starts at the mean place of the cells it shares nets with, and
is legalized with every other cell locked. 39 cells landed within 0.5 um of
that place; ``eco1_u_apb_regs__2791_`` (OA332) found no free site nearer than
18.2 um. Every new cell with five or more signal pins is padded, and the
yield report finds every padding gap intact.

Each new flop hangs on the leaf net of its clock whose nearest sink is
nearest to it, among the leaf nets that a tree buffer drives with no clock
gate between it and the port (FLW-958):

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf net
   * - ``u_cfg_cdc.core_events[3]``
     - ``clknet_leaf_152_clk_spine``
   * - ``u_apb_regs.u_sync.stage[8]``
     - ``clknet_leaf_17_pclk``
   * - ``u_apb_regs.u_sync.q[8]``
     - ``clknet_leaf_18_pclk``
   * - ``u_apb_regs.event_clear[3]``
     - ``clknet_leaf_6_pclk``
   * - ``u_apb_regs.cfg_event_clear[3]``
     - ``clknet_leaf_3_pclk``

The three scan flops take their scan enable from the nearest leaf of the
scan-enable tree and go into their clock's chain after the nearest scan
flop (FLW-960). There are still 16 chains; ``make scan-shift`` on the ECO
netlist shifts every one:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.3
     - Release 1.4
   * - 0 (``pclk``)
     - 760, not inverting
     - 762, not inverting
   * - 1
     - 1,076, not inverting
     - 1,076, not inverting
   * - 8
     - 1,077, inverting
     - 1,078, not inverting
   * - 2 to 7, 9 to 15
     - 1,077, inverting
     - 1,077, inverting

Routing
-------

The nets of the new cells, the nets whose pins changed, the five clock
leaves, three scan-enable nets and the chain nets are routed again with every
other wire kept (global routing in incremental mode, then detailed routing).
Detailed routing ended with 0 violations and 826,383 um of wire.
``scripts/route_diff.py`` compares each net's wiring in the start and final
DEFs:

.. list-table:: Nets with new wiring, by cause
   :header-rows: 1

   * - Cause
     - Nets
   * - New nets
     - 37
   * - Nets whose pins changed (cone boundary, old cone)
     - 61
   * - Clock leaves with a new sink
     - 5
   * - Scan-enable leaves with a new load
     - 3
   * - Scan-chain nets
     - 6
   * - Neighbours that the router moved
     - 23
   * - Nets removed with the swept gates
     - 8

The sign-off counts 143 nets rerouted (``nets_rerouted``), against the goal of
500; it counts wiring by its own rule, so the figures differ by a few from
the comparison above.

Timing
------

The stage's own timing (its extraction, both corners loaded) before the patch
and after repair:

.. list-table::
   :header-rows: 1

   * - Figure, ps
     - Before
     - After
   * - Setup, func
     - +75.2
     - +75.2
   * - Setup through the new cells, func
     - 
     - +434.9 (``core_events[3]``)
   * - Hold through the new cells and into the moved scan inputs
     - 
     - +14.2 (``u_sync.q[8]``)
   * - Setup, shift
     - 
     - +256.4

No path through the new cells or into the moved scan inputs came below the
stage's hold margin of 7 ps, so hold repair added nothing. One slew repair
buffer was added in an earlier development run, before the port nets were
taken behind their input buffers; the final stage adds none.

The stage takes about a minute at 8 threads: the cone script 45 s, the edits,
placement, routing and repair 20 s, the final report and GDS another 20 s.
Synthesis of the patched copy takes 25 s.

Sign-off figures
----------------

Release 1.3 against the ECO's database, both from the release 1.4 run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
     - Target
   * - Setup at SS, func
     - +81.3 ps
     - +81.3 ps
     - at least +70 ps
   * - Setup at SS, shift
     - +269.2 ps
     - +268.7 ps
     - 
   * - Hold at FF
     - +11.1 ps
     - +11.1 ps
     - at least +5.0 ps
   * - Skew / insertion at SS (``make clock-report``)
     - 74.5 / 332.3 ps
     - 74.5 / 332.3 ps
     - 80 / 350 ps
   * - Skew / insertion margin at SS
     - 5.5 / 17.7 ps
     - 5.5 / 17.7 ps
     - none spent
   * - Power
     - 67.834 mW
     - 67.839 mW
     - within 1%
   * - Static drop VDD / VSS
     - 0.93 / 1.24%
     - 0.93 / 1.24%
     - 2%
   * - SLVT share
     - 12.1%
     - 12.1%
     - 25%

Shift setup fell by 0.5 ps, on a path that the ECO's stitching does not
touch; the shared clock leaves took a new sink each, and no path was read
further. The skew and insertion margins of 5.5 and 17.7 ps are unchanged:
no new sink is the earliest or latest pin of ``clk``, and the report counts
16,178 pins against 16,177.

Frozen figures
--------------

The ECO's configuration keeps ports, pins, pin order, outline, placement and
clock tree of release 1.3's final DEF. The exceptions are the eight swept
gates (placement) and the five new flops (clock tree); fillers and decaps are
no start cells to the check, which passed with 7 of 7 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 40
     - at most 150
   * - ``cells_removed``
     - 8 (the swept gates)
     - 
   * - ``cells_resized``
     - 0
     - 
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 143
     - at most 500

Failed or not checked
---------------------

- The first development run named the new flops without the escaped
  brackets that the database keeps for every other register, so the
  sign-off's extraction could not tie 21 nets to their pins
  (``parasitics`` failed), and it reused six input ports' nets ahead of
  their input buffers (``electrical`` failed on ``port_buffers``). Both were
  mended in ``scripts/eco_cones.py`` before the release run.
- In the release run, the ECO's four-state check ran on the routed netlist
  and failed on the scan outputs, and the equivalence proof's bad input gave
  an inconclusive verdict instead of a difference; both were mended after it
  (run record *Release 1.4*, Own checks).
- The cone search rests on random patterns for the choice of reused nets;
  only the proofs (the equivalence checker, sign-off ``equiv`` and ``rtl``) show that the
  reuse is right.
- The order of ``BUSY`` and ``OCC_DONE`` over APB rests on the measured
  crossing paths, not on a constraint (``make event-order``).
- The stage's own worst hold in func reads +8.2 ps before the patch and
  +11.4 ps after it, on a scan input path from ``scan_in[1]`` that the ECO
  does not touch. The stage reads the func constraints again for its second
  report, and the cause of the difference was not traced; the sign-off times
  each mode from its own constraints, and its figures are the ones above.
