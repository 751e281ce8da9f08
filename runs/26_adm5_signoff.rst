Run 26: borax_adm5 sign-off
===========================

The layout of commit 4b7ac0b, built by ``make adm5`` with the closure of run 25 and the
outline sized for the derivative's growth, was signed off whole with
``signoff run signoff/borax_adm5.toml --record`` (``build/signoff/adm5_pass4``, 26 minutes
at 8 jobs beside other runs), and ``make adm5-checks-summary`` ran the project's checks on
it (11 minutes).

Sign-off: **SIGNOFF OPEN borax_adm5, 28 passed, open: mutants** (``frozen``, ``rebuilt``,
``levels``, ``faults`` not applicable; ``record`` wrote the derivative's first rows into
``runs/signoff.csv``).

Project checks: 9 passed, 1 failed and listed (``check-clocks``, under
``borax_adm5_check_clocks``).

Outline
-------

The previous layout (run 25, try 11) signed off with the same verdict
(``build/signoff/adm5_pass3``, SIGNOFF OPEN, 28 passed, open ``mutants``), but the
project's utilization check read 50.49% against 48% within one point. Its tree, repair
and one tie cell a load had grown the scan netlist's cells by 16%, where the floorplan
sized the outline for the four-tone 11%. A growth of 1.16 gave 46.74%, since the larger
outline needed less repair, and 1.14 gave 48.99%; 1.15 gives 47.98% and is kept
(``routed_growth`` in ``flow/borax_adm5/settings.tcl``). The outline grew from 2,094.14 x
1,396.32 to 2,106.56 x 1,404.48 um.

================================================  ==========================  =========
Figure                                            Run 26                      Limit
================================================  ==========================  =========
setup, func, ss_100C_1v60                         +0.955 ns                   >= 0
setup, shift, ss_100C_1v60                        +2.430 ns                   >= 0
hold, func and shift, ff_n40C_1v95                +0.092 ns, +0.080 ns        >= 0
adc_clk insertion (project)                       4.130 ns at ``u_table_2``   <= 3.5 ns
                                                  ``clk0``
adc_clk skew (project)                            0.415 ns                    <= 0.6 ns
cfg_clk crossing pair (project)                   +0.135 ns                   0.5 ns
regional gates against the plan (project)         +0.161 ns worst             0.3 ns
gating share, routed netlist (project)            91.9% (6,685 of 7,278)      >= 85%
utilization, routed (project)                     47.98%                      48 +- 1%
die                                               2,958,621 um2, 3:2          no goal yet
placed cells, cell area                           46,709, 499,962 um2
wire length                                       2,874,892 um
static IR drop, VDD and VSS                       0.32%, 0.32%                <= 3%
power, workload, tt                               75.7 mW (estimate)
record latency                                    84.8 cycles a tone          150
coverage, lines and branches                      97.7%, 96.8%                90%
mutants, all and control                          24 of 30, 15 of 20          26, 14
DRC, LVS, routing, antennas                       0, clean, 0, 0
timing models against flat timing (project)       within 0.025 ns             0.025 ns
scan shift, eight chains (project)                909 to 910 flops, pass
four-state after reset, RTL and netlist           pass
final netlist equal to the RTL (project)          proved, bad input found
================================================  ==========================  =========

SRAM paths, power and IR drop rest on the SRAMs' typical views and are estimates. The
fifth table's ``dout1`` half-cycle paths have +2.91 ns of ss setup slack (the flow's
extraction, run 25's layout). Sign-off's ``rtl`` check proved the final netlist but for
906 of 22,384 compare points, which rest on 20,000 random cycles, as in the four-tone
block.

Mutants
-------

The all-modules draw caught 24 of 30 against 26. Survivors 0, 5, 6, 19 and 20 are the
mutations that survive in the four-tone block (run 10), whose harness proofs pass on this
RTL but for mutant 0's module proof, which gets no verdict (run 20). Survivor 9 is new:
it leaves the tone-4 ``dump_delay`` flop of the demodulator bank without a reset, which
only lets the tone-4 holding register be written in the first cycles of an adc_clk reset,
and the same reset cancels that window's post-processing, so no output can show it. No
test was found that reaches it, and no proof was written for it. The sign-off's own proof
step cannot model the design. The row ``borax_adm5:mutants:all`` lists it.

Before and after the closure
----------------------------

==========================  ===========================  ===========================
Figure                      Run 24 (first full pass)     Run 26
==========================  ===========================  ===========================
sign-off                    FAIL, 18 passed              OPEN, 28 passed
setup, func ss              +0.386 ns                    +0.955 ns
hold, worst                 +0.037 ns                    +0.080 ns
insertion, skew             3.948 ns, 0.908 ns           4.130 ns, 0.415 ns
utilization, routed         not measured                 47.98%
cell area                   492,063 um2                  499,962 um2
==========================  ===========================  ===========================

At the same commit the four-tone configurations were signed off again on the rebuilt
four-tone layout, which the changed scripts left the same to the byte: release 1.1
(``signoff/borax_adm_eco.toml``) SIGNOFF OPEN, 31 passed, open ``mutants``, with
``rebuilt`` 7 of 7 and ``record`` 18 of 18.
