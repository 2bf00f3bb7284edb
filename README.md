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

![Routed layout of release 1.3](runs/release_1_3_routed.png)

**Status: signed off by the sign-off command; one own target open.** One `make signoff` from a clean checkout of commit
`b4f9133` ended `SIGNOFF PASS` (release 1.3, `runs/release_1_3.rst`),
and `signoff run --release` on the same build passed as well (29 checks,
the record within 2%). Every own
check passed but the unit map, which measures each unit's share in its
region of the floorplan and stands in `signoff/pending`: the units are
left to the placer, because every way of fencing them that was tried cost
the placement 22 to 66% more wire (`runs/unit_floorplan.rst`). Releases
1.2 (`638bcf4`), 1.1 (`289b41a`) and 1.0 (`5f315a8`) passed both runs.
Release 1.3 has the RTL of release 1.1 and a new floorplan along the data
flow: three 15 um tower channels, the transform engine and its twiddle
memory in the east region, the history memories at the north and south
edges, and no bank-register strips. It also plans each memory's clock from
its own write registers, keeps the kit's hold buffers for hold repair alone
and mends clock trunks below M5 in the ECO. The RTL changed after the freeze
at `ec2e462` for two reasons given in the records: the CORDIC's guard bits
(the model test's accuracy bound) and a clock gate in front of every memory
(the static drop).

## Targets and results

Figures come from the release run, one `make signoff` from a clean checkout
of commit `b4f9133` (`runs/release_1_3.rst`), unless the check column names
another run. Figures that involve the memories rest on their typical-only
timing and power views and are estimates.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +81.3 ps at SS (shift +269.2 ps), hold +11.1 ps at FF, every mode and corner | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met, crossings bounded at 1.0 ns | sign-off `slack`, `crossings` |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes | sign-off `sdc` |
| Port budgets | 450/400/550/500 ps, APB 4 ns | met; port registers within 33.8 ps of the mean arrival | sign-off `slack`, `clocks` |
| Clock skew | 80 ps | 74.5 ps at SS, 56.2 ps at FF over all 16,177 register and memory clock pins, on the report's own extraction (70.0 and 53.0 ps on the sign-off's parasitics, `runs/clock_reports.rst`) | `make clock-report` |
| Insertion delay | 350 ps | 332.3 ps at SS, 221.1 ps at FF | `make clock-report` |
| Modes and scan | func and shift, 16 chains, clock gating | both modes timed; 16 chains (pclk 760, clk 1,076 and 14 x 1,077) shift correctly; a gate on every memory and 1,163 on the registers | `make scan-shift`, sign-off `slack` |
| SLVT share | at most 25% | 12.1% | `make vt-share-final` |
| Outline | 1.6:1, 52% start, fixed at RTL freeze | 303.480 x 189.540 um core (1.601:1), die 59,670 um2 | `make check-floorplan`, sign-off `goals` |
| Edges | as specified | every pin on its edge; transit stages within 20 um of their edges | `make check-floorplan` |
| Signal layers | M1 to M7, M8/M9 power | no signal above M7 | sign-off `routing` |
| Static IR drop | 2% per rail, 3 mW a bank, 2 mW a smaller memory | 0.93% VDD, 1.24% VSS (67.8 mW), from 16 um pads every 50 um | sign-off `ir` |
| Yield rules | clock trunks M5/M6, padding, reserved tracks | all three hold in the routed database; each of the 145 clock nets above the leaves has its trunk on M5/M6 | `make yield-report` |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off `electrical` |
| Drain of eight streams | 100 us | 64,087 cycles (64.1 us) with one butterfly | bench `workload` |
| Transform per stream | 4,600 cycles with two butterflies | 7,933 with one (limit 9,200) | bench `workload` |
| Cells | about 50,000 | 59,004 after synthesis, 70,799 placed with buffers and scan, 4,911 of them hold buffers | sign-off `size`, `placement`, `make buffer-count` |
| DRC, LVS | no class beyond a stock block's | 0 violations in the 124 of 620 windows of each of five draws, 293 windows in all; metal traced to every pin, no device extracted | sign-off `drc` (`--seed` 2 to 5), `lvs` |
| Verification | bench, coverage, mutants | 6 runs pass on RTL and netlists; 100% lines and branches; 30 of 30 and 18 of 20 mutants | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Global routing | no overflow before detailed routing | 0 edges over capacity; detailed routing ends with 0 violations | flow log, `runs/release_1_3.rst` |

## Open items

- The units are not held in their regions. The unit map gives 13.1 to
  76.6% of each judged unit in its region against the target of 90%, and
  the miss stands in `signoff/pending`. Every fence tried in this placer
  cost far more wire than the target allows (`runs/unit_floorplan.rst`).
- Each memory's clock target is bound by the skew, not by the planned 40 ps
  lead over its own writers; the leads came to 14.6 to 21.6 ps and the
  skew's margin to 80 ps fell from 26 to 10 ps on the sign-off's layout
  (`doc/physical.rst`, Memory clocks).
- Clock insertion at SS rose from 304.7 to 332.3 ps and the transit bus's
  hold buffers from 689 to 1,185; the latest-clocked registers are the
  transit bus's first stage in the north band of the east region.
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
design, bench, mutant and coverage checks, the flow through placement, the
SLVT share, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed layout and the floorplan check, and then the
bad inputs of the floorplan, unit-map, yield-rule, clock, SLVT and hand-off
checks, each of which must fail. It takes about 20 minutes.

`make signoff` builds every stage to GDS and the hand-off views from a clean
checkout, runs the whole sign-off (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`) and then the project's own checks: model tests, SLVT
share, clock skew and insertion, yield rules, scan shift through every chain,
four-state check, floorplan, units in their regions. `make handoff` writes
the views into
`build/prach_fde/handoff/` and checks them. `make synth`, `place`, `cts`,
`route`, `eco` and `final` run the flow by stage into `build/`; a stage whose
scripts changed is redone with every stage after it. `make unit-map` counts
each unit's cells by 20 um strip and its share in its region, `make drawings`
draws the regions and the units' cells into `doc/`, `make read-paths` times
the bank reads and `make memory-clocks` each memory's clock against its write
registers on the sign-off's layout, and `make buffer-count` sorts the
buffers by purpose.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top bench, checkers and the SRAM and clock-gate simulation models |
| `model/` | bit-exact reference model, case generator, analysis |
| `tests/` | unit benches, the cases the project generates and the bad inputs of its checks |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | flow settings and hooks, floorplan, power stacks, yield rules, checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review, verification, physical design, integration |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
