# prach_fde

`prach_fde` is the long-format PRACH frequency-domain extractor of an 8T8R
radio unit. It takes one carrier's eight antenna streams (or four at 61.44 Msps)
from a 32-bit sample stream, mixes each stream with its own NCO, decimates it to
1.92 Msps, captures the 1,536-sample preamble sequence in Good-Thomas order,
transforms it in place (3-point pass and radix-2 512-point FFT with block
floating point) and sends 839 bins per stream, with a block exponent, on a
64-bit stream. The block is one flat level on ASAP7 at 1.0 GHz with 15 SRAM
macros. The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`.

![Routed layout of the frozen RTL](runs/frozen_routed.png)

**Status: not signed off.** The RTL is frozen at commit `ec2e462` (the last
change to `rtl/`). The whole sign-off run on the routed layout of that RTL
ends `SIGNOFF OPEN`: 26 checks pass, and two stay open in `signoff/pending`
with their figures and causes, static IR drop and the slew of one scan-enable
leaf net. Its figures are recorded in `runs/signoff.csv`.

## Targets and results

Figures come from the whole sign-off run on the layout of the frozen RTL
(`runs/full_pass.rst`) unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +34.1 ps at SS, hold +7.2 ps at FF, every mode and corner | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | met, crossings bounded at 1.0 ns | sign-off `slack`, `crossings` |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes | sign-off `sdc` |
| Port budgets | 450/400/550/500 ps, APB 4 ns | met; port registers within 19 ps of the mean arrival | sign-off `slack`, `clocks` |
| Clock skew | 80 ps | 51.0 ps at SS, 36.6 ps at FF (own script); 40 ps (sign-off) | `make clock-report` |
| Insertion delay | 350 ps | 303.0 ps at SS, 199.3 ps at FF | `make clock-report` |
| Modes and scan | func and shift, 16 chains, clock gating | both modes timed; 16 chains (pclk 760, clk 15 x 1,070) shift correctly; 1,150 clock gates | `make scan-shift`, sign-off `slack` |
| SLVT share | at most 25% | 6.7% of 84,172 cells | `make vt-share-final` |
| Outline | 1.6:1, 52% start | 303.48 x 189.54 um core, 1.601:1, 51.6% at the floorplan | `make check-floorplan` |
| Edges | as specified | every pin on its edge; transit stages within 20 um of their edges | `make check-floorplan` |
| Signal layers | M1 to M7, M8/M9 power | no signal above M7 | sign-off `routing` |
| Static IR drop | 2% per rail | **4.99% VDD, 4.92% VSS** (107 mW) | sign-off `ir` (pending) |
| Yield rules | clock trunks M5/M6, padding, reserved tracks | all three hold in the routed database | `make yield-report` |
| Slew, capacitance | Liberty's limits | **15 SE pins at 0.361 ns against 0.32 ns** | sign-off `electrical` (pending) |
| Drain of eight streams | 100 us | 64,087 cycles (64.1 us) with one butterfly | bench `workload` |
| Transform per stream | 4,600 cycles with two butterflies | 7,933 with one (limit 9,200), 4,003 with two | bench `workload`, `tools/sim/run_bfly.sh` |
| Cells | about 50,000 | 58,712 after synthesis, 84,172 placed with buffers and scan | sign-off `size`, `placement` |
| DRC, LVS | no class beyond a stock block's | 0 violations in the 124 of 620 windows that the deck ran on (63,937 markers in 15 rules that stock blocks break too); metal traced to every pin, no device extracted | sign-off `drc`, `lvs` |
| Verification | bench, coverage, mutants | 6 runs pass on RTL and netlists; 100% lines and branches; 29 of 30 and 18 of 20 mutants | sign-off `bench`, `gatesim`, `coverage`, `mutants` |

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed on the
build machine, Python 3 with numpy, Verilator, and the sign-off command
`signoff`. The team's synthesis, place-and-route, simulation and equivalence
tools, with their versions and the step each one runs, are listed in
`tools/README.rst`.

The test command is:

    make test

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through placement, the SLVT share, the equivalence proof of the placed netlist
against the RTL, the early sign-off of the placed layout, and the floorplan
check; the floorplan, yield-rule and clock checks must also fail on their bad
inputs. It takes about 20 minutes. `make signoff` builds every stage to GDS
and the hand-off views from a clean checkout, runs the whole sign-off and then
the project's own checks (SLVT share, clock skew and insertion, yield rules,
scan shift through every chain, four-state check, floorplan). `make synth`,
`place`, `cts`, `route`, `eco`, `final` and `handoff` run the flow by stage
into `build/`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top bench, checkers and the SRAM simulation models |
| `model/` | bit-exact reference model, case generator, analysis |
| `tests/` | unit benches and the cases the project generates |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | flow settings and hooks, floorplan, yield rules, checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review, verification, physical design |
| `runs/` | run table and records |
| `tools/` | everything that names the team's tools |
