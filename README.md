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

![Routed layout of release 1.2](runs/release_1_2_routed.png)

**Status: signed off.** One `make signoff` from a clean checkout of commit
`638bcf4` ended `SIGNOFF PASS` with every own check passing and
`signoff/pending` empty (release 1.2, `runs/release_1_2.rst`), and
`signoff run --release` on the same build passed as well. Releases 1.1 (`289b41a`,
`runs/release_1_1.rst`) and 1.0 (`5f315a8`, `runs/release_1_0.rst`) passed
both too. Release 1.2 has the RTL of release 1.1 and a new clock and hold
flow: clock gates drive their registers directly, each memory is clocked
with the block's earliest register, the scan chains are re-ordered after the
tree and hold repair may use the kit's hold buffers. That took the hold
buffers from 16,637 to 5,257 (`runs/buffers.rst`), and global routing now
ends with no edge over capacity. The RTL changed after the freeze at
`ec2e462` for two reasons given in the records: the CORDIC's guard bits (the
model test's accuracy bound) and a clock gate in front of every memory (the
static drop).

## Targets and results

Figures come from the release run, one `make signoff` from a clean checkout
of commit `638bcf4` (`runs/release_1_2.rst`), unless the check column names
another run. Figures that involve the memories rest on their typical-only
timing and power views and are estimates.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +72.6 ps at SS (shift +216.0 ps), hold +10.3 ps at FF, every mode and corner | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met, crossings bounded at 1.0 ns | sign-off `slack`, `crossings` |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes | sign-off `sdc` |
| Port budgets | 450/400/550/500 ps, APB 4 ns | met; port registers within 22.7 ps of the mean arrival | sign-off `slack`, `clocks` |
| Clock skew | 80 ps | 53.9 ps at SS, 38.7 ps at FF (own report); 39.4 ps (sign-off) | `make clock-report` |
| Insertion delay | 350 ps | 304.7 ps at SS, 207.0 ps at FF | `make clock-report` |
| Modes and scan | func and shift, 16 chains, clock gating | both modes timed; 16 chains (pclk 760, clk 1,076 and 14 x 1,077) shift correctly; a gate on every memory and 1,161 on the registers | `make scan-shift`, sign-off `slack` |
| SLVT share | at most 25% | 10.6% | `make vt-share-final` |
| Outline | 1.6:1, 52% start, fixed at RTL freeze | 303.480 x 189.540 um core (1.601:1), die 59,670 um2, 51.7% at the floorplan | `make check-floorplan`, sign-off `goals` |
| Edges | as specified | every pin on its edge; transit stages within 20 um of their edges | `make check-floorplan` |
| Signal layers | M1 to M7, M8/M9 power | no signal above M7 | sign-off `routing` |
| Static IR drop | 2% per rail, 3 mW a bank, 2 mW a smaller memory | 0.75% VDD, 1.11% VSS (68.3 mW), from 16 um pads every 50 um | sign-off `ir` |
| Yield rules | clock trunks M5/M6, padding, reserved tracks | all three hold in the routed database; each of the 143 clock nets above the leaves has its trunk on M5/M6 | `make yield-report` |
| Slew, capacitance, fanout | Liberty's limits | none over | sign-off `electrical` |
| Drain of eight streams | 100 us | 64,087 cycles (64.1 us) with one butterfly | bench `workload` |
| Transform per stream | 4,600 cycles with two butterflies | 7,933 with one (limit 9,200) | bench `workload` |
| Cells | about 50,000 | 59,004 after synthesis, 72,478 placed with buffers and scan, 5,257 of them hold buffers | sign-off `size`, `placement`, `make buffer-count` |
| DRC, LVS | no class beyond a stock block's | 0 violations in the 124 of 620 windows that the deck ran on; metal traced to every pin, no device extracted | sign-off `drc`, `lvs` |
| Verification | bench, coverage, mutants | 6 runs pass on RTL and netlists; 100% lines and branches; 30 of 30 and 18 of 20 mutants | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Global routing | no overflow before detailed routing | 0 edges over capacity (6 in release 1.1); detailed routing ends with 0 violations | flow log, `runs/release_1_2.rst` |

## Open items

- The memory clock target is the block's earliest register at placement,
  and after routing 9 of the 15 memories arrive after their earliest write
  register, so they keep more hold buffers than a target taken from each
  memory's own writers would (`doc/physical.rst`, Memory clocks).
- Setup slack at SS fell from +80.2 to +72.6 ps and the routed wire length
  rose by 2.5%; `runs/release_1_2.rst` says what was read and that no single
  cause was isolated.
- The units are not placed where the plan draws them. The placer puts most
  of the transform engine in the east region and part of the front end in
  tower 1's channel; holding them to the plan overflowed global routing by
  15,790 tracks. The bank read path is timed as built.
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
bad inputs of the floorplan, yield-rule, clock, SLVT and hand-off checks,
each of which must fail. It takes about 20 minutes.

`make signoff` builds every stage to GDS and the hand-off views from a clean
checkout, runs the whole sign-off (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`) and then the project's own checks: model tests, SLVT
share, clock skew and insertion, yield rules, scan shift through every chain,
four-state check, floorplan. `make handoff` writes the views into
`build/prach_fde/handoff/` and checks them. `make synth`, `place`, `cts`,
`route`, `eco` and `final` run the flow by stage into `build/`; a stage whose
scripts changed is redone with every stage after it. `make unit-map` counts
each unit's cells by 20 um strip of the placement, and `make read-paths` times
the bank reads on the sign-off's layout.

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
