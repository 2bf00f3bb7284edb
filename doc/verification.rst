prach_fde verification
======================

The top bench ``prach_fde_tb`` drives ``prach_fde`` through its ports alone and
checks every bin beat bit for bit against the reference model. It instantiates
the design once, as ``dut``, with its default parameters (two butterflies). A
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
       must lead in write order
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
       ``FILT_EN``, histories cleared by the enable. ``CORE_RST`` during a long
       core reset, then contents kept through each reset at 40 ns with an
       access in the first ``pclk`` cycle after it
     - R3, memory access
   * - ``resets``
     - mode1
     - Core reset in each ``clk`` cycle of a memory read and of a memory write
       handshake, with an access in the first ``pclk`` cycle after each. During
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

Results
-------

All runs pass on the RTL as it stands. Run times of the sign-off set, with the
cycles each run simulates:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator (s)
     - Four-state (s)
   * - ``workload``
     - 860,619
     - 4.2
     - 1.4
   * - ``back2back``
     - 1,743,357
     - 6.9
     - 2.1
   * - ``tready``
     - 1,666,498
     - 7.7
     - 1.6
   * - ``errors``
     - 852,902
     - 3.8
     - 1.4
   * - ``memory``
     - 77,912
     - 0.3
     - 0.4
   * - ``resets``
     - 955,940
     - 4.0
     - 1.3
   * - total
     - 6,157,228
     - 26.9
     - 8.2

A format 0 occasion takes about 0.85 million cycles, or 3.5 to 4 s in
Verilator, and the set amounts to about seven of them. The workload gives
``drain_cycles`` 32,647 against the limit of 100,000 and ``xform_cycles`` 4,003
against 4,600. The long runs take 3.2 million cycles (``format2``), 0.86
million (``config``) and 67 million (``config_sweep``, 36 s in the four-state
simulator). In the sweep, the strobe takes three new NCO words up to 36 cycles
after the fourth write and five from 37 cycles on, so the landing of that copy
lies inside the swept range. The ``resets`` run also passes from random
start states in both simulators.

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
- Scan is held off, and ``scan_out`` is not checked.
