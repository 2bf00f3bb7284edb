Release 1.5: a second base with spare cells
===========================================

Release 1.5 is a new base layout built from RTL that carries ECO 1
(``OCC_DONE``), with 90 spare clusters designed in and the transit stages'
clock pulled in. Outline, pins, memory places, regions, power grid,
constraints and limits are those of release 1.3.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``4805ed4`` with an empty home folder and an empty build folder. It
built every stage from synthesis to GDS, ran the whole sign-off on
``signoff/prach_fde.toml``, every own check, and wrote and checked the
hand-off views. It exited 2 after 65 minutes, because the unit map failed,
as listed in ``signoff/pending``. Every other own check and every hand-off
check passed, and the sign-off ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 894 s
   PASS  drc          3 of 3 items passed, 3234 s
   PASS  mutants      2 of 2 items passed, 3440 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The picture is ``runs/release_1_5_routed.png`` (``make picture``), with the
spare cells in red. ``runs/signoff.csv`` holds this run's figures.

A first run of commit ``7834d7b`` (the same flow with a routing-stage hold
margin of 7 ps) also ended ``SIGNOFF PASS`` with 29 checks, but read +6.3 ps
of hold at FF against the 8 ps target, and its own checks stopped at the
first that failed, the spare count (1.51% against 1.5%), so the scan shift,
four-state and floorplan checks and the hand-off checks did not run in it.
Commit ``4805ed4`` raised the ECO's hold margin to 10 ps, made ``make
own-checks`` run every check, and let the hand-off write the spare map
whatever the spare report's verdict. Everything up to the routing-stage ECO
came out identical in both runs. The ECO's extra hold buffers raised the
placed cells from 71,688 to 72,638, which brought the spare share to 1.49%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``b4f9133``)
     - Release 1.4 (``cd2cd17``, ECO 1)
     - Release 1.5 (``4805ed4``)
   * - Setup at SS, func / shift
     - +81.3 / +269.2 ps
     - +81.3 / +268.7 ps
     - +71.7 / +233.6 ps
   * - Hold at FF (and SS)
     - +11.1 ps (+28.8 ps)
     - +11.1 ps (+28.8 ps)
     - +10.2 ps (+30.3 ps)
   * - Clock insertion / skew at SS, own report
     - 332.3 / 74.5 ps
     - 332.3 / 74.5 ps
     - 312.3 / 54.7 ps
   * - Clock insertion / skew at FF, own report
     - 221.1 / 56.2 ps
     - 221.1 / 56.2 ps
     - 210.7 / 43.2 ps
   * - Power (memories)
     - 67.8 mW (47.3)
     - 67.8 mW (47.3)
     - 68.1 mW (47.3)
   * - Static drop VDD / VSS
     - 0.93 / 1.24%
     - 0.93 / 1.24%
     - 0.93 / 1.23%
   * - SLVT share
     - 12.1%
     - 12.1%
     - 9.1%
   * - Cells after synthesis / placed
     - 59,004 / 70,799
     - 59,064 / 70,831
     - 59,046 / 72,638 (1,080 of them spares)
   * - Routed wire
     - 824,923 um
     - 826,230 um
     - 828,099 um (+0.4%)
   * - Hold buffers: memory inputs, transit bus, scan, other
     - 4,911: 1,843, 1,186, 1,335, 547
     - as release 1.3 (the ECO added none)
     - 5,526: 2,694, 512, 1,722, 598
   * - Scan chains
     - 760, 1,076, 14 x 1,077
     - 762, 1,076, 1,078, 13 x 1,077
     - 762, 15 x 1,077
   * - Mutants, all / control (release draw)
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Spare cells
     - none
     - none
     - 1,080 in 90 clusters, 1.49% of the placed cells
   * - DRC
     - 0 in five draws, 293 of 620 windows
     - 0 in the release draw
     - 0 in five draws (below)

Setup fell from +81.3 to +71.7 ps and meets the +70 ps target with 1.7 ps to
spare. The worst path is again in the mixer's CORDIC, from
``stage[8].rotate.y[9]`` to ``stage[9].rotate.x[20]``, and the flow's own
extraction read +68.5 ps after the routing-stage repairs. The fall was not
split between the earlier clocks, the spare clusters and the new placement.

Spare cells
-----------

``make spare-report`` on the final layout:

.. code-block:: text

   PASS  spare count: 1080 spare cells in 90 clusters (90 complete), 1.49% of 72638 placed cells; 71558 other placed cells (rule 0.8 to 1.5%)
   PASS  reach: worst 26.5 um from u_xform_engine.u_dft3._07772_ (AO32x1_ASAP7_75t_L) at (304.88, 116.78) to cluster c59 (engine, farthest cell spare_c59_tiehi); 0 of 71558 logic cells beyond 30 um of the 90 complete clusters (Manhattan, cell centres)
   PASS  spare inputs: 2340 input pins of spare cells on 90 nets; each net driven by one spare tie cell, and no other load
   PASS  spare outputs: 1080 output pins of spare cells, 90 tie outputs on their own cluster's spare inputs, 0 loaded
   PASS  spare placement: 1080 spare cells in the record, 1080 in the DEF; each at its recorded location and orientation, status FIXED or FIRM

Each of the twelve functions has 90 cells. By region: capture 2 clusters,
channels 16, 16 and 11, control 8, decimation 10, engine 10, mixer 7,
output 3, and the rest of the east and west regions 6 and 1. Every cluster
stood at most 2.92 um from its site (FLW-970). The hand-off views hold the
spare map ``prach_fde_spares.txt`` (1,080 rows), and the scan checks left
out 180 tied spare flops. ``make spare-report-bad`` fails the layout without
cluster c72 on reach and missing cells, the one with ``spare_c05_nand2``'s
output loaded, and the one with ``spare_c05_flop0``'s D off its tie, which
the floorplan check counts as an unstitched scan flop.

The first three layouts of the work failed the reach or the count, which
review row P3 gives: 31.8 um with cells alone as the places to reach, 33.8
and 33.6 um with the pins added, and 90 or 92 clusters (1.51 and 1.54%) with
thirteen cells a cluster over the whole core.

Clock tree and transit bus
--------------------------

The transit stages' clock gates per 16-bit slice took the first stage from
325.8 to 328.4 ps down to 275.6 to 280.7 ps at SS on the sign-off's layout
(``make transit-paths``). The latest pin is now ``bank_wdata[381]`` in the
bank array, and the earliest ``bank_g0_b0``'s memory clock pin. The late-leaf
step moved 10 of 16 cells behind registers later than 312 ps and took the
latest register from 321.0 to 313.2 ps on placement parasitics (FLW-973).
Each memory was clocked 0.4 to 13.3 ps ahead of its first write register on
placement parasitics (FLW-913), against 14.6 to 21.6 ps in release 1.3,
because the skew budget is 55 ps where it was 65.

.. list-table:: Transit paths on the sign-off's layout (``make transit-paths``)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Worst setup from ``txp_in_*``, SS
     - +84.7 ps (``data_first[232]``)
     - +142.4 ps (a slice gate's enable)
   * - Worst hold from ``txp_in_*``, FF
     - +30.9 ps
     - +15.4 ps
   * - First stage clock, SS
     - 325.8 to 328.4 ps
     - 275.6 to 280.7 ps
   * - Transit hold buffers
     - 1,186
     - 512

The trade ran the other way from what the plan expected: with the earlier
clock the inputs needed 674 fewer hold buffers, and since those buffers were
what made the input paths slow, the worst input setup rose by 57.7 ps. The
worst setup is now the valid bit's path to the sixteen gate enables.

Development runs
----------------

``runs.csv`` has a row for each. All ran the flow at 8 threads from the
commits between ``2155451`` and ``687b538``:

- ``dev15a`` (transit slices, no late-leaf step): insertion and skew 329.0
  and 57.2 ps at SS.
- ``dev15b`` (late-leaf step without a window, memory budget 40 ps): 324.0
  and 57.7 ps, 3,182 hold buffers at the memories.
- ``dev15c`` (gate copies at every leaf of a two-level gated subtree, budget
  55 ps): 327.3 and 114.1 ps, because the late-leaf step pulled gated
  registers to 213 ps. The copies were dropped.
- ``dev15d`` (late-leaf window of 25 ps, budget 55 ps, routing-stage hold
  margin 7 ps): 312.3 and 54.7 ps; identical to the first release run.
- ``dev15e`` (spare reach 24.5 um): 92 clusters and a latest register of
  325.2 ps at the tree stage; stopped.

The flow is deterministic at a fixed thread count, but a small change before
the tree, such as the spare sites, moved the latest register by 10 to 20 ps
between these runs, which is why the release keeps ``dev15d``'s settings.

DRC windows
-----------

The release draw (in the run) and ``--seed`` 2 to 5 on the same build (each
``signoff run signoff/prach_fde.toml --only drc --seed N -j 3`` with an
output folder of its own):

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Stock markers, not judged
   * - release run (no seed)
     - PASS, 0 violations
     - 58,440 in 15 rules
   * - ``--seed 2``
     - PASS, 0 violations
     - 59,444 in 14 rules
   * - ``--seed 3``
     - PASS, 0 violations
     - 58,838 in 15 rules
   * - ``--seed 4``
     - PASS, 0 violations
     - 59,413 in 15 rules
   * - ``--seed 5``
     - PASS, 0 violations
     - 56,144 in 15 rules

``scripts/drc_windows.py`` finds each window from the shapes in its GDS: the
five draws covered 296 distinct windows of the 620 (48%), against 293 for
release 1.3. Six windows (one in draws 2 and 3, two in draws 4 and 5) were
placed by their tap cell alone, so the count may be off by a few. The other
324 windows were not judged. Every draw took 20 minutes at three threads,
beside other runs.

Own checks
----------

The model tests (15 of 15), the SLVT share (9.1%), the clock report at both
corners in both modes, the yield report (142 clock nets above the leaves,
all with their trunk on M5 and M6; 37,403 padded cells), the spare report,
the scan shift through all 16 chains, the four-state check on the RTL and
the synthesized netlist, and the floorplan check passed. The unit map
failed, with shares of 1.7 to 98.6% (``signoff/pending``). ``make
event-order`` gives 998.2 ps to spare at SS and 999.7 ps at FF for the order
of ``OCC_DONE`` and ``BUSY``.

Global routing ended with no edge over capacity. After its repairs one gcell
edge stood one track over the adjusted capacity, with free tracks left, and
detailed routing ended with no violation.

Hand-off views
--------------

The views in ``build/prach_fde/handoff/`` passed every check: the LEF
against the DEF and the track rules, the route over the block on every
reserved track (981 and 980 nets), the pin order, both SDCs read alone, and
the models against flat timing in both modes at both corners within +0.35 /
-0.64 ps. The spare map is among them.

Release bars
------------

``signoff run signoff/prach_fde.toml --release -j 8`` ran on the same build
from the release clone, with an output folder of its own, beside the DRC
draws. It ended after 54 minutes:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 17 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars count the locked bench alone: 100% of lines and branches,
30 of 30 mutants overall and 17 of 20 in control logic (at least 14), with
survivors 93, 110 and 104 (``'rst || flush'`` stuck at 0 in engine 0's
``word_valid``). In the ``make signoff`` run the sign-off's own analysis set
104 aside, as changing only a memory's idle pins or unused reads, and drew
another in its place; under ``--release`` that analysis did not finish and
104 stayed a survivor. We have not analysed 104 further.

Landing check
-------------

``.ci/run`` on a clean clone of ``7d441c4`` with an empty home folder ran
``make test`` and exited 0 after 17 minutes, beside the ``--release`` run
(16 minutes on ``b6b985b`` before it). The commits after ``7d441c4`` change
documents and records only.

Not met or not run
------------------

- Hold buffers: 5,526 against at most 4,911. The memories' skew budget of
  55 ps (65 in release 1.3) puts 851 more buffers in front of the memories,
  and the 10 ps routing-stage margin that brings hold to +10.2 ps adds 950,
  713 of them at scan inputs. With a 7 ps margin the count was 4,576, but
  hold was +6.3 ps, and with a 40 ps budget the count was 6,250. These are
  the three tries, and the miss is listed in ``signoff/pending``.
- The unit map, as in releases 1.3 and 1.4 (K3); no fencing was tried.
- One gcell edge over the adjusted capacity after the global-route repairs,
  as above.
- The mutant draws ``--seed`` 2 to 5 of the release RTL ran on ``7834d7b``,
  whose RTL equals this run's (``doc/verification.rst``).
- LVS traces metal only, with no device extracted; the memories have
  typical-only views, so power, drop and every memory path are estimates.
