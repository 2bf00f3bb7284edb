Functional ECOs
===============

A functional ECO changes the logic of a signed-off block on its final routed
database. The change is written as a patch to the RTL and testbench, the
patched copy is synthesized with the base settings, and the fan-in cones of
the registers that it changes are copied into the database. Every other cell
stays where it is and every other wire stays as routed. ECO 1 (release 1.4)
was made this way on release 1.3's database. Its patch was taken into
``rtl/`` and ``tb/`` after release 1.4, so the base layout of release 1.5 is
built with ``OCC_DONE`` and this folder no longer holds it.

The stage places new cells, so it does not serve a metal-only ECO on spare
cells.

Targets
-------

The targets take the ECO's name in ``ECO`` and build under
``build/prach_fde_$(ECO)/``. None of them is part of ``make signoff``. For
example::

    make eco-layout ECO=name ECO_PATCH=eco/name.patch ECO_START=<final .odb>

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-src``
     - copy of ``rtl/`` and ``tb/`` with the patch applied, in ``src/``
   * - ``eco-synth``
     - the copy synthesized with the base script and settings, in ``synth/``
   * - ``eco-cones``
     - the changed cones as database edits (``cones.tcl``) and their list
       (``cones.json``)
   * - ``eco-layout``
     - the ECO stage on the start database, then the final report and GDS;
       the database, DEF, netlist and GDS in ``final/``
   * - ``eco-equiv``
     - equivalence proof of the ECO's netlist against the patched RTL
   * - ``eco-own-checks``
     - SLVT share, clock report, yield rules, scan shift and unit map on the
       ECO's database, the four-state check on the patched RTL and its
       netlist, and the equivalence proof
   * - ``eco-handoff``
     - hand-off views of the ECO's database, in ``handoff/``, with their checks

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO``
     - none
     - name of the change, of its build folder and of its flow variant
   * - ``ECO_PATCH``
     - ``eco/$(ECO).patch``
     - patch to ``rtl/`` and ``tb/``, applied with ``-p1``
   * - ``ECO_START``
     - base flow's ``6_final.odb``
     - database that the ECO starts from
   * - ``ECO_START_SDC``, ``ECO_START_NETLIST``
     - ``.sdc`` and ``.v`` beside ``ECO_START``
     - its constraints and netlist
   * - ``ECO_BASE_NETLIST``
     - ``build/prach_fde/synth/prach_fde.v``
     - synthesized netlist of the sources that the start database was built from
   * - ``ECO_PLAN``
     - base flow's ``floorplan_plan.tcl``
     - floorplan plan of the start database, which names the synchronizers
   * - ``ECO_PREFIX``
     - ``$(ECO)_``
     - start of every new net and cell name; the new fillers take it in capitals
   * - ``ECO_RTL``
     - the files of ``design.json`` in the copy
     - RTL list of the patched copy, to be set when the patch adds a file
   * - ``ECO_WINDOW_X``, ``ECO_WINDOW_Y``
     - 3 and 0.6 um
     - window round each new cell in which fillers and decaps give way

When the start database comes from another build, ``ECO_BASE_NETLIST`` and
``ECO_PLAN`` must name that build's files. The default base netlist is
synthesized again whenever ``rtl/`` changes, and a netlist that does not
match the database makes the cones wrong.

An ECO that is released also needs its own sign-off configuration. It lists
the patched copy as the design, keeps the base's locked limits, bounds the
cells added and nets rerouted, freezes every start cell, and runs the ECO's
test as an extra bench with faults planted in the new logic. The
equivalence proof needs a bad input of its own, a fault planted in the ECO's
netlist, on which it must fail. ECO 1's configuration and faults at
``cd2cd17`` are a worked example.

ECO stage
---------

The cone script (``scripts/eco_cones.py``) and the stage
(``flow/logic_eco.tcl``, a flow variant of its own) work in these steps:

1. registers are matched by name between the base netlist and the patched
   one; the fan-in cone of every new register and of every register whose
   next state differs over random patterns is copied into the database,
   reusing every driver that the database already has with the same
   function;
2. the old cones are swept as far as nothing else reads them;
3. new cells are placed with every other cell locked; each new flop hangs on
   the nearest leaf net of its clock that a tree buffer drives with no clock
   gate above it, its scan enable on the nearest leaf net of the scan-enable
   tree, and each scan flop is stitched into the nearest chain of its clock;
4. the new nets and every net whose pins changed are routed again
   incrementally;
5. timing is repaired in both modes, with only the new cells sized and only
   the touched nets buffered;
6. fill, then the database, GDS, netlist, parasitics and constraints.

The stage writes the list of rerouted nets with their cause to
``$(ECO_PREFIX)nets.txt`` beside its results. New scan flops lengthen chains,
and chain lengths and their inversion are part of the interface, so the
integration notes must be renewed with every ECO.

The targets from ``eco-cones`` on were run as ``ECO=eco1`` on release 1.3's
final database with release 1.4's patched netlist, both from the release
1.4 build. The cones, DEF and netlist came out byte for byte as release
1.4's, and so did every message of the stage. The equivalence proof and the
own and hand-off checks passed but the unit map, which fails as it does on
release 1.4. ``eco-synth`` was not run, because no patch exists now, and
``eco-src`` only on a one-line test patch.

Rebuilding releases 1.3 and 1.4
-------------------------------

``make signoff`` at the current commit builds the base from ``rtl/`` only.
Release 1.3 or 1.4 is rebuilt from its own commit: we check out ``b4f9133``
(release 1.3) or ``cd2cd17`` (release 1.4) in a clean clone with an empty
build folder and run ``make signoff THREADS=8`` there. At ``cd2cd17`` it
builds release 1.3, applies ECO 1 to its final database and signs off both
configurations.

ECO 1
-----

ECO 1 added the event ``OCC_DONE`` (``EVENTS[3]``), specified in the
interface note, section Occasions, Occasion done. Its patch changed
``occ_ctrl``, ``cfg_cdc``, ``apb_regs`` and the top, and added the
occasion-done test. Every existing register kept its name and bit
positions, so the stage could match registers by name.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Kind
   * - ``u_cfg_cdc.core_events[3]``
     - ``clk``
     - new, scan
   * - ``u_apb_regs.event_clear[3]``
     - ``pclk``
     - new, scan
   * - ``u_apb_regs.cfg_event_clear[3]``
     - ``pclk``
     - new, scan
   * - ``u_apb_regs.u_sync.stage[8]``, ``u_apb_regs.u_sync.q[8]``
     - ``pclk``
     - new synchronizer stages, plain flip-flops like the other stages
   * - ``u_apb_regs.rdata_reg[3]``
     - ``pclk``
     - next state changed (``EVENTS`` read)

The three scan flops lengthened two chains of release 1.4, the ``pclk`` chain
by two flops and one ``clk`` chain by one.
