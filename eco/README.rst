Functional ECOs
===============

A functional ECO changes the logic of a signed-off block on its final routed
database. The change is written as a patch to the RTL and testbench, the
patched copy is synthesized with the base settings, and the fan-in cones of
the registers that it changes are copied into the database. Every other cell
stays where it is and every other wire stays as routed. ECO 1 (release 1.4)
was made this way on release 1.3's database. Its patch was taken into
``rtl/`` and ``tb/`` after release 1.4, so the base layout of release 1.5 is
built with ``OCC_DONE`` and this folder no longer holds it. ECO 2 (release
1.6, metal only) went the same way after release 1.6: release 1.7's base
carries it in ``rtl/``, with PSLVERR from a register (interface note,
Resets), and its patch, connection list, fault script and configuration
remain at commit ``2866c80``.

The stage places new cells, so it does not serve a metal-only ECO on spare
cells. That kind has a stage of its own (Metal-only ECO stage, below).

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

Rebuilding earlier releases
---------------------------

``make signoff`` at the current commit builds the base from ``rtl/`` only.
An earlier release is rebuilt from its own commit: we check out ``b4f9133``
(release 1.3), ``cd2cd17`` (release 1.4), ``4805ed4`` (release 1.5) or
``2866c80`` (release 1.6) in a clean clone with an empty build folder and
run ``make signoff THREADS=8`` there. At ``cd2cd17`` it builds release 1.3,
applies ECO 1 to its final database and signs off both configurations. At
``2866c80`` it builds release 1.5, applies ECO 2 in metal and signs off both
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

Metal-only ECO stage
--------------------

An ECO that has a connection list ``eco/$(ECO)_spares.txt`` changes metal
and vias only. The list names every pin that moves, with its net before and
after, so the change is read and reviewed as a list and not as a netlist. The
same targets apply (``eco-src``, ``eco-synth``, ``eco-layout``,
``eco-equiv``, ``eco-own-checks``, ``eco-handoff``); ``eco-layout`` then
works in these steps:

1. ``scripts/spare_eco.py apply`` checks each line against the start DEF
   (the instance exists, the pin is on the net before) and writes a copy of
   the DEF in which the listed pins are reconnected. Every net whose pins
   change loses its routing, and the list of these nets is written beside it.
2. ``flow/spare_eco.tcl`` routes those nets in a scratch session read from
   that DEF. Within a window round their pins (``ECO_MARGIN``, 15 um) every
   other net is turned into special wiring with the same shapes, so the
   router sees it as fixed metal and cannot move it; outside the window the
   nets only turn special. Global and detailed routing are held to
   ``ECO_LAYERS`` (M2 to M4).
3. ``scripts/spare_eco.py splice`` copies the new routing of those nets into
   the DEF and nothing else, so every other net's lines stay as they were.
   It stops if a touched net is unrouted, uses M5 or above, leaves the
   window, comes closer to a net with a non-default rule than that rule
   allows, or has a router or antenna fault of its own. In the scratch
   session the held wires of such nets grow by the rule's extra spacing,
   since a special box keeps only the layer's own. Router faults between held nets are counted
   apart: they come from the held wires' conversion to special boxes and are
   not faults of the layout, which the sign-off's DRC judges from the GDS.
4. OpenROAD's router check (``scripts/window_drc.tcl``) runs over the
   window on the spliced DEF, where every net is an ordinary routed net
   again, so it sees the end-of-line and corner rules that the router does
   not apply to special boxes. A fault on a touched net sends the stage into
   another round, in which the gap of each such fault is an obstruction
   (``ECO_ROUNDS``, four at most). Faults between untouched nets are
   counted and left alone: the sign-off passed release 1.5 with them.
5. The DEF is read into a database, and the finishing stage writes the
   reports, netlist, parasitics, views and GDS as for any other ECO. The DEF
   that it writes lists the members of each group in another order, and
   otherwise differs from the start DEF only in the touched nets.

A net whose pins change is routed again from scratch. A change must
therefore leave alone every net that has wiring on M5 or above, or the
layers that ``[frozen]`` holds change with it.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_CONNECTIONS``
     - ``eco/$(ECO)_spares.txt``
     - connection list; with this file the ECO is metal-only
   * - ``ECO_START_DEF``
     - base flow's final DEF
     - layout that the ECO starts from
   * - ``ECO_LAYERS``
     - ``M2-M4``
     - layers on which the touched nets are routed
   * - ``ECO_MARGIN``
     - 15 um
     - margin of the window in which other nets are held as fixed metal
   * - ``ECO_ROUNDS``
     - ``1 2 3 4``
     - routing rounds, each with the earlier rounds' fault gaps kept clear

ECO 2
-----

ECO 2 (release 1.6) refuses with PSLVERR a write that ends in the last cycle
of the APB reset, made in metal only on release 1.5's spare cells. It stays
here as the worked example of the metal-only stage. Its files (the patch
``eco/eco2.patch``, which changed ``apb_regs`` only and added the
refused-write test, ``eco/eco2_spares.txt``, ``eco/eco2_fault.py`` and
``signoff/prach_fde_eco2.toml``) are those of commit ``2866c80``. Release
1.7 registers the refusal with a wait state instead of the combinational
term below.

Logic
~~~~~

A write whose access phase ends at the second ``pclk`` edge after
``presetn`` rises is set up at the first edge. At that edge ``prst`` holds
exactly as at the second edge, where a write that is set up must land, so
the response registers cannot tell the two apart. Only the synchronizer's
first stage can, and a first stage must feed its second stage and nothing
else. The refusal is therefore made in the access phase itself:

- ``apb_slverr = slverr_reg || (prst && write_done)``. ``write_done`` holds
  in the access phase of every write that would complete, and ``prst``
  holds until the second edge, so every write that completes at the first or
  second edge ends with PSLVERR. The registers behind it are in reset at that
  edge, so none of them is written. PSLVERR now has a combinational path
  from PSEL, PENABLE and PWRITE in that cycle only.
- In the ``prst`` branch of the response,
  ``slverr_reg <= apb_enable && !ready_reg``. A memory command has a wait
  state, so one set up at the first edge is still waiting, in its access
  phase, when ``prst`` abandons it at the second. It now ends at the third
  edge with PSLVERR instead of OKAY. So does a command that a later
  ``presetn`` abandons while it waits. PENABLE is low outside a transfer, so
  PSLVERR stays 0 through the power-up reset even though ``ready_reg`` starts
  unknown (the four-state check found this with ``!ready_reg`` alone).

Reads keep their response, and a write that completes at the third edge or
later is unchanged. The direction bit of a refused command (``mem_write``)
still loads at its setup edge, as in release 1.5. It is read only with a
request, and none is raised.

Gates and spares
~~~~~~~~~~~~~~~~

In the release 1.5 netlist the PSLVERR output buffer ``output1640`` is fed by
the inverter ``_07158_``, whose input is ``slverr_reg``'s ``QN``
(``_01643_``). ``u_apb_regs._0689_`` is the complement of ``write_done``,
``u_apb_regs._0684_`` is ``prst``, ``_01644_`` is ``ready_reg``'s ``QN``,
``u_apb_regs._0323_`` is the complement of PENABLE and
``u_apb_regs._1647_`` is ``slverr_reg``'s next state. Five cells of spare cluster 44, which stands
about 14 um from the APB registers, take the change:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Pins
     - Output net
   * - ``spare_c44_inv``
     - ``!prst``
     - A ``u_apb_regs._0684_``
     - ``eco2_prst_n``
   * - ``spare_c44_oa22``
     - ``QN & !(prst & write_done)``
     - A1 ``u_apb_regs._0689_``, A2 ``eco2_prst_n``, B1 ``_01643_``, B2 tie
     - ``eco2_slverr_out_n``, into ``_07158_`` A
   * - ``spare_c44_nand2``
     - ``!(prst & !ready_reg)``
     - A ``u_apb_regs._0684_``, B ``_01644_``
     - ``eco2_abandon_n``
   * - ``spare_c44_nor2``
     - ``prst & !ready_reg & PENABLE``
     - A ``eco2_abandon_n``, B ``u_apb_regs._0323_``
     - ``eco2_abandon``
   * - ``spare_c44_or2``
     - next state of ``slverr_reg``
     - A ``u_apb_regs._1647_``, B ``eco2_abandon``
     - ``eco2_slverr_next``, into ``slverr_reg`` D

``_07158_`` then drives ``slverr_reg || (prst && write_done)``, so the output
buffer and its route to the pin stay as they are. The same net also feeds
``u_apb_regs._3165_``, which holds ``slverr_reg`` outside setup and reset;
the new term is live only while ``prst`` holds, where that hold term is not
used, so ``slverr_reg``'s next state keeps its function there. The oa22's B2 and every
input of the cluster's other cells (buffer, xor2, mux, both flops) stay on
the cluster's tie net ``spare_c44_low``. No spare flop is used, so no clock
leaf and no scan chain changes.

Nets
~~~~

The change routes 12 nets again: the five new ones, the tie net
``spare_c44_low``, which loses the used pins, and six nets whose pins
change (``u_apb_regs._0684_``, ``u_apb_regs._0689_``, ``_01643_``,
``_01644_``, ``u_apb_regs._0323_`` and ``u_apb_regs._1647_``). None of them
had wiring on M5 or above in release 1.5. The first mappings tried were
dropped for that reason: the output nets ``net1624`` and ``apb_slverr``,
``write_done`` itself and the memory handshake's start (``u_apb_regs._1643_``)
all run on M5 and above.

Frozen table
~~~~~~~~~~~~

``signoff/prach_fde_eco2.toml`` compared the ECO's DEF with release 1.5's:

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``start``
     - release 1.5's final DEF (``build/prach_fde/final/prach_fde.def``)
   * - ``keep``
     - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``,
       ``clock_tree``
   * - ``layers``
     - V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
   * - goals
     - ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` at most 0, ``nets_rerouted`` at most 30

No ``except`` entry is needed, since no cell is added, removed or moved.
