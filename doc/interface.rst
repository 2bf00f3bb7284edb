prach_fde interface
===================

``prach_fde`` takes one carrier's antenna streams on a 32-bit sample stream,
mixes, decimates, captures and transforms each stream's long-format PRACH
sequence, and sends 839 frequency bins per stream on a 64-bit stream. This note
gives what is seen at the ports and registers. The arithmetic that decides the
bin values is in the specification (plan), section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     - 
     - Core clock, 1.1 GHz or 1.0 GHz by speed grade
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``s_axis_smp_tdata[31:0]``
     - in
     - clk
     - Sample, I in [15:0], Q in [31:16], two's complement
   * - ``s_axis_smp_tvalid``
     - in
     - clk
     - Beat valid. There is no TREADY: every beat is taken or dropped
   * - ``s_axis_smp_tuser[2:0]``
     - in
     - clk
     - Stream ID
   * - ``occ_strobe``
     - in
     - clk
     - Occasion strobe, one cycle high
   * - ``m_axis_bin_tdata[63:0]``
     - out
     - clk
     - Bin k in [31:0], bin k+1 in [63:32], each {Q, I}
   * - ``m_axis_bin_tkeep[7:0]``
     - out
     - clk
     - 8'hFF, or 8'h0F on a stream's last beat
   * - ``m_axis_bin_tuser[7:0]``
     - out
     - clk
     - {exponent[4:0], stream[2:0]}
   * - ``m_axis_bin_tlast``
     - out
     - clk
     - Last beat of a stream
   * - ``m_axis_bin_tvalid``
     - out
     - clk
     - Beat valid
   * - ``m_axis_bin_tready``
     - in
     - clk
     - Beat accepted when high with TVALID
   * - ``txp_in_data[255:0]``, ``txp_in_valid``
     - in
     - clk
     - Transit bus in (north edge)
   * - ``txp_out_data[255:0]``, ``txp_out_valid``
     - out
     - clk
     - Transit bus out (south edge), exactly two cycles after input
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - pclk
     - APB3 response
   * - ``scan_en``, ``scan_mode``
     - in
     - 
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - Scan chains. ``scan_out`` is low in the RTL and joined to the chains in the layout

Sample stream
-------------

Rate mode 0 carries eight streams (IDs 0 to 7) at 30.72 Msps each, and rate
mode 1 four streams (IDs 0 to 3) at 61.44 Msps each. Both give 245.76 Msps,
one beat per 4.07 ``clk`` cycles on average. The source sends one beat per
stream and sample instant, stream 0 first and the others in any order. The block
does not check this order, but the occasion start below assumes that stream 0
comes first.

A beat is dropped, and the event ``ID_ERR`` is set, when its ID is 4 or more in
rate mode 1. Beats are dropped without an event while the filters are disabled
or clearing, and while the core is in reset.

The filters accept bursts of back-to-back beats. Their input queue holds 16
pairs of samples. A beat that finds it full is dropped and sets ``FILT_OVF``. At
the stated average rate and bursts of up to 16 beats this does not happen.

Occasions
---------

A strobe is accepted when the core is idle (``BUSY`` = 0), the filters run
(``FILT_RUN`` = 1) and the core holds a valid copy of the configuration (it has
none between the end of either reset and the first copy after it). Any other
strobe is ignored, changes nothing, and sets ``STROBE_IGN``, but for a strobe
during a core reset, which sets nothing.

An accepted strobe takes a snapshot of ``FORMAT``, ``CAP_OFFSET``,
``START_BIN`` and ``NCO_FREQ0`` to ``NCO_FREQ7`` into the working set, and arms
the occasion. The occasion starts at the first stream-0 beat in a cycle after
the strobe's cycle (a beat in the strobe's own cycle belongs to the time before).
For every stream, sample 0 of the occasion is its first beat at or after that
stream-0 beat. From sample 0 on, each stream's NCO phase starts at 0 and every
filter stage restarts its decimation phase, so that all streams and all stages
start on one common sample instant. Filter histories are kept.

Decimated sample 0 of a stream is the first output of its last filter stage that
depends on sample 0 (see the plan, Decimation). Capture takes decimated samples
``CAP_OFFSET`` to ``CAP_OFFSET + 1536 R - 1``, where R is 1, 2 or 4 for format 0,
1 or 2. After the last stream's capture the transform engine works through the
streams in order, and the output unit sends each stream as soon as its
transform is done and the stream before it has been sent. The engine starts a
stream only when the output unit has sent the whole stream two places before
it, so a long TREADY stall holds the engine and no data are lost. The core is
idle again at the first ``clk`` edge after the edge that transfers the last beat
of the last stream.

If the filters stop (``FILT_EN`` cleared, or ``presetn`` asserted while
``FILT_EN`` is 1) while an occasion is armed or capturing, the occasion is abandoned: the core returns to idle and sends no bins
for it. Once capture has ended the occasion is no longer abandoned this way, and
its bins are sent whatever ``FILT_EN`` does.

Occasion done
~~~~~~~~~~~~~

The event ``OCC_DONE`` (new in release 1.4) tells software that an occasion has
ended with its last bin sent, without watching the bin stream. The core sets it
at the edge at which it returns to idle after the last beat of the occasion's
last stream, that is, the first ``clk`` edge after the edge that transfers that
beat. An occasion keeps the rate mode that held at its strobe until its last
bin is sent, so in an occasion of rate mode 1 the last stream is stream 3
whatever ``MODE`` does later. An abandoned occasion and a
core reset never set it, and ``OCC_DONE`` reads 0 after every core reset.

Bin stream
----------

Each stream gives 420 beats. Beat j carries output bins 2j and 2j + 1, and bin
i is DFT index k = (``START_BIN`` + i) mod 1536, for i = 0 to 838. The last beat
carries bin 838 in [31:0], zero in [63:32], TKEEP = 8'h0F and TLAST = 1. TUSER
carries the stream's block exponent E and its ID on every beat. A bin equals
the stream's 1536-point DFT of the captured decimated sequence divided by 2^E,
to the rounding given in the plan. Streams leave in ID order.

TVALID stays high once a beat is offered until it is accepted, and TDATA,
TKEEP, TUSER and TLAST do not change meanwhile. TREADY may stay low for any
time. TVALID is low during and after a core reset until the next occasion's
first beat.

Transit bus
-----------

``txp_out_valid`` and ``txp_out_data`` equal ``txp_in_valid`` and
``txp_in_data`` of two ``clk`` cycles earlier, in every cycle, whatever either
reset does. The data registers load only when their valid bit is set, so data
seen with valid low are stale.

APB registers
-------------

APB3 with wait states. All registers are 32 bits wide and word aligned.
``apb_addr[1:0]`` are ignored. An access to an address not listed, a write to a
read-only register, or a write of an illegal value ends with PSLVERR and
changes nothing. A write ignores bits outside the register's fields, which read
0, but ``START_BIN`` and ``MEM_CMD`` judge the whole written word. Register
accesses take no wait state, and memory accesses through ``MEM_CMD`` do. PREADY,
PSLVERR and PRDATA are driven from registers, so they change only at rising
``pclk`` edges, and PSLVERR is high only while PREADY is high. PSLVERR and
PRDATA return to 0 at the edge that ends an access, so between transfers the
outputs are PREADY = 1, PSLVERR = 0 and PRDATA = 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50524631
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``FILT_EN``, [1] ``MODE`` (0: 8 x 30.72 Msps, 1: 4 x 61.44 Msps), [3:2] ``FORMAT`` (0, 1, 2; 3 is illegal)
   * - 0x008
     - ``CAP_OFFSET``
     - RW
     - 0
     - [15:0] first captured decimated sample
   * - 0x00C
     - ``START_BIN``
     - RW
     - 0
     - [10:0] DFT index of output bin 0; 1536 and above are illegal
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - [0] ``BUSY``, [1] ``CORE_RST``, [2] ``CFG_PENDING``, [3] ``FILT_RUN``, [4] ``CFG_VALID``
   * - 0x014
     - ``EVENTS``
     - RW1C
     - 0
     - [0] ``STROBE_IGN``, [1] ``ID_ERR``, [2] ``FILT_OVF``, [3] ``OCC_DONE`` (new in release 1.4)
   * - 0x018
     - ``CAPS``
     - RO
     - 
     - [1:0] number of radix-2 butterflies in the transform engine (1, 2 or 3)
   * - 0x020 + 4s
     - ``NCO_FREQ``\ s
     - RW
     - 0
     - [31:0] frequency word of stream s, s = 0 to 7
   * - 0x040
     - ``MEM_ADDR``
     - RW
     - 0
     - [7:0] row, [11:8] macro (0 to 11: bank g, b as 4g + b; 12: ``hist0``; 13: ``hist1``; 14: ``twiddle``)
   * - 0x044
     - ``MEM_CMD``
     - WO
     - 
     - 1: read the word into ``MEM_DATA``, 2: write ``MEM_DATA`` to the word; other values are illegal; reads 0
   * - 0x050 + 4i
     - ``MEM_DATA``\ i
     - RW
     - 0
     - Word bits [32i + 31 : 32i], i = 0 to 3

``STATUS`` bits come from the core through two-stage synchronizers and lag it by
up to three ``pclk`` cycles. ``CORE_RST`` is the core reset as seen in the
``pclk`` domain. ``CFG_PENDING`` is high from a configuration write, or from
the start of either reset, until the core holds the copy that follows.
``CFG_VALID`` is the core's copy-valid flag.

``EVENTS`` are sticky flags kept in the core. Writing 1 to a bit asks the core
to clear it through the next configuration copy, so the bit reads 0 once
``CFG_PENDING`` has fallen, unless its cause came again. A flag that is set and
cleared at the same ``clk`` edge stays set, and the clear is used up. A core
reset clears them, and ``presetn`` leaves them as they are. ``STROBE_IGN`` is
set at the ``clk`` edge after the one that samples the ignored strobe, and
``OCC_DONE`` at the edge given under Occasion done. Each flag reaches ``pclk``
through its own two-stage synchronizer, as the ``STATUS`` bits do.

``BUSY`` is the core's idle state registered once more before its synchronizer,
so in the core ``OCC_DONE`` rises one ``clk`` cycle before ``BUSY`` falls. Over
APB, ``OCC_DONE`` reads 1 no later than ``BUSY`` reads 0 at the end of an
occasion whose last bin was sent. When a ``STATUS`` read returns ``BUSY`` = 0
and ``CFG_PENDING`` = 0 after such an occasion, every later ``EVENTS`` read
returns ``OCC_DONE`` = 1 until software clears it or a core reset comes. The
reverse does not hold. ``OCC_DONE`` can read 1 while ``BUSY`` still reads 1 for
one more ``pclk`` cycle, and between an occasion and a strobe accepted right
after it ``BUSY`` may never read 0 at all. The order rests on the two crossing
paths, whose delays on the layout are given in the integration notes; the
constraints bound each of them to 909 ps only.

Configuration copy
~~~~~~~~~~~~~~~~~~

A write to ``CTRL``, ``CAP_OFFSET``, ``START_BIN``, ``EVENTS`` or an
``NCO_FREQ`` register, and the end of either reset, start a copy of all
configuration registers into the core's shadow. The ``pclk`` side holds the
values stable from the request until the core's acknowledge, and a write during
a copy starts another one after it. ``FILT_EN`` and ``MODE`` act from the
shadow. The other fields act only through the snapshot that an accepted strobe
takes, so a write at any time around a strobe gives the occasion either all the
old or all the new values of each register, never a mix of bits.

``MODE`` is taken when the filters are enabled. A change of ``MODE`` while
``FILT_EN`` is 1 acts at the next enable.

When ``FILT_EN`` rises in the shadow, the filters clear both history memories
(256 cycles) and then run, and ``FILT_RUN`` rises. No first sample waits from
before, and the NCO phases and words go on from where they stopped. When it falls, the filters
stop at once and beats are dropped.

Memory access
~~~~~~~~~~~~~

``MEM_CMD`` reaches every word of the 15 macros. Rows of ``twiddle`` are 0 to
127. The 128-bit banks use ``MEM_DATA0`` to ``MEM_DATA3``, the 64-bit macros
``MEM_DATA0`` and ``MEM_DATA1``, and the other data registers read back 0 after
such a read. A write to ``MEM_CMD`` holds PREADY low until the core has done the
access. The request waits for a pending configuration copy to finish first, so
a write to ``CTRL`` followed by a memory access is seen by the core in that
order.

The access ends with PSLVERR and changes no memory when:

- the macro is a bank or ``twiddle`` and the core is not idle (an occasion is
  armed, capturing, transforming or sending);
- the macro is ``hist0`` or ``hist1`` and the filters are enabled or clearing;
- the macro number is 15, or the row is above 127 for ``twiddle``;
- the core reset holds in the ``pclk`` domain (``CORE_RST``) at the setup edge.

The last two cases end without a wait state, the first two once the core has
answered. When the core reset asserts while an access is pending, PSLVERR
rises at edge 3 of the ``pclk`` edges numbered as under APB reset (edge 1 the
first that samples ``rst_n`` low), within four ``pclk`` cycles of the pin, and
the access ends at edge 4. A write cut off this way may or may not have reached the memory. A
read cut off this way leaves ``MEM_DATA`` as it was.

A read that the core has completed returns the data read even if a core reset
follows, because the core's read data register has no reset and keeps its value
until the next access.

Twiddles
~~~~~~~~

Software must load the 128 twiddle words before the first occasion after power
up. Word m holds W512^(2m) in [31:0] and W512^(2m+1) in [63:32]. Each half is
{sin, cos} with cos in the low 16 bits: for exponent e,
cos = round(32767 cos(2 pi e / 512)) and sin = round(32767 sin(2 pi e / 512)),
and the engine multiplies by cos - j sin. The engine uses whatever was loaded.
The memories keep their contents through both resets.

Resets
------

``rst_n`` and ``presetn`` are asynchronous at the pins, and the registers behind
each use a synchronous reset. The core's own synchronizer of ``rst_n`` asserts
at once and releases on the second ``clk`` edge. Every other use of a pin goes
through a synchronizer of two stages that takes both edges on its clock:
``presetn`` into ``pclk`` and into ``clk``, and ``rst_n`` into ``pclk``. A reset
therefore reaches every register of a handshake at one edge of the receiving
clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - four ``pclk`` cycles, and at least 40 ns
     - Clears the core: occasion state, filter state, capture, engine, output
       unit, events, and the shadow's valid flag. The bin stream drops TVALID and
       the current packet is lost. Sample beats are dropped. Memory contents and
       the core's memory read data are kept. A pending memory access ends with
       PSLVERR. The APB registers keep their values, and a configuration copy
       starts when the reset ends. No strobe is accepted until that copy is in
       the core. ``FILT_EN`` = 1 in the copy then clears the histories again
   * - ``presetn`` alone
     - four ``pclk`` cycles, and at least 40 ns
     - Clears the APB registers to their reset values and abandons any
       transfer. Its filters stop if ``FILT_EN`` was 1 (the reset value is 0),
       which abandons an occasion that is armed or capturing. An occasion that is
       transforming or sending goes on. The shadow is marked invalid, and a
       configuration copy of the reset values starts when the reset ends, so the
       core and the registers agree again. An ``EVENTS`` clear written but not
       yet copied is lost
   * - both
     - four ``pclk`` cycles, and at least 40 ns
     - Both of the above
   * - neither affects
     - 
     - The transit bus, and the contents of the 15 memories

The minimum length lets each domain see the other's reset and lets both
handshakes return to idle. The core takes no configuration copy and no memory
request that is still high from before either reset. It waits to see each
request low after a reset, because the ``pclk`` side withdraws its requests only
when the reset has passed its synchronizer there, which can be after the core
has left reset. From the first ``clk`` edge of ``rst_n`` the bin stream outputs are low.
The APB outputs are PREADY = 1, PSLVERR = 0 and PRDATA = 0 between transfers, in
reset as well. A read is answered with the value that the register held at its
setup edge.

APB reset
~~~~~~~~~

We number the ``pclk`` edges from the first one that samples ``presetn`` at its
new level: edge 1 is the first edge after the pin falls or rises (the second
when the change falls within the synchronizer's setup and hold window). After a
fall the APB registers are cleared at edge 4 and at every later edge of the
reset. After a rise the first write that lands is one set up at edge 3.

The response is decided at the setup edge, from the reset that holds in the
cycle in which the access ends. A write set up at edge 3 or later after the pin
falls, or at edge 2 or earlier after it rises, is refused at once. Every write
that ends with OKAY has landed, and the reset clears it later. No register write
takes a wait state.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - Outcome
   * - Register write set up at edge 2 or earlier after ``presetn`` falls
     - OKAY at the next edge, lands, cleared at edge 4
   * - Register write set up at edge 3 or later while ``presetn`` holds, or at
       edge 2 or earlier after it rises
     - PSLVERR at the next edge, nothing changes
   * - Register write set up at edge 3 or later after ``presetn`` rises
     - OKAY at the next edge, lands
   * - Write with an error of its own, at any edge
     - PSLVERR at the next edge
   * - Read at any edge
     - OKAY at the next edge, with the value at the setup edge
   * - ``MEM_CMD`` write set up where a register write is refused
     - PSLVERR at the next edge, no memory access
   * - ``MEM_CMD`` write set up at edge 3 or later after ``presetn`` rises
     - Runs, ends when the core answers
   * - Memory command that waits when ``presetn`` falls
     - Abandoned, PSLVERR at edge 4, unless the core's answer is seen at edge 2
       or earlier, which ends it at the next edge

Nothing is written in the refused cases (no register, configuration copy, event
clear or memory command), but for a command that the core has already taken
when ``presetn`` asserts: as with a core reset, it may or may not have reached
the memory.

When ``rst_n`` is released together with ``presetn``, the core reset as seen in
the ``pclk`` domain releases at the same edge as the APB reset. A memory command
set up at edge 2 or earlier is then refused at setup on that count as well
(section Memory access), and one set up at edge 3 runs once the configuration
copy that follows the reset is in the core. Register writes behave as with
``presetn`` alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Strobe while busy, while the filters are disabled or clearing, or before
       the first copy after a reset
     - Ignored, sets ``STROBE_IGN``
   * - Strobe sampled at the edge that transfers an occasion's last beat
     - Ignored, because the core is still busy. ``STROBE_IGN`` and ``OCC_DONE``
       are set at the same edge. A strobe sampled one edge later is accepted if
       ``FILT_RUN`` and ``CFG_VALID`` are 1
   * - Clear of ``OCC_DONE`` applied at the edge that sets it
     - ``OCC_DONE`` stays 1; software must clear it again
   * - Core reset whose first ``clk`` edge is at or before the edge that would
       set ``OCC_DONE``, the last beat's transfer edge included
     - ``OCC_DONE`` stays 0. The sink may already have taken the last beat
   * - Core reset after ``OCC_DONE`` is set
     - ``OCC_DONE`` is cleared
   * - ``presetn`` while an occasion is armed or capturing, with ``FILT_EN`` = 1
     - Abandoned, ``OCC_DONE`` is not set; a flag already set is kept
   * - ``presetn`` while an occasion is transforming or sending
     - The bins are sent and ``OCC_DONE`` is set
   * - ``FILT_EN`` cleared while an occasion is armed or capturing
     - Abandoned, ``OCC_DONE`` is not set
   * - ``FILT_EN`` cleared after capture has ended
     - The bins are sent and ``OCC_DONE`` is set
   * - Strobe and a stream-0 beat in one cycle
     - The beat is before the occasion start
   * - Stream ID 4 to 7 in rate mode 1
     - Beat dropped, sets ``ID_ERR``
   * - Filter input queue full
     - Beat dropped, sets ``FILT_OVF``
   * - Bank or twiddle access while the core is busy (twiddle load during a
       transform included)
     - PSLVERR, nothing changes
   * - History access while the filters are enabled or clearing
     - PSLVERR, nothing changes, filter output undisturbed
   * - Memory access during or into a core reset
     - PSLVERR
   * - TREADY held low
     - The beat is held, the engine stops after its current stream until the
       output unit is two streams behind it at most, and capture of the next
       occasion waits for the idle state
   * - Configuration written around a strobe
     - Each register is taken whole, old or new; the order is free
   * - Configuration write and memory access in quick succession
     - The core sees them in APB order
   * - Two memory accesses
     - The second waits for the first; APB allows only one at a time
