Release 1.7: one base for 1.1 GHz and 1.0 GHz
==============================================

Release 1.7 is the block's third base layout. It is built from ``rtl/``,
which now carries the refusal of release 1.6 in registered form, to the
1.1 GHz grade's constraints, and it is signed off at both grades on the same
build. Outline, pins, pin order, edges, memory places, regions and power
grid are those of release 1.6.

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``b523bb3`` with an empty home folder and an empty build folder. It
built every stage from synthesis to GDS, ran the whole sign-off on
``signoff/prach_fde_1100.toml`` and then on ``signoff/prach_fde.toml``, ran
every own check, and wrote and checked the hand-off views. It
exited 2 after 132 minutes, because the unit map failed, as listed in
``signoff/pending``. Every other own check and every hand-off check passed,
the comparison of the abstract's outline and pins with release 1.6 among
them, and the two sign-offs ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 3212 s
   PASS  mutants      2 of 2 items passed, 3567 s
   PASS  faults       13 of 13 items passed, 34 s
   SIGNOFF PASS prach_fde_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  slack        39 of 39 items passed, 570 s
   PASS  drc          3 of 3 items passed, 3282 s
   PASS  mutants      2 of 2 items passed, 3750 s
   PASS  faults       13 of 13 items passed, 55 s
   SIGNOFF PASS prach_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/prach_fde_1100.toml --release`` on the same build then
ended:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 1462 s
   PASS  slack        39 of 39 items passed, 2193 s
   PASS  drc          3 of 3 items passed, 4201 s
   PASS  mutants      2 of 2 items passed, 4430 s
   PASS  faults       13 of 13 items passed, 47 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At the release bars the locked bench alone counts: 1,211 of 1,213 lines and
612 of 613 branches (99.8%), all but the end of the refusal's wait state
(``apb_regs``, the ``write_held`` branch), and mutants 30 of 30 and 17 of 20
in control logic, with the survivors 93, 109 and 111 of release 1.6
(verification notes). The record check found 18 of 18 figures within 2% of
``runs/signoff.csv``.

A first run of commit ``ddc6dcc`` built the same layout (its DEF is byte
for byte the release's) and signed off 1.0 GHz, but the 1.1 GHz sign-off
failed its coverage and mutant checks: the occasion-done test's three
``clear_edge`` runs predicted the end of an ``EVENTS`` write as 1.5 ``pclk``
periods rounded to whole ``clk`` periods, which is one edge off at 909 ps.
``161da54`` counts the edges from the simulated clock instead, and ``make
test`` now runs both extra tests at 909 ps too (verification notes).

The picture is ``runs/release_1_7_routed.png`` (``make picture``), with the
spare cells in red. ``runs/signoff.csv`` holds both grades' figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 at 1.0 GHz (``2866c80``)
     - Release 1.7 at 1.1 GHz
     - Release 1.7 at 1.0 GHz
   * - Setup at SS, func / shift
     - +71.7 / +233.6 ps
     - +63.5 / +196.1 ps
     - +154.5 / +196.1 ps
   * - Hold at FF (and SS)
     - +10.2 ps (+30.3 ps)
     - +10.4 ps (+30.1 ps)
     - +10.4 ps (+30.1 ps)
   * - Clock insertion / skew at SS, own report
     - 312.3 / 54.7 ps
     - 309.0 / 64.7 ps
     - the same tree
   * - Clock insertion / skew at FF, own report
     - 210.7 / 43.2 ps
     - 206.5 / 45.1 ps
     - the same tree
   * - Power on the workload (memories' own)
     - 68.05 mW (47.3)
     - 74.78 mW (51.8)
     - 68.23 mW
   * - Static drop VDD / VSS
     - 0.93 / 1.23% (3 and 2 mW a memory)
     - 1.30 / 1.32% (3.3 and 2.2 mW)
     - 1.19 / 1.20% (3 and 2 mW)
   * - SLVT share, leakage at TT
     - 9.1%, 2.11 mW
     - 13.0% (9,443 cells), 2.15 mW
     - the same cells
   * - Cells after synthesis / placed
     - 59,046 / 72,638 (release 1.5's netlist)
     - 60,247 / 73,491
     - the same
   * - Routed wire
     - 828,227 um
     - 837,765 um (+1.2% on 828,099)
     - the same
   * - Hold buffers (memory, transit, scan, other)
     - 5,526 (2,694, 512, 1,722, 598)
     - 4,986 (2,027, 631, 1,745, 583)
     - the same
   * - Spares
     - 90 clusters, 1.49%, 26.5 um (release 1.5); 5 used by ECO 2
     - 89 clusters, 1,068 cells, 1.45% of 73,491, 27.1 um
     - the same
   * - DRC, release draw and four seeds
     - 0 violations (296 of 620 windows)
     - 0 violations (287 of 620 windows)
     - the same GDS
   * - Mutants by the locked bench alone
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20 (93, 109, 111)
     - 30 of 30, 17 of 20

Release 1.6's figures are release 1.5's layout with ECO 2 (run record
*Release 1.6*).

Failing paths at 909 ps, by class
---------------------------------

Both layouts timed at SS in ``func`` with ``constraints/func_1100.sdc`` on
their sign-off layout and SS parasitics (``scripts/setup_paths.tcl`` and
``scripts/path_classes.py``). The count is of endpoints under +20 ps, and
the slack is the class's worst. Depth counts the cells after the launching
register on the worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6: under +20 ps
     - Release 1.6: worst (depth)
     - Release 1.7: under +20 ps
     - Release 1.7: worst (depth)
   * - CORDIC carry chains
     - 16
     - -19.3 ps (27)
     - 0
     - +63.5 ps (21)
   * - NCO mixer products
     - 19
     - -7.4 ps (26)
     - 0
     - +97.8 ps (18)
   * - Decimation engine
     - 12
     - -5.5 ps (30)
     - 0
     - +94.7 ps (22)
   * - Butterfly products
     - 16
     - -1.7 ps (23)
     - 0
     - +81.9 ps (18)
   * - 3-point pass
     - 4
     - +4.8 ps (29)
     - 0
     - above +100 ps
   * - Capture
     - 1
     - +16.8 ps (24)
     - 0
     - +82.5 ps (23)
   * - Transform loop's bank read
     - 0
     - +260.0 ps (10)
     - 0
     - +221.5 ps (10)
   * - Other bank reads
     - 0
     - +73.4 ps (16)
     - 0
     - +142.0 ps (15)
   * - Transit bus
     - 0
     - +52.3 ps (4)
     - 0
     - +97.2 ps (4)
   * - Ports
     - 0
     - +73.9 ps (7)
     - 0
     - +100.1 ps (9)
   * - Crossings (909 ps bound)
     - 0
     - +142.6 ps (10)
     - 0
     - +196.1 ps (10)

The worst path of release 1.7 is still a CORDIC stage's 21-bit sum, now
with a carry of 21 cells against 27, because synthesis built it for 909 ps
with its derate of 1.10. Release 1.7's report held every endpoint under +100
ps: 32 of them, in the CORDIC (5), the mixer (1), the decimation engine (5),
the butterflies (7), capture (3) and the transit inputs (11).

Attempts
--------

The plan (plan, Speed grade of 1.1 GHz) allowed three attempts. The first
met the setup target, so the others were not needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - Attempt 1 (``a1``)
     - Synthesis at 909 ps with a late derate of 1.10; layout to
       ``func_1100.sdc``; ECO stage setup margin 20 ps; memory read margin
       60 ps; RTL of release 1.5 (the refusal not yet in rtl/)
     - Placement -40.6 ps with ideal clocks (release 1.6 at 1.0 GHz: -2.9
       ps, about -94 ps at 909 ps). Tree-stage repair ended at +35.0 ps,
       routing-stage repair at +57.4 ps, the ECO at +53.2 ps setup and +11.1
       ps hold. Sign-off slack at 909 ps: +58.0 ps (shift +215.4), hold +11.0
       ps. Spares: 92 clusters, 1.503% of the placed cells, which fails the
       1.5% bar. Hold buffers 5,482 (transit 1,024).
   * - Release
     - ECO 2 folded into ``rtl/`` with the refusal registered (one more
       ``pclk`` flop); spare reach 24.5 um in
       place of 24 um, which takes 90 clusters on a1's placement and 89 on
       this one
     - As in the figures: +63.5 ps at 909 ps, spares 1.45%, hold buffers
       4,986.

Three further runs looked for the hold-buffer target on the release's
settings, each with one change. None was kept:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Other effect
   * - ``h0`` (6 threads)
     - tree and routing-stage hold margin 0 ps, the ECO stage's 10 ps kept
     - 4,987 (memories 2,005, scan 1,740, transit 689)
     - none; the buffers move to the later stages
   * - ``h1b`` (6 threads)
     - memory skew budget 65 ps in place of 55
     - 4,746 (memories 1,694)
     - clock skew 81.0 ps at SS against 70 (and the specification's 80)
   * - ``h58`` (8 threads)
     - memory skew budget 58 ps
     - 5,412 (memories 2,208)
     - clock skew 76.5 ps at SS

The count does not follow the budget smoothly: the tree's latest register
moves by up to 10 ps between these runs, and the memories follow it. The
target of 4,911 stays open (``signoff/pending``).

Transit bus
-----------

The bus keeps its two register stages (``make transit-paths`` on the 1.1 GHz
sign-off layout and parasitics):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS, 909 ps
     - Hold at FF
   * - ``txp_in`` to the first stage
     - +97.2 ps
     - +14.5 ps
   * - First stage to the second
     - +510.2 ps
     - +42.8 ps
   * - Second stage to ``txp_out``
     - +178.5 ps
     - +52.6 ps

The first stage is clocked at 274.9 to 281.2 ps at SS, the second at 274.1
to 282.9 ps.

Global route
------------

The first routes overflowed by 33,341 tracks on 18,942 gcell edges; after
ten extra iterations the global route ended with no edge over capacity, and
none was over after the repairs. Detailed routing ended clean, and the
sign-off's routing check found no violation.

DRC
---

The release draw (in the 1.1 GHz sign-off of the release run) and
``--seed`` 2 to 5 of the 1.1 GHz configuration's ``drc`` check ran on the
release build's GDS, each with ``-j 2`` but the release draw:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - release
     - PASS, 0 violations
     - 57,251 in 14 rules
   * - ``--seed 2``
     - PASS, 0 violations
     - 60,866 in 14 rules
   * - ``--seed 3``
     - PASS, 0 violations
     - 58,235 in 13 rules
   * - ``--seed 4``
     - PASS, 0 violations
     - 57,345 in 14 rules
   * - ``--seed 5``
     - PASS, 0 violations
     - 55,489 in 14 rules

Together the five draws covered 287 of the die's 620 windows
(``scripts/drc_windows.py``). The 1.0 GHz sign-off's own release draw judged
the same GDS and passed too.

Not run or not met
------------------

- The hold-buffer count, 4,986 against 4,911, and the unit map stay listed.
- The 1.0 GHz configuration was not run with ``--release``.
- The failing-path table's "after" column is our own timing of the sign-off
  layout, which reproduced the sign-off's +63.5 ps.
- The memories have typical-only views, so power, drop and every path
  through a memory are estimates.
