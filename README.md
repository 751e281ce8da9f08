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
same RTL with seven SRAM macros on a die of 2,106.56 by 1,404.48 um, and a 100 MHz speed
grade, `borax_adm_100`, from release 1.2's RTL with a pipelining patch on a die of 1,955.68
by 1,303.84 um.

![borax_adm and borax_adm5 layouts at one scale](doc/layouts.png)

Release 1.1 and `borax_adm5` at one scale, from `make picture-pair`: macros orange,
cells blue, met5 red.

**Status: releases 1.1, 1.2 and `borax_adm5` release 2.0, none signed off.** Release 1.1
is release 1.0's layout (commit 9f5da0a) with a functional ECO (run 19). SIGNOFF OPEN:
every check passes but `mutants` (25 of 30 against 26). RTL freeze holds at commit
781fa61. Release 2.0 hands over `borax_adm5`, rebuilt from a clean clone (run 30): SIGNOFF
OPEN, every check passes but `mutants` (24 of 30 against 26); the project's equivalence
proof of its final and placed netlists passes (run 31). Release 1.2 is the power-recovery
layout `borax_adm_lp`, built from synthesis on release 1.1's outline and pins (runs 34 and
35): 55.75 mW against the goal of 56.0, every target met, sign-off open on `mutants` alone
(25 of 30). The speed grade `borax_adm_100` (release 3.0, first part) runs adc_clk at 10 ns
and cfg_clk at 20 ns with release 1.2's function at the ports: its RTL, release 1.2's with
`speed/release_3_0.patch`, is frozen from commit 1c52038. Its first full pass (run 37)
meets every target of its limits and the project's checks; its whole sign-off run failed
on `mutants` (listed: the same 25 of 30 and the same survivors as release 1.2) and on
`record` (the level's first run, whose figures the record run then wrote). Rebuilt in a
clean `make signoff` (run 38) to the same layout, it is SIGNOFF OPEN on `mutants` alone,
29 passed. It is not released. Open items stand in `signoff/pending`, and the
[release notes](doc/release_notes.rst) discuss each.

## Targets and results

Figures are the sign-off command's own unless marked "project" (`reports/`, `reports/lp/`),
from run 19 (release 1.1, clean rebuild of commit 32c2dcd signed off at af92ea6), run 35
(release 1.2, clean rebuild of commit cec2a04), run 30 (release 2.0, clean rebuild of
commit ec1c926) and run 37 (the speed grade's first full pass, layout of commit 584484c,
signed off at c60e2da). The speed grade's limits are the block's at adc_clk 10 ns and
cfg_clk 20 ns, with the port budgets in the same ns and crossings bounded by 10 ns. SRAM
paths and power are estimates, since the SRAM views are typical only. A figure that misses
its limit is in bold.

| Target | Limit | 1.1 | 1.2 (`borax_adm_lp`) | 2.0 (`borax_adm5`) | 3.0 (`borax_adm_100`), run 37 |
|---|---|---|---|---|---|
| setup slack, func / shift, ss (OCV 5%, 0.35/0.7 ns uncertainty) | >= 0 | +0.390 / +2.728 ns | +0.678 / +2.669 ns | +0.584 / +2.616 ns | +0.458 / +2.509 ns |
| hold slack, worst mode, ff | >= 0 | +0.095 ns | +0.103 ns | +0.019 ns | +0.092 ns |
| port budgets (ADC 5.0 ns from the pin, stream 6.25, AXI 11.25, sync 45) | as limits | pass | pass | pass | pass |
| adc_clk insertion, all sinks, SRAM pins at their later edge (project) | <= 3.5 ns | 3.397 ns | 3.447 ns | 3.464 ns | 3.377 ns |
| adc_clk skew, all sinks (project) | <= 0.6 ns | 0.284 ns | 0.460 ns | 0.442 ns | 0.405 ns |
| cfg_clk against adc_clk at crossing registers (project) | within 0.5 ns | -0.165 ns | +0.186 ns | -0.258 ns | +0.236 ns |
| each regional gate against its plan (project) | within 0.3 ns | -0.234 ns | -0.211 ns | -0.194 ns | -0.218 ns |
| flops behind clock gates, routed (project) | >= 85% | 90.7% | 91.7% | 91.9% | 92.3% |
| utilization, routed (project): cells with taps, diodes and buffers over the core less the macros | 48% within 1 point | 48.93% | 48.97% | 48.73% | 48.04% (aim 48.0 to 48.3%) |
| power over the workload, tt (release 1.2's goal) | <= 56.0 mW | 59.87 mW | 55.75 mW | 75.92 mW | 65.48 mW (no goal) |
| abstract's outline and pin shapes equal to release 1.1's (project) | equal | - | equal | - | - |
| 3:2 outline, die area | <= 2,520,000 um2 (2.0: 2,990,000) | 2,496,589 um2 | 2,496,589 um2 | 2,958,621 um2 | 2,549,894 um2 (goal not yet set) |
| static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.21% | 0.21% | 0.32% | 0.26% |
| record latency from window end | <= 150 cycles a tone | 86.5 | 86.5 | 84.8 | 87.5 |
| sync pulse to window start | <= 6 adc_clk edges | 5 | bench `align` passes | bench `align` passes | 5, bench `align` at 10 ns |
| slew, capacitance, fanout; clock slew at tt <= 150 ps | as limits | pass | pass, 132.8 ps | pass, 145.9 ps | pass, 110.0 ps |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | clean |
| final netlist equal to the RTL (project, equivalence proof) | proved | proved | proved | proved (run 31) | proved |
| scan, shift through each of 8 chains (project) | pass | pass | pass | pass | pass |
| no control output unknown after reset (project, four-state) | pass | pass | pass | pass | pass |
| coverage, lines and branches | >= 90% | 97.7%, 96.8% | 97.7%, 96.8% | 97.7%, 96.8% | 97.7%, 96.8% |
| mutants, all | 26 of 30 | **25** | **25** | **24** | **25** |
| cells at synthesis | about 38,000 | 34,302 | 34,833 | 39,612 | 36,039 (ceiling 76,000) |

Release 1.1's ECO also keeps what its `[frozen]` table names (0 changes, run 19), and
each release's timing models agree with flat timing within 25 ps (`reports/`).

## Releases

| Release | Layout | Release commit | Sign-off verdict | Signed off |
|---|---|---|---|---|
| 1.0 | commit 9f5da0a, run 17's clean rebuild | 7476e87 (run 18) | SIGNOFF OPEN, 30 passed, open: `mutants` | no |
| 1.1 | 1.0's routed database with the ECO, in `build/eco/` | 4951b4b (run 19) | SIGNOFF OPEN, 29 passed, open: `mutants` | no |
| 2.0 (`borax_adm5`) | commit ec1c926, run 30's clean rebuild, in `build/adm5/` | 4406538 (run 30) | SIGNOFF OPEN, 27 passed, open: `mutants`, `record` (`make signoff`); `--release` fails on `mutants` alone, 29 passed | no |
| 1.2 (`borax_adm_lp`) | commit cec2a04, run 35's clean rebuild, in `build/lp/` | a84f7ed (run 35) | SIGNOFF OPEN, 30 passed, open: `mutants`, `rebuilt` passing (`make signoff` on a clean clone of c60e2da, run 38); `--release` fails on `mutants` alone, 29 passed (run 35) | no |

A release is handed over as `views/` and `reports/` of its release commit, with the final
netlist, GDS and SPEF from `make views`, `make eco-views`, `make adm5-views` or `make lp-views`;
release 2.0's views are `views/borax_adm5.*` and its reports `reports/adm5/`, release 1.2's
`views/borax_adm_lp.*` and `reports/lp/`.

## Building and testing

The project needs the machine's `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3 with NumPy, and the sky130A kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks (listed in the release notes), one line each and a count |
| `make` | every result from committed files: the layout to GDS, views and picture, the ECO of release 1.1, the derivative, the power-recovery layout and the speed grade |
| `make signoff` | `make`, then whole sign-off runs of release 1.0 (`signoff/borax_adm.toml`), the ECO of release 1.1 (`signoff/borax_adm_eco.toml`), `borax_adm5` (`signoff/borax_adm5.toml`), `borax_adm_lp` (`signoff/borax_adm_lp.toml`) and `borax_adm_100` (`signoff/borax_adm_100.toml`), and the project's own checks on each, with a summary |
| `make adm5` | the derivative's layout, views and picture in `build/adm5/`; `make adm5-TARGET` runs any flow or check target on it |
| `make lp` | the power-recovery layout of release 1.2 in `build/lp/`; `make lp-TARGET` runs any flow or check target on it, `make lp-views` builds its views, `make lp-check-pins` compares its abstract with release 1.1's |
| `make adm100` | the 100 MHz speed grade's layout to GDS in `build/g100/`; `make adm100-TARGET` runs any flow or check target on it, `make adm100-checks-summary` its project checks, `make adm100-power-breakdown` its power beside release 1.2's (`reports/g100/`) |
| `make power-breakdown` | the sign-off's power check of a layout broken down by kind, clock level, gate and unit (`reports/power_breakdown_1_1.rpt`, `reports/lp/`) |

`make ci` took 14.6 minutes on a clean clone of commit 8dc7b4c with an empty HOME, beside
a whole sign-off run (run 38): 26 passed, 5 open (the mutant draws of the five levels,
listed), 0 failed. The four levels run side by side at four threads each; their checks
took 828 s (four-tone and release 1.1), 873 s (`borax_adm5`), 705 s (`borax_adm_lp`) and
718 s (`borax_adm_100`). A check listed in `signoff/pending` counts as open. A whole `make
signoff` took 140 minutes from a clean clone of commit c60e2da (run 38): 28.5 minutes of
layout, then the five sign-off runs in two chains beside the five sets of project checks. It ends in
`Error 2` while listed checks fail. Stages rerun when the content of their inputs changes. The release notes list the other
make targets.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | function and arithmetic, windows, clocks, gates, floorplan, the five-tone derivative, power recovery, the 100 MHz speed grade |
| `doc/interface.rst` | ports, register map, record, collision outcomes, resets, versions |
| `doc/release_notes.rst` | each release, its open items and weak points, the make targets |
| `doc/trunk_plan.rst` | the adc_clk trunk plan and its gates |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |
