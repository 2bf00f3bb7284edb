prach_fde verification
======================

The top bench ``prach_fde_tb`` drives ``prach_fde`` through its ports alone and
checks every bin beat bit for bit against the reference model. It instantiates
the design once, as ``dut``, with its default parameters (one butterfly). A
run is selected with ``+test=NAME``. The core clock period comes from
``+period_ns`` (1.0 ns if absent), and ``pclk`` runs at 10 ns with a phase
that differs from run to run (``+pclk_phase_ns``, else derived from
``+seed``). Both resets start high and fall before the first clock edge, so
the asynchronous assertion also acts on a random start state.

Stimulus and expected data
--------------------------

Samples are made in the bench with the xorshift32 generator of the case's seed
and amplitude shift, so only the configuration and the expected beats are read
from ``tests/cases``. Beat 0 is the first beat sent after ``STATUS`` shows
``FILT_RUN``. The beats are paced at 4.08 cycles a beat on average, evenly in
the workload and in bursts of up to eight back-to-back beats elsewhere. Where
the bench waits for the core, for example before the next occasion's strobe,
it holds the samples, which does not change the bins.

The strobe is placed so that the occasion's first stream-0 beat is the case's
start beat. Runs differ in where it falls within the sample instant before it:
in an idle cycle just before the start beat, between two streams of that
instant, or in the same cycle as its stream-0 beat. The twiddle table is
computed in the bench from the formula of the interface note and loaded over
APB before the first occasion of every run.

The cases ``workload``, ``format1``, ``format2``, ``mode1`` and ``back2back``
are the model's standard cases. Two pairs differ only in NCO words, so that a
stream can be checked against both the old and the new word:
``config_old`` and ``config_new``, and ``back2back_old`` (the second occasion
with the first occasion's words) against ``back2back``. They are written with
the model's case generator, and each names its command on its first line.

Checks in every run
-------------------

- Every accepted bin beat is compared with the next expected beat. A beat while
  no occasion is armed fails, which also covers TVALID after a core reset and
  after an abandoned occasion.
- AXI4-Stream rules on the bin stream: TVALID held until accepted, payload
  stable while stalled, TKEEP and the upper half of TDATA on the last beat,
  no unknown TVALID and no unknown payload while valid.
- From the first ``clk`` edge of ``rst_n`` all bin stream outputs are low, and
  from the first ``pclk`` edge of ``presetn`` PREADY is 1, PSLVERR 0 and
  PRDATA 0.
- The transit checker compares ``txp_out_valid`` with ``txp_in_valid`` of two
  cycles before in every cycle, the data when valid, and the held data when not.
  The transit input changes randomly in every cycle, across both resets.
- No control output (TVALID, transit valid, PREADY, PSLVERR) is unknown after
  the first reset. Every APB access must end within 3,000 ``pclk`` cycles, and
  a watchdog ends every run.
- ``CAPS`` must read a butterfly count of 1 to 3, and exactly N where the run
  is given ``+caps=N``.

Runs
----

The first six runs are the sign-off set. The last three take too long for it
and run in the long regression.

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 24

   * - Run
     - Case
     - What it checks
     - Rule or finding
   * - ``workload``
     - workload
     - Format 0, eight streams, TREADY high, output overlapping the
       transforms. Prints ``drain_cycles`` (last input beat to last bin beat),
       ``xform_cycles`` (largest spacing of the streams' first beats, limit
       4,600) and ``cycles``
     - R1, drain budget
   * - ``back2back``
     - back2back, back2back_old
     - Two occasions with different data and configuration. The second
       configuration is written during the first capture, so the first
       occasion must keep its working set. NCO words 0 to 3 of the second
       occasion are written just before its strobe and 4 to 7 just after it,
       with the strobe ``+phase`` ``clk`` cycles after the fourth write ends.
       Each stream must match the old or the new word, and the new words taken
       must lead in write order. The samples then pause while ``FORMAT``,
       ``CAP_OFFSET`` and ``START_BIN`` change, and the armed occasion must
       keep the values of its strobe
     - R2, R4, S2, S4
   * - ``tready``
     - format1
     - Format 1, TREADY high in 60% of cycles, a stall of 9,000 cycles in the
       second stream. ``rst_n`` alone cuts the last stream's output, TVALID
       stays low, and the next strobe is accepted after the copy
     - S3, resets
   * - ``errors``
     - mode1
     - Rate mode 1 with beats of ID 4 to 7 mixed in, a strobe during capture
       and one during output, history, bank and twiddle access during capture,
       transform and output (PSLVERR), illegal register values and addresses,
       160 back-to-back beats after the last needed beat. The bins must stay
       exact. ``EVENTS`` then reads all three flags and is cleared bit by bit
     - R3, events
   * - ``memory``
     - none
     - Reset values, read and write of every register, byte addresses, illegal
       values, read-only and unlisted addresses, ``CAPS``. Write and read-back
       of three rows of each bank and history macro and of all 128 twiddle
       words, twiddle row 128, macro 15, history access right after
       ``FILT_EN``, histories cleared by the enable. A history read issued
       straight after a ``CTRL`` write, which must see the new ``FILT_EN``
       (refused after an enable, served after a disable that cuts the clear
       short). An occasion armed with no samples, abandoned by the disable.
       ``CORE_RST`` during a long core reset, then contents kept through each
       reset at 40 ns with an access in the first ``pclk`` cycle after it
     - R3, memory access
   * - ``resets``
     - mode1
     - Core reset in each ``clk`` cycle of a memory read and of a memory write
       handshake, with an access in the first ``pclk`` cycle after each. A
       strobe during ``presetn`` while the filters run must be ignored. During
       capture, each for 40 ns: both resets, ``presetn`` alone (occasion
       abandoned) and ``rst_n`` alone with a configuration write in the first
       ``pclk`` cycle after it. Then an occasion without rewriting the
       configuration, with ``presetn`` alone during the second stream's output,
       which must end exact
     - R5, R6, R7, S1, S5
   * - ``format2``
     - format2
     - Format 2 in rate mode 1, strobe with the stream-0 beat of the
       instant before, TREADY high in 85% of cycles
     - capture repetitions
   * - ``config``
     - config_old, config_new
     - As the NCO check of ``back2back``, on a single occasion
     - R4
   * - ``config_sweep``
     - config_old, config_new
     - The same for ``+phase`` 1 to 80, one occasion each after a core reset.
       This covers every ``clk`` phase within eight ``pclk`` periods, and the
       strobe crosses the cycles in which the copies land
     - R4

Running the bench
-----------------

``tools/sim/run_bench.sh`` runs the sign-off set in the four-state simulator,
adds two ``resets`` runs from a random start state of the design, and prints a
line per run and a summary. ``--verilator`` builds and runs the set in
Verilator, ``--random`` adds its random-start ``resets`` runs, ``--long`` adds
the last three runs, and test names select single runs.

The sign-off set runs on the default design only. ``tools/sim/run_bfly.sh``
runs it again in the four-state simulator at two and three butterflies. The
count is set by a second top level from the simulator's command line, and
each run is given ``+caps`` with the count, so ``CAPS`` proves that the
setting took. The ``workload`` run then holds ``xform_cycles`` to 4,600.

Four-state check
----------------

``tools/sim/xcheck.sh`` runs ``tests/xcheck/xcheck_tb.sv`` on the RTL and on
the synthesized netlist (the kit's cell models, renamed to the L and SL
flavours at run time by ``tools/sim/netlist_cells.sh``). Every register and
memory starts unknown, and both resets are low from time 0. From the third
edge of each clock on, TVALID, TLAST, TKEEP, ``txp_out_valid``, ``scan_out``,
PREADY and PSLVERR must be known in every cycle. The inputs are known but busy
from the start: random sample beats and strobes, TREADY, the transit bus, and
after the resets the filters enabled in rate mode 1 and 40 random APB accesses.
A run lasts about 3,000 ``clk`` cycles, with two seeds.

Scan shift
----------

``tools/sim/scan_shift.sh`` checks the 16 scan chains of the final netlist, or
of the placed one while there is none. ``tools/sim/scan_chains.py`` traces
each chain from ``scan_in[i]`` through buffers and inverters from each SI to
the next, and fails unless every scan flop lies in exactly one chain. Each
flop inverts from SI to QN, so the chain inverts when its flops and inverters
together are odd. ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and
``scan_mode`` high and both resets inactive, and shifts random bits into every
chain. Chain 0 is clocked by ``pclk`` with ``clk`` still, then chains 1 to 15
by ``clk`` with ``pclk`` still, so a flop on the other clock breaks its chain.
After as many edges as the chain has flops, ``scan_out[i]`` must give the bits
sent, inverted where the chain inverts, for at least 96 more edges.

Faults
------

Each check has been seen to fail on a bad input, written by
``tools/sim/netlist_fault.py`` into the build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Scan shift
     - Placed netlist with a flop of chain 0 (``pclk``) and one of chain 5
       (``clk``) swapped (``--swap 0 5``)
     - Chain 0 gives unknown bits from edge 759 on, 195 mismatches
   * - Four-state
     - Synthesized netlist with the TVALID flop fed from its own output
       (``--hold m_axis_bin_tvalid``)
     - TVALID and TKEEP unknown from 2.5 ns, both seeds fail

A swap of two flops within one clock domain keeps every chain a working shift
register, so the shift cannot see it.

Results
-------

All runs pass on the RTL as it stands, at one butterfly. Run times of the
sign-off set, with the cycles each run simulates:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator (s)
     - Four-state (s)
   * - ``workload``
     - 892,089
     - 3.4
     - 1.7
   * - ``back2back``
     - 1,775,027
     - 6.3
     - 2.3
   * - ``tready``
     - 1,693,978
     - 6.7
     - 1.7
   * - ``errors``
     - 868,592
     - 3.7
     - 1.3
   * - ``memory``
     - 78,782
     - 0.4
     - 0.7
   * - ``resets``
     - 972,600
     - 4.2
     - 1.7
   * - total
     - 6,281,068
     - 24.7
     - 9.4

A format 0 occasion takes about 0.85 million cycles, or 3.5 to 4 s in
Verilator, and the set amounts to about seven of them. The workload gives
``drain_cycles`` 64,087 against the limit of 100,000 and ``xform_cycles`` 7,933
against 9,200. The long runs take 3.2 million cycles (``format2``), 0.86
million (``config``) and 67 million (``config_sweep``, 36 s in the four-state
simulator). In the sweep, the strobe takes three new NCO words up to 36 cycles
after the fourth write and five from 37 cycles on, so the landing of that copy
lies inside the swept range. The ``resets`` run also passes from random
start states in both simulators.

The four-state check passes on the RTL with both seeds. The scan shift passes
on the final netlist, where chain 0 holds 760 ``pclk`` flops and chains 1 to
15 hold 1,070 ``clk`` flops each (all 16,810 scan flops, no chain inverting),
and on the placed netlist (16,811 flops, chain 15 with 1,071 and inverting).

Butterfly counts
----------------

The sign-off set passes at every count. The ``workload`` figures:

.. list-table::
   :header-rows: 1

   * - ``NUM_BFLY``
     - ``xform_cycles``
     - Limit
     - ``drain_cycles``
   * - 1 (default)
     - 7,933
     - 9,200
     - 64,087
   * - 2
     - 4,003
     - 4,600
     - 32,647
   * - 3
     - 2,693
     - 4,600
     - 22,167

Coverage and mutants
--------------------

The six sign-off runs reach 99.8% of the RTL's lines (1,214 of 1,216) and
99.7% of its branches (612 of 614). Two points are left, and we propose to
exclude both:

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``apb_regs``, ``default`` of the memory handshake state
     - The state has three codes, and no input leads to the fourth
   * - ``reset_sync``, the ``scan_mode`` arm
     - ``scan_mode`` is 0 in functional use and in every bench run

Mutants are drawn from the RTL as synthesis reads it, and the runs must pass
on that reading first. They do not at present. The lane merge of the capture
write word (``cap_wdata[32 * stage3.point[1:0] +: 32]`` after the whole word)
is written out as a shifted 32-bit mask in a 128-bit expression, which
Verilator evaluates with lanes 1 to 3 lost, while the four-state simulator
gets it right. Every occasion run then fails. A loop over the four lanes
with constant part-selects gives the same RTL behaviour and passes. With that
change in a copy of the project, 29 of 30 mutants are caught overall and 18 of
20 in control logic (one more proved equivalent and one set aside). The
survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``capture``: ``stage1_word == head_word`` stuck at 0 in the read
       conflict
     - Samples n and n + 3 of a stream share a word, but they arrive some
       hundreds of cycles apart at every rate of the block, so the read never
       meets its own write in the pipeline
   * - ``bank_array``: reset of ``bank_ce`` lost
     - Without it, a request in the reset's first cycle still reaches the
       macro one cycle later. Only a memory write cut by a core reset shows
       this, and the interface leaves open whether such a write lands
   * - ``decim_pairing`` (forward): one context's pointer written to another
     - Not analysed yet

Three earlier survivors now fail a run. The ``back2back`` pause after the
strobe catches a working set that loads ``CAP_OFFSET`` outside the strobe
(it then waits for a sample that never comes). The strobe during ``presetn``
catches a lost ``presetn`` reset in the ``clk`` domain. The history reads
straight after ``CTRL`` writes catch a memory access that overtakes a pending
copy, an enable that is not cut short, and an armed occasion that the disable
does not abandon.

Open failures
-------------

- The four-state check fails on the synthesized netlist. The memory handshake
  state of ``apb_regs`` has no reset and leaves idle only by its own logic, so
  in the netlist it stays unknown through ``presetn``. PREADY and PSLVERR turn
  unknown at the first access after the reset (238 ns). The RTL passes,
  because there an unknown state falls to the ``default`` arm. A reset of
  that state, with a setup still winning over ``presetn``, would mend it.
- The mutant check fails on the project as it stands (see above).

Not covered
-----------

- Format 2 and the phase sweep of the configuration copy run only in the long
  regression, and format 0 in rate mode 1 is covered by the ``errors`` and
  ``resets`` occasions only.
- A memory write cut by a core reset that ends with PSLVERR may still have
  reached the macro, so the bench accepts the old or the new word there.
- An APB access in the first ``pclk`` cycle after ``presetn`` can meet the
  reset still in the synchronizer, so only its end and a known response of
  the ID value or zero are checked.
- The NCO phases keep running between occasions, which the model does not
  follow when a case is played again. The bench therefore repeats a case only
  after a core reset, and a repeat after the filters are disabled and enabled
  again is not checked.
- Scan is held off in the bench, and ``scan_out`` is checked only by the scan
  shift on the netlist. Capture through the scan flops is not simulated.
