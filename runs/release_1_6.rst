Release 1.6: ECO 2, metal only on release 1.5's spares
======================================================

Release 1.6 is release 1.5's layout with ECO 2: a write that ends while the
APB reset holds, and a memory command that ``presetn`` abandons, now end
with PSLVERR instead of OKAY (interface note, Resets). The change takes five
cells of spare cluster 44 and routes twelve nets on M2 to M4. No cell is
added, removed, resized or moved, and M5 to M9 with their vias are as in
release 1.5.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``2866c80`` with an empty home folder and an empty build folder. It
built release 1.5 from synthesis to GDS, signed it off with
``signoff/prach_fde.toml``, ran its own checks and hand-off views, then
applied ECO 2 (``make eco-layout ECO=eco2``), signed it off with
``signoff/prach_fde_eco2.toml``, and ran the ECO's own checks and hand-off
views. It exited 2 after 129 minutes, because the unit map failed on
both layouts, as listed in ``signoff/pending``. Every other own check and
every hand-off check passed. The two sign-off runs ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 505 s
   PASS  drc          3 of 3 items passed, 3152 s
   PASS  mutants      2 of 2 items passed, 3392 s
   PASS  faults       5 of 5 items passed, 31 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  slack        39 of 39 items passed, 207 s
   PASS  frozen       18 of 18 items passed, 219 s
   PASS  routing      6 of 6 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 3133 s
   PASS  mutants      2 of 2 items passed, 3505 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 8 s
   SIGNOFF PASS prach_fde_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/prach_fde_eco2.toml --release`` on the same build
then ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2871 s
   PASS  mutants      2 of 2 items passed, 3129 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 11 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde_eco2: 31 passed; not applicable: antenna, rebuilt, levels

It took 53 minutes. The mutants check counted the locked bench alone: 30 of
30 and 17 of 20, with survivors 93, 109 and 111 (``doc/verification.rst``,
Refused-write test).

The rebuilt release 1.5 came out as released: its DEF is byte for byte
that of the release 1.5 run, and its figures (setup +71.7 ps, hold +10.2 ps,
68.05 mW, 828,099 um) are the same to the last digit. ``runs/signoff.csv``
now holds rows for both configurations. The picture of the changed area is
``runs/release_1_6_eco2.png`` (``make eco-picture ECO=eco2``), with the used
spares and the rerouted nets in red.

The change
----------

``eco/eco2.patch`` changes two lines of ``apb_regs`` and adds the
refused-write test. ``apb_slverr`` becomes ``slverr_reg || (prst &&
write_done)``, so a write that completes while ``prst`` holds, that is at the
first or second ``pclk`` edge after ``presetn`` rises, ends with PSLVERR; the
registers behind it are in reset at that edge and keep their reset values. In
the ``prst`` branch of the response ``slverr_reg`` takes ``apb_enable &&
!ready_reg``, so a memory command that the reset abandons in its wait state
ends with PSLVERR. A read is answered as before. Why the refusal is made in
the access phase and not at the setup edge, and the gate mapping, are in
``eco/README.rst`` (ECO 2). The plan was reviewed before the test existed
(rows N1 to N13 of the review table).

Two earlier forms were built and dropped. The first read the APB reset
synchronizer's first stage to refuse the write at its setup edge; the
sign-off's ``crossings`` check failed it, because a first stage must feed its
second stage and nothing else. The first mapping of the present form moved
the memory handshake's start net ``u_apb_regs._1643_``, whose route had an M5
segment, and ``frozen`` failed on M5 and V4. The abandon term was first
``!ready_reg`` alone, which left PSLVERR unknown in the power-up reset and
failed the four-state check.

Frozen figures and spares
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``4805ed4``)
     - Release 1.6 (``2866c80``)
   * - Cells added, removed, resized, moved
     - (base)
     - 0, 0, 0, 0 (goals at most 0)
   * - Nets rerouted
     - (base)
     - 12 (goal at most 30): 5 new, the tie net ``spare_c44_low``, and 6 whose
       pins changed
   * - Spares used
     - none of 1,080
     - 5 of cluster 44: ``inv``, ``oa22``, ``nand2``, ``nor2``, ``or2``; 1,075
       free, tied and unloaded
   * - Reach of the complete clusters
     - 26.5 um worst, 0 cells beyond 30 um (90 clusters)
     - 41.3 um worst, 1,947 cells beyond 30 um (89 clusters), a figure
   * - Layers changed (``make eco-layers``)
     - 
     - M1 (39 V1 landings only), V1, M2, V2, M3, V3, M4; the other 37 layers
       of the GDS unchanged
   * - Wire of the rerouted nets M2 / M3 / M4 (``scripts/route_diff.py --layers``)
     - 11.2 / 7.2 / 10.7 um
     - 2.7 / 75.7 / 78.7 um
   * - Vias of the rerouted nets V1 / V2 / V3
     - 30 / 34 / 10
     - 30 / 52 / 96
   * - Routed wire
     - 828,099 um
     - 828,227 um (+0.015%)

The stage's log (``make eco-layout ECO=eco2``):

.. code-block:: text

   spare_eco: 17 pins reconnected, 5 new nets, 12 nets to route
   metal ECO round 1
   spare_eco: 4 rule faults on the touched nets in the window, 77 others
   metal ECO round 2
   spare_eco: 3 rule faults on the touched nets in the window, 77 others
   metal ECO round 3
   spare_eco: closest approach to a non-default-rule net: u_apb_regs._0323_ 54 nm from clk_spine on M3
   spare_eco: 0 router faults on the touched nets, 17569 between held nets
   spare_eco: 0 rule faults on the touched nets in the window, 77 others

The first round's four faults were corner spacings on M2 and M3, which the
sign-off's ``routing`` check had failed on a development build with the same
four positions. An earlier form of the stage, without the end-of-line growth
of held wires, had failed that check on M4 end-of-line rules
(``u_apb_regs._0689_`` against ``u_decim_engine.u_engine0._00508_``), and the
DRC deck on M4.S.2 at the same place. The 77 other faults of the router's
check lie between untouched nets and are the same in every round. The
router's faults between held nets come from their conversion to special
boxes.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup at SS, func / shift
     - +71.7 / +233.6 ps
     - +71.7 / +233.6 ps
   * - Hold at FF (and SS)
     - +10.2 ps (+30.3 ps)
     - +10.2 ps (+30.3 ps)
   * - Clock insertion / skew at SS, own report
     - 312.3 / 54.7 ps
     - 312.3 / 54.7 ps
   * - Clock insertion / skew at FF, own report
     - 210.7 / 43.2 ps
     - 210.7 / 43.2 ps
   * - Power (memories)
     - 68.05 mW (47.3)
     - 68.05 mW (47.3; +0.0002%)
   * - Static drop VDD / VSS
     - 0.93 / 1.23%
     - 0.93 / 1.23%
   * - SLVT share
     - 9.1%
     - 9.1%

Paths through the five used spares (``make eco-paths ECO=eco2`` with the
release build's sign-off layout and parasitics, one mode and corner a
session):

.. list-table:: Worst slack through each used spare, setup / hold, ps
   :header-rows: 1

   * - Cell
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``inv``
     - +5627.9 / +271.9
     - +5787.9 / +138.0
     - not timed
     - not timed
   * - ``oa22``
     - +1502.0 / +215.4
     - +1716.9 / +112.7
     - +5692.3 / +215.4
     - +5824.7 / +112.7
   * - ``nand2``
     - +9710.7 / +130.6
     - +9833.9 / +61.7
     - not timed
     - not timed
   * - ``nor2``
     - +5737.9 / +130.6
     - +5848.5 / +61.7
     - not timed
     - not timed
   * - ``or2``
     - +764.3 / +130.6
     - +868.2 / +61.7
     - +764.3 / +145.8
     - +868.2 / +74.5

In shift mode the constraints hold ``scan_mode`` and ``presetn`` at 1, so
``prst`` is a constant 0 and the outputs of ``inv``, ``nand2`` and ``nor2``
are constants with no timed path. The worst
setup through the ``oa22`` is the new arc from PWRITE to PSLVERR, +1,502.0
ps at SS and +1,716.9 ps at FF against the APB's 4 ns input and output
budgets. Every hold through the spares is at least +61.7 ps.

DRC
---

The release draw and ``--seed`` 2 to 5 of the ``drc`` check ran on the ECO's
GDS. The draws 2 to 5 ran on a development build of the same commit's
scripts, whose DEF is byte for byte the release build's and whose GDS has the
same shapes and instances on every layer (``scripts/gds_layers.py``; only the
files' date stamps differ).

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Windows with rerouted wires
   * - release
     - PASS, 0 violations
     - 58,440 in 15 rules
     - 2 of 6
   * - ``--seed 2``
     - PASS, 0 violations
     - 59,444 in 14 rules
     - 1 of 6
   * - ``--seed 3``
     - PASS, 0 violations
     - 58,838 in 15 rules
     - 2 of 6
   * - ``--seed 4``
     - PASS, 0 violations
     - 59,413 in 15 rules
     - 2 of 6
   * - ``--seed 5``
     - PASS, 0 violations
     - 56,148 in 15 rules
     - 4 of 6

The twelve rerouted nets cross 6 of the die's 620 windows. The five draws
judged 5 of them; window (6, 11), which holds part of ``u_apb_regs._0684_``
and ``_01643_``, was in no draw. Together the draws covered 296 windows
(``scripts/drc_windows.py --wires``).

Three further draws (``--seed`` 6, 7 and 8) of the ECO 2 configuration's
``drc`` check then ran on the release build of ``2866c80`` itself, each with
``-j 2``, to judge window (6, 11). All three held it:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in rules that stock blocks break too (not judged)
     - Windows with rerouted wires
   * - ``--seed 6``
     - PASS, 0 violations (1,517 s)
     - 60,569 in 14 rules
     - 3 of 6, (6, 11) among them
   * - ``--seed 7``
     - PASS, 0 violations (1,382 s)
     - 56,651 in 15 rules
     - 2 of 6, (6, 11) among them
   * - ``--seed 8``
     - PASS, 0 violations (1,453 s)
     - 56,521 in 15 rules
     - 5 of 6, (6, 11) among them

Window (6, 11) has no violation in any of the three, so every window that
holds ECO 2's wires has now been judged clean. The eight draws together
judged the six windows; the three new ones covered 258 windows.

Own checks
----------

``make eco-own-checks ECO=eco2`` on the release build (part of the run):

- SLVT share 9.1%; clock report 312.3 / 54.7 ps at SS and 210.7 / 43.2 ps at
  FF in both modes, release 1.5's to the digit; yield report with 142 clock
  nets above the leaves on M5 and M6 and 0 failed; scan shift through all 16
  chains (762, 15 x 1,077, as in release 1.5); the floorplan check on the ECO
  layout, 0 failed; the four-state check on the patched RTL and its netlist,
  both seeds.
- The equivalence checker proves the ECO's netlist EQUIVALENT to the patched
  RTL, and finds the start netlist NOT-EQUIVALENT (its bad input).
- The spare report with ECO 2's connection list:

  .. code-block:: text

     PASS  spare count: 1080 spare cells in 90 clusters (89 complete), 1.49% of 72638 placed cells
     PASS  used spares: 5 spare cells taken in 1 clusters, each listed pin on its listed net
     FIGURE  reach after the ECO, not judged: worst 41.3 um from _07948_ (INVxp33_ASAP7_75t_L) at (67.74, 104.90) to cluster c42; 1947 of 71558 logic cells beyond 30 um of the 89 complete clusters
     PASS  spare inputs: 2330 input pins of spare cells on 90 nets; each net driven by one spare tie cell, and no other load, the pins taken by the ECO aside
     PASS  spare outputs: 1075 output pins of spare cells, 90 tie outputs on their own cluster's spare inputs, 0 loaded, the outputs taken by the ECO aside
     PASS  spare placement: 1080 spare cells in the record, 1080 in the DEF; each at its recorded location and orientation, status FIXED or FIRM

  Against release 1.5's DEF the same list fails (``make eco-spare-report-bad``).
- The unit map fails as on release 1.5 (listed).

``make eco-handoff ECO=eco2`` wrote and checked release 1.6's views: the
abstract's tracks and pins, a route over the block on every reserved track,
the pin order, both SDCs and the timing models against flat timing in both
modes at both corners all passed. The spare map marks the five used cells
with their pins and nets and the other 1,075 as free. Release 1.5's views
were written and checked in the same run.

The refused-write test passed on the patched copy and failed on ``rtl/`` in
the CI rehearsal (``.ci/run`` on a clean clone of ``d01803d`` with an empty
home folder, exit 0 in 21 minutes beside this run).

Open
----

- The unit map (1.7 to 98.6%) and the hold-buffer count (5,526 against
  4,911) stay listed for release 1.6; a metal-only change can move or add
  no cell.
- The reach of the still complete clusters fell to 41.3 um round cluster 44
  (1,947 cells beyond 30 um). Cluster 44 keeps a buffer, an XOR2, an AO22,
  two flops and its ties for a later change.
- One DRC window with rerouted wires was in no draw.
- The refused-write test covers the three edges after the release at four
  ``pclk`` phases; a command abandoned by a ``presetn`` that comes later is
  checked only in those trials. The ``mem_write`` bit of a refused command
  still loads, as in release 1.5, and nothing reads it without a request.
- The stage's own rule check is OpenROAD's router check of the window. It
  reports faults between untouched nets that the sign-off does not, so it
  judges the rerouted nets only.
