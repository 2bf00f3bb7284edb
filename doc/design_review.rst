Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and the
plan was fixed before the RTL was written. A second set of cases (S1 to S5) was
worked through the plan later and settled in the specification and the model.
The last column names the bench run (``+test=NAME`` of the top bench), own
script or flow run that covers the case. Where the column says what is still
open, the case is listed in the pending files.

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
     - ``workload`` (output overlaps the transform, bins checked bit for bit);
       bank and tower assertions in the RTL; schedule replay in the model
   * - R2
     - The kit's fakeram models OR a write into the old word, so the second
       occasion and every in-place FFT stage are wrong in simulation.
     - medium
     - Own models of all three macro types, named for sign-off.
     - ``back2back``; model test of each SRAM model (write, overwrite, read,
       cycle without enable)
   * - R3
     - Software reads a history memory while the filters run, and the filter
       engine and the APB request meet on the single-port macro.
     - medium
     - History access only while the filters are disabled, else PSLVERR.
     - ``errors`` (access with filters on, output undisturbed) and ``memory``
       (read-back with filters off)
   * - R4
     - An NCO word changed just before the strobe is sampled as a mix of old and
       new bits, and an ignored strobe changed the running occasion.
     - high
     - ``clk``-side shadow loaded by a handshake, and only an accepted strobe
       copies it into the working set.
     - ``back2back`` (NCO words written just before and after the second
       strobe, each stream old or new whole); the long run ``config_sweep``
       moves the strobe over 80 cycles around the writes; crossing check lists
       the shadow as a qualified crossing
   * - R5
     - A unit clock gate closed when ``rst_n`` asserts gives its registers no
       edge, so a stale bin beat leaves after reset.
     - high
     - One gating level, every gate enable forced on during its domain's reset.
     - ``resets`` from a random start state; four-state check on the RTL and
       the synthesized netlist that no control output is unknown after reset
   * - R6
     - ``rst_n`` clears the transit valid stages, so transmit beats are lost and
       the latency is not exactly two cycles.
     - high
     - The transit stages have no reset.
     - transit checker, active in every run and across each reset
   * - R7
     - The APB side requests a bank read while the core is in reset and waits
       for an acknowledge that never comes, or ends OKAY with cleared data.
     - medium
     - Core reset synchronized into ``pclk``; access during core reset ends with
       PSLVERR; a pending access is abandoned with PSLVERR.
     - ``resets`` (core reset in each cycle of a memory handshake, access in the
       first cycle after each reset)
   * - R8
     - The stage delays of the planned clock tree sum to 394 ps with derate
       against the 350 ps insertion limit.
     - medium
     - One gating level, taps in channels, SLVT allowed in the tree, stage
       budget in the specification.
     - own clock script on the routed layout, every corner and mode: 303.0 ps
       insertion and 51.0 ps skew at SS
   * - R9
     - Between reserved tracks the kit's rules allow only 0.032 um wires on M6
       and M7, so the planned straps there cannot be built.
     - medium
     - Only minimum-width on-track power on M6 and M7; via stacks and strap
       pitches derived in the specification.
     - yield-rule report on the routed layout (no wire on a reserved track,
       pass); sign-off ``ir`` at 2% with sources 50 um apart fails at 4.99%
       and stays open
   * - R10
     - The read path from an outer tower crosses two bank columns, about 95 um
       of wire.
     - low
     - Budget corrected; 2:1 selection at each bank column.
     - placed timing at SS, worst bank-read path +199.7 ps in the placement
       record; the routed sign-off's worst setup path is in the butterfly
   * - S1
     - A core reset alone returns the shadow to reset values while the APB
       registers keep theirs, and no copy follows, so the next occasion runs
       with the wrong configuration. The reverse happens after ``presetn``
       alone.
     - high
     - A copy starts after either reset ends, the shadow is marked invalid
       during either reset, and no strobe is accepted until the copy is in.
     - ``resets`` (an occasion after the resets without rewriting the
       configuration, checked bit for bit)
   * - S2
     - A strobe between stream 3 and stream 4 of one sample instant starts the
       two halves of the array one sample apart, a false phase step between
       antennas.
     - high
     - The occasion starts at the first stream-0 beat after the strobe, and
       every stream's sample 0 is its first beat from there.
     - every occasion run (the model aligns all streams to the stream-0 start
       beat; the bench strobes at varying positions within a round)
   * - S3
     - Nothing holds the transform engine while TREADY is low, so after a long
       stall the output unit owns the banks of the wrong stream.
     - high
     - The engine starts stream s + 1 only after stream s - 1 has been sent.
     - ``tready`` (a stall of 9,000 cycles, longer than one transform)
   * - S4
     - The strobe does not restart the decimation phase, so the captured window
       depends on when the filters were started.
     - high
     - Sample 0 restarts the pair phase of every stage and stream, and its mark
       travels down the stages to define decimated sample 0.
     - every occasion run, with occasions starting at different beat indices
       (``back2back``)
   * - S5
     - A core reset just after a memory read is acknowledged clears the read
       data, and the access ends OKAY with zeros.
     - medium
     - The core's memory read data register has no reset and keeps its value
       until the next access.
     - ``resets`` (core reset in each cycle of a memory read handshake)
