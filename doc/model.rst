Reference model
===============

The reference model computes the bins of ``prach_fde`` bit for bit from the
input beats. It follows the steps of the specification, section Arithmetic, in
exact integer arithmetic, and it runs over the whole beat sequence of a case from
beat 0, with zero filter history and zero NCO phase and step at the start, so
that the history and the phase carried from one occasion into the next are
modelled as well. It is plain Python 3 with numpy. The filters are computed per
stream with integer convolution in int64, which is exact for these widths, and
a sample-by-sample version of the decimator checks them.

Model functions
---------------

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``cordic_sincos(theta)``
     - (cos, sin) of a 32-bit phase, 16-bit signed
   * - ``mix(sample32, theta)``
     - Mixed sample, 32-bit {Q, I}
   * - ``Decimator(mode).push(stream, sample32, first)``
     - List of (stream, sample32, first) leaving the last stage for this input
   * - ``decimate(mode, i, q, marks)``
     - Whole-stream version of the decimator, also giving the pair jobs per stage
   * - ``capture(dec_i, dec_q, start, format, cap_offset)``
     - Lanes of a stream as (3, 512) arrays, and its scaling class
   * - ``twiddle_words()``
     - The 128 twiddle words as loaded through ``MEM_CMD``
   * - ``transform(groups, sh0)``
     - (groups, exponent), groups being 3 lists of 512 (re, im) tuples
   * - ``output_beats(re, im, exponent, stream, start_bin)``
     - The 420 beats (tuser, tlast, tkeep, tdata) of a stream
   * - ``run_case(mode, seed, amp_shift, occasions, beats)``
     - Beats of all occasions in output order, with the classes, shifts and
       exponents of every stream

An occasion is a dictionary with ``start_beat``, ``format``, ``cap_offset``,
``start_bin`` and ``nco_freq`` (eight words). ``run_chain`` takes input arrays in
place of the generator, which the analysis uses for tones.

Bench stimulus
--------------

The bench and the model make the same input beats, so no input files are kept.
The generator is xorshift32 (``x ^= x << 13; x ^= x >> 17; x ^= x << 5``, modulo
2^32) started at the case's seed. For every beat the state is advanced first,
and then ``I = signed(x[15:0]) >>> amp_shift`` and
``Q = signed(x[31:16]) >>> amp_shift``. Beat j carries stream ``j mod N``
(N = 8 in rate mode 0 and 4 in rate mode 1), and beat 0 is the first beat sent
after ``FILT_RUN`` has risen.

Occasion k starts at beat ``start_beat[k]``, a multiple of N. The bench pulses
``occ_strobe`` so that this beat is the first stream-0 beat in a cycle after the
strobe, and the working set is the configuration held when the strobe was
accepted. Sample 0 of stream s is then beat ``start_beat + s``. The beat spacing
does not change the bins.

Case files
~~~~~~~~~~

``tests/cases/<name>.case.hex`` holds 256 words of 32 bits for ``$readmemh``.
The first line names the generator and its arguments, which rebuild the case.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Rate mode
   * - 1
     - Seed (non-zero)
   * - 2
     - ``amp_shift``
   * - 3
     - Number of occasions K (1 or 2)
   * - 4
     - Beats to send
   * - 5
     - Expected output beats
   * - 6, 7
     - Last input beat of occasion 0 and 1 that the capture depends on
   * - 8 + 16k
     - ``start_beat`` of occasion k
   * - 9 + 16k
     - ``FORMAT``
   * - 10 + 16k
     - ``CAP_OFFSET``
   * - 11 + 16k
     - ``START_BIN``
   * - 12 + 16k to 19 + 16k
     - ``NCO_FREQ0`` to ``NCO_FREQ7``

Unused words are 0. The last input beat of an occasion is the beat carrying
sample ``D (CAP_OFFSET + 1536 R) - 1`` of stream N - 1, that is
``start_beat + N (D (CAP_OFFSET + 1536 R) - 1) + N - 1``, so the bench can time
the drain from it. A case sends 64 beats after the last of these.

``tests/cases/<name>.exp.hex`` holds one output beat a line, over all
occasions in output order, as 21 hex digits: tuser (8 bits), tlast (4 bits,
value 0 or 1), tkeep (8 bits) and tdata (64 bits). It is read into
``logic [87:0]`` words.

Cases
~~~~~

``python3 model/gen_cases.py`` writes the cases below in about 3 seconds.
``--case NAME`` picks one, and ``--name NAME`` with ``--mode``, ``--seed``,
``--amp-shift``, ``--occasion start:format:offset:bin:f0,...,f7`` (once or twice)
and ``--tail`` writes any other. A start of ``+G`` places the second occasion G
beats after the first one's last input beat, rounded up to a whole round of
streams.

.. list-table::
   :header-rows: 1

   * - Case
     - Mode
     - Format
     - ``amp_shift``
     - Start beats
     - Beats sent
     - Last input beats
     - Capture classes
     - Exponents
   * - ``workload``
     - 0
     - 0
     - 1
     - 64
     - 197,760
     - 197,695
     - 0 and 1
     - 5
   * - ``format1``
     - 0
     - 1
     - 0
     - 104
     - 393,768
     - 393,703
     - 1
     - 6
   * - ``format2``
     - 1
     - 2
     - 2
     - 52
     - 786,548
     - 786,483
     - 0
     - 3
   * - ``mode1``
     - 1
     - 0
     - 0
     - 404
     - 199,252
     - 199,187
     - 1
     - 6
   * - ``back2back``
     - 0
     - 0, 0
     - 0
     - 1,600 and 216,768
     - 414,080
     - 200,767 and 414,015
     - 1 and 2
     - 6 and 7
   * - ``config_old``, ``config_new``
     - 0
     - 0
     - 1
     - 96
     - 197,024
     - 196,959
     - 0 and 1
     - 5 and 6

The NCO words differ between streams and occasions (``workload`` spreads them
from -10 MHz to +10 MHz). ``config_old`` and ``config_new`` differ only in their
NCO words, and every output beat of every stream differs between them, so the
bench can tell for each stream which word an occasion took. The ``back2back`` gap of 16,000 beats leaves the core
time to finish the first occasion, which takes about 9,800 beat times. The
cases with ``amp_shift`` 0 drive the mixer into saturation (17,578 to 48,346
saturated values a case). At the start of every first occasion some stage
drops a waiting first sample (stage 3 in ``workload``, stages 0, 2 and 3 in
``format1`` and ``format2``). No bench case reaches a shift of 2
after pass 1, because the generator's noise never concentrates enough energy in
one bin. That path is covered only by the model's own tests.

Figures
-------

``python3 model/analysis.py`` (about 20 seconds) prints the figures below.

Filters, with the droop at 0.525 MHz and the rejection of the band that folds
onto the passband at each stage's decimation:

.. list-table::
   :header-rows: 1

   * - Stage input rate
     - Filter
     - Droop (dB)
     - Alias rejection (dB)
   * - 61.44 MHz (mode 1 only)
     - HB_A
     - 0.0000
     - 116.2
   * - 30.72 MHz
     - HB_A
     - 0.0002
     - 92.1
   * - 15.36 MHz
     - HB_A
     - 0.0034
     - 68.1
   * - 7.68 MHz
     - HB_B
     - 0.0076
     - 61.2
   * - 3.84 MHz
     - CF
     - 0.0011
     - 83.7

The cascade is the same from 30.72 MHz on in both modes. Its passband ripple
over +-0.525 MHz is 0.0123 dB, and its worst alias rejection is 65.1 dB, at
3.315 MHz, which the decimation after HB_B folds onto the passband edge.

Other figures:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Result
   * - Worst NCO spur, 20 words with exact-period sweeps
     - -104.5 dBFS
   * - Worst CORDIC error against the exact sine and cosine, all 2^20 angles
     - 1.90 LSB (0.53 LSB rms)
   * - Transform against a double-precision DFT of the captured data,
       random input (``workload``)
     - 65.4 dB SNR
   * - The same, tone at -6 dBFS between bins
     - 57.8 dB SNR
   * - Whole chain against a double-precision chain, random input
     - 64.7 dB SNR
   * - The same, tone
     - 57.8 dB SNR

The SNR is taken over the 839 output bins of the worst stream. The tone case
ends with exponent 10, so the 16-bit bins themselves limit it.

Decimation engine occupancy from the pair jobs of a whole capture window, in
cycles per input sample against 4.069 available:

.. list-table::
   :header-rows: 1

   * - Mode
     - Engine 0
     - Engine 1
   * - 0
     - 2.750 (68%)
     - 2.000 (49%)
   * - 1
     - 3.000 (74%)
     - 1.375 (34%)

Drain from the last input sample to the last beat, taking 200 cycles for the
filters and capture and 10 cycles from the engine's done to the first beat:

.. list-table::
   :header-rows: 1

   * - ``NUM_BFLY``
     - Cycles a stream
     - Mode 0
     - Mode 1
   * - 1
     - 7,810
     - 63.1 us
     - 31.9 us
   * - 2
     - 3,950
     - 32.2 us
     - 16.4 us
   * - 3
     - 2,650
     - 21.8 us
     - 11.2 us

At the bench limit of 4,600 cycles a stream, ``NUM_BFLY`` = 2 drains in 37.4 us
in mode 0.

Transform schedule replay
-------------------------

``python3 model/schedule.py`` replays the bank accesses of the transform engine
for ``NUM_BFLY`` 1, 2 and 3 over all streams of a mode, with the output unit
reading the previous stream and the twiddle reads. It records every request to
every macro by cycle and fails when a macro gets two in one cycle, when a word
is written before it is read in a pass, or when a write comes too early for its
operands. It also carries the data through the replayed accesses, so a wrong
order shows up as bins that differ from the model. The exit status is 1 on any
fault.

The replay assumes the following, each an option of the script:

- a read request reaches the engine's input register 3 cycles later;
- a butterfly needs 4 cycles from its last operand to its write;
- each pass waits 1 cycle for the class after its last write;
- the output unit sends one beat a cycle, and the engine starts a stream only
  once the stream two places before it has been sent;
- the twiddle words of a row pair are read in the first cycles of its visits,
  and those of spans 2 and 1 at the start of the pass. Twiddle data are
  registered 2 cycles after the request.

.. list-table::
   :header-rows: 1

   * - ``NUM_BFLY``
     - L
     - Cycles a pass
     - Cycles a stream
     - Collisions
   * - 1
     - 13
     - 781
     - 7,810
     - 0
   * - 2
     - 10
     - 395
     - 3,950
     - 0
   * - 3
     - 9
     - 265
     - 2,650
     - 0

Every replay carried 81,488 requests in mode 0 and matched the model. The run
with ``--bfly 2 --latency 12`` shows the check failing, because with L a
multiple of 3 the write of visit v meets the read of visit v + L in the same
group. It reports 29,760 collisions (the first is bank_g0_b0 in cycle 12) and
exits with 1. A slow output unit (``--ready-every 20``) holds the engine as
required and gives no collision.

Self-checks
-----------

``python3 model/test_model.py`` runs the model's own tests and prints the count
of passes and failures.

- The Good-Thomas map is a bijection and ``n = (512 n1 + 3 n2) mod 1536`` holds.
- The output map reaches every point of the three groups once.
- The transform is within 32 output LSB of numpy's FFT (worst seen 16.3) and at
  least 60 dB SNR on full-scale random data.
- The list interface of the transform matches the array version.
- The exponent rule never saturates on full-scale random data, on constant,
  alternating and impulse inputs and on full-scale tones.
- The decimator's output for an impulse after sample 0 is the cascade's impulse
  response to within 2 LSB (worst 0.76 LSB), for every phase of the impulse.
- The sample-by-sample and whole-stream decimators agree, marks included, and
  decimated sample d completes with input sample ``D d + D - 1``.
- The scalar and vector CORDIC and mixer agree.
- The CORDIC's x and y fit in the 21 bits of the RTL after every iteration,
  for every angle.
- The twiddle words, the generator's first word, the beat packing and the
  repetition sums of capture are as specified.
- The CORDIC is within 2 LSB of the exact sine and cosine over all 2^20
  angles, and no result exceeds 32767 in size.

``python3 tests/cases/bad_cordic.py`` runs the two CORDIC checks on bad
constants and exits with 0 only when both fail: the accuracy check on the
CORDIC without guard bits (10.87 LSB) and on a doubled start value, and the
range check on the doubled start value, whose x leaves 21 bits at the first
iteration.

Interpretation
--------------

The specification leaves a few points open. The model takes them as follows.

- Before the first occasion the phase and step are 0, so the mixer multiplies
  by the CORDIC's result for angle 0, (32767, 0), and not by exactly 1.
- The scaling class of a capture covers the summed lane values written in the
  last repetition, I and Q together.
- The twiddle values are rounded half away from zero. No value of the table
  lies on a half.
- A marked sample that arrives while a marked first sample waits drops that
  sample too, as any waiting sample is dropped.
