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

![Placed layout](runs/placed_nb1.png)

**Status: not signed off.** The design is placed at full size; the clock tree,
routing, GDS and the whole sign-off run are the next step. Open items stand in
`signoff/pending` and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | +20.4 ps worst setup after detailed placement, ideal clocks | `runs/placement_nb1.rst` |
| APB clock | 100 MHz, asynchronous | +5.1 ns after detailed placement | `runs/placement_nb1.rst` |
| Drain of eight streams | 100 us (100,000 cycles) | 64,087 cycles | bench `workload`, sign-off bench check |
| Transform per stream | 4,600 cycles with two butterflies | 7,933 with one (limit 9,200), 4,003 with two | bench `workload` |
| Standard cells | about 50,000 | 57,919 after synthesis (one butterfly) | `runs/synthesis.rst` |
| SLVT share | at most 25% | 5.0% after synthesis | `runs/synthesis.rst` |
| Outline | rectangle 1.6:1, 52% start | 303.1 x 189.5 um core, 1.599:1, 51.6% | `runs/placement_nb1.rst` |
| Scan | 16 chains, shift at 100 MHz | 16 chains stitched, shift mode constrained | `runs/placement_nb1.rst` |
| Clock skew, insertion | 80 ps, 350 ps | not yet measured (no clock tree) | |
| Static IR drop | 2% per rail | not yet measured | |
| Yield rules | M5/M6 clock trunks, padding, reserved tracks | in force from the floorplan; report from the routed database not yet run | |
| Signal layers | M1 to M7, M8/M9 power | set in the flow | |

## Building and testing

The project needs the ASAP7 kit and OpenROAD-flow-scripts as installed on the
build machine, Python 3 with numpy, Verilator, and the sign-off command
`signoff`. The team's synthesis, place-and-route, simulation and equivalence
tools, with their versions and the step each one runs, are listed in
`tools/README.rst`.

The test command is:

    make test

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement, the SLVT share, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed layout, and the
floorplan check (which must also fail on a bad floorplan). `make signoff`
runs the whole sign-off; `make synth`, `place`, `cts`, `route` and `final` run
the flow by stage into `build/`.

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
