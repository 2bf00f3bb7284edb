Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below came with a failing case, and the plan was fixed
before the RTL was written. A second set of cases (S1 to S5) was
worked through the plan later and settled in the specification and the model.
The last column names what covers the case: a run of the top bench
(``+test=NAME``), a unit bench, a model test, an own script or a sign-off
check. Where the column says what is still open, the case is listed in the
pending files.
The memory clock gates (M1 to M8), an RTL change after the freeze, had the
same review before their RTL was written. The review of release 1.1 (H1 to
H5) asked for layout and flow work on the same RTL, which release 1.2
carries out, and the review of release 1.2 (J1 to J5) the floorplan, clock
and repair work of release 1.3. The review of release 1.3 (K1 to K3) and the
review of the occasion-done event (E1 to E10), an RTL change made as an ECO on
release 1.3's routed database, follow. The review of release 1.4 (L1 to L6)
asked for the second base layout of release 1.5, and the review of its spare
plan (P1 to P6) follows. Release 1.6 (M1 to M5, and its ECO 2 plan, N1 to
N13), the speed-grade plan of release 1.7 (G1 to G8) and the findings on
release 1.6 that release 1.7 settles (T1, T3, Q1 to Q3) close the document.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The engine on stream 1 and the output unit on stream 0 share one address
       and one read selection per tower, so their reads collide on two beats in
       three and the write on every beat.
     - high
     - Each bank has its own address, enable and write registers, owned by
       stream, and each tower has separate engine and output read paths.
     - ``workload`` (the output unit sends each stream while the engine
       transforms the next, bins checked bit for bit); the ``bank_array``
       assertions (one requester a bank, one bank a tower read path), active in
       every bench run; unit bench ``bank_tb`` (request owners and read paths);
       ``model/schedule.py`` (bank accesses of the transform and output
       replayed at one to three butterflies, no macro collision)
   * - R2
     - The kit's fakeram models OR a write into the old word, so the second
       occasion and every in-place FFT stage are wrong in simulation.
     - medium
     - Own models of all three macro types, named for sign-off.
     - ``back2back`` (the second occasion writes over the first one's words)
       and every other occasion run (in-place passes), all on the own models;
       unit bench ``sram_models_tb`` (write, overwrite, read, cycle without
       enable, for each of the three models)
   * - R3
     - Software reads a history memory while the filters run, and the filter
       engine and the APB request meet on the single-port macro.
     - medium
     - History access only while the filters are disabled, else PSLVERR.
     - ``errors`` (history reads and writes with the filters running, before
       the strobe and during capture and transform, end with PSLVERR and the
       bins stay exact); ``memory`` (read-back with the filters off, history
       access straight after ``FILT_EN`` is written)
   * - R4
     - An NCO word changed just before the strobe is sampled as a mix of old and
       new bits, and an ignored strobe changed the running occasion.
     - high
     - ``clk``-side shadow loaded by a handshake, and only an accepted strobe
       copies it into the working set.
     - ``back2back`` (NCO words written just before and after the second
       strobe, each stream old or new whole); ``errors`` (a strobe during
       capture and one during output are ignored and the bins stay exact);
       the long-regression run ``config_sweep`` moves the strobe over 80
       cycles around the writes; sign-off ``crossings`` (the shadow as a
       qualified crossing)
   * - R5
     - A unit clock gate closed when ``rst_n`` asserts gives its registers no
       edge, so a stale bin beat leaves after reset.
     - high
     - One gating level, every gate enable forced on during its domain's reset.
     - sign-off ``gatesim``, which runs every bench run on the synthesized
       and routed netlists with their inferred clock gates, from random and
       all-ones starts. Every run checks the bin outputs low from the first
       ``clk`` edge of a core reset, and ``tready`` cuts the output with
       ``rst_n`` and checks that TVALID stays low. The four-state check
       (``tools/sim/xcheck.sh``) on the synthesized netlist checks that no
       control output is unknown after reset
   * - R6
     - ``rst_n`` clears the transit valid stages, so transmit beats are lost and
       the latency is not exactly two cycles.
     - high
     - The transit stages have no reset.
     - ``transit_checker`` in every bench run, with the transit input
       changing in every cycle and across the resets of ``tready``,
       ``memory`` and ``resets``
   * - R7
     - The APB side requests a bank read while the core is in reset and waits
       for an acknowledge that never comes, or ends OKAY with cleared data.
     - medium
     - Core reset synchronized into ``pclk``; access during core reset ends with
       PSLVERR; a pending access is abandoned with PSLVERR.
     - ``resets`` (core reset in each ``clk`` cycle of a bank read and of a
       bank write handshake: the access must end within 50 ns of the reset,
       and a read that ends OKAY must return the word; an access in the first
       ``pclk`` cycle after each reset)
   * - R8
     - The stage delays of the planned clock tree sum to 394 ps with derate
       against the 350 ps insertion limit.
     - medium
     - One gating level, taps in channels, SLVT allowed in the tree, stage
       budget in the specification.
     - ``make clock-report`` on the routed layout, both corners and both
       modes: 303.0 ps insertion and 51.0 ps skew at SS (run record "First
       whole sign-off run", section Own checks on the same layout)
   * - R9
     - Between reserved tracks the kit's rules allow only 0.032 um wires on M6
       and M7, so the planned straps there cannot be built.
     - medium
     - Only minimum-width on-track power on M6 and M7; via stacks and strap
       pitches derived in the specification.
     - ``make yield-report`` on the routed layout (no shape on a reserved
       track, pass) and sign-off ``drc`` (pass), both in the run record
       "First whole sign-off run"; sign-off ``ir`` at 2% with sources 50 um
       apart fails at 4.99% and stays open
   * - R10
     - The read path from an outer tower crosses two bank columns, about 95 um
       of wire.
     - low
     - Budget corrected; 2:1 selection at each bank column.
     - placed timing at SS, worst bank-read path +199.7 ps with two
       butterflies (run record "Placement with one butterfly"); sign-off
       ``slack`` on the routed layout passes, with its worst setup path in
       the butterfly (run record "First whole sign-off run")
   * - S1
     - A core reset alone returns the shadow to reset values while the APB
       registers keep theirs, and no copy follows, so the next occasion runs
       with the wrong configuration. The reverse happens after ``presetn``
       alone.
     - high
     - A copy starts after either reset ends, the shadow is marked invalid
       during either reset, and no strobe is accepted until the copy is in.
     - ``resets``: after ``rst_n`` alone, with no register written since,
       an occasion runs on the copy and is checked bit for bit. A strobe
       during ``presetn`` alone is ignored, and after ``presetn`` alone in an
       output ``CFG_VALID`` returns with the filters stopped, as the copy of
       the reset values demands. ``tready`` and ``memory`` also see ``CFG_VALID`` return after
       ``rst_n`` alone with no write
   * - S2
     - A strobe between stream 3 and stream 4 of one sample instant starts the
       two halves of the array one sample apart, a false phase step between
       antennas.
     - high
     - The occasion starts at the first stream-0 beat after the strobe, and
       every stream's sample 0 is its first beat from there.
     - every occasion run, checked against the model, which starts every
       stream at the stream-0 start beat. The strobe falls inside a sample
       instant in ``back2back`` (after stream 2), ``tready`` (after stream 4)
       and ``resets`` (after stream 1 of four), in the idle cycle before the
       start beat in ``workload``, and with the stream-0 beat of the instant
       before in ``errors``
   * - S3
     - Nothing holds the transform engine while TREADY is low, so after a long
       stall the output unit owns the banks of the wrong stream.
     - high
     - The engine starts stream s + 1 only after stream s - 1 has been sent.
     - ``tready`` (a stall of 9,000 cycles in the second stream, longer than
       one transform, with bins checked bit for bit)
   * - S4
     - The strobe does not restart the decimation phase, so the captured window
       depends on when the filters were started.
     - high
     - Sample 0 restarts the pair phase of every stage and stream, and its mark
       travels down the stages to define decimated sample 0.
     - every occasion run, because no case starts on the decimation grid
       counted from the filter start. The start instant is 8 modulo 16 in
       ``workload`` and ``back2back``, 13 modulo 16 in ``tready`` and 5
       modulo 32 in ``errors`` and ``resets``
   * - S5
     - A core reset just after a memory read is acknowledged clears the read
       data, and the access ends OKAY with zeros.
     - medium
     - The core's memory read data register has no reset and keeps its value
       until the next access.
     - ``resets`` (core reset in each ``clk`` cycle of a bank read handshake,
       the acknowledge included; a read that ends OKAY must return the
       word)
   * - M1
     - An ``ICGx1_ASAP7_75t_L`` between the memory's leaf buffer and its
       25 fF clock pin takes 151 ps at the slow corner. The macro clock comes
       122 ps later, and the read from ``bank_g0_b0`` into the output data
       register fails setup by 7.5 ps.
     - high
     - A gate sized for the pin takes the place of a leaf buffer, on that
       buffer's input net, so the macro clock keeps the registers' latency.
       In a layout run an ``ICGx3_ASAP7_75t_SL`` still left the macros 20 to
       50 ps behind the registers' mean (346.9 ps insertion at the slow
       corner), so the wrappers use ``ICGx8DC_ASAP7_75t_SL``.
     - sign-off ``slack`` on the routed layout, worst setup +21.6 ps (shift)
       and +40.0 ps (func) at the slow corner; bank read +123.3 ps there in a
       timing session on the sign-off parasitics
   * - M2
     - With the macro clock that much later, hold fails at the macro inputs
       at every corner (-46.7 ps at the fast corner, 1,873 of 1,877 pins).
     - high
     - As M1.
     - sign-off ``slack``, worst hold +8.4 ps at the fast corner; macro
       inputs +15.0 ps there, none negative at any corner
   * - M3
     - The own clock report counts the memory clock pins, and gives 421 ps
       insertion and 170 ps skew at the slow corner.
     - high
     - As M1.
     - ``make clock-report`` on the routed layout: 325.3 ps insertion and
       58.4 ps skew at the slow corner, the latest pin a register
   * - M4
     - The x1 gate gives 149 ps of slew at the macro pin at the typical
       corner. ``ICG*`` is barred in the flow, so nothing upsizes it.
     - medium
     - The gate cell is fixed in ``memory_clock_gate`` and freed for
       synthesis.
     - sign-off ``electrical`` (only the listed scan-enable slew open); macro
       clock-pin slew at most 54.1 ps slow and 45.3 ps typical in a timing
       session on the sign-off parasitics
   * - M5
     - The flow stops at the tree step, which wants every memory clock pin on
       the ``clk`` port net (FLW 915), and the buffer copies would be hung on
       the wrong pins.
     - medium
     - The tree step takes each memory gate's clock pin off the clock. After
       the tree each gate is hung on the input net of the nearest leaf buffer
       and placed there.
     - ``make final``: 15 gates taken off and hung (FLW 911, FLW 913)
   * - M6
     - The gates alone cannot bring the static drop under 2%. The fixed
       3 mW and 2 mW a memory that sign-off adds leave at least 2.21% on VDD
       even with no clock-pin current at all.
     - medium
     - None in this change. The gates save power, and the grid work goes on.
     - sign-off ``power`` and ``ir`` on the routed layout: 71.2 mW (memories
       47.2 mW) against 107.1 mW in the sign-off record, drop 1.685% on VDD
       and 2.018% on VSS. The layout also has the newer stacks and feed
       points, so the gates' share of the lower drop is not known
   * - M7
     - Forcing the memory gates open during reset, as R5 does for the unit
       gates, lets the asynchronous reset change the enable inside the gate's
       setup window while a write is in flight.
     - low
     - The memory gates are an exception to R5 and take the plain access
       enable, which the reset clears. The plan gives the reason.
     - ``resets`` and ``memory`` (contents kept through each reset, resets in
       every cycle of a memory handshake)
   * - M8
     - The gated macro holds its word on a cycle without an edge, so the
       model's unknown read data are no longer seen, and a read pipeline that
       captures a cycle late passes the bench.
     - low
     - RTL assertions that each memory's read data are taken only in the
       cycle after an access edge.
     - all six sign-off runs; four bad RTL copies from
       ``tests/cases/bad_read_select.py``, each stopped by its assertion

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - H1
     - 209 clock nets above the leaves, each from a clock gate's output to
       the first buffer of its subtree, have no wire on M5 or M6, and pass the
       yield report only because their whole route is shorter than the
       landing allowance.
     - Each gate whose only load is a tree buffer with at most 16 register
       clock pins drives them itself, sized for their balanced arrival, so its
       output is a leaf net (prach_fde floorplan, clocking and power, Clock
       gate groups). The yield report fails a net above the leaves without an
       M5 or M6 wire and a landing that reaches no pin of its net.
     - Release 1.2 ``make signoff``: yield report PASS, 143 clock nets
       above the leaves, none without a trunk, no landing short of a pin;
       ``make yield-report-bad``: ``bad_yield_no_trunk.def`` and
       ``bad_yield_stub.def`` each fail on their one fault
   * - H2
     - 16,637 hold buffers, 20% of the placed cells: at memory inputs, at
       scan inputs, and built from plain buffers because the don't-use list
       bars the kit's hold buffers.
     - Each memory clocked with the block's earliest register (intended
       offset in Memory clocks); scan chains re-ordered after the tree by
       leaf net and clock arrival; HB2xp67 to HB4xp67 freed for hold repair
       (Hold repair cells). The ports' minimum input delay of 0 stays as the
       chip's budget.
     - Release 1.2 ``make signoff``: 5,257 hold buffers of
       409.9 um2, by class in ``runs/buffers.rst``; sign-off ``slack``
       PASS with hold +10.3 ps at FF; ``make scan-shift`` PASS on the
       re-ordered chains
   * - H3
     - Global routing ends 6 edges over capacity before detailed routing.
     - M6 and M7 not derated in global routing, and tower 0's and 2's
       bank-register strips 10 um wide in place of 9 (Routing and ECO).
     - Release 1.2 ``make signoff``: global routing ends with 0 edges over
       capacity before and after its repairs, detailed routing with 0
       violations (run record *Release 1.2*)
   * - H4
     - The M5 to M8 stacks are left off along the whole M8 strap at the
       height of a bank gap, which raised the VSS drop to 1.44%.
     - Stacks left off only where the M5 strap lies inside a bank gap (Power
       grid).
     - Release 1.2 ``make signoff``: sign-off ``ir`` 0.75% on VDD and 1.11% on VSS (release 1.1: 0.87% and 1.44%)
   * - H5
     - Margins are thin: clock insertion 336.3 ps against 350 ps, hold
       +5.0 ps at FF.
     - The flow's hold margin (10 ps) unchanged and the ECO's raised from 5
       to 7 ps, since sign-off read 2.1 ps less hold than the ECO; the memory
       clocks are set so that the skew stays that of the registers.
     - Run record *Release 1.2*, figures against release 1.1: setup +72.6 ps at SS (release 1.1: +80.2 ps, the fall explained there), hold +10.3 ps at FF, insertion 304.7 ps and skew 53.9 ps at SS

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - J1
     - The plan gives tower 1's channel 35 um for the transform engine, but
       the placer puts the engine in the east region and spreads the front
       end through that channel; the plan describes a floorplan that is not
       the one built.
     - Channels of 15 um, the engine and ``twiddle`` east, the histories at
       the north and south edges, and regions along the data flow sized from
       the units' areas, written by the floorplan generator and drawn from
       the floorplan database (prach_fde floorplan, clocking and power,
       Towers and regions). No unit is fenced: every fence tried cost the
       placement 22 to 66% more wire (``runs/unit_floorplan.rst``).
     - Not met. Release 1.3 ``make signoff``: ``make unit-map`` fails, with
       13.1 to 76.6% of each judged unit in its region (miss in
       ``signoff/pending``); ``make unit-map-bad`` passes the mixer drawn
       into its region and fails it 150 um east. Routed wire, overflow and
       setup targets met (run record *Release 1.3*)
   * - J2
     - Every memory is clocked with the block's earliest register, and after
       routing 9 of 15 arrive after their earliest write register.
     - Each memory's target is 40 ps ahead of its own first write register,
       within a skew bound over every register and memory clock pin and its
       read paths' slack (Memory clocks); ``make memory-clocks`` reports the
       arrivals against the write registers at SS and FF.
     - Release 1.3 ``make memory-clocks``: 0 of 15 memories after their
       earliest write register at SS and at FF; skew 70.0 ps at SS on the
       sign-off's layout; 1,843 memory-input hold buffers (2,024), by
       memory in ``runs/buffers.rst``
   * - J3
     - HB2xp67 to HB4xp67 are free for every repair step, and 519 were
       placed outside hold repair.
     - The cells stay barred and are freed around each hold repair alone
       (Hold repair cells); ``make buffer-count`` counts HB cells by step.
     - Release 1.3 ``make buffer-count``: 2,879 HB cells from hold repair,
       1 outside it (519 in release 1.2), an instance of setup repair that
       the hold repair resized
   * - J4
     - Setup at SS fell by 7.6 ps (shift 12.9 ps) with no split of causes;
       the worst path's launch gate drives its registers directly.
     - The worst 20 paths of each mode of both releases read with their
       common-path credit; the fall lies in the data paths, and the direct
       drive stays, with the gates' slew bound lowered from 80 to 50 ps
       (``runs/setup_fall.rst``).
     - ``runs/setup_fall.rst`` (release 1.1 rebuilt at 8 threads, both
       releases' worst 20 paths a mode); release 1.3 sign-off ``slack``:
       +81.3 ps at SS in functional mode
   * - J5
     - The drc check judges 124 of 620 windows a draw, and every release was
       judged on one draw.
     - Four further draws on the release build.
     - Release 1.3 build: the release draw and ``--seed`` 2 to 5 each PASS
       with 0 violations; 293 of the 620 windows judged in all
       (``scripts/drc_windows.py``, run record *Release 1.3*)


Review of release 1.3
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - K1
     - Two own reports give different skew at SS on one layout: 70.0 ps
       (``make memory-clocks``) and 74.5 ps (``make clock-report``), with
       the latest register at 328.4 and 332.3 ps.
     - Both count the same 16,177 register and memory clock pins of ``clk``
       and print what they leave out (the ``pclk`` pins). The difference is
       the parasitics (4.0 ps, own extraction against the sign-off's SPEF)
       and the timer (0.5 ps); ``clock_report`` takes the sign-off's SPEF and
       liberty copies as options, and on identical inputs both agree.
     - ``runs/clock_reports.rst`` (both reports on the release 1.3 build);
       the README keeps the whole set's figure from ``make clock-report``
   * - K2
     - The clock margins at SS are 5.5 ps of skew and 17.7 ps of insertion,
       and the latest pin is the transit bus's first stage.
     - ECO 1 adds sinks only to existing leaf nets, with no new tree level,
       and records both figures before and after. Pulling the transit
       stage's clock earlier is left to a later release.
     - ``make clock-report`` on the ECO database, run record *ECO 1*
   * - K3
     - The unit map stays below 90% after more than three attempts, so
       ``make signoff`` exits 2 on a listed miss.
     - No further fencing; the miss stays in ``signoff/pending`` with its
       best figures, and the README says at its top that ``make signoff``
       exits 2 on it.
     - ``make unit-map`` on both databases in ``make signoff``

Review of ECO 1
---------------

The occasion-done event (ECO 1) was reviewed from its specification change and
patch plan before its RTL was written, by working the frozen RTL through each
case edge by edge. The edge names are those of the review: T is the ``clk``
edge that transfers the last beat of the last stream, and the flag is set at
T+1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - ``presetn`` while an occasion is armed or capturing clears the
       shadow's ``FILT_EN``, the filters stop and the occasion is abandoned,
       but the change said the flag is set as usual and the frozen Resets
       table said the core goes on with the occasion.
     - high
     - The interface note splits the case: abandoned while armed or
       capturing, bins sent and the flag set while transforming or sending;
       the Resets table says the same.
     - ``+test=mode1`` (``presetn`` while capturing and while sending)
   * - E2
     - Three new scan flops change the chain lengths and the inversion that
       the integration notes give: the ``pclk`` chain and one ``clk`` chain
       grow.
     - high
     - Accepted as a release 1.4 interface change: the new flops are stitched
       into the nearest chain of their clock, and the integration notes give
       the new lengths and inversion.
     - ``make scan-shift`` on the ECO netlist (chain 0: 762, chain 8: 1,078,
       not inverting)
   * - E3
     - The nearest leaf clock net of a new flop can sit behind a clock gate
       that opens only on an accepted strobe, so ``OCC_DONE`` would never
       load.
     - medium
     - The stage takes only leaf nets that a tree buffer drives with no gate
       between it and the clock port.
     - ECO log FLW-958; sign-off ``equiv`` and the equivalence checker's proof of the ECO
       netlist; the bench runs on the ECO netlist (sign-off ``gatesim``)
   * - E4
     - New sinks on existing nets (the reused cone terms, clock leaves, scan
       enable, chain nets) change existing paths, but the plan repaired only
       paths through new cells.
     - medium
     - Every net whose pins changed is routed again and may be repaired; the
       whole design is then timed by the sign-off in both modes, with
       ``make clock-report`` and ``make yield-report`` on the ECO database.
     - Sign-off ``slack``, ``electrical`` and ``clocks`` on the ECO
       configuration; run record *ECO 1*
   * - E5
     - The planned test had no occasion in rate mode 1, no ``FILT_EN``
       cleared while armed and none after capture, so an RTL that takes
       stream 7 as the last one, or that needs ``FILT_RUN`` for the flag,
       would pass.
     - medium
     - Cases added to the test.
     - ``+test=mode1``, ``+test=back2back``
   * - E6
     - A core reset at or before T+1 and one after T+1 both leave the flag
       at 0, so a test of the first cannot fail for any flag that a reset
       clears.
     - low
     - The note says that the flag reads 0 after every core reset. The test
       checks that the sink has the last beat when the reset's first edge is
       T, that the flag reads 0, and that the next occasion sets it again.
     - ``+test=core_reset``
   * - E7
     - The rule that ``OCC_DONE`` reads 1 once ``BUSY`` reads 0 fails after
       an abandoned or reset occasion and when a clear lands after T+1.
     - low
     - The rule is limited to an occasion whose last bin was sent, with
       ``CFG_PENDING`` = 0 at the ``STATUS`` read.
     - Every run of ``occ_done_tb`` checks the order at the end of each
       completed occasion
   * - E8
     - The order of ``OCC_DONE`` and ``BUSY`` over APB rests on the two
       crossing paths, which the constraints bound to 1 ns each only.
     - low
     - The constraints stay frozen. The margin is measured on the layout
       and given in the integration notes; this is a stated weakness.
     - ``make event-order`` on the ECO database
   * - E9
     - Frozen RTL: a write whose setup phase is the first ``pclk`` edge after
       ``presetn`` rises ends OKAY but is lost, because the registers leave
       reset one edge later; a pending ``EVENTS`` clear is lost to
       ``presetn``.
     - medium
     - No RTL change (frozen). The interface note states both, and that the
       first write must start its setup phase at the second edge after
       ``presetn`` rises or later.
     - Specification only; no test drives a write at the first edge
   * - E10
     - The change asks for the flag in the cycle of the last beat's
       acceptance, "when the core becomes idle"; in the RTL these are T and
       T+1. A strobe sampled at T+1 is accepted only with ``FILT_RUN`` and
       ``CFG_VALID``.
     - low
     - The flag is set at T+1, when the core returns to idle, so that a read
       that shows the flag finds the core idle; the TREADY port takes no new
       load. The strobe row names its conditions.
     - ``+test=clear_edge`` (flag and ``STROBE_IGN`` at one edge)

Review of release 1.4
---------------------

Release 1.5 is the block's second base layout, built from RTL that carries
ECO 1, with spare clusters designed in and the transit stage's clock pulled
in. Outline, pins, memory places, regions, power grid, constraints and the
limits are those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - L1
     - No release has spare cells, so once the base layers are out any logic
       change needs a full mask set.
     - Spare clusters of twelve cells, placed after global placement,
       fixed and tied, within 30 um of every logic cell (physical notes,
       Spare cells). The plan was reviewed first (rows P1 to P6).
     - ``make spare-report`` and the spare map in the hand-off views, run
       record *Release 1.5*
   * - L2
     - ECO 1 exists only as a patch on release 1.3's database; a base rebuilt
       from rtl/ would lose ``OCC_DONE``.
     - The patch is in rtl/ and tb/ as one change (reasons in rows E1 to
       E10). The occasion-done test is an extra bench of the base
       configuration and its five faults are ``[[fault]]`` entries. ECO 1's
       configuration and targets are gone, and release 1.4 rebuilds from its
       own commit.
     - ``make occ-done-test``, sign-off ``faults``, ``bench``, ``coverage``
       and ``mutants`` of the release run
   * - L3
     - The clock margins at SS are thin (5.5 ps of skew, 17.7 ps of
       insertion), and the latest pin is the transit bus's first stage
       behind its valid gate and a buffer subtree.
     - The transit stages have a pair of gates for each 16-bit slice, so
       each gate drives its flops directly with no subtree. Leaf cells whose
       registers come after 312 ps at the end of the tree stage take their
       clock from an earlier tree net (FLW-973), and the memories' skew
       budget is 55 ps where it was 65. Release 1.5 has 312.3 / 54.7 ps at
       SS and 512 transit hold buffers. The hold buffers as a whole rose to
       5,526 against 4,911, which stays listed.
     - ``make clock-report``, ``make transit-paths`` and the buffer split
       in run record *Release 1.5*
   * - L4
     - The drc check judged release 1.4 on one draw of windows.
     - The release is judged on the release draw and ``--seed`` 2 to 5, as
       release 1.3 was, with the windows covered recorded.
     - ``signoff run --only drc --seed N`` on the release build, run record
       *Release 1.5*
   * - L5
     - The flag's set edge (E10) is one reading of the request.
     - Accepted as the interface note states it: ``OCC_DONE`` is set at
       T+1, when the core returns to idle. No change.
     - ``+test=clear_edge`` runs of ``occ_done_tb``
   * - L6
     - The ECO's own hold figures differ by 3.2 ps on an untouched scan
       input path, and the cause was not traced.
     - Stays a listed weakness of ECO 1's record. Release 1.5 has no ECO
       stage of that kind.
     - Run record *ECO 1*

Review of the spare plan
------------------------

The spare plan (physical notes, Spare cells) was reviewed before the flow
change landed, against the trial insertion of its first draft on a global
placement of release 1.5. The draft had fourteen cells a cluster (AND2
besides OR2), a reach of 25 um over the movable cells alone, and took the
first free span along the nearest rows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The floorplan check and the scan chain tracer count every scan flop,
       so the 134 spare flops of the trial fail scan coverage, the scan
       enable check and ``make scan-shift``.
     - high
     - Both leave a spare flop out only while every input of it sits on its
       cluster's tie net, and print the count. A layout with one spare flop
       input off its tie must fail scan coverage and scan enable.
     - ``make check-floorplan``, ``make scan-shift``, ``make
       spare-report-bad`` (``spares_untied_flop.def``)
   * - P2
     - A spare flop's clock pin on a tie is an unclocked register pin to the
       timer's setup check, which the sign-off's ``constrained`` check
       might fail.
     - high
     - No change. The sign-off's ``constrained`` check passed 19 of 19 on a
       development layout with 146 tied spare flops, and ``equiv`` and
       ``structure`` passed on it too.
     - Sign-off ``constrained`` of the release run
   * - P3
     - The 30 um reach fails on the legalized trial: six port buffers of
       ``txp_in_data`` that the legalizer pushed to the north-east corner
       lie 30.2 to 31.8 um from their nearest complete cluster, and 1,342
       cells lie beyond 27.5 um. The script measured on positions rounded to
       1 um, and a cluster could stand up to 10 um from its site.
     - high
     - Every signal pin and every point of the core outside the memories
       counts as a place to reach, positions are taken to 0.5 um, the reach
       is 24 um, and a cluster takes the nearest free span within 6 um of
       its site. Two later trials still failed before the whole core
       counted: a scan-enable buffer (33.8 um) and a buffer that the
       legalizer put into a bank gap (33.6 um). Covering the core takes
       about 89 clusters, so the cluster keeps the twelve cells that the
       block asks for (AND2 and AO21 left out) to stay under 1.5%.
     - ``make spare-report`` on the final layout
   * - P4
     - Removing one cluster does not always break the reach: for 13 of the
       trial's clusters every cell still has another complete cluster within
       30 um.
     - medium
     - The report compares every spare cell with the insertion record, so a
       missing cell fails by itself. The bad layout drops the cluster whose
       loss leaves the widest gap, and both failures are checked.
     - ``make spare-report-bad`` (``spares_no_cluster.def``)
   * - P5
     - The buffer count takes the spare buffers and inverters for repair
       buffers, and the Vt share counts the spares as logic.
     - low
     - Both leave the ``spare_c*`` cells out and the buffer count prints
       their number. The spare report counts them apart from the other
       placed cells.
     - ``make buffer-count``, ``make vt-share-final``
   * - P6
     - The plan never says how a metal-only change takes a spare: a spare
       flop needs a leaf clock net, the scan enable and a place in a chain,
       has only ``QN``, and the AO22 multiplexer uses the cluster's one
       inverter; the tie net is dont_touch.
     - low
     - The integration notes give the steps (Spare cells and metal-only
       changes).
     - Integration notes

Review of release 1.5
---------------------

Release 1.6 is release 1.5's layout with ECO 2, a metal-only change on its
spare cells. The base layers, RTL, benches, constraints and flow of release
1.5 are unchanged, so make rebuilds its database first.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - M1
     - Setup at SS fell from +81.3 to +71.7 ps between releases 1.3 and 1.5,
       1.7 ps above the target, and the fall was not split.
     - Split from both releases' sign-off timing: the worst endpoints differ,
       the clock nets out at -0.7 ps, and the fall is in the cells of one
       CORDIC carry chain, which has eight LVT full adders in release 1.5
       against three in 1.3. A next base would raise the routing-stage setup
       margin from 40 to 50 ps or keep the CORDIC adders SLVT. No flow
       change in release 1.6.
     - Run record *Setup fall from release 1.3 to 1.5*
   * - M2
     - Release mutant 104 (``rst || flush`` stuck at 0 in engine 0's
       ``word_valid``) survives and was not analysed.
     - Analysed: unreachable at the ports from the first core reset on, shown
       by a shadow proof on ``decim_engine`` with three controls that fail,
       and by lockstep runs of the block and of the engine.
     - Verification notes, mutant 104; ``tests/cases/mutant104.py``
   * - M3
     - A write whose access phase ends at the second ``pclk`` edge after
       ``presetn`` rises ends with OKAY but is lost, which software cannot
       see.
     - ECO 2: such a write ends with PSLVERR and changes nothing, and so does
       a memory command that ``presetn`` abandons (interface note, Resets).
       Plan reviewed first (rows N1 to N13).
     - Refused-write test and its faults in the ECO 2 configuration, run
       record *Release 1.6*
   * - M4
     - There is no stage for a metal-only change, so the spares cannot be
       used without placing cells.
     - Metal-only ECO stage (``eco/README.rst``): a connection list applied
       to the final DEF, the touched nets routed on M2 to M4 with every
       nearby net held, and their routing spliced back.
     - ``[frozen]`` of the ECO 2 configuration (base layers, M5 and up),
       ``make eco-own-checks ECO=eco2``
   * - M5
     - The unit map and the hold-buffer count are listed misses that are
       carried from release to release.
     - Accepted for release 1.6, which cannot move a cell. Both stay in
       ``signoff/pending`` and make signoff exits 2 on the unit map.
     - Run record *Release 1.6*

Review of the ECO 2 plan
------------------------

The plan (``eco/README.rst``, ECO 2) was reviewed with its patch, connection
list, stage scripts and the first ECO layout, before the test existed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - N1
     - No test of the change exists; the configuration names a bench, a
       fault script and a test script that are missing.
     - The patch adds ``tb/reset_write_tb.sv``; ``eco/eco2_fault.py`` and
       ``tools/sim/eco2_test.sh`` are added.
     - Extra bench and ``[[fault]]`` entries of the ECO 2 configuration,
       ``make eco-test ECO=eco2``
   * - N2
     - Release 1.6 drives PSLVERR high while ``presetn`` is low for a write
       in its access phase and for an abandoned command, where the locked
       bench's idle check and the verification notes expect 0.
     - The interface and verification notes state the exception. The locked
       bench never writes or waits on a command during ``presetn``, so its
       check is unchanged and still passes; the new test checks the
       exception.
     - Locked bench on the patched RTL and the ECO netlist, refused-write
       test
   * - N3
     - A ``MEM_CMD`` write set up at the first edge ends at the third edge,
       and a command abandoned by ``presetn`` now ends with PSLVERR, which
       the change did not ask for.
     - Kept: neither lands, and the specification lets no port accept a
       transfer while the logic behind it is in reset. Stated in the
       interface note.
     - Refused-write test
   * - N4
     - A command that the core has already taken when ``presetn`` asserts
       may reach the memory, yet the note said nothing is written.
     - The interface note words it as for a core reset: it may or may not
       have reached the memory.
     - Interface note, Resets
   * - N5
     - With ``slverr_reg <= !ready_reg`` PSLVERR is unknown for a cycle in
       the power-up reset.
     - The term also needs PENABLE, which is low outside a transfer.
     - Four-state check on the patched RTL
   * - N6
     - PSLVERR gains an arc from PSEL, PENABLE and PWRITE, which the
       integration notes do not quantify.
     - The integration notes give the arc and its delay.
     - Sign-off slack and electrical in both modes, hand-off model check
   * - N7
     - The new PSLVERR net also feeds ``slverr_reg``'s hold term.
     - Harmless, since the new term is live only where that hold term is not
       used; stated in the plan.
     - ``make eco-equiv ECO=eco2``, sign-off ``equiv``
   * - N8
     - Held wires of nets with a non-default rule lose its extra spacing; a
       new M3 wire stood 18 nm from ``clk_spine``, whose rule asks 36.
     - Held wires of such nets grow by the extra spacing, and the splice
       checks the spacing (closest now 54 nm). The check fails on the
       routing made before the fix.
     - ``scripts/spare_eco.py splice`` in ``make eco-layout``
   * - N9
     - Routing outside the held window would cross unheld wires unseen.
     - The splice fails on any point of the new routing outside the window.
     - ``scripts/spare_eco.py splice``
   * - N10
     - The scratch router leaves about 11,000 faults between held nets, some
       within 60 nm of the new wires.
     - They come from the held wires' special boxes; the layout is judged
       by the sign-off's DRC on the GDS.
     - Sign-off ``drc``, release draw and seeds 2 to 5
   * - N11
     - The frozen table allows 30 rerouted nets for 12 planned, and leaves
       out V9 and Pad.
     - V9 and Pad added. The bound of 30 is the change's own goal and stays.
     - Sign-off ``frozen`` and ``goals``
   * - N12
     - The plan claimed that every other DEF line stays, the final DEF
       reorders its groups, and the patch moved two lines for nothing.
     - Wording fixed, patch reduced to the changed lines.
     - ``eco/README.rst``, ``eco/eco2.patch``
   * - N13
     - In scan mode ``prst`` follows the ``presetn`` pin, so PSLVERR gains a
       path from that pin; patterns for ``slverr_reg`` would change.
     - The block has no stored test patterns; the scan shift test is
       unchanged. The path is stated in the integration notes.
     - ``make scan-shift`` on the ECO netlist

Review of the speed-grade plan
------------------------------

Release 1.7 is a new base layout built to the 1.1 GHz grade and timed at
both grades (plan, Speed grade of 1.1 GHz). The plan was reviewed before any
layout, with release 1.6's layout timed at 909 ps by class.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - G1
     - The estimate-to-sign-off gain was read from the routing stage, but
       the last repair is the ECO stage, which repaired setup only to 0 ps
       and whose hold round may spend setup down to that. With hundreds of
       endpoints near the margin at 909 ps, sign-off can read little more
       than the ECO's own figure.
     - The ECO stage keeps 20 ps of setup (``ECO_SETUP_MARGIN``), and every
       attempt is judged on the ECO's extraction too.
     - Run record *Release 1.7*, attempts
   * - G2
     - The hold-buffer cap (4,911) is already missed by 615, and the plan
       does not say how it is met.
     - Stated: the attempts do not address it, since the period does not
       enter hold, and the open item stays with each attempt's count.
     - ``make buffer-count`` in each attempt; ``signoff/pending``
   * - G3
     - Making whole units SLVT for the products would exceed the 25% share
       (38,350 cells in the three units against 11,550 left), and capture's
       path is SLVT already.
     - Attempt 3 takes SLVT only for the cells of failing cones, counted;
       capture falls back to splitting its scaling class over two stages.
     - Plan, Attempts; ``make vt-share-final``
   * - G4
     - Every ``clk`` path gains exactly 91 ps at 1.0 GHz, so +70 ps there
       needs -21.0 ps or better at 909 ps; a best layout under that fails
       both grades.
     - A layout is released only at -21.0 ps or better with every other
       target met; otherwise the 1.0 GHz chip keeps release 1.6.
     - Sign-off ``slack`` of both configurations, run record *Release 1.7*
   * - G5
     - The port-register window is 5% of the period (45.5 ps at 909 ps); the
       output unit's registers sit 7.2 ps inside it on release 1.6, and the
       insertion has 7.7 ps to its 320 ps target.
     - The plan reads both at the tree stage of each attempt.
     - Sign-off ``clocks``, ``make clock-report``
   * - G6
     - ``MEMORY_CLOCK_READ_MARGIN`` of 100 ps binds at 909 ps, where the read
       into the output unit has +73.4 ps, and can fight the skew budget.
     - 60 ps: the 20 ps target and the 40 ps lost from placement to routing
       on such a read.
     - ``make read-paths``, ``make clock-report``
   * - G7
     - The spare share needs 72,000 placed cells or more at 90 clusters; a
       layout with fewer repair cells crosses 1.5%.
     - The placed count is read against the share in each attempt.
     - ``make spare-report``
   * - G8
     - The worst path has 18 full adders, not 22, and the capture-before-launch
       clock offset is 9.7 ps after the common-path credit, not 40 ps.
     - Corrected in the plan.
     - Plan, Speed grade of 1.1 GHz

Review of release 1.6
---------------------

Release 1.6's record left one DRC window unjudged and PSLVERR with a
combinational arc. A reading of the speed-grade work before it started found
three more faults (Q1 to Q3), each in how the 1.1 GHz grade would be judged.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - T1
     - DRC window (6, 11), which holds wires of two nets that ECO 2 rerouted,
       was in none of release 1.6's five draws.
     - Three more draws of the ECO 2 configuration on a build of ``2866c80``
       (``--seed`` 6 to 8); each held the window, with 0 violations.
     - Run record *Release 1.6*, DRC
   * - T3
     - ECO 2's refusal put a combinational arc from PSEL, PENABLE and PWRITE
       onto PSLVERR, which timing tools see in every cycle.
     - Release 1.7 registers it: a write set up while the APB reset holds
       gets one wait state and is refused at the next edge if the reset
       still holds. A write whose setup came before ``presetn`` fell ends
       with OKAY and is lost again, as in release 1.5 (interface note,
       Resets).
     - Refused-write test and its eight faults (sign-off ``faults``), the
       models' arcs in the integration notes
   * - Q1
     - The crossing bound of the 1.1 GHz limits has no mode, but the shift
       constraints read the same crossing bound as the functional ones; a
       909 ps bound in the functional file alone leaves shift mode at 1 ns.
     - The bound on both crossings and on both reset pins is 909 ps in
       ``common.sdc`` and ``func_interfaces.sdc``, for both grades and both
       modes.
     - Sign-off ``sdc`` and ``crossings`` of both configurations in the
       release run
   * - Q2
     - The power check runs the clock at the SDC's period, within 1%, so a
       workload run at 1.0 ns cannot judge the 1.1 GHz grade.
     - The 1.1 GHz configuration has its own design file with ``clk`` at 909
       ps, so the bench, gate runs and workload run at that period.
     - Sign-off ``bench``, ``activity`` and ``power`` of the 1.1 GHz
       configuration
   * - Q3
     - The 1.1 GHz limits lock hold at 0, but hold does not depend on the
       period, and the block's standing targets (hold +8.0 ps at FF, at most
       4,911 hold buffers) still apply to the new layout.
     - Both stay targets of release 1.7 for both grades; the hold-buffer row
       stays in the open items until it is met.
     - Sign-off ``slack`` (hold at FF), ``make buffer-count``

Review of the clocked resets
----------------------------

Release 1.8 synchronizes ``presetn`` into ``pclk`` and both crossing resets on
clock edges, decides the APB response from ``prst_next``, and guards the
core's side of both handshakes against requests from before a reset
(interface note, Resets). The change was reviewed with its RTL before its
layout. The reviewer worked the edges of both domains by hand and in a bench
of its own, with 1,200 random reset trials at ``pclk`` of 100, 40 and 20 MHz
and ``clk`` of 1.0 and 1.1 GHz, which found no hang.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - #
     - Finding
     - Fix
     - Covered by
   * - V1
     - ``rst_n`` alone, 1 ns after a write that starts a copy, at ``pclk``
       20 MHz: the core takes the request still high after its reset, with the
       old values, and accepts an occasion on them 266 ns after the release,
       before the copy of the values written during the reset. High; it was in
       release 1.7 as well, and the history clear hid it above about 22 MHz.
     - The core reset withdraws ``cfg_req`` in ``pclk``, and the core's
       request guards also clear on its own reset.
     - Pending-request test, ``core_copy`` at 20 MHz; fault
       ``core_keeps_request``
   * - V2
     - A ``MEM_CMD`` write whose acknowledge reaches ``pclk`` at edge 3 after
       ``presetn`` falls ends with PSLVERR although the bank was written,
       where the note said "unless the core answers first". Medium.
     - The note gives the edge: PSLVERR at edge 4 unless the answer is seen by
       edge 2; an abandoned command may or may not have reached the memory.
     - Refused-write test, ``assert`` runs (OKAY only once the bank holds the
       word)
   * - V3
     - A command cut off by ``rst_n`` ends at edge 4, which can lie 40.7 ns
       after the pin with 0.9 ns to the synchronizer, against "ends within
       four ``pclk`` cycles". Medium.
     - The note states PSLVERR at edge 3, within four cycles of the pin, and
       the end at edge 4.
     - Reset-split test, ``read_busy``, ``request_out``, ``command_setup``
   * - V4
     - A ``MEM_CMD`` set up at edge 1 or 2 after ``rst_n`` falls waits and is
       then cut off, where the note said that a command in a core reset ends
       without a wait state. Low.
     - The note refuses at setup only while ``CORE_RST`` holds at the setup
       edge.
     - Reset-split test, ``command_setup``
   * - V5
     - For a command set up at edge 1 or 2 after ``presetn`` falls, the
       response abandons it at edge 3 from ``prst_next``, while the state and
       the request still read ``prst`` and raise the request for one cycle.
       Low; the core was already in its view of the reset.
     - The memory state, the request and the read data load read
       ``prst_next``.
     - Reset-split test, ``command_abandon`` and its monitor; fault
       ``request_after_abandon``
   * - V6
     - The refused-write test and the integration notes' scan section still
       described release 1.7. Medium and low.
     - The test follows the new table; the scan section is renewed.
     - Refused-write test on the RTL and on release 1.7's (must fail)
