Release 1.4: make signoff from a clean checkout, with ECO 1
============================================================

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``cd2cd17``, with an empty home folder and an empty build folder. It
rebuilt release 1.3's database from synthesis to GDS, wrote and checked
release 1.3's hand-off views, ran the whole sign-off on
``signoff/prach_fde.toml`` and the own checks on that database, then applied
ECO 1 (``runs/eco1.rst``), wrote and checked release 1.4's hand-off views
from the ECO's database, ran the whole sign-off on
``signoff/prach_fde_eco1.toml`` and the own checks on the ECO's database. It
exited 2 after 127 minutes, because the unit map failed on both
databases, as it did in release 1.3 (listed in ``signoff/pending`` under a
key of the project's own). Both sign-off runs ended ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS prach_fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS prach_fde_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The RTL under ``rtl/`` and the layout scripts of release 1.3 are unchanged,
and the release 1.3 half of the run reproduced release 1.3's figures to the
digit: setup +81.3 ps at SS, hold +11.1 ps at FF, clock insertion and skew
332.3 and 74.5 ps at SS, SLVT 12.1%, 16 chains of 760, 1,076 and 14 x 1,077,
and the same unit shares. The picture is ``runs/release_1_4_routed.png``,
drawn from the ECO's DEF. ``runs/signoff.csv`` now holds the rows of both
configurations from this run.

The commits after ``cd2cd17`` change documents and records, and these files
that ``make signoff`` reads:

- the ECO's own checks (``Makefile``, ``eco/fault.py``, the four-state
  script's ``--design`` option), mended after this run as given under Own
  checks;
- five planted faults of the new logic in the ECO's sign-off configuration,
  which the ``--release`` run below had;
- the occasion-done test in ``eco/occ_done.patch``, extended for five mutant
  survivors of further draws (``doc/verification.rst``); the patch's RTL
  part, and so every netlist and layout of this run, is unchanged;
- the cone script, without unused definitions; its edits for ECO 1 are
  unchanged byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (this run)
     - Release 1.4 (ECO 1)
   * - Setup at SS, func / shift
     - +81.3 / +269.2 ps
     - +81.3 / +268.7 ps
   * - Hold at FF (and SS)
     - +11.1 ps (+28.8 ps)
     - +11.1 ps (+28.8 ps)
   * - Clock insertion / skew at SS, own report
     - 332.3 / 74.5 ps over 16,177 pins
     - 332.3 / 74.5 ps over 16,178 pins
   * - Clock insertion / skew at FF, own report
     - 221.1 / 56.2 ps
     - 221.1 / 56.2 ps
   * - Power (memories)
     - 67.8 mW (47.3)
     - 67.8 mW (47.3)
   * - Static drop VDD / VSS
     - 0.93 / 1.24%
     - 0.93 / 1.24%
   * - SLVT share
     - 12.1%
     - 12.1%
   * - Cells after synthesis / placed
     - 59,004 / 70,799
     - 59,064 / 70,831
   * - Registers
     - 16,942
     - 16,947
   * - Routed wire
     - 824,923 um
     - 826,230 um
   * - Scan chains
     - 760, 1,076, 14 x 1,077
     - 762, 1,076, 1,078, 13 x 1,077
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - ECO: cells added / removed / moved, nets rerouted
     - 
     - 40 / 8 / 0, 143

Setup in shift mode fell by 0.5 ps, on a path that the ECO's scan stitching
does not touch. The ECO's wire is 1,307 um longer than release 1.3's: the
new cones, and one OA332 placed 18.2 um from its mean place (``runs/eco1.rst``).

Own checks
----------

On release 1.3's database the model tests (15 of 15), the SLVT share, the
clock report at both corners in both modes, the yield report, the scan shift
through every chain, the four-state check and the floorplan check passed,
with release 1.3's figures. On the ECO's database the SLVT share, the clock
report, the yield report and the scan shift passed (the figures above), and
``make eco1-equiv`` proved the ECO netlist equal to the patched RTL
(the equivalence checker: EQUIVALENT, exit 0). The unit map failed on both databases, with
release 1.3's shares (13.1 to 88.6%; on the ECO's database the APB
registers and the configuration copy count their new cells, 68.8 and 46.1%).

Two of the ECO's own checks were wrong in ``cd2cd17`` and were mended after
the run:

- The four-state check ran on the ECO's routed netlist, where every
  ``scan_out`` comes from the last flop of a chain, which has no reset, so it
  failed at 2.5 ns with ``scan_out`` unknown. Release 1.3's check runs on the
  RTL and the synthesized netlist, where the scan outputs are tied low. From
  ``c5c83fd`` the ECO's check runs on the patched RTL and its synthesized
  netlist; it passes with both seeds on files identical to this run's.
- The equivalence proof's bad input was release 1.3's netlist, for which
  the equivalence checker gave no verdict (INCONCLUSIVE, exit 2: the five new registers have
  no partner). From ``c5c83fd`` it is the ECO netlist with the new event flop
  fed from its own output, which the proof finds NOT-EQUIVALENT at
  ``apb_rdata[3]`` (exit 1), again on this run's netlist.

Hand-off views
--------------

``make handoff`` wrote release 1.4's views into
``build/prach_fde_eco1/handoff/`` and every hand-off check passed: the LEF
against the DEF and the track rules, the route over the block on every
reserved track, the pin order, both SDCs read alone, and the models against
flat timing in both modes at both corners, within +0.49 / -0.67 ps at SS and
+0.13 / -0.30 ps at FF (shift mode at FF: -2.21 ps at ``m_axis_bin_tready``'s
setup, as in release 1.3). Release 1.3's views were written and checked in
the same run (``make handoff-r13``).

Release bars
------------

``signoff run signoff/prach_fde_eco1.toml --release -j 8`` ran on the same
build from a clone of ``3ab3662``, whose sign-off files differ from
``cd2cd17`` only by the five planted faults and the recorded figures, with
an output folder of its own. It ended after 53 minutes:

.. code-block:: text

   PASS  faults       5 of 5 items passed, 32 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach_fde_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release bars count the locked bench alone for coverage and mutants:
100% of lines and branches, 30 of 30 and 18 of 20 mutants, with survivors 93
and 110 as in release 1.3.

Landing check
-------------

``.ci/run`` on a clean clone of ``e6fe687`` with an empty home folder ran
``make test``, the ECO's lock, design and bench checks and the occasion-done
test included, and exited 0 after 18 minutes, beside the ``--release`` run.
The commits after ``e6fe687`` change documents and records only.

Not run or not met
------------------

- The unit map, as above.
- ``make event-order`` is not part of ``make signoff``; its figures in the
  integration notes come from the same ECO database in a development run.
- The drc check judged the release draw of 124 of 620 windows on each
  database; no further draw was run for release 1.4.
- Mutant draws with ``--seed`` 2 to 5 on the patched RTL, run while working,
  put no mutant into the new logic and left survivors in the frozen logic
  that the release draw does not (``doc/verification.rst``).
