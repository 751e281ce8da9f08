# Borax-ADM

Borax-ADM is the multi-tone phase distance meter of a laser tracker's ranging SoC. It
takes the measurement and reference channels from the converter at 80 MHz, demodulates
four modulation tones in each, removes the optical crosstalk in the reference frame,
corrects the cyclic error from per-tone SRAM tables, resolves each finer tone's order
from the coarser one, and turns every window of 1,024 to 8,192 samples into one 96-bit
record of distance, level, flags and timestamp. Firmware configures it over AXI4-Lite.
The block is one flat level, `borax_adm`, in sky130hd with six SRAM macros: 33,300 cells
at synthesis, about 40,000 placed with scan, tree and repair buffers (taps and fill
aside), on a die of 2,049.5 by 1,366.4 um.

![layout](doc/layout.png)

**Status: not signed off.** The last whole `signoff run` (run 06, commit c40481a) passed
28 checks and left `antenna` open, and the outline misses its utilization target. The
record check failed in that run only on a stale pending row, since removed. RTL freeze
is declared at commit 781fa61: later RTL changes need a reason from a report, a review or
a failing test.

## Targets and results

Figures are from run 06 (its record is in `runs/`), a clean rebuild at commit
c40481a, timed by the sign-off command's own extraction unless marked "project", where
one of the project's scripts made them on the same layout. SRAM paths and power are
estimates, since the SRAM views are typical only.

| Target | Limit | Measured | Met |
|---|---|---|---|
| setup slack, func, ss_100C_1v60 (OCV 5%, 0.35/0.7 ns uncertainty) | >= 0 | +0.364 ns | yes |
| setup slack, shift, ss_100C_1v60 | >= 0 | +2.087 ns | yes |
| hold slack, both modes, worst corner (ff) | >= 0 | +0.069 ns (shift), +0.115 ns (func) | yes |
| port budgets (ADC 5.0 ns from the pin, stream 6.25, AXI 11.25, sync 45) | as limits | sdc, clocks checks pass | yes |
| adc_clk insertion, all sinks (project) | <= 3.5 ns | 3.437 ns | yes |
| adc_clk skew, SRAM clock pins and gated regions included (project) | <= 0.6 ns | 0.576 ns | yes |
| cfg_clk insertion against adc_clk at crossing registers (project) | within 0.5 ns | -0.293 ns worst | yes |
| each regional gate against its plan (project) | within 0.3 ns | -0.110 to +0.104 ns | yes |
| flops behind clock gates, routed netlist (project) | >= 85% | 90.7% | yes |
| timing models against flat timing, ports, three corners (project, run 09) | within 25 ps | 16 ps worst | yes |
| utilization, 3:2 outline (project) | 48% | 36.95%, outline 1.4999 | no |
| static IR drop per rail, SRAMs at 4 mW | <= 3% | 0.20% | yes |
| record latency from window end | <= 150 cycles a tone | 85.5 | yes |
| sync pulse to window start | <= 6 adc_clk edges | 5 (bench `align`) | yes |
| slew, capacitance, fanout | Liberty and SDC | electrical passes | yes |
| DRC, LVS, routing | clean | 0 markers, clean, 0 | yes |
| antennas | none | 6 nets over | no |
| scan: 8 chains, shift through each (project) | pass | 8 chains of 792-793 flops, shift passes | yes |
| no control output unknown after reset (project, four-state) | pass | RTL and final netlist pass | yes |
| coverage, lines and branches | >= 90% | 97.8%, 96.4% | yes |
| mutants, all and control | 26 of 30, 14 of 20 | 26, 14 | yes |
| cells | about 38,000 | 33,300 at synthesis | - |

The design is flat, so flat timing is the sign-off command's own timing of the whole
layout; there is no hierarchy to time across.

## Outline

The die is 2,049.52 by 1,366.40 um (2.80 mm2), the core 2,029.06 by 1,343.68 um, with the
macros in two rows of table, table and capture buffer along the north (R0) and south (MX)
edges, 30 um end gaps and 60 um channels. A row with its gaps is 2,026 um long, which sets
the least core width. With 0.45 mm2 of standard cells (taps, tree and repair buffers
included) the utilization is 37%. The die area that 48% would give with these cells is
about 2.52 mm2 (a 3:2 core of 1,918 by 1,279 um), which could become a goal on
`die_area_um2`, but only with a macro arrangement narrower than the present rows.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the specification: function and arithmetic, windows, clocks, gates, floorplan |
| `doc/interface.rst` | ports, register map, record, collision outcomes, resets |
| `doc/trunk_plan.rst` | the adc_clk trunk plan and its gates |
| `doc/integration.rst` | what the SoC must provide, and the hand-off views |
| `doc/design_review.rst` | the review findings and what covers each |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and which runs each step |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, Python 3 with NumPy, and the sky130A kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks (below), one line each and a count |
| `make` | every result from committed files: synthesis to GDS, views and the picture |
| `make signoff` | `make`, then a whole `signoff run signoff/borax_adm.toml` and the project's own checks |
| `make checks` | the project's own checks of the routed layout, the gate arrivals, clock trees, gating share and timing models among them |
| `make release-views release-reports` | copy the built views into `views/` and the reports of those checks into `reports/`, for the layout to be handed off |
| `make cases` | regenerate `tests/cases/` from the reference model |

`make ci` runs the model's test, `signoff run --only lock,design,bench,mutants`, the flow
through detailed placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the gating share of the
synthesized netlist, the floorplan and scan check and its bad input, the bad inputs of
the project's checks, the four-state simulation of the RTL, the equivalence proof of the
placed netlist against the RTL and its bad input, and `signoff run --early` on the placed
DEF. A check whose key stands in `signoff/pending` counts as open, not failed.

Stages keep their checkpoints in `build/` and rerun when the content of their inputs
changes.

## Open items

- `antenna`: six nets break a met4 side-area ratio in sign-off's check while the router's
  own check passes them: the clock leaf net into `u_table_0.u_sram/clk0` (7135 against
  3487) and five nets 0.4 to 5% over. The router's check does not see them, so its repair
  leaves them alone. A diode beside each SRAM clock pin did not help (run 07); a diode on
  the pin's own wire, or a router check that counts as sign-off's does, is the next work.
- `utilization`: 37% against 48%, for the reason under Outline. Adding logic to reach a
  size is out of scope; only a narrower macro arrangement would close it, which the plan's
  floorplan does not allow.
- The clock insertion and skew pass with 63 ps and 24 ps to spare, and moved by up to
  0.3 ns between layouts (run 05).
- RTL changed after freeze, for the review of the first full pass: the CORDIC keeps six
  bits below the phase unit, so every phase bit is significant (it was always even,
  2^-15 turn), and the steps that set a tone's phase round to nearest instead of flooring
  (the distance was biased by about +1 LSB). The figures above are from run 06, before
  this change. The change has been through the model test, the bench, the project's
  equivalence check and the flow up to the clock tree (run 08, setup +0.234 ns there),
  but not routed or signed off.
- Mutants after the rounding change (run 08): 24 of 30 over all modules, under the bar
  of 26, and 14 of 20 in control logic. The trunk just before it caught 25 of 30 on the
  same draw, so that check failed there too. The new survivor is 14, an inverted bit of a
  tone-1 mixer partial product. It moves the sum by a small fraction of a unit, and a
  tone-1 phase reaches the record only through the integer order, so no run reaches it
  now that normalization rounds. Survivors 0, 5, 6, 18, 19, 90, 91, 93, 97, 98 and 105
  are the ones the trunk's draw leaves as well. None of them is proved harmless, because
  the prover cannot model the kit multiplexers of the reset bypass.
- Weak points found along the way: the control-mutant draw sits exactly at its bar; the model
  takes `DC_SHIFT` and `DC_FREEZE` only as writes before the stream, so only the lower
  `DC_SHIFT` clamp is seen in records (bench `freerun_model`) and the upper one only by
  read-back; a free-running window's timestamp is checked within five adc_clk edges of its
  start, not exactly; the model has no change between free-running and sync mode, nor a
  second `RUN` in one case.
- The committed views and reports (run 09) are of run 06's layout. The RTL of the capture
  buffers has changed since, so sign-off's `rebuilt` check fails on a new layout until
  `make views release-views release-reports` is run on it.
- Not run: metal fill density, and seven-macro floorplans.
