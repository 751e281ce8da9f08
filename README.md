# Borax-ADM

Borax-ADM is the multi-tone phase distance meter of a laser tracker's ranging SoC. It
takes the measurement and reference channels from the converter at 80 MHz, demodulates
four modulation tones in each, removes the optical crosstalk in the reference frame,
corrects the cyclic error from per-tone SRAM tables, resolves each finer tone's order
from the coarser one, and turns every window of 1,024 to 8,192 samples into one 96-bit
record of distance, level, flags and timestamp. Firmware configures it over AXI4-Lite.
The block is one flat level, `borax_adm`, in sky130hd with six SRAM macros: 34,018 cells
at synthesis, 39,196 placed with scan, tree and repair buffers (taps and fill aside), on
a die of 1,934.98 by 1,290.24 um. A five-tone derivative, `borax_adm5`, is being built
from the same RTL.

![layout](doc/layout.png)

**Status: release 1.1, not signed off.** Release 1.1 is release 1.0's layout (commit
9f5da0a) with a functional ECO that stores `CAPTURE.TONE` only by the write that starts a
capture, as the interface specification says, and reads `ID` version 2 (run 19). Its
verdict is SIGNOFF OPEN. Every check passes but `mutants`, whose all-modules draw catches
25 of 30 mutants against a bar of 26. RTL freeze is declared at commit 781fa61 and holds,
because `make` applies the ECO's patch (`eco/release_1_1.patch`) to a copy of the RTL and
still rebuilds release 1.0.

Every other target is met. Open, with their figures in `signoff/pending`, are
`borax_adm_eco:mutants:all` (that draw) and `mutant_proofs` (the module proof of
mutant 0 gets no verdict at 600 s). Release 1.0's known `CAPTURE.TONE` fault, which the
ECO fixes, stays listed in `borax_adm:bench:run/test=gates`,
`borax_adm:gatesim:synth/test=gates`, `borax_adm:gatesim:final/test=gates`,
`borax_adm:coverage:run` and `borax_adm:mutants:run`. The
[release notes](doc/release_notes.rst) discuss these and the other open points.

## Targets and results

Every figure is of release 1.1, the ECO on run 17's layout, from run 19. That run is a
clean rebuild of commit 32c2dcd, signed off at commit af92ea6 (`signoff/borax_adm_eco.toml`),
which changed no layout input. Figures are the sign-off command's own unless marked
"project", where one of the project's scripts made them on the same layout (`reports/`).
SRAM paths and power are estimates, since the SRAM views are typical only.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| setup slack, func, ss_100C_1v60 (OCV 5%, 0.35/0.7 ns uncertainty) | >= 0 | +0.390 ns | 19 | yes |
| setup slack, shift, ss_100C_1v60 | >= 0 | +2.728 ns | 19 | yes |
| hold slack, both modes, worst corner (ff) | >= 0 | +0.097 ns hold and +0.095 ns removal (func), +0.097 ns (shift) | 19 | yes |
| port budgets (ADC 5.0 ns from the pin, stream 6.25, AXI 11.25, sync 45) | as limits | sdc, clocks checks pass | 19 | yes |
| adc_clk insertion, all sinks, SRAM pins at their later edge (project) | <= 3.5 ns | 3.397 ns | 19 | yes |
| adc_clk skew, SRAM clock pins and gated regions included (project) | <= 0.6 ns | 0.284 ns | 19 | yes |
| cfg_clk against adc_clk at crossing registers (project) | within 0.5 ns | -0.165 ns worst | 19 | yes |
| each regional gate against its plan (project) | within 0.3 ns | -0.234 ns worst, at `u_cg_capture` | 19 | yes |
| flops behind clock gates, routed netlist (project) | >= 85% | 90.7% | 19 | yes |
| utilization on the routed layout (project): standard cells with taps, diodes and buffers, fill and decap left out, over the core less the macros | 48% | 48.93% | 19 | yes |
| 3:2 outline, die area goal | <= 2,520,000 um2 | 1,934.98 x 1,290.24 um, 2,496,589 um2 | 19 | yes |
| static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.21% | 19 | yes |
| record latency from window end | <= 150 cycles a tone | 86.5 | 19 | yes |
| sync pulse to window start | <= 6 adc_clk edges | 5 (bench `align`) | 19 | yes |
| slew, capacitance, fanout | Liberty and SDC | electrical passes | 19 | yes |
| DRC, LVS, routing | clean | 0 markers, clean, 0 | 19 | yes |
| antennas | none | 0 nets | 19 | yes |
| ECO: what [frozen] keeps (ports, pins, outline, clock tree, placement of release 1.0's cells, met5 and via4) | unchanged | 0 changes; 76 cells added, the 14 listed cells removed | 19 | yes |
| final netlist equal to the patched RTL (project, equivalence proof) | proved | 546 of 546 compare points | 19 | yes |
| scan: 8 chains, shift through each (project) | pass | 8 chains of 796-797 flops | 19 | yes |
| no control output unknown after reset (project, four-state) | pass | patched RTL and final netlist | 19 | yes |
| coverage, lines and branches | >= 90% | 97.7%, 96.8% | 19 | yes |
| mutants, all and control | 26 of 30, 14 of 20 | 25, 14 | 19 | no |
| timing models against flat timing, ports, three corners (project) | within 25 ps | `reports/timing_model.rpt` | 19 | yes |
| cells | about 38,000 | 34,302 at synthesis of the patched RTL | 19 | - |

The five-tone derivative `borax_adm5` has the same targets, and its figures will come
from its own runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup slack, func and shift | >= 0 | not yet measured | - |
| hold slack, both modes | >= 0 | not yet measured | - |
| port budgets | as limits | not yet measured | - |
| adc_clk insertion, skew (project) | <= 3.5 ns, <= 0.6 ns | not yet measured | - |
| cfg_clk against adc_clk (project) | within 0.5 ns | not yet measured | - |
| each regional gate (project) | within 0.3 ns | not yet measured | - |
| flops behind clock gates, routed (project) | >= 85% | not yet measured | - |
| utilization, routed (project) | 48% | not yet measured | - |
| 3:2 outline, die area goal | from the first full pass | not yet measured | - |
| static IR drop per rail | <= 3% | not yet measured | - |
| record latency from window end | <= 150 cycles a tone | not yet measured | - |
| sync pulse to window start | <= 6 adc_clk edges | not yet measured | - |
| slew, capacitance, fanout | Liberty and SDC | not yet measured | - |
| DRC, LVS, routing, antennas | clean, none | not yet measured | - |
| ECO: what [frozen] keeps | unchanged | not yet measured | - |
| final netlist equal to the RTL (project) | proved | not yet measured | - |
| scan, shift through each chain (project) | pass | not yet measured | - |
| no control output unknown after reset (project) | pass | not yet measured | - |
| coverage, lines and branches | >= 90% | not yet measured | - |
| mutants, all and control | the sign-off's bars | not yet measured | - |
| timing models against flat timing (project) | within 25 ps | not yet measured | - |
| cells | about 40,000 at synthesis (44,000 planned) | 39,612 at synthesis, 7,278 flops, 91.9% behind gates | `make adm5-synth-report`, c1da0a5 |

## Releases

| Release | Layout | Release commit | Sign-off verdict | Signed off |
|---|---|---|---|---|
| 1.0 | commit 9f5da0a, run 17's clean rebuild | 7476e87 (run 18) | SIGNOFF OPEN, 30 passed, open: `mutants` | no |
| 1.1 | 1.0's routed database with the ECO, in `build/eco/` | 4951b4b (run 19) | SIGNOFF OPEN, 29 passed, open: `mutants` | no |
| `borax_adm5` | in progress | - | - | - |

A release is handed over as `views/` and `reports/` of its release commit. GDS and SPEF
come from `make views` and `make eco-views`.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the sky130A kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks (listed in the release notes), one line each and a count |
| `make` | every result from committed files: the layout to GDS, views and picture, the ECO of release 1.1 and the derivative |
| `make signoff` | `make`, then whole sign-off runs of release 1.0 (`signoff/borax_adm.toml`) and of the ECO of release 1.1 (`signoff/borax_adm_eco.toml`), and the project's own checks on both |

`make ci` takes about 12 minutes on a clean clone with an empty HOME (run 19). A check
whose key stands in `signoff/pending` counts as open, not failed, and so does a sign-off
run that ends with pending items. A whole `make signoff` from a clean clone took 55
minutes at the Makefile's thread counts, for releases 1.0 and 1.1 before the derivative
was added. It now ends with `make: *** [Makefile:...: signoff] Error 1` from the project
check `mutant-proofs` alone, the listed row `mutant_proofs`. A summary that names each
failing project check and whether it is listed is being added to its end. Stages keep
their checkpoints in `build/` and rerun when the content of their inputs changes. The
release notes list the other make targets.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | function and arithmetic, windows, clocks, gates, floorplan, five tones |
| `doc/interface.rst` | ports, register map, record, collision outcomes, resets, versions |
| `doc/release_notes.rst` | each release, its open items and weak points, the make targets |
| `doc/trunk_plan.rst` | the adc_clk trunk plan and its gates |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
