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

![Routed layout of release 1.4](runs/release_1_4_routed.png)

`make signoff` exits 2 on one listed miss of the project's own checks, the
unit map (below); the sign-off command itself passes on both levels.

**Status: release 1.4 signed off by the sign-off command; one own target open.**
Release 1.4 is release 1.3's routed database with ECO 1, which adds the
event `OCC_DONE` (`EVENTS[3]`, interface note, Occasion done) as a
functional change on that database (`runs/eco1.rst`). One `make signoff`
from a clean checkout of commit `cd2cd17` built release 1.3's database,
applied the ECO, and ended `SIGNOFF PASS` on both configurations of that
commit, the base one (release 1.3) and the ECO's own (release 1.4), which
includes the same locked limits (`runs/release_1_4.rst`).
`signoff run --release` on the ECO's configuration and the same build, with
the configuration of `3ab3662` (five planted faults of the new logic added),
ended `SIGNOFF PASS` with 31 checks, the record within 2% on 18 of 18
figures. Every own check passed on both databases but the unit map; two of
the ECO's own checks were set up wrongly in that commit (the four-state
check on the routed netlist, and an equivalence bad input that gave no
verdict) and were mended and run again on the same files after it
(`runs/release_1_4.rst`). The unit map measures each unit's share in its
region of the floorplan and stands in `signoff/pending`: the units are left to the placer, because every way of
fencing them that was tried cost the placement 22 to 66% more wire
(`runs/unit_floorplan.rst`). Releases 1.3 (`b4f9133`), 1.2 (`638bcf4`), 1.1
(`289b41a`) and 1.0 (`5f315a8`) passed both runs. The RTL under `rtl/` is
that of release 1.1 with ECO 1's change taken in after release 1.4, so the
next base layout (release 1.5) is built with `OCC_DONE`. The RTL changed
after the freeze at `ec2e462` for two reasons given in the records: the
CORDIC's guard bits (the model test's accuracy bound) and a clock gate in
front of every memory (the static drop).

## Targets and results

Figures are those of release 1.4, the ECO's database, from the release run:
one `make signoff` from a clean checkout of commit `cd2cd17`
(`runs/release_1_4.rst`), unless the check column names another run. Every
timing, power, drop, clock and yield figure equals release 1.3's to the
digit but those that the table marks. Figures that involve the memories rest
on their typical-only timing and power views and are estimates.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +81.3 ps at SS (shift +268.7 ps; release 1.3: +269.2 ps), hold +11.1 ps at FF, every mode and corner | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met, crossings bounded at 1.0 ns | sign-off `slack`, `crossings` |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes | sign-off `sdc` |
| Port budgets | 450/400/550/500 ps, APB 4 ns | met; port registers within 33.8 ps of the mean arrival | sign-off `slack`, `clocks` |
| Clock skew | 80 ps | 74.5 ps at SS, 56.2 ps at FF over all 16,178 register and memory clock pins of `clk`, on the report's own extraction (release 1.3: 70.0 and 53.0 ps on the sign-off's parasitics, `runs/clock_reports.rst`) | `make clock-report` |
| Insertion delay | 350 ps | 332.3 ps at SS, 221.1 ps at FF | `make clock-report` |
| Modes and scan | func and shift, 16 chains, clock gating | both modes timed; 16 chains (pclk 762, clk 1,076, 1,078 and 13 x 1,077; release 1.3: 760 and 1,077 in chain 8) shift correctly; a gate on every memory and 1,163 on the registers | `make scan-shift`, sign-off `slack` |
| SLVT share | at most 25% | 12.1% | `make vt-share-final` |
| Outline | 1.6:1, 52% start, fixed at RTL freeze | 303.480 x 189.540 um core (1.601:1), die 59,670 um2 | `make check-floorplan`, sign-off `goals` |
| Edges | as specified | every pin on its edge; transit stages within 20 um of their edges | `make check-floorplan` |
| Signal layers | M1 to M7, M8/M9 power | no signal above M7 | sign-off `routing` |
| Static IR drop | 2% per rail, 3 mW a bank, 2 mW a smaller memory | 0.93% VDD, 1.24% VSS (67.8 mW), from 16 um pads every 50 um | sign-off `ir` |
| Yield rules | clock trunks M5/M6, padding, reserved tracks | all three hold in the routed database; each of the 145 clock nets above the leaves has its trunk on M5/M6 | `make yield-report` |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off `electrical` |
| Drain of eight streams | 100 us | 64,087 cycles (64.1 us) with one butterfly | bench `workload` |
| Transform per stream | 4,600 cycles with two butterflies | 7,933 with one (limit 9,200) | bench `workload` |
| Cells | about 50,000 | 59,064 after synthesis of the patched RTL, 70,831 placed with buffers and scan (ECO 1 added 40 and removed 8), 4,911 of them hold buffers | sign-off `size`, `placement`, `frozen` |
| ECO 1 | at most 150 cells added, no start cell moved, at most 500 nets rerouted | 40 added, 0 moved, 143 rerouted | sign-off `frozen`, `goals` |
| DRC, LVS | no class beyond a stock block's | 0 violations in the 124 of 620 windows of the release draw (release 1.3: five draws, 293 windows); metal traced to every pin, no device extracted | sign-off `drc`, `lvs` |
| Verification | bench, coverage, mutants | the locked bench's 6 runs and the occasion-done test's 6 runs pass on the patched RTL, the locked bench's on both netlists; 100% lines and branches by the locked bench alone; 30 of 30 and 18 of 20 mutants | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Equivalence | ECO netlist against the patched RTL | proved by the equivalence checker, and by the sign-off's `equiv` and `rtl` | equivalence proof in release 1.4's `make signoff` |
| Global routing | no overflow before detailed routing | 0 edges over capacity in release 1.3's flow; the ECO's incremental routing ends with 0 violations | flow log, `runs/eco1.rst` |

## Open items

- The units are not held in their regions. The unit map gives 13.1 to
  76.6% of each judged unit in its region on release 1.3 against the target
  of 90%, and the miss stands in `signoff/pending`; the ECO moves no start
  cell. Every fence tried in this placer cost far more wire than the target
  allows (`runs/unit_floorplan.rst`).
- The clock margins at SS are 5.5 ps of skew and 17.7 ps of insertion on
  the own report, the same before and after ECO 1. The latest-clocked
  registers are the transit bus's first stage in the north band of the east
  region, and pulling them earlier is left to a later release.
- Each memory's clock target is bound by the skew, not by the planned 40 ps
  lead over its own writers; the leads came to 14.6 to 21.6 ps
  (`doc/physical.rst`, Memory clocks).
- The order in which `OCC_DONE` and `BUSY` reach `pclk` rests on the
  measured crossing paths (994.5 ps to spare at SS), because the frozen
  constraints bound each crossing to 1 ns only.
- A write whose setup phase is the first `pclk` edge after `presetn` rises
  ends OKAY but is lost in the frozen RTL; the interface note states the
  rule for software, and no test drives it.
- ECO 1 lengthened scan chains 0 and 8 and changed chain 8's inversion,
  which the chip's scan patterns must follow (`doc/integration.rst`, Scan).
- Mutants 93 and 110 survive; `doc/verification.rst` gives the reason for
  each.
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
(`make occ-done-test`), the flow through placement, the SLVT share, the
equivalence proof of the placed netlist against the RTL, the early sign-off
of the placed layout and the floorplan check, and then the bad inputs of the
floorplan, unit-map, yield-rule, clock, SLVT and hand-off checks, each of
which must fail. It takes about 20 minutes (18 minutes for `.ci/run` on a
clean clone of `e6fe687` with an empty home folder, beside another sign-off
run).

`make signoff` builds every stage to GDS from a clean checkout, runs the
whole sign-off on `signoff/prach_fde.toml` and the project's own checks
(model tests, SLVT share, clock skew and insertion, yield rules, scan shift
through every chain, four-state check, floorplan, units in their regions),
and then writes the hand-off views into `build/prach_fde/handoff/` and checks
them. It exits nonzero if any of these fails. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make handoff` builds the final database if needed and
writes and checks its views. `make synth`, `place`, `cts`, `route`, `eco`
and `final` run the flow by stage into `build/`; a stage whose scripts
changed is redone with every stage after it. `make unit-map` counts each
unit's cells by 20 um strip and its share in its region, `make drawings`
draws the regions and the units' cells into `doc/`, `make read-paths` times
the bank reads and `make memory-clocks` each memory's clock against its
write registers on the sign-off's layout, and `make buffer-count` sorts the
buffers by purpose.

### Rebuilding releases 1.3 and 1.4

ECO 1's change is now in `rtl/`, and `make signoff` builds the base only, so
an earlier release is rebuilt from its own commit. We check out the commit in
a clean clone with an empty build folder and run `make signoff THREADS=8`
there.

| Release | Commit | What `make signoff` does there |
|---|---|---|
| 1.3 | `b4f9133` | builds release 1.3 with its hand-off views and signs it off |
| 1.4 | `cd2cd17` | builds release 1.3, applies ECO 1 to its final database and signs off both configurations |

At `cd2cd17` the hand-off views of both releases are written, release 1.3's
into `build/prach_fde/handoff/` and release 1.4's into
`build/prach_fde_eco1/handoff/`.

### Functional ECOs

A later logic change on a signed-off database goes through the targets
`eco-src`, `eco-synth`, `eco-cones`, `eco-layout`, `eco-equiv`,
`eco-own-checks` and `eco-handoff`, for example

    make eco-layout ECO=name ECO_PATCH=eco/name.patch ECO_START=<final .odb>

which builds under `build/prach_fde_name/`. These targets are not part of
`make signoff`. `eco/README.rst` describes them.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top bench, checkers and the SRAM and clock-gate simulation models |
| `model/` | bit-exact reference model, case generator, analysis |
| `tests/` | unit benches, the cases the project generates and the bad inputs of its checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | flow settings and hooks, floorplan, power stacks, yield rules, checks |
| `eco/` | notes on functional ECOs and on rebuilding releases 1.3 and 1.4 |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, review, verification, physical design, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
