# Borax-ADM

Borax-ADM is the multi-tone phase distance meter of a laser tracker's ranging SoC. It
takes the measurement and reference channels from the converter at 80 MHz, demodulates
four modulation tones in each, removes the optical crosstalk in the reference frame,
corrects the cyclic error from per-tone SRAM tables, resolves each finer tone's order
from the coarser one, and turns every window of 1,024 to 8,192 samples into one 96-bit
record of distance, level, flags and timestamp. Firmware configures it over AXI4-Lite.
The block is one flat level, `borax_adm`, in sky130hd with six SRAM macros: 34,018 cells
at synthesis, 39,196 placed with scan, tree and repair buffers (taps and fill aside), on
a die of 1,934.98 by 1,290.24 um.

![layout](doc/layout.png)

**Status: release 1.1, not signed off.** Release 1.1 is release 1.0's layout (commit
9f5da0a) with a functional ECO that stores `CAPTURE.TONE` only by the write that starts a
capture, as the interface specification says, and reads `ID` version 2 (run 19). It is
handed over with the views in `views/` and the reports in `reports/` of the release
commit named under Release 1.1 below. Its sign-off verdict is SIGNOFF OPEN: every check
passes but `mutants`, whose all-modules draw catches 25 of 30 mutants against a bar of
26. The block is therefore not signed off. RTL freeze is declared at commit 781fa61 and
holds: the ECO's RTL change is a patch (`eco/release_1_1.patch`) that `make` applies to a
copy, so that `make` still rebuilds release 1.0. Later RTL changes before the freeze each
have a reason from a report, a review or a failing test: the capture buffers on port 0
(review finding F3), the record read as three words (F1, run 12), the capture buffers'
port-1 clock pin, and the CORDIC and rounding change (run 08).

## Targets and results

Every figure is of release 1.1, the ECO on run 17's layout, from run 19: a clean rebuild
of commit 32c2dcd, signed off at commit af92ea6 (`signoff/borax_adm_eco.toml`), which
changed no layout input. Figures are the sign-off command's own unless marked
"project", where one of the project's scripts made them on the same layout
(`reports/`). SRAM paths and power are estimates, since the SRAM views are typical only.
Run 18's record lists release 1.0's worst paths of each mode and corner and the known
risks with their figures; run 19 gives the ECO's changes to them.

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

The sign-off's `rtl` check passes with the note "not a full proof: 786 of 19607 compare
points rest on 20000 random cycles", for the `partial_high` registers of the
`u_demod_bank` mixers, whose next states its prover does not settle one by one. The
project's equivalence proof covers the final netlist as a whole: with registers free and
`scan_en` and `test_mode` held low, every output and every macro input pin of the routed
netlist (tree, repair and hold buffers, antenna diodes and the ECO stage's clock trim
included) is proved equal to the RTL (`make equivalence-final`, run 18, for release 1.0;
`make equivalence-eco` against the patched RTL, run 19, for release 1.1). It does not
pair registers, so it says nothing of a register's state that never reaches a port or a
macro pin.

The design is flat, so flat timing is the sign-off command's own timing of the whole
layout; there is no hierarchy to time across.

## Release 1.1

| Item | Value |
|---|---|
| layout | release 1.0's routed database (commit 9f5da0a) with the functional ECO of `eco/release_1_1.patch`, built by `make` into `build/eco/` |
| what changed since 1.0 | `CAPTURE.TONE` is stored only by the write that starts a capture; `ID` reads version 2 (the interface specification, section Versions); the bench has the mode-change cases and the `CAPTURE.TONE` check (run 19) |
| cells | 66 carried from the patched RTL's synthesis and 10 buffers added, 14 removed; no macro, pin, power strap or clock tree cell moved |
| views and reports handed over | `views/` and `reports/` of the release commit; GDS and SPEF come from `make eco-views` |
| release commit | 4951b4b: views, reports, `runs/signoff.csv` and the record of run 19 as handed over |
| sign-off verdict | SIGNOFF OPEN, 29 passed, open: `mutants` (`signoff/borax_adm_eco.toml`); `--release` at the release commit fails on `mutants` alone, 30 passed (run 19) |
| signed off | no |

The block is not signed off. The ECO's all-modules draw catches 25 of 30 mutants against
26, with the same five survivors as release 1.0, listed as `borax_adm_eco:mutants:all`
in `signoff/pending` with the three attempts of release 1.0. Release 1.0's own
configuration stays buildable and is signed off with the frozen RTL, whose `gates` run
now fails on `CAPTURE.TONE`; that run and the checks that it stops are listed in
`signoff/pending` as release 1.0's known fault.

## Release 1.0

| Item | Value |
|---|---|
| layout | commit 9f5da0a (run 17's clean rebuild; `make` rebuilds it from any later commit of release 1.0, since none changes a layout input) |
| views and reports handed over | `views/` (LEF, Liberty at three corners, netlist, SDC of both modes) and `reports/`, unchanged since commit 487474a but for `reports/utilization.rpt` (run 18); GDS and SPEF come from `make views` |
| release commit | 7476e87: views, reports, `runs/signoff.csv` and the records of runs 17 and 18 as handed over |
| sign-off verdict | SIGNOFF OPEN, 30 passed, open: `mutants`; `--release` at the release commit fails on `mutants` alone, 29 passed (run 18) |
| signed off | no |

Release 1.0 was not signed off. At its release two items stood open in `signoff/pending`,
each with its best figure: `borax_adm:mutants:all`, where the all-modules draw catches 25
of 30 mutants against 26 (now `borax_adm_eco:mutants:all`, judged on the ECO), and
`mutant_proofs`, where the module proof of mutant 0 with free clocks gets
no verdict in 600 s (2,400 s with PDR) while its harness proof and the other eight pass.
Three attempts were made on the draw: per-module proofs, the `order` case that killed
mutant 14, and the harness proofs that show all five survivors change no output with
`test_mode` low (run 10). The sign-off's own proof step cannot model the design, and
survivors 18 and 19 can change a port when `test_mode` switches during operation, so
the item is not a tool fault. RTL freeze stays at 781fa61.

## Outline

The tables stand in two rows in the west part of the die, north (R0) and south (MX), with
a 15 um west gap and a 40 um channel. The capture buffers are turned a quarter turn
(R270) in a column at the east edge, port 0 alone in use, with a 90 um corridor between
them and the table rows. The band between the table rows holds the datapath at about 60%
cell density; the host logic sits in the pocket north of the column, under the north
pins. The first arrangement, rows of table, table and capture buffer, set a least core
width of 2,026 um and reached only 37% (run 06). The specification's floorplan section
gives the sizes and why each was chosen; run 12 records the global routes that set them.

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
| `make signoff` | `make`, then whole sign-off runs of release 1.0 (`signoff/borax_adm.toml`) and of the ECO of release 1.1 (`signoff/borax_adm_eco.toml`), and the project's own checks on both |
| `make checks` | the project's own checks of the routed layout (gate arrivals, clock trees, gating share, utilization and timing models among them), the equivalence proof of the final netlist and the mutant proofs |
| `make release-views release-reports` | copy the built views into `views/` and the reports of those checks into `reports/`, for the layout to be handed off |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make power-sources` | write sign-off's met5 feed points from the final layout's straps |
| `make capture-access capture-supply` | route the capture buffers' nets alone in both orientations, and count the vias on their supply bars |
| `make mutant-proofs` | the equivalence proofs of surviving mutants (run 10) |
| `make eco-views eco-picture` | the ECO of release 1.1: the patched copy of the RTL, its synthesis, the changed cones carried into release 1.0's routed database, fill, GDS, views and picture (run 19) |
| `make eco-checks` | the project's own checks on the ECO's layout, and the proof that its final netlist equals the patched RTL, with its bad input |
| `make eco-release-views eco-release-reports` | copy the ECO's views and reports into `views/` and `reports/` |

`make ci` runs the model's test, `signoff run --only lock,design,bench,coverage,mutants` on
release 1.0's RTL and on the ECO's patched copy (where every bench run must pass), the flow
through detailed placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the gating share of the
synthesized netlist, the floorplan and scan check and its bad input, the bad inputs of
the project's checks, the four-state simulation of the RTL, the equivalence proof of the
placed netlist against the RTL and its bad input, and `signoff run --early` on the placed
DEF. A check whose key stands in `signoff/pending` counts as open, not failed, and so
does a sign-off run that ends with pending items. On a clean clone with an empty HOME it
takes about 12 minutes (run 19). `make checks` adds the proofs that take longer: the
equivalence of the final netlist and its bad input, and the mutant proofs and their bad
inputs.

Stages keep their checkpoints in `build/` and rerun when the content of their inputs
changes.

## Open items

- `mutants`: the all-modules draw catches 25 of 30 against 26. Each of its five
  survivors (0, 5, 6, 18 and 19) is proved to change no output of its module, or of a
  harness that joins it with its neighbours as the top level does, with `test_mode` low
  (`make mutant-proofs`, run 10). The sign-off counts only its own proofs, and its proof
  step cannot model this design: the record FIFO's array, written under twelve fine clock
  gates, stays a memory cell with twelve write clocks that its prover cannot read. With
  `test_mode` switched during operation, 18 and 19 can change a port; no bench run does
  that, since it is no function-mode sequence and 19 also needs 2^20 `ts_clk` cycles. The
  module proof of 0 with free clocks stays undecided (`mutant_proofs`, run by `make checks`). Three attempts:
  per-module proofs, the `order` case that killed mutant 14, and the harness proofs
  (run 10). The control draw passes at 14 of 20, exactly at its bar. The ECO's draw has
  the same mutants and survivors (run 19).
- The clock insertion has 103 ps to spare in release 1.1 (105 ps in 1.0, after the ECO
  stage's clock trim of run 16). The capture region sets it, and its gate cannot come
  earlier within the trunk plan's 0.3 ns tolerance; the trunk plan document says what
  sets the margin. Runs moved the insertion by up to 0.45 ns between layouts of the same
  floorplan (runs 14 and 15).
- The neck between the band and the pocket carries 212 nets against 285 tracks (74%),
  above the plan's 70%, after the record went to three words; the layout routes clean.
- Release 1.0's RTL keeps its `CAPTURE.TONE` fault, which the `gates` run shows; its
  configuration lists that run and the checks that it stops (`signoff/pending`), so its
  coverage and mutants are judged on the ECO's patched RTL only (run 19).
- Weak points found along the way: bench writes can only land on cfg_clk edges, so each
  boundary of the mode-change cases is tried at one parity; the `dcloop` case runs its
  finest tone at 3.4 cycles a window to make the DC loop visible in records, so its
  distances are not physical; the exact timestamp check relies on syncs that set ts_clk's
  phase in the bench; `RECORD_COUNT` is read at one fixed time after each run; the ECO's
  cone search proves each reused net with ABC but finds a changed input pin by
  simulation first, so it needs the final equivalence proof, which passes; the harness
  proofs of the mutant survivors (run 10) were run on release 1.0's RTL, and the ECO
  changes `host_regs`, which the harness of mutant 19 includes; the floorplan check
  reads the gaps from the flow's settings, so a wrong gap set there passes it unless it
  is a fixed target.
- The bench's twelve runs took 46 to 48 s in run 19's sign-off runs, which ran side by
  side, against the 40 s that `design.json` gives (25 s in run 17 on a quieter machine);
  the `gates` run takes about half, and the sign-off notes that gate simulation and the
  mutant draw run slower for it.
- The ECO's cone search takes about 5 minutes, most of it in ABC's equivalence checks
  of the 14,131 register, clock gate and macro inputs.
- GDS and SPEF are built by `make views` but not committed, for their size (90 MB and
  70 MB a corner); `[[rebuilt]]` compares the committed views only.
- Not run: metal fill density, and a routability-driven global placement.
