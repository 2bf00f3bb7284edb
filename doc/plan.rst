prach_fde specification
=======================

``prach_fde`` is the long-format PRACH frequency-domain extractor of an 8T8R
radio unit. It turns one carrier's eight antenna streams into 839-bin spectra
for the fronthaul framer, and the chip holds two of them, one per carrier. It is
one flat level on ASAP7, clocked at 1.1 GHz in the faster speed grade and
at 1.0 GHz in the other, with one layout for both (Speed grade of 1.1 GHz). Ports, registers and what they do
are given in the interface note; this note gives the structure, the arithmetic,
the schedules and the budgets. The floorplan, clock tree and power grid are
specified in the note on floorplan, clocking and power, and what the chip
provides and receives in the integration notes.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``smp_in``
     - Registers the sample stream, checks the stream ID, finds the occasion
       start and marks each stream's sample 0
   * - ``nco_mixer``
     - Per-stream 32-bit phase accumulator, one pipelined CORDIC sine and cosine
       generator and one complex multiplier, shared by all streams
   * - ``decim_engine``
     - Two filter engines, each owning one history macro, shared by all streams
       and stages
   * - ``capture``
     - Read-modify-write of one lane per decimated sample into the banks in
       Good-Thomas order, repetition sums, scaling class of the stored data
   * - ``bank_array``
     - The 12 capture banks with their address, enable and write registers, and
       the engine and output read paths of each tower
   * - ``xform_engine``
     - 3-point pass and nine radix-2 DIF stages in place, block floating point
   * - ``bin_out``
     - Reads the bins in frequency order and packs two a beat
   * - ``occ_ctrl``
     - Occasion sequencer and bank ownership
   * - ``apb_regs``, ``cfg_cdc``
     - APB registers, configuration copy and memory access handshakes
   * - ``txp_pipe``
     - Transit bus, two register stages without reset

Arithmetic
----------

Every step below is exact integer arithmetic. ``round_sh(v, n)`` is
``(v + 2^(n-1)) >> n`` with an arithmetic shift (round half up), and
``round_sh(v, 0)`` is v. ``sat16`` clips to [-32768, 32767]. The reference model
(model/) implements exactly these steps, and the bench compares bins bit for
bit.

NCO and mixer
~~~~~~~~~~~~~

Sample n of stream s (counted from the occasion's sample 0) uses phase
``theta = (n * NCO_FREQ[s]) mod 2^32``. Before the first occasion after a reset
the phase starts at 0 with the working set's word, which resets to 0.

The sine and cosine come from a 16-iteration CORDIC in rotation mode, in which
x and y carry 5 guard bits below the output LSB:

- quadrant ``q = theta[31:30]``, angle ``z0 = theta[29:12]`` (18 bits, a full
  circle is 2^20);
- ``x0 = 636731``, ``y0 = 0``; for i = 0 to 15 with ``d = +1`` if ``z >= 0``
  else -1: ``x' = x - d (y >>> i)``, ``y' = y + d (x >>> i)``,
  ``z' = z - d ATAN[i]``, where ``ATAN[i] = round(atan(2^-i) 2^20 / (2 pi))``;
- x and y are rounded with ``round_sh(v, 5)`` after the last iteration;
- q = 0: (c, s) = (x, y); q = 1: (-y, x); q = 2: (-x, -y); q = 3: (y, -x).

The start value is ``round(32767 2^5 / K)``, K = 1.646760 being the gain of
16 iterations. The guard bits keep the truncation in ``x >>> i`` and
``y >>> i`` from building up over the iterations. For every angle x and y fit
in 21 bits and the rounded values lie in [0, 32767], so nothing is clipped.
The model's self-checks confirm both over all 2^20 angles.

The mixer multiplies by cos - j sin, which moves a tone at
``NCO_FREQ * Fs / 2^32`` to 0 Hz:

- ``I' = sat16(round_sh(I c + Q s, 15))``
- ``Q' = sat16(round_sh(Q c - I s, 15))``

Decimation
~~~~~~~~~~

Rate mode 0 runs stages HB_A, HB_A, HB_B, CF (decimation 16), and rate mode 1
runs HB_A, HB_A, HB_A, HB_B, CF (decimation 32). Every stage decimates by 2 and
has unity gain at 0 Hz. The coefficients are Q15 and symmetric:

.. list-table::
   :header-rows: 1

   * - Filter
     - Taps
     - Coefficients c[0] onwards, to the centre
   * - HB_A
     - 7
     - -1024, 0, 9216, 16384
   * - HB_B
     - 11
     - 192, 0, -1600, 0, 9600, 16384
   * - CF
     - 32
     - -1, 6, 12, -30, -63, 72, 213, -101, -542, 25, 1162, 367, -2312, -1717,
       5553, 13740 (then the same in reverse)

A stage takes its input samples in pairs. The history H of a stage and stream is
the sequence of samples of every completed pair, in order, and is zero after the
filters are enabled. When the second sample of a pair arrives at index l of H,
the stage gives ``y = sat16(round_sh(sum_t c[t] H[l - t], 15))`` for I and Q
separately, t = 0 to taps - 1. A sample marked as sample 0 always starts a new
pair: a first sample still waiting for its partner is then dropped and never
enters H. The output made from a marked pair is marked in turn, so the last
stage's marked output is decimated sample 0. Decimated sample d therefore
completes with input sample ``D d + D - 1`` of the occasion (D = 16 or 32).

Capture
~~~~~~~

Decimated sample d of stream s with ``u = d - CAP_OFFSET`` in [0, 1536 R) has
repetition ``r = u div 1536`` and index ``n = u mod 1536``. Its Good-Thomas
coordinates are ``n1 = (2 n) mod 3`` and ``n2 = (171 n) mod 512``, so that
``n = (512 n1 + 3 n2) mod 1536``. With ``sh = log2 R``, the stored lane is
``x >>> sh`` for r = 0 and ``lane + (x >>> sh)`` after that (I and Q apart),
which cannot overflow.

The scaling class of a 16-bit value v is 0 for v in [-8192, 8191], 1 for v in
[-16384, 16383] outside that, and 2 otherwise. Capture keeps, per stream, the
largest class of the values it writes in the last repetition.

Bank mapping
~~~~~~~~~~~~

A point with coordinates (n1, n2) of stream s is in group ``g = n1`` (tower
g), bank ``b = s mod 4``, row ``{s[2], n2[8:2]}`` and lane ``n2[1:0]``. Lane l is
bits [32 l + 31 : 32 l] of the word, I in the low half. Banks are named
``bank_g<g>_b<b>``.

Transform
~~~~~~~~~

The transform of a stream is ten passes over its 1536 points. Each pass p has a
shift ``sh_p``: ``sh_0`` is the capture's class, and ``sh_(p+1)`` is the largest
class of the values that pass p wrote, over all three groups. The block exponent
is ``E = sh_0 + ... + sh_9``. The rule makes overflow impossible (the 3-point
pass grows a component by at most 3.73, a radix-2 butterfly by at most 2.83).

Pass 0 is the 3-point DFT of every (row, lane) across the three groups, written
back in place, so that group g then holds sub-sequence k1 = g. With
``s = x1 + x2``, ``t = x1 - x2`` and ``K = 28378`` (``round(2^15 sqrt(3) / 2)``):

- ``X0 = round_sh((x0 + s) 2^15, 15 + sh)``
- ``X1.re = round_sh(x0.re 2^15 - s.re 2^14 + K t.im, 15 + sh)``,
  ``X1.im = round_sh(x0.im 2^15 - s.im 2^14 - K t.re, 15 + sh)``
- ``X2.re = round_sh(x0.re 2^15 - s.re 2^14 - K t.im, 15 + sh)``,
  ``X2.im = round_sh(x0.im 2^15 - s.im 2^14 + K t.re, 15 + sh)``

each followed by sat16.

Passes 1 to 9 are the radix-2 DIF stages of each group's 512 points P[i]
(i = n2). Pass p has span ``d = 2^(9 - p)``. For every i with
``i mod 2d < d``, with ``a = P[i]``, ``b = P[i + d]``,
``e = (i mod d) (256 / d)`` and the twiddle (c, s) of exponent e:

- ``P[i] = sat16(round_sh((a + b) 2^15, 15 + sh))``
- with ``t = a - b``: ``P[i + d].re = sat16(round_sh(t.re c + t.im s, 15 + sh))``,
  ``P[i + d].im = sat16(round_sh(t.im c - t.re s, 15 + sh))``

The twiddle always comes from the memory, also for e = 0. After pass 9,
``P[bitrev9(k2)]`` of group k1 is bin X[k] for ``k1 = k mod 3`` and
``k2 = k mod 512``.

Output
~~~~~~

Output bin i of a stream is ``k = (START_BIN + i) mod 1536``, read from group
``k mod 3``, bank ``s mod 4``, row ``{s[2], p[8:2]}``, lane ``p[1:0]`` with
``p = bitrev9(k mod 512)``.

Decimation engine
-----------------

Each of the two filter engines owns one history macro and one pair of
complex-by-real multipliers, and works through a queue of pair jobs. A pairing
stage in front of each queue holds the first sample of every (stream, stage) in
a register, so only complete pairs enter the queue. Engine 0 runs stages 0, 2
and 4, and engine 1 stages 1 and 3. Engine 0 serves its later-stage queue
before its input queue. Outputs of engine 0 go to engine 1's queue; outputs of
engine 1 go to engine 0's later-stage queue or to capture.

A pair job reads the older history words of its stage, one word (two samples)
a cycle, and writes the new pair over the oldest, so a job of a W-word filter
takes W cycles: 4 for HB_A, 6 for HB_B and 16 for CF.

History layout (word address ``32 s + base + (pointer mod size)``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Memory
     - Stage: base, size
   * - 0
     - ``hist0``
     - 0 (HB_A): 0, 4; 2 (HB_B): 8, 8
   * - 0
     - ``hist1``
     - 1 (HB_A): 0, 4; 3 (CF): 16, 16
   * - 1
     - ``hist0``
     - 0 (HB_A): 0, 4; 2 (HB_A): 4, 4; 4 (CF): 16, 16
   * - 1
     - ``hist1``
     - 1 (HB_A): 0, 4; 3 (HB_B): 8, 8

A history word holds the pair's first sample in [31:0] and its second in
[63:32], each {Q, I}.

Occupancy, in cycles per input sample against 4.07 available:

.. list-table::
   :header-rows: 1

   * - Mode
     - Engine 0
     - Engine 1
   * - 0
     - 4/2 + 6/8 = 2.75 (68%)
     - 4/4 + 16/16 = 2.00 (49%)
   * - 1
     - 4/2 + 4/8 + 16/32 = 3.00 (74%)
     - 4/4 + 6/16 = 1.38 (34%)

Transform engine schedule
-------------------------

``NUM_BFLY`` is 1, 2 or 3 radix-2 butterflies. One butterfly handles one word
(four points) every two cycles. A pass is a list of word visits. For the
3-point pass and for spans of 2 and 1 it is, for each row a = 0 to 127 of the
stream's half, the words (g0, a), (g1, a), (g2, a). For spans d of 4 and more,
with row distance ``w = d / 4``, it is, for each row a with ``a mod 2w < w``,
the words (g0, a), (g1, a), (g2, a), (g0, a + w), (g1, a + w), (g2, a + w).

- ``NUM_BFLY`` = 2: visit v is read in cycle v and written in cycle v + L, with
  L fixed and not a multiple of 3. Each cycle reads group v mod 3 and writes
  another group. 384 cycles a pass.
- ``NUM_BFLY`` = 1: visit v is read in cycle 2v and written in an odd cycle.
  768 cycles a pass.
- ``NUM_BFLY`` = 3: one butterfly per group, each working through its own
  visits in the same order; every active bank reads on even cycles and writes on
  odd ones. 256 cycles a pass.

Read data reach the engine's input register in the cycle after the read, through
the bank's 2:1 column selection, the tower's 4:1 selection and the lane
selection. Each pass waits for its last write and for the class of its outputs
before the next pass starts.

Cycle budget per stream: ten passes and a drain each, about 3,950 cycles for
``NUM_BFLY`` = 2, 7,800 for 1 and 2,700 for 3. The bench holds two
butterflies to 4,600 cycles a stream, the requirement's figure, and one
butterfly to twice that, three to 4,600 as well, which keeps eight streams
within the drain limit.

Bank ownership
--------------

Capture and APB use the banks only while the core is idle or capturing (APB only
when idle). The engine transforming stream s uses bank ``s mod 4`` of each
tower, and the output unit, sending stream s - 1, bank ``(s - 1) mod 4``. Every
bank has its own address, enable and write registers, so engine and output
never share a bank, and each tower has a 128-bit engine read path and a 32-bit
output lane path. The RTL asserts that no macro gets two requests in one cycle.

Clock gating
------------

There is one level of clock gating, and no gate stands behind another.
Synthesis turns the enable of every group of four to ten register bits into a
clock gate. Where those registers have a reset, the gate's enable includes it,
so every such gate is open during its unit's reset (R5).

Each of the 15 memories has a gate of its own in its wrapper
(``memory_clock_gate``, an ``ICGx8DC_ASAP7_75t_SL`` sized for the macro's
clock pin), with ``scan_en`` as its test enable. Its enable is the memory's
registered access enable, the register that also drives the macro's
``ce_in``:

.. list-table::
   :header-rows: 1

   * - Memories
     - Enable
     - Unit
   * - ``bank_g<g>_b<b>``
     - ``bank_ce[g][b]``
     - ``bank_array``
   * - ``hist0``, ``hist1``
     - ``mem_ce`` of filter engine 0 and 1
     - ``decim_fir``
   * - ``twiddle``
     - ``twiddle_ce``
     - ``xform_engine``

The macros' Liberty charges 1.345 pJ of clock-pin energy on every edge of
``clk``, rising and falling, whether the memory is accessed or not. That is
2.7 mW a memory at 1 GHz and 40 mW for all fifteen. With the gates a memory
is clocked only in the cycles in which it is accessed. Sign-off power on the
``workload`` run then gives 71.2 mW for the block and 47.2 mW for the
memories, against 107.1 mW and 84.4 mW in the last full sign-off before the
gates.

The memory gates are the one exception to R5, and their enable is not forced
on during reset:

- The macros have no reset state, and a closed gate keeps their contents
  through both resets, as the interface requires.
- The core reset asserts asynchronously. An enable of ``ce | rst`` could then
  change inside the gate's enable setup window while a write is in flight,
  and cut that macro's clock pulse short.
- The reset clears every access enable at its first edge, so no memory is
  clocked during the rest of a reset.

A gated macro holds its read data through the cycles in which it has no
edge. Every unit takes read data exactly one cycle after the access edge,
under a select or enable registered with the request, and the RTL asserts
this for each memory. In shift mode ``scan_en`` opens every memory gate, so
the macros are clocked with random inputs as the chains shift. Their contents
are not part of the chains, and the twiddle table must be loaded again after
test.

Drain budget
------------

From the occasion's last input sample to the last beat, with ``NUM_BFLY`` = 2:
filter processing latency (under 1 us), eight transforms of at most 4,600
cycles, and the last stream's 420 beats: under 38 us against the 100 us limit.

Outline at RTL freeze
---------------------

The outline follows from the frozen netlist by the 52% rule at 1.6:1 (the
floorplan generator, synthesis of the frozen RTL with one butterfly):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, synthesized
     - 9,571.2 um2
   * - Scan flops over plain flops (16,810 flops)
     - 1,225.4 um2
   * - Taps and end cells (estimate)
     - 494.1 um2
   * - Memories (12 banks, 2 history, 1 twiddle)
     - 18,619.4 um2
   * - Core at 52%
     - 303.480 x 189.540 um, 57,522 um2 (1.601:1)
   * - Die (2.16 um margin)
     - 307.800 x 193.860 um, 59,670 um2


Speed grade of 1.1 GHz
----------------------

The chip's derivative clocks ``clk`` at 1.1 GHz, and the present chip keeps
1.0 GHz. One layout serves both, so it is built to the faster grade and timed
at both. The grade's limits differ from the 1.0 GHz ones in four points only:
a functional ``clk`` period of 0.909 ns (1.1 GHz rounded down) with the same
uncertainties, crossings and asynchronous inputs bounded at 0.909 ns, and 3.3
mW for each 256x128 bank and 2.2 mW for each smaller memory in the static
drop. Port budgets, ``pclk``, shift mode, the outline, the pins and the drain
limit in cycles are unchanged. Because the crossing bound has no mode, both
grades' constraints bound every crossing and both reset pins at 909 ps.

The transforms take the same number of cycles at either clock, so the eight
streams drain in 64,087 cycles, 58.3 us at 1.1 GHz. Dynamic power rises with
the clock by about 10%, and the static drop with it.

Starting point
~~~~~~~~~~~~~~

Release 1.6's sign-off layout, timed at SS in ``func`` with the grade's
constraints (``scripts/setup_paths.tcl`` on that layout and its SS
parasitics, classes by ``scripts/path_classes.py``), has a worst setup
slack of -19.3 ps. Only 68 endpoints lie under +20 ps, and all of them are
inside arithmetic units. Depth counts the cells between the launching
register and the endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under +20 ps
     - Worst slack (ps)
     - Depth
   * - CORDIC carry chains (``nco_cordic`` stages)
     - 16
     - -19.3
     - 20 to 27
   * - NCO mixer products
     - 19
     - -7.4
     - 19 to 26
   * - Decimation engine (filter products and sums)
     - 12
     - -5.5
     - 19 to 30
   * - Butterfly products
     - 16
     - -1.7
     - 18 to 23
   * - 3-point pass
     - 4
     - +4.8
     - 22 to 29
   * - Capture (scaling class)
     - 1
     - +16.8
     - 24
   * - Transform loop's bank read (bank into the engine lanes)
     - 0
     - +260.0
     - 10
   * - Other bank reads (bank into the output unit)
     - 0
     - +73.4
     - 16
   * - Transit bus
     - 0
     - +52.3
     - 4
   * - Ports (stream, bin and APB budgets)
     - 0
     - +73.9
     - 7
   * - Crossings (909 ps bound)
     - 0
     - +142.6
     - 10

The worst path is a 21-bit subtraction of one CORDIC iteration, whose carry
ripples through 18 full-adder cells. Synthesis for 1.0 GHz built it as a
ripple chain because its estimate of the layout left time for one. The
products and sums of the other classes are already split over two cycles in
the RTL (low and high halves of each product), so each cycle holds about one
8-bit by 16-bit product or one sum of them.

Fixes by class
~~~~~~~~~~~~~~

- Synthesis runs at the grade's period. Its adders and products are built
  with a carry network as wide as the clock asks, so the CORDIC's 21-bit
  chains and the products get faster carries where they miss, at a cost in
  cells that release 1.6's netlist puts at under 2% (59,923 against 59,046
  cells at the same RTL, with 3 ps to spare by synthesis' own estimate).
- Synthesis alone gets a late cell derate of 1.10, 5% over the layout's
  1.05. Its own estimate of the layout is what left the CORDIC's carries
  rippling, and the extra derate makes it build the deep classes for more
  than the layout's loss. It changes no constraint that the layout or the
  sign-off reads.
- No RTL pipelining is planned. The worst class misses +20 ps by 39 ps, a
  few cells of its 20 to 27, and the two-cycle products stay as they are. An
  extra CORDIC or mixer stage would move every stream's phase by a cycle
  against its samples, which the model and the bench would then have to
  follow. It is the next step if the CORDIC class still limits after the
  repairs (attempt list below).
- Cell choice is left to the repairs, with SLVT allowed as before. Release
  1.5 kept 272 of the CORDIC's 572 full adders SLVT, and its share was 9.1%
  against 25%. The repairs may swap more, and the share and the leakage are
  reported.
- The tree and routing stages keep a setup margin of 40 ps
  (``SETUP_SLACK_MARGIN``). In releases 1.3 and 1.5 the routing stage ended
  at +48.0 ps in its own estimate, the ECO stage at +75.4 and +68.5 ps in its
  own extraction, and sign-off read +81.3 and +71.7 ps. The ECO stage is the
  last repair and its extraction sits 3.2 to 5.9 ps under sign-off, but it
  repaired setup only to 0 ps, and its hold round may spend setup down to
  that. It now keeps 20 ps (``ECO_SETUP_MARGIN``), and each attempt is judged
  on the ECO's extraction as well as at global route. The hold margin stays
  at 10 ps.
- Each memory is clocked no later than leaves ``MEMORY_CLOCK_READ_MARGIN``
  of its read paths' setup slack at the tree stage. At 909 ps the read from
  ``bank_g0_b1`` into the output unit has only +73.4 ps on release 1.6, so
  the 100 ps of 1.0 GHz would hold that memory's clock 26.6 ps early and
  fight the skew budget. The margin becomes 60 ps: the 20 ps target and the
  40 ps that such a read lost from placement to routing in release 1.1.
- The clock tree keeps its structure and targets (320 and 70 ps at SS). The
  period enters it at the port registers, whose window is 5% of the period
  (45.5 ps at 909 ps): on release 1.6 the output unit's data registers sit
  38.3 ps before the mean arrival, 7.2 ps inside that window. The port
  registers' spread and the insertion delay are read at the tree stage of
  each attempt. On the worst CORDIC path the capturing register is clocked
  39.8 ps before the launching one, 9.7 ps after the common-path credit; we
  leave that to the tree, since a fix for one pair would move others.
- The macros stay where they are. No path under +20 ps starts or ends at a
  memory, and the transform loop's read has +260 ps at the grade's period.
- The transit bus keeps its two stages and clock gates per 16-bit slice. It
  has +52.3 ps on its inputs at 909 ps and needs no change.
- The spare clusters follow release 1.5's rules and targets.

Attempts
~~~~~~~~

Each attempt is judged at placement and at global route, and routed only
when the routing stage's estimate is near 0 ps or better, with no global
route overflow before the repairs. The placed cell count is read against the
spare share each time (90 clusters need 72,000 placed cells or more to stay
under 1.5%).

1. Synthesis and layout at the grade's constraints with the synthesis
   derate, and the ECO and memory-clock margins above.
2. If the CORDIC class still limits: its stage adders are written as two
   halves, the upper half chosen by the lower half's carry, which halves the
   carry depth (about 9 full adders) without a new cycle.
3. If the products limit: SLVT from synthesis on for the cells of the
   failing cones only, counted against the 25% share (18,160 cells of
   72,638, of which 6,610 are SLVT today). The mixer, engine and transform
   units hold 38,350 cells, so no whole unit can be made SLVT. Capture's one
   path is SLVT already; if it stays under +20 ps its scaling class is split
   over the two capture stages.

The hold-buffer count (5,526 against 4,911) is not addressed by these
attempts, since the period does not enter hold, and its open item stays. A
layout is released only if it has at least -21.0 ps at 909 ps, which is
+70 ps at 1.0 GHz (every ``clk`` path gains exactly 91 ps there), and
meets every other target. If setup at 1.1 GHz is still short of +20 ps after
three attempts, the best figure and its limiting paths stand in the open
items, and the release goes on from that layout.

Outcome
~~~~~~~

The first attempt met the setup target: release 1.7's sign-off layout has
+63.5 ps at 909 ps and +154.5 ps at 1.0 ns, with no endpoint under +20 ps in
any class, so attempts 2 and 3 were not needed. Its worst path is still a
CORDIC stage's sum, with 21 cells against 27. The spare reach became 24.5 um,
because 24 um took 92 clusters on the new placement, over 1.5% of the placed
cells. The run record *Release 1.7* gives the classes before and after.
