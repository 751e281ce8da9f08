# Borax-ADM

Borax-ADM is the multi-tone phase distance meter of a laser tracker's ranging SoC. It
takes the measurement and reference channels from the converter at 80 MHz, demodulates
four modulation tones in each, removes the optical crosstalk in the reference frame,
corrects the cyclic error from per-tone SRAM tables, resolves each finer tone's order
from the coarser one, and turns every window of 1,024 to 8,192 samples into one 96-bit
record of distance, level, flags and timestamp. Firmware configures it over AXI4-Lite.
The block is one flat level, `borax_adm`, in sky130hd with six SRAM macros: 34,018 cells
at synthesis, 39,196 placed with scan, tree and repair buffers (taps and fill aside), on
a die of 1,934.98 by 1,290.24 um. A five-tone derivative, `borax_adm5`, is built from the
same RTL with seven SRAM macros on a die of 2,106.56 by 1,404.48 um.

![borax_adm and borax_adm5 layouts at one scale](doc/layouts.png)

Release 1.1 and `borax_adm5` at one scale, from `make picture-pair`: macros orange,
cells blue, met5 red.

**Status: release 1.1 and `borax_adm5` release 2.0, neither signed off.** Release 1.1
is release 1.0's layout (commit 9f5da0a) with a functional ECO (run 19). SIGNOFF OPEN:
every check passes but `mutants` (25 of 30 against 26). RTL freeze holds at commit
781fa61. Release 2.0 hands over `borax_adm5`, rebuilt from a clean clone (run 30):
SIGNOFF OPEN, every check passes but `mutants` (24 of 30 against 26), and the project's
equivalence proof of its final netlist gives no verdict. Open items stand in
`signoff/pending`, and the [release notes](doc/release_notes.rst) discuss each.

## Targets and results

Release 1.1's figures are from run 19, a clean rebuild of commit 32c2dcd signed off at
commit af92ea6 (`signoff/borax_adm_eco.toml`). Figures are the sign-off command's own
unless marked "project" (`reports/`). SRAM paths and power are estimates, since the SRAM
views are typical only.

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

`borax_adm5` has the same targets. Its figures are from run 30, the clean rebuild of
release 2.0 (commit ec1c926, layout of run 29), signed off at commit ca27e69
(`signoff/borax_adm5.toml`), and the project's checks in that rebuild.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| setup slack, func and shift, ss | >= 0 | +0.584 ns, +2.616 ns | 30 | yes |
| hold slack, func and shift, ff | >= 0 | +0.088 ns, +0.019 ns | 30 | yes |
| port budgets | as limits | sdc, constrained checks pass | 30 | yes |
| adc_clk insertion (project) | <= 3.5 ns | 3.464 ns at a demodulator register | 30 | yes |
| adc_clk skew (project) | <= 0.6 ns | 0.442 ns | 30 | yes |
| clock slew at registers, tt | <= 150 ps | 145.9 ps | 30 | yes |
| cfg_clk against adc_clk (project) | within 0.5 ns | -0.258 ns worst | 30 | yes |
| each regional gate against its plan, 7 gates (project) | within 0.3 ns | -0.194 ns worst, at `u_cg_capture` | 30 | yes |
| flops behind clock gates, routed (project) | >= 85% | 91.9% | 30 | yes |
| utilization, routed (project) | 48% | 48.73% | 30 | yes |
| 3:2 outline, die area goal | <= 2,990,000 um2 | 2,106.56 x 1,404.48 um, 2,958,621 um2 | 30 | yes |
| static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.32% | 30 | yes |
| record latency from window end | <= 150 cycles a tone | 84.8 | 30 | yes |
| sync pulse to window start | <= 6 adc_clk edges | bench `align` passes | 30 | yes |
| slew, capacitance, fanout | Liberty and SDC | electrical passes | 30 | yes |
| DRC, LVS, routing, antennas | clean, none | drc, lvs, routing, antenna pass | 30 | yes |
| final netlist equal to the RTL | proved | sign-off's equiv passes; the project's proof gives no verdict | 30 | no |
| scan, shift through each chain (project) | pass | 8 chains of 909-910 flops | 30 | yes |
| no control output unknown after reset (project) | pass | RTL and final netlist | 30 | yes |
| coverage, lines and branches | >= 90% | 97.7%, 96.8% | 30 | yes |
| mutants, all and control | 26 of 30, 14 of 20 | 24, 15 | 30 | no |
| timing models against flat timing (project) | within 25 ps | `reports/adm5/timing_model.rpt` | 30 | yes |
| cells | about 40,000 at synthesis (44,000 planned) | 39,612 at synthesis, 46,880 placed | 30 | - |

## Releases

| Release | Layout | Release commit | Sign-off verdict | Signed off |
|---|---|---|---|---|
| 1.0 | commit 9f5da0a, run 17's clean rebuild | 7476e87 (run 18) | SIGNOFF OPEN, 30 passed, open: `mutants` | no |
| 1.1 | 1.0's routed database with the ECO, in `build/eco/` | 4951b4b (run 19) | SIGNOFF OPEN, 29 passed, open: `mutants` | no |
| 2.0 (`borax_adm5`) | commit ec1c926, run 30's clean rebuild, in `build/adm5/` | 4406538 (run 30) | SIGNOFF OPEN, 27 passed, open: `mutants`, `record` (`make signoff`); `--release` fails on `mutants` alone, 29 passed | no |

A release is handed over as `views/` and `reports/` of its release commit, with the final
netlist, GDS and SPEF from `make views`, `make eco-views` or `make adm5-views`; release 2.0's views are
`views/borax_adm5.*` and its reports `reports/adm5/`.

## Building and testing

The project needs the machine's `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3 with NumPy, and the sky130A kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks (listed in the release notes), one line each and a count |
| `make` | every result from committed files: the layout to GDS, views and picture, the ECO of release 1.1 and the derivative |
| `make signoff` | `make`, then whole sign-off runs of release 1.0 (`signoff/borax_adm.toml`), the ECO of release 1.1 (`signoff/borax_adm_eco.toml`) and `borax_adm5` (`signoff/borax_adm5.toml`), and the project's own checks on each, with a summary |
| `make adm5` | the derivative's layout, views and picture in `build/adm5/`; `make adm5-TARGET` runs any flow or check target on it |

`make ci` took 23 minutes on a clean clone of commit 34323d7, with an empty HOME: 14
passed, 4 open, 0 failed. Ten of those minutes are `equivalence_adm5`, whose proof runs
to its 600 s budget without a verdict (listed). A check listed in `signoff/pending`
counts as open. A whole `make signoff` took 106 minutes from a clean clone of commit
ec1c926 (run 30): 19 minutes of layout, then the three sign-off runs one after another
beside the three sets of project checks. It ends in `Error 2` while listed checks fail.
Stages rerun when the content of their inputs changes. The release notes list the other
make targets.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | function and arithmetic, windows, clocks, gates, floorplan, the five-tone derivative |
| `doc/interface.rst` | ports, register map, record, collision outcomes, resets, versions |
| `doc/release_notes.rst` | each release, its open items and weak points, the make targets |
| `doc/trunk_plan.rst` | the adc_clk trunk plan and its gates |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
