# prach_fde

`prach_fde` is the long-format PRACH frequency-domain extractor of an 8T8R
radio unit. It takes one carrier's eight antenna streams (or four at 61.44 Msps)
from a 32-bit sample stream, mixes each stream with its own NCO, decimates it to
1.92 Msps, captures the 1,536-sample preamble sequence in Good-Thomas order,
transforms it in place (3-point pass and radix-2 512-point FFT with block
floating point) and sends 839 bins per stream, with a block exponent, on a
64-bit stream. The block is one flat level on ASAP7 at 1.0 GHz with 15 SRAM
macros. The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, and what the chip must provide in `doc/integration.rst`.

![Changed area of release 1.6: the five used spares of cluster 44 and the twelve rerouted nets in red](runs/release_1_6_eco2.png)

`make signoff` exits 2 on one listed miss of the project's own checks, the
unit map (below); the sign-off command itself passes on both
configurations.

**Status: release 1.6 signed off by the sign-off command; two own targets
stay open.** Release 1.6 is release 1.5's layout with ECO 2, made in metal
only on five spare cells: a write that ends while the APB reset holds is now
refused with PSLVERR instead of ending OKAY and being lost (interface note,
Resets; `eco/README.rst`, ECO 2). Cells, placement, pins, outline, clock tree
and supply grid are release 1.5's, and the GDS differs only on M1 via
landings, V1, M2, V2, M3, V3 and M4 (`doc/integration.rst`, Release 1.6).
One `make signoff` from a clean checkout of commit `2866c80` rebuilt
release 1.5 to the digit and ended `SIGNOFF PASS` with 29 checks, applied
ECO 2 and ended `SIGNOFF PASS` with 30 checks on
`signoff/prach_fde_eco2.toml`; every own and hand-off check passed but the
unit map. `signoff run --release` on the ECO's configuration then ended
`SIGNOFF PASS` with 31 checks, the record within 2% on 18 of 18 figures and
the seven planted faults caught (`runs/release_1_6.rst`). Two targets are missed and listed in
`signoff/pending`: the unit map, whose units are left to the placer because
every fence tried cost 22 to 66% more wire (`runs/unit_floorplan.rst`), and
the hold buffer count (5,526 against 4,911). A metal-only change can move
neither. Releases 1.5 (`4805ed4`), 1.4 (`cd2cd17`), 1.3 (`b4f9133`), 1.2
(`638bcf4`), 1.1 (`289b41a`) and 1.0 (`5f315a8`) passed their runs. The RTL
changed after the freeze at `ec2e462` for the reasons given in the records:
the CORDIC's guard bits, a clock gate in front of every memory, ECO 1 and a
clock gate per 16-bit slice of the transit stages. ECO 2 is a patch on a copy
and leaves `rtl/` as release 1.5 has it.

## Targets and results

Figures are those of release 1.6 from the release run, one `make signoff`
from a clean checkout of commit `2866c80` (`runs/release_1_6.rst`), unless
the check column names another run. Release 1.6 is release 1.5's layout with
twelve nets rerouted, so every figure that the change does not touch is
release 1.5's to the last digit. Figures that involve the memories rest on
their typical-only timing and power views and are estimates.

| Target | Specification or job | Measured | Check |
|---|---|---|---|
| ECO 2 function | a write that ends at the second `pclk` edge after `presetn` (alone or with `rst_n`) ends with PSLVERR and changes nothing; a read there is answered; later writes land | as specified, at four `pclk` phases, for `CTRL`, an `NCO_FREQ` word, an `EVENTS` clear, `MEM_CMD` and `ID`; the seven planted faults each fail the test | refused-write test, sign-off `bench`, `faults` |
| ECO 2 as metal only | no cell added, removed, resized or moved; at most 30 nets rerouted; base layers, pins, outline, clock tree, M5 to Pad unchanged | 0, 0, 0, 0; 12 nets; five spares of cluster 44 taken; GDS differs on M1 via landings, V1, M2, V2, M3, V3, M4 only | sign-off `frozen`, `goals`, `make eco-layers` |
| ECO 2 paths | setup and hold of the changed paths in both modes at both corners | setup at least +764.3 ps, hold at least +61.7 ps; PWRITE to PSLVERR +1,502.0 ps at SS | `make eco-paths` |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C; setup at least +70 ps in func | setup +71.7 ps at SS (shift +233.6 ps), every mode and corner | sign-off `slack` |
| Hold | at least +8.0 ps at FF | +10.2 ps at FF (+30.3 ps at SS) | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met, crossings bounded at 1.0 ns | sign-off `slack`, `crossings` |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes | sign-off `sdc` |
| Port budgets | 450/400/550/500 ps, APB 4 ns | met; port registers within 31.4 ps of the mean arrival | sign-off `slack`, `clocks` |
| Clock skew | 80 ps; at most 70 ps at SS and 80 ps at FF; release 1.6 equal to release 1.5 | 54.7 ps at SS, 43.2 ps at FF over all 16,178 register and memory clock pins of `clk`, in both releases (release 1.3: 74.5 and 56.2 ps) | `make clock-report` |
| Insertion delay | 350 ps; at most 320 ps at SS and 350 ps at FF; release 1.6 equal to release 1.5 | 312.3 ps at SS, 210.7 ps at FF in both releases (release 1.3: 332.3 and 221.1 ps) | `make clock-report` |
| Transit stage | clock pulled in, fewer than 1,185 transit hold buffers | first stage clocked at 275.6 to 280.7 ps at SS (was 325.8 to 328.4); 512 transit hold buffers; input setup +142.4 ps at SS (was +84.7), hold +15.4 ps at FF (was +30.9) | `make transit-paths`, `make buffer-count` |
| Hold buffers | at most 4,911 (release 1.3) | **missed:** 5,526 (memory inputs 2,694, transit 512, scan 1,722, other 598; release 1.3: 1,843, 1,186, 1,335, 547) | `make buffer-count` |
| Spare cells | a complete cluster within 30 um of every logic cell, 0.8 to 1.5% of the placed cells | 90 clusters of 12 cells, 1,080 cells, 1.49% of 72,638; release 1.5: worst logic cell 26.5 um from its cluster; release 1.6: 5 used, the other 1,075 tied, unloaded and unmoved, 41.3 um to the 89 complete clusters (a figure) | `make spare-report`, `scripts/spare_report.py --used` |
| Modes and scan | func and shift, 16 chains, clock gating | both modes timed; 16 chains (pclk 762, clk 15 x 1,077) shift correctly; spare flops on no chain | `make scan-shift`, sign-off `slack` |
| SLVT share | at most 25% | 9.1% | `make vt-share-final` |
| Outline | 1.6:1, 52% start, fixed at RTL freeze | 303.480 x 189.540 um core (1.601:1), die 59,670 um2 | `make check-floorplan`, sign-off `goals` |
| Edges | as specified | every pin on its edge; transit stages within 20 um of their edges | `make check-floorplan` |
| Signal layers | M1 to M7, M8/M9 power | no signal above M7 | sign-off `routing` |
| Static IR drop | 2% per rail, 3 mW a bank, 2 mW a smaller memory; within 2% of release 1.3; release 1.6 within 1% of release 1.5 | 0.93% VDD, 1.23% VSS (68.05 mW in both releases, release 1.3 67.8 mW), from 16 um pads every 50 um | sign-off `ir`, `power` |
| Yield rules | clock trunks M5/M6, padding, reserved tracks | all three hold in the routed database; each of the 142 clock nets above the leaves has its trunk on M5/M6 | `make yield-report` |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off `electrical` |
| Drain of eight streams | 100 us | 64,087 cycles (64.1 us) with one butterfly | bench `workload` |
| Transform per stream | 4,600 cycles with two butterflies | 7,933 with one (limit 9,200) | bench `workload` |
| Cells | about 50,000 | 59,046 after synthesis, 72,638 placed with buffers, scan and spares | sign-off `size`, `placement` |
| Routed wire | within 3% of 824,923 um; within 0.1% of 828,099 um for release 1.6 | 828,227 um (+0.015% on release 1.5) | sign-off `routing` |
| Global routing | no overflow before detailed routing | 0 edges over capacity; after its repairs one edge one track over the adjusted capacity, with free tracks | flow log, `runs/release_1_5.rst` |
| DRC, LVS | no class beyond a stock block's | release 1.6: 0 violations in the release draw and `--seed` 2 to 5 (296 of 620 windows; 5 of the 6 windows with ECO 2's wires); metal traced to every pin, no device extracted | sign-off `drc`, `lvs` |
| Verification | bench, coverage, mutants | release 1.6: the locked bench's 6 runs, the occasion-done test's 6 and the refused-write test's 8 pass on the patched RTL, the locked bench's on both netlists; 100% lines and branches by the locked bench alone; 30 of 30 and 17 of 20 mutants by the locked bench alone (survivors 93, 109, 111, explained in `doc/verification.rst`); the seven planted faults of the refusal fail its test. Release 1.5: 30 of 30 and 18 of 20, and the five faults of the occasion-done logic | sign-off `bench`, `gatesim`, `coverage`, `mutants`, `faults` |
| Equivalence | netlists against the RTL | proved by the sign-off's `equiv` and `rtl`, and the placed netlist by the equivalence checker in `make test` | sign-off, `make equiv-placed` |

## Open items

- The units are not held in their regions. The unit map gives 1.7 to 98.6%
  of each judged unit in its region on release 1.5 against the target of
  90%, and the miss stands in `signoff/pending`. Every fence tried in this
  placer cost far more wire than the target allows
  (`runs/unit_floorplan.rst`), and no further fence was tried.
- 5,526 hold buffers against 4,911 (`signoff/pending`). The memories' skew
  budget (55 ps) that keeps the skew under 70 ps leaves them 0.4 to 13.3 ps
  ahead of their first write register on placement parasitics, and the
  routing-stage hold margin of 10 ps that gives +10.2 ps at sign-off adds
  950 buffers, most at scan inputs.
- The spare count has little room: 1.49% of the placed cells against 1.5%.
  A layout with fewer repair buffers would push it over, since covering the
  whole core within 24 um takes 84 to 92 clusters.
- The order in which `OCC_DONE` and `BUSY` reach `pclk` rests on the
  measured crossing paths (998.2 ps to spare at SS, `make event-order`),
  because the constraints bound each crossing to 1 ns only.
- Release 1.6 refuses with PSLVERR a write that ends while the APB reset
  holds; in release 1.5 and earlier it ends OKAY and is lost. The refusal is
  a combinational term on PSLVERR, so the port gains an arc from PSEL,
  PENABLE and PWRITE (about 0.4 ns at SS) that timing tools see in every
  cycle.
- After ECO 2 the complete spare clusters reach every logic cell within 41.3
  um, not 30 um: cluster 44 keeps only a buffer, an XOR2, an AO22, two flops
  and its ties. One of the six DRC windows that hold ECO 2's wires was in none
  of the five draws.
- The scan chains of release 1.5 differ from release 1.4's
  (`doc/integration.rst`, Scan).
- Mutants 93 and 110 survive the release draw, and the further draws leave
  survivors that `doc/verification.rst` explains.
- The memories have typical-only timing and power views, so the power, the
  static drop and every path through a memory are estimates.

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed on the
build machine, Python 3 with numpy, Verilator, and the sign-off command
`signoff`, which is the project's sign-off. The team's synthesis,
place-and-route, simulation and equivalence tools, with their versions and the
step each one runs, are listed in `tools/README.rst`.

The test command is:

    make test

It runs the model tests and their bad input, the sign-off command's lock,
design, bench, mutant and coverage checks, the occasion-done test on the RTL
(`make occ-done-test`), ECO 2's patched copy (the sign-off's lock, design and
bench checks on its configuration, its refused-write test, and the same test
on `rtl/`, where it must fail), the flow through placement with the spare clusters,
the SLVT share, the equivalence proof of the placed netlist against the RTL,
the early sign-off of the placed layout and the floorplan check, and then the
bad inputs of the floorplan, unit-map, yield-rule, spare, clock, SLVT and
hand-off checks, each of which must fail. It takes about 20 minutes (21
minutes for `.ci/run` on a clean clone of `d01803d` with an empty home
folder, beside the release 1.6 sign-off run).

`make signoff` builds every stage to GDS from a clean checkout, runs the
whole sign-off on `signoff/prach_fde.toml` (the five planted faults of the
occasion-done logic included) and every one of the project's own checks
(model tests, SLVT share, clock skew and insertion, yield rules, spare
cells, scan shift through every chain, four-state check, floorplan, units in
their regions), and then writes the hand-off views into
`build/prach_fde/handoff/`, the spare map among them, and checks them. It
then does the same for ECO 2 on that layout: the metal-only stage, the whole
sign-off on `signoff/prach_fde_eco2.toml` (the seven planted faults of the
refusal included), the ECO's own checks (as above, plus the spare report
with the used spares, the equivalence proof against the patched RTL and its
bad input) and the hand-off views in `build/prach_fde_eco2/handoff/`. It
exits nonzero if any of these fails. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make handoff` builds the final database if needed and
writes and checks its views. `make synth`, `place`, `cts`, `route`, `eco`
and `final` run the flow by stage into `build/`; a stage whose scripts
changed is redone with every stage after it. `make unit-map` counts each
unit's cells by 20 um strip and its share in its region, `make drawings`
draws the regions and the units' cells into `doc/`, `make read-paths` times
the bank reads, `make transit-paths` the transit bus and `make
memory-clocks` each memory's clock against its write registers on the
sign-off's layout, `make event-order` measures the order of `OCC_DONE` and
`BUSY`, `make buffer-count` sorts the buffers by purpose, and `make picture`
draws the routed layout with its spare cells in red.

### Rebuilding each release

`make signoff` at the current commit builds release 1.5 from `rtl/`, signs
it off and writes its hand-off views into `build/prach_fde/handoff/`, then
applies ECO 2 to its final DEF, signs off release 1.6 with
`signoff/prach_fde_eco2.toml` and writes its views into
`build/prach_fde_eco2/handoff/`. An earlier release is rebuilt from its own
commit: we check out the commit in a clean clone with an empty build folder
and run `make signoff THREADS=8` there.

| Release | Commit | What `make signoff` does there |
|---|---|---|
| 1.3 | `b4f9133` | builds release 1.3 with its hand-off views and signs it off |
| 1.4 | `cd2cd17` | builds release 1.3, applies ECO 1 to its final database and signs off both configurations |
| 1.5 | `4805ed4` | builds release 1.5 with its hand-off views and signs it off |
| 1.6 | `2866c80` or later | builds release 1.5 and release 1.6 (ECO 2) and signs off both |

### ECOs

A logic change on a signed-off database goes through the targets `eco-src`,
`eco-synth`, `eco-layout`, `eco-equiv`, `eco-own-checks` and `eco-handoff`,
which build under `build/prach_fde_NAME/`, for example

    make eco-own-checks ECO=eco2

A change with a connection list `eco/NAME_spares.txt` is metal-only and
takes spare cells; any other copies its cones into the database and places
new cells (`eco-cones`). `eco-test` and `eco-test-bad` run the change's own
test on the patched copy and on `rtl/`, `eco-picture` draws the changed area,
`eco-layers` lists the GDS layers that differ from the start, and
`eco-paths` times the paths through the used spares on the sign-off's
layout. `make signoff` runs ECO 2 (`RELEASE_ECO`); `ECO_SIGNOFF_ARGS` passes
arguments to its sign-off alone. `eco/README.rst` describes the stages.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top bench, checkers and the SRAM and clock-gate simulation models |
| `model/` | bit-exact reference model, case generator, analysis |
| `tests/` | unit benches, the cases the project generates and the bad inputs of its checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | flow settings and hooks, floorplan, power stacks, yield rules, checks |
| `eco/` | ECO stages, ECO 2's patch, connection list and faults, and notes on rebuilding releases |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, review, verification, physical design, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
