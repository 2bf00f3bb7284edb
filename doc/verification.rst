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
  PRDATA 0. The bench never writes or waits on a memory command while
  ``presetn`` is low, so the cases that the RTL refuses with PSLVERR in
  that time (interface note, Resets) do not meet this check; the refused-write
  test covers them.
- The transit checker compares ``txp_out_valid`` with ``txp_in_valid`` of two
  cycles before in every cycle, the data when valid, and the held data when not.
  The transit input changes randomly in every cycle, across both resets.
- No control output (TVALID, transit valid, PREADY, PSLVERR) is unknown after
  the first reset. Every APB access must end within 3,000 ``pclk`` cycles, and
  a watchdog ends every run.
- ``CAPS`` must read a butterfly count of 1 to 3, and exactly N where the run
  is given ``+caps=N``.
- Assertions in the RTL hold every memory's read data to the cycle after an
  access edge. A gated macro keeps its last word on a cycle without an
  edge, where the model of an ungated one gave unknown data, so a read
  taken a cycle late is caught by these assertions and not by an unknown
  value.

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
       reset at 40 ns with an access in the first ``pclk`` cycle after it.
       Last, three occasions in rate modes 0, 1 and 0 in which every stream
       gets the same samples and NCO word, abandoned by the disable after 84,
       180 and 52 sample instants. Each stream's history words must then
       equal those of stream 0 at the plan's addresses
     - R3, memory access, history layout
   * - ``resets``
     - mode1
     - Core reset in each ``clk`` cycle of a memory read and of a memory write
       handshake, with an access in the first ``pclk`` cycle after each. A
       strobe during ``presetn`` while the filters run must be ignored. During
       capture, each for 40 ns: both resets, ``presetn`` alone (occasion
       abandoned) and ``rst_n`` alone with a configuration write in the first
       ``pclk`` cycle after it. Then ``rst_n`` alone once more, with no
       register written after it, and an occasion on the copy that its end
       starts, with ``presetn`` alone during the second stream's output,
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

Each check has been seen to fail on a bad input, written into the build
folder by ``tools/sim/netlist_fault.py`` or, for the RTL assertions, by
``tests/cases/bad_read_select.py``:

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
   * - Memory read timing
     - Four RTL copies written by ``tests/cases/bad_read_select.py``: the
       banks' wide read select one cycle late, twiddle fetches without the
       enable, filter job reads without the enable, and history debug data
       taken a cycle early
     - Each stops on its own assertion, ahead of the bench's first data
       mismatch (``memory``, ``workload``, ``workload`` and ``memory`` runs)

A swap of two flops within one clock domain keeps every chain a working shift
register, so the shift cannot see it.

Results
-------

All runs pass on the RTL as it stands, at one butterfly. The Verilator times
below are those of the sign-off's bench check (``signoff run
signoff/prach_fde.toml --only bench,mutants,coverage``) on a shared machine,
and the four-state times are those of the four-state simulator on the
bench's file list, one run after the other:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Verilator (s)
     - Four-state (s)
   * - ``workload``
     - 892,089
     - 3.3
     - 1.5
   * - ``back2back``
     - 1,775,027
     - 7.6
     - 1.9
   * - ``tready``
     - 1,693,978
     - 6.7
     - 2.0
   * - ``errors``
     - 868,592
     - 4.1
     - 1.2
   * - ``memory``
     - 240,632
     - 1.2
     - 0.7
   * - ``resets``
     - 972,970
     - 5.0
     - 1.4
   * - total
     - 6,443,288
     - 28.0
     - 8.6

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

The six sign-off runs reach 100% of the RTL's lines (1,213 of 1,213) and of
its branches (614 of 614) in the sign-off's coverage check, with two places
excluded in the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``apb_regs``, ``default`` of the memory handshake state
     - The state has three codes, and no input leads to the fourth
   * - ``reset_sync``, the ``scan_mode`` arm
     - ``scan_mode`` is 0 in functional use and in every bench run

Mutants are drawn from the RTL as synthesis reads it. In the same sign-off
run, 30 of 30 are caught overall and 18 of 20 in control logic (one more was
proved equivalent and one set aside). The first whole sign-off run, before
the twin-stream histories were added to ``memory``, caught 29 of 30 and 18
of 20 (run record "First whole sign-off run"). Release 1.0, with the memory
clock gates in the RTL, again reached 100% of lines and branches and caught
30 of 30 and 18 of 20, with the same two survivors (run record "Release
1.0"), and releases 1.1 and 1.2, with the same RTL, gave the same figures
(run records "Release 1.1" and "Release 1.2").

The mutant that the twin-stream histories catch moves the clear of one
history pointer of the forward pairing (context 15, stream 7 into stage 3)
onto another context, so that pointer keeps its count through every reset
and disable. The bins cannot show this. Every clear of the pointers comes
with a clear of the histories, and a ring of zeros gives the same filter
output from any start. The ring's place in ``hist1`` is given by the plan,
though, and is read over APB once the filters stop. Stream 7's words then
stand rotated against stream 0's, by the start value in the first mode 0
occasion and by that plus five pairs in the second, so one of the two fails
whatever the start value.

Earlier survivors fail other runs. The ``back2back`` pause after the strobe
catches a working set that loads ``CAP_OFFSET`` outside the strobe (it then
waits for a sample that never comes). The strobe during ``presetn`` catches a
lost ``presetn`` reset in the ``clk`` domain. The history reads straight
after ``CTRL`` writes catch a memory access that overtakes a pending copy, an
enable that is not cut short, and an armed occasion that the disable does not
abandon.

Two survivors remain. The first changes no output under any input, and the
second changes only what the interface leaves open:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``capture``: ``stage1_word == head_word`` stuck at 0 in the read
       conflict
     - The comparison is never true while the queue holds an entry, under any
       input. The entry in stage 1 is the one pushed just before the queue
       head. Two entries pushed in a row are either of different streams, so
       of different words, or consecutive samples of one stream, which lie in
       different groups because n1 steps through 0, 2 and 1. An entry of an
       earlier occasion has left the pipeline long before the next occasion's
       first push, which needs the histories cleared again (256 cycles) or a
       finished transform, and a core reset clears the stage valid bits. Only
       the comparison with stage 3 (samples n and n + 3 pushed in a row) can
       ever hold, and the block's rates keep those apart too
   * - ``bank_array``: reset of ``bank_ce`` lost
     - A request made in the ``clk`` cycle in which the core reset asserts
       still reaches the macro one cycle later. Every requester is held in
       reset from the next edge, so nothing else changes. A capture or
       transform write cut this way changes a bank word that the interface
       does not define after a cut occasion. A memory access over APB cut
       this way is the other case. A cut read leaves the read data register
       alone, and a cut write may or may not land (interface note, section
       Memory access). No status bit or later read can tell the two apart,
       so the bench accepts the old or the new word after such a write

Since release 1.7 every bench runs at both periods, because the 1.1 GHz
configuration's design file sets ``clk`` to 909 ps. In release 1.8's
sign-off runs all benches together reached 1,221 of 1,224 lines and 614 of
615 branches. The branch missed is a memory command that waits for a
configuration copy when the core reset comes (``apb_regs``, line 205), which
no bench reaches. The locked bench alone reached 99.6% of lines and 99.7% of
branches. Mutants: 30 of 30 overall and 17 of 20 in control logic by the
locked bench alone (one more proved equivalent and one set aside), with the
survivors 93 (the capture conflict), 105 (``rst || flush`` in engine 0's
``word_valid``, release 1.6's 104) and 110 (the lost ``bank_ce`` reset,
release 1.6's 109), explained below.

Occasion-done test (ECO 1)
--------------------------

The event ``OCC_DONE`` of ECO 1 is part of the RTL, and its test,
``occ_done_tb`` (``tb/occ_done_tb.sv``), is a second bench of the same top
that drives the block through its ports alone. The locked bench runs
unchanged beside it. The test is an extra bench of the base configuration
``signoff/prach_fde.toml``, so the sign-off's coverage and mutant checks count
it, though not at ``--release``, where the locked bench alone binds.
``make occ-done-test`` runs it in the team's simulator with the runs that the
configuration lists (``make test`` includes it). Every run reads ``EVENTS``
and ``STATUS`` in the first ``pclk`` cycle after each reset, power up
included, and checks the order of ``BUSY`` and ``OCC_DONE`` at the end of
every occasion whose last bin was sent.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``+test=back2back``
     - One occasion, the flag 0 while stream 7's last beat is held and 1
       after; a strobe one edge after the last transfer, accepted with no
       ``STROBE_IGN``; a clear between the occasions; ``FILT_EN`` cleared
       after the second occasion's first bin and set again with MODE = 1,
       all 3,360 beats still sent and the flag set; TREADY stalls of 20,000
       cycles in stream 0 and of 50 cycles at each stream boundary
   * - ``+test=mode1``
     - Occasions abandoned by clearing ``FILT_EN`` while armed and while
       capturing, and by ``presetn`` while capturing; a rate mode 1
       occasion with ``presetn`` after its first bin, the flag set after
       stream 3; ``presetn`` keeps a set flag and a core reset clears it;
       ``CFG_PENDING`` after a ``CAP_OFFSET`` write alone and after memory
       register writes
   * - ``+test=core_reset``
     - A core reset while capturing, and one whose first edge is the last
       beat's transfer edge: the sink has the beat, the flag reads 0, and the
       next occasion sets it again; strobes at the first three edges after a
       core reset; transit traffic driven 0.2 ns after the edge
   * - ``+test=clear_edge``, ``+offset`` -1, 0 and 1
     - The clear's landing edge found during capture by sweeping a strobe
       against an ``EVENTS`` write of bits 0 and 3 (it lands 12 ``clk``
       edges after the write's ``pclk`` edge), then the last beat released so
       that the flag is set one edge before, at, or one edge after the clear,
       with a strobe at the last beat's edge; ``OCC_DONE`` and
       ``STROBE_IGN`` must end equal, 0, 1 and 1

The six runs take about 21 s in Verilator and 6 s in the team's simulator.
The base configuration's five ``[[fault]]`` entries show that the test fails
on bad logic: the sign-off's ``faults`` check plants each in ``rtl/`` of a
copy of the project (``tests/cases/occ_done_faults.py``: a flag on any
stream, a clear that wins, a core reset that keeps the flag, bit 3 not
cleared, bit 3 not read) and needs ``OCC DONE TEST FAIL`` from
``tools/sim/occ_done_test.sh``. While the test was written, ten faults in
copies of the RTL (those five, the flag one or 30 cycles late, the last
stream fixed at 7, an abandoned occasion setting it, ``presetn`` clearing
it, a strobe one edge after the last beat refused) each failed at least one
run; the one-cycle-late flag fails only the offset -1 run and the clear that
wins only the offset 0 run.

In the coverage check of the release 1.5 work, all runs reach 100%
of lines (1,208 of 1,208) and branches (612 of 612), with the two exclusions
above and no other. The locked bench alone reaches the same, so line and
branch coverage does not show what the test adds. A toggle count of the six
locked runs does: they never write ``EVENTS`` bit 3, so ``event_clear[3]``
(``apb_regs.sv`` line 305) and ``cfg_event_clear[3]`` never rise and the clear
in ``cfg_cdc.sv`` lines 127 and 133 never acts on bit 3; ``core_events[3]``
rises and never falls; and they mask bit 3 out of every ``EVENTS`` read
(``apb_regs.sv`` line 146). Only the occasion-done test checks the flag, its
clear and its reset.

Not covered by this test: a clear lost to ``presetn`` before its copy, a
write in the first ``pclk`` cycle after ``presetn`` (interface note, Resets;
the refused-write test covers it), formats 1 and 2, and an order of ``BUSY`` and ``OCC_DONE`` reversed for one
``pclk`` cycle only, because the bench's reads are at least 20 ns apart.
The clear's latency is measured through ``STROBE_IGN`` and its set-wins rule,
so only a difference between bits 0 and 3 is seen there.

The clear trial places the strobe a given number of ``clk`` edges from the
end of the ``EVENTS`` write, so it predicts at which ``clk`` edge the write
ends. Up to release 1.6 it took 1.5 ``pclk`` periods as a whole number of
``clk`` periods, rounded, which holds at 1 ns. At 909 ps it does not, and the
three ``clear_edge`` runs failed in the 1.1 GHz sign-off's coverage and mutant
checks of the first release 1.7 run (the write ended one edge before the
prediction). The trial now counts the edges from the simulated clock's last
rise and its step, and the test passes at both periods (``make
occ-done-test`` and ``PERIOD_NS=0.909 make occ-done-test``).

Mutants with the occasion-done test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transit stages were gated by slice in commit 6f2a891. The draw is taken
from each expression's own text, so that edit moved some draws, and we ran
``--seed`` 2 to 5 again on commit 7834d7b, whose RTL, benches and sign-off
configuration are the release's. These are the runs "release 1.5 work,
``--seed N``" below. The figures count the test, with the locked bench alone
in brackets as the release bars count it, both as the run's mutants check
reports them. The release run of ``4805ed4``, whose RTL and benches are the
same, drew 30 and 20 mutants and caught 30 of 30 overall and 18 of 20 in
control logic, with survivors 93 and 110 as before and the five planted
faults of the occasion-done logic each failing its test (run record *Release
1.5*). Its ``--release`` run, which counts the locked bench alone, caught 30
of 30 and 17 of 20, with 104 (``'rst || flush'`` stuck at 0 in engine 0's
``word_valid``) a survivor besides 93 and 110. The sign-off's own analysis
had set 104 aside in the first run as changing only a memory's idle pins or
unused reads, and did not finish under ``--release``. It is analysed below
with the other survivors.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - release 1.5 work, ``--seed 2``
     - 30 of 30 (30)
     - 18 of 20 (17)
     - 96, 106
   * - release 1.5 work, ``--seed 3``
     - 27 of 30 (26)
     - 20 of 20 (20)
     - 15, 25, 28
   * - release 1.5 work, ``--seed 4``
     - 28 of 30 (28)
     - 20 of 20 (19)
     - 8, 12
   * - release 1.5 work, ``--seed 5``
     - 28 of 30 (28)
     - 19 of 20 (19)
     - 27, 31, 93

The test alone catches one mutant in each of three draws: 2, 92
(``occ_arm`` stuck at 1, run ``back2back``), 3, 12 (``u_reset_core.stage``
never reset, run ``core_reset``) and 4, 101 (the ``CAP_OFFSET`` decode of
``cfg_write`` inverted, run ``mode1``). Each draw puts two mutants into
``txp_pipe`` or its slice gates. All of them are caught except 3, 18, the
enable of one slice gate stuck at 1, which the sign-off sets aside. No draw
puts a mutant into the ``OCC_DONE`` logic. The draws touch the status
synchronizer of ``apb_regs`` only at bit 7 (``cfg_ack``), and the ``EVENTS``
decode of the copy request, which is older.

We compared the survivors with those of the earlier draws by mutant text.
The survivors of seeds 2, 4 and 5, and seed 3's 15 and 28, have the same
numbers and the same text. Seed 3's 25 is a new survivor but not a new
mutant. The earlier draw had the same text at the same number and proved it
equivalent, while on the release RTL the proof was still undecided after its
minute.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Seen at the ports
     - Reason
   * - 2, 96: ``bank_ce[7]`` stuck at 1
     - no
     - the repeated access is the last one again; its write stores the same
       word and its read data is never selected
   * - 2, 106: ``cap_done`` with ``stage2_valid`` inverted
     - timing only
     - every occasion's bins come 3 cycles early, with the same values, and
       the interface fixes no capture latency to the cycle
   * - 3, 15: ``late_differences`` bit 60 inverted
     - no
     - the bit is inverted on write and on read alike at one butterfly, and
       stale data are flushed before use
   * - 3, 25: ``part_valid`` of engine 1 not cleared by ``rst || flush``
     - no
     - ``rst || flush`` is high for at least two edges in a row, and the
       second clears ``term_valid`` behind the stray ``part_valid``
   * - 3, 28 and 5, 93: conflict terms of stages 2 and 3 in ``capture``
     - no
     - the capture queue holds an entry for one cycle at most, 16 cycles
       after the last sample left the pipeline
   * - 4, 8: bit 11 of a butterfly difference stuck at 1
     - no
     - bits 13 to 0 are shifted out and cannot carry
   * - 4, 12: forward queue index not cleared by a flush
     - yes
     - FILT_EN off and on before a strobe gives different bins, which only a
       case with model bins after a restart can check, and the locked bench
       has none
   * - 5, 27: ``debug_done`` reset to 1
     - no
     - the spurious acknowledge after a core reset finds no access in flight
   * - 5, 31: class test of lane 1's I stuck at 0
     - yes, crafted input
     - only a tone whose large values fall in lane 1's I alone, at two phases
       of sixteen, changes a bin
   * - release, 104: ``word_valid`` of engine 0 not cleared by
       ``rst || flush``
     - no
     - the second edge of ``rst || flush`` clears ``part_valid`` behind the
       stray ``word_valid``, as for 3, 25, whose stray bit is one stage later

Mutant 3, 25 takes the clear away from ``part_valid`` in engine 1
(``decim_fir.sv`` line 306), so that at the first edge of a core reset or a
flush it copies ``word_valid`` instead of falling. A core reset puts the
enable state of ``decim_engine`` in ``IDLE``, and a flush begins with the
step from ``RUN`` to ``IDLE``. Either way ``flush`` stays high through
``IDLE`` and the 256 cycles of ``CLEAR``, scan mode included, so the next
edge clears ``term_valid`` and ``word_valid`` is already 0. The ``term_*``
registers that the stray ``part_valid`` loads are loaded again whenever
``term_valid`` next rises, and ``flush`` falls only after ``word_valid`` has
been 0 for the whole of ``CLEAR``. No input sequence makes the mutant seen
at the ports, so no test from the specification can catch it, and the
occasion-done test was left as it is. A copy of the RTL with a shadow of the
mutant's ``part_valid`` was run in the team's simulator under the six locked
runs and the occasion-done runs ``back2back``, ``mode1`` and
``core_reset``. The shadow differed from ``part_valid`` once in ``resets``
and once in ``mode1``, and the ``term_valid`` behind it never differed. The
copy was not kept.

Mutant 104 of the release draw takes the clear away from ``word_valid`` in
engine 0 (``decim_fir.sv`` line 249), so that at the first edge of a core
reset or a flush it copies ``fetch_valid`` instead of falling. ``fetch_valid``
is cleared at that same edge, so the stray ``word_valid`` lasts one cycle. As
for 3, 25, ``rst || flush`` then holds at the next edge too, because a core
reset puts the enable state in ``IDLE`` and a flush begins with the step from
``RUN`` to ``IDLE``. That edge clears ``part_valid`` and takes the 0 of
``fetch_valid`` into ``word_valid``. The ``part_*`` registers that the stray
bit loads are loaded again whenever ``part_valid`` next rises, and ``flush``
falls only at the step from ``CLEAR`` to ``RUN``, after 256 edges with
``fetch_valid`` at 0. From the first core reset on no input sequence shows
the mutant at the ports, so no test from the specification can catch it and
no bench was added. Only a start state that no reset has cleared, such as the
last cycle of ``CLEAR`` with a job word in flight, lets the stray bit reach
``part_valid``, and the interface defines no output before the first edge of
``rst_n``.

We checked this three ways with ``tests/cases/mutant104.py``, which writes
its copies into the build folder:

- ``proof`` adds to a copy of ``decim_fir`` a shadow of the mutant's
  ``word_valid``, ``part_valid`` and ``part_*`` registers, and proves on
  ``decim_engine`` that the shadow ``part_valid`` equals ``part_valid`` at
  every edge and that the shadow registers equal the real ones while
  ``part_valid`` is set. Everything behind the part stage loads only on
  ``part_valid``, so the engine's outputs are the same. Every input is free,
  the history macros give free read data, and the only assumption is a core
  reset at the first edge. Three controls each break one step of the argument
  and must fail.
- ``lockstep`` builds a top with the ports of ``prach_fde`` that holds the
  design and a copy with the mutant planted in engine 0 (every module
  renamed). The design drives the ports, and every output of the two is
  compared at every edge of ``clk`` and ``pclk``. Both copies start from the
  same state, all zeros or all ones, so that only the mutant can make them
  differ.
- ``engine`` runs ``decim_engine`` and its mutant copy side by side for two
  million cycles per seed under random core resets of one to three edges,
  enables of any length (some cut the clear or a running job), mixer beats
  and history accesses while idle, and compares every output in every cycle.
  ``lockstep-control`` and ``engine-control`` plant an enable that skips
  ``CLEAR`` in the mutant copy and must report a mismatch.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Runs
     - Result
   * - ``proof``, the mutant
     - SymbiYosys, k-induction to depth 20
     - passes, basecase and induction
   * - ``proof``, ``part_valid`` not cleared
     - same
     - fails at step 1, as it must
   * - ``proof``, ``IDLE`` straight to ``RUN``
     - same
     - fails at step 8: a flush of one edge lets the stray bit through
   * - ``proof``, no reset at the first edge
     - same
     - fails at step 2 from ``CLEAR`` at address 255 with ``fetch_valid``
       set
   * - ``lockstep``
     - six locked runs and six occasion-done runs, each from zeros and ones
     - all 24 end ``BENCH PASS`` with no port mismatch, and ``word_valid``
       differs in 28 cycles in all (2 in ``resets``, 4 in ``mode1`` and 2 in
       ``core_reset`` from zeros, and one more in each run from ones)
   * - ``engine``
     - seeds 1 to 4, two million cycles each
     - no mismatch, with ``word_valid`` differing in 836, 848, 854 and 845
       cycles and about 19,000 decimated words per seed
   * - ``lockstep-control``
     - ``memory``, zeros and ones
     - mismatch at 69,917 ns in both
   * - ``engine-control``
     - seeds 1 to 4
     - mismatch at cycle 6 in each

The proof takes about 25 s for all four cases, the lockstep build about four
minutes and its 24 runs 152 s of simulation, and the engine runs 15 s with
the build. Not checked: random start states in the lockstep, the scan shift
and the synthesized netlist, and ``NUM_BFLY`` other than 1, which does not
reach the filters.

The draws before the transit slicing, on the RTL before commit 6f2a891, are
kept below for reference. Their release draw was the same draw, with the
same verdicts, as release 1.4's on the patched copy. The test caught the
five mutants that it was extended for while ECO 1 was a patch (2, 32 and 92;
3, 12; 4, 23 and 101, in the runs ``back2back``, ``core_reset`` and
``mode1``). None of those draws put a mutant into the ``OCC_DONE`` logic,
about 25 lines of 4,617, which is therefore held by the five faults above.

.. list-table::
   :header-rows: 1

   * - Draw, RTL before 6f2a891
     - All
     - Control
     - Survivors
   * - release 1.5 work, release draw
     - 30 of 30 (30)
     - 18 of 20 (18)
     - 93, 110, as in release 1.4
   * - release 1.5 work, ``--seed 2``
     - 30 of 30 (29)
     - 18 of 20 (17)
     - 96, 106
   * - release 1.5 work, ``--seed 3``
     - 28 of 30 (27)
     - 20 of 20 (20)
     - 15, 28
   * - release 1.5 work, ``--seed 4``
     - 28 of 30 (27)
     - 20 of 20 (19)
     - 8, 12
   * - release 1.5 work, ``--seed 5``
     - 28 of 30 (28)
     - 19 of 20 (19)
     - 27, 31, 93

Reset tests
-----------

Three benches of the same top test the resets beyond the locked bench. Each
is an extra bench of both configurations or an own check, and each has
planted faults in ``[[fault]]`` entries, for which the sign-off's ``faults``
check needs the test's FAIL line. ``make test`` runs all three at 1 ns and
909 ps, and the two bad targets run the refused-write and reset-split tests
on release 1.7's RTL (commit ``172aeb8``, taken with ``git archive``), where
they must fail.

Refused-write test
~~~~~~~~~~~~~~~~~~

``reset_write_tb`` (``tb/reset_write_tb.sv``) drives the block through its
ports alone, so the sign-off also runs it on both netlists. ``make
reset-write-test`` runs the twelve runs that the configuration lists.

.. list-table::
   :header-rows: 1

   * - Runs
     - Cases
   * - ``+test=presetn`` at ``pclk`` phases 0.9, 3.25, 5.6 and 8.35 ns
     - ``presetn`` alone, released at a different point of the ``pclk`` cycle
       in each trial, then one access set up at edge 0, 1, 2 or 3 of the
       interface note's numbering: register writes (``CTRL``, an
       ``NCO_FREQ`` word, an ``EVENTS`` clear), ``MEM_CMD`` writes and reads,
       and a write and a read of ``ID``. Writes at edges 0 to 2 are refused at
       once with no effect, and those at edge 3 land with no wait state
   * - ``+test=both`` at the same phases
     - both resets together, with the same accesses
   * - ``+test=assert`` at the same phases
     - ``presetn`` alone falls 2 ps, 9 ps, 0.37, 1.6, 3.45 or 5.0 ns before the
       edge that ends a register write, for ``CTRL``, ``CAP_OFFSET``,
       ``START_BIN``, an ``EVENTS`` clear, ``NCO_FREQ`` and ``MEM_DATA`` words
       and ``MEM_ADDR``, and the write is also set up at each of the four
       edges after the fall. The register holds a known value first, and the
       master reads it back at once. A write that ends with OKAY must read back
       its value, one that ends with PSLVERR must not, and a write set up at
       the third edge after the fall or later must be refused. After the
       reset every register reads its reset value. Memory write commands set
       up before the fall end by the fourth edge, with OKAY only once the
       bank holds the word

Every trial checks PSLVERR, the edge at which the access ends and PRDATA, then
reads back every writable register and checks the effect in the core:
``FILT_RUN`` and whether the next strobe is taken for ``CTRL``, the mixed
history words of the next occasion for the NCO word, ``STROBE_IGN`` after one
and two copies for the clear, and the bank word or ``MEM_DATA`` for a command.
Three monitors watch the response pins: PREADY and PSLVERR change only at a
rising ``pclk`` edge, PSLVERR is low whenever PREADY is low, and PSLVERR and
PRDATA are 0 from the end of one access to the end of the next.

.. list-table::
   :header-rows: 1

   * - Fault (``tests/cases/reset_write_faults.py``)
     - What it plants
     - Runs that fail
   * - ``no_refusal``
     - a write is never refused for the reset
     - all twelve
   * - ``read_refused``
     - reads are refused as writes are
     - all twelve
   * - ``late_refusal``
     - the refusal reads ``prst`` in place of ``prst_next``, one edge late
     - all twelve
   * - ``refused_lands``
     - the ``EVENTS`` clear request loads at the end of any access, ahead of
       ``prst``
     - the eight release runs
   * - ``ctrl_ahead``
     - ``CTRL`` loads at the end of any legal access phase, ahead of ``prst``
     - all twelve
   * - ``core_reset_term``
     - the core reset in place of ``prst_next`` decides the refusal
     - the ``presetn`` and ``assert`` runs
   * - ``abandon_okay``
     - a command that the reset abandons ends with OKAY
     - the four ``assert`` runs
   * - ``unregistered``
     - a combinational refusal, ``slverr_reg || (prst && write_done)``
     - all twelve, with PSLVERR changing between ``pclk`` edges
   * - ``idle_kept``
     - PSLVERR and PRDATA keep their values after an access
     - all twelve

On release 1.7's RTL every run fails: writes whose access ends at the first
edge of ``presetn`` end with OKAY and read back 0, writes set up in the reset
take a wait state, and the idle monitor fires.

Reset-split test
~~~~~~~~~~~~~~~~

Zero-delay simulation gives every register the same view of an asynchronous
pin, so it cannot show a decision that a pin splits when it falls close to an
edge. ``reset_split_tb`` (``tb/reset_split_tb.sv``) holds two instances of the
block, ``dut`` and ``twin``, on the same inputs but their own reset pins. In
each trial the pin falls 20 ps before an edge E of the other clock domain in
one instance and 20 ps after it in the other. 1 ps after E the bench compares a
fixed list of the handshake registers of ``apb_regs`` and ``cfg_cdc`` and the
first stages of the two crossing synchronizers; a register that differs was
reached by the pin at E. The trial is then repeated once for each reached
register, with that register of ``dut`` forced for one cycle to the twin's
value, as a register on a longer or shorter path from the pin would be. The
bench reads hierarchical names, so it runs on the RTL only (``make
reset-split-test``, an own check).

.. list-table::
   :header-rows: 1

   * - Scenario
     - Edge E and outcome checked
   * - ``read_busy``, ``request_out``, ``command_setup``
     - ``rst_n`` alone at the first ``pclk`` edge after the fall, with a
       ``MEM_CMD`` read waiting, with its request going out, or at its setup
       edge. The access ends with PSLVERR within four ``pclk`` cycles (with
       OKAY and the right data where the core had answered before the fall),
       and after the reset a bank write and read back run
   * - ``access_start``
     - ``presetn`` alone at the ``clk`` edge at which the core would start an
       access. After the reset, bank and twiddle writes and read backs run,
       and PREADY never stays low
   * - ``copy_start``, ``copy_take``
     - ``rst_n`` alone at the ``pclk`` edge of a copy's request, and
       ``presetn`` alone at the ``clk`` edge at which the core takes a copy.
       After the reset the core's shadow equals the registers
   * - ``command_abandon``
     - ``presetn`` alone, with a ``MEM_CMD`` write set up at edge 1 or 2 after
       the fall. It ends with PSLVERR at edge 4 and both the target row and
       bank 0 row 0 keep their patterns

On the RTL the pin reaches only the synchronizer's first stage in every
scenario, at both periods (about 6 s). In every scenario a monitor also
fails when ``mem_req`` rises at an edge before which ``prst_next`` was high,
that is for a command that the response has already abandoned. On release 1.7 it reaches
``mem_state``, ``ready_reg``, ``slverr_reg``, ``mem_req`` and ``copy_needed``
in ``pclk``, and ``access_busy``, ``bank_dbg_req`` and ``cfg_valid`` in
``clk``, and four scenarios fail: the waiting read never ends (PSLVERR stays
high beside a low PREADY), and after ``presetn`` every memory command waits
with PREADY low. Two faults of ``tests/cases/reset_split_faults.py`` each
take one crossing synchronizer back to the cell that asserts at once, and each
fails the scenarios of its domain. The third, ``request_after_abandon``, lets
the memory state and request read ``prst`` in place of ``prst_next``, as the
first form of this release did, and fails ``command_abandon`` by the monitor
in the trials set up at edge 2.

Pending-request test
~~~~~~~~~~~~~~~~~~~~

``reset_request_tb`` (``tb/reset_request_tb.sv``, ports alone) gives
``presetn`` while a memory write command or a configuration copy is in flight,
at offsets that sweep the window in which the core has or has not yet taken
the request. After the reset, bank 0 row 0 must hold its pattern (an old write
command would write 0 there, since its address and data registers are
cleared), the target row holds the old or the new word, and ``CFG_VALID`` must
not read 1 before the copy of the reset values has arrived. It runs at 100 and
25 MHz ``pclk``, with ``presetn`` of the minimum length and 2 ns shorter.

At the minimum length the ``pclk`` side withdraws its requests before the pin
rises, and both crossings into ``clk`` take two edges, so in zero-delay
simulation the core never sees an old request and the guard (``copy_armed``,
``access_armed``) is not needed. The runs 2 ns under the minimum leave the
request high when the core leaves reset, as a synchronizer that resolves one
edge late would. Only these runs see the copy guard, and the fault
``no_copy_guard`` of ``tests/cases/reset_request_faults.py``, which ties it
to 1, fails them. No run sees the access guard: the memory state reads
``prst_next`` and withdraws ``mem_req`` at edge 3 of ``presetn``, a whole
``pclk`` cycle before even a reset 2 ns under the minimum ends. A reset 10 ns
under the minimum showed it, but there the ``pclk`` side does not finish its
own reset, and the bench's other checks fail on the RTL too. The fault
``no_access_guard`` is therefore not in the sign-off's list (it was, until the
1.1 GHz sign-off of ``7b7ce87`` found it uncaught), and the guard is kept for
what zero-delay simulation cannot show.

The ``core_copy`` runs give ``rst_n`` alone four ``pclk`` cycles long, 1 ns
after a write of ``START_BIN`` = 200 has started a copy, write 300 during the
reset, and strobe every 16 ``clk`` cycles from the release. The block then
receives a tone on DFT index 350 in every stream, and the largest bin of each
stream must be bin 50, so the first occasion must have taken the value
written during the reset. At 100 MHz the history clear after the copy hides a
stale copy, so only the run at 20 MHz (``+pclk_ns=50``) can fail, and it fails
on the fault ``core_keeps_request`` (the core reset withdrawing no request, and
the guards clearing on ``presetn`` alone) and on the RTL before that mend,
with the peak at bin 150.

The test passes on the RTL in all ten runs at both periods (about 20 s).

Open failures
-------------

None in the checks above. The four-state check, which failed on the
synthesized netlist while the memory handshake state of ``apb_regs`` had no
reset, passes on the RTL and on the synthesized netlist since that state is
reset (run record "First whole sign-off run", section Own checks on the same
layout).

Not covered
-----------

- Format 2 and the phase sweep of the configuration copy run only in the long
  regression, and format 0 in rate mode 1 is covered by the ``errors`` and
  ``resets`` occasions only.
- A memory write cut by a core reset that ends with PSLVERR may still have
  reached the macro, so the bench accepts the old or the new word there.
- The twin-stream histories compare the streams with each other and not with
  the model, so a fault that moves every stream's ring alike is not seen.
- An APB access in the first ``pclk`` cycle after ``presetn`` can meet the
  reset still in the synchronizer, so only its end and a known response of
  the ID value or zero are checked.
- The NCO phases keep running between occasions, which the model does not
  follow when a case is played again. The bench therefore repeats a case only
  after a core reset, and a repeat after the filters are disabled and enabled
  again is not checked.
- Scan is held off in the bench, and ``scan_out`` is checked only by the scan
  shift on the netlist. Capture through the scan flops is not simulated.
- The reset-split test judges a copy by the shadow at the end, so a stale copy
  that the next copy repairs passes it (release 1.7 passes ``copy_start`` and
  ``copy_take`` this way). It holds one register at a time, at one phase of
  the clocks, and compares only the listed registers.
- The pending-request test sees the copy guard only with ``presetn`` 2 ns
  under the minimum length and the access guard not at all, a stale copy after ``rst_n`` only at 20 MHz
  ``pclk``, and judges that copy by the tone's peak. No test runs the resets
  on a netlist with its delays.
- An abandoned command's late request is seen only by the reset-split test's
  monitor on internal names, and only for ``presetn``.
