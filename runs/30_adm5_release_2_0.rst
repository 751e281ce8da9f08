Run 30: release 2.0 of borax_adm5, clean rebuild and sign-off
==============================================================

Release 2.0 hands over the derivative's layout of run 29. This run rebuilt it from a clean
clone of commit ec1c926 with an empty build folder (a link to a folder under
``/var/cache``) and an empty HOME, and ran one whole ``make signoff`` there. On the same
build, the derivative's figures were then recorded (commit ca27e69) and ``signoff run
signoff/borax_adm5.toml --release`` was run at commit a549b05. The commits between
ec1c926 and a549b05 change no input of the layout: the derivative's sign-off
configuration gained its ``[[rebuilt]]`` entries, ``signoff/pending`` lost the two
``record`` rows, ``runs/signoff.csv`` took the recorded figures, and documents, the
picture and run 29's record changed.

make signoff
------------

``make signoff`` took 106 minutes (6,389 s) at eight threads a stage: 19 minutes of
synthesis and layout of the four-tone block, the ECO of release 1.1 and the derivative,
their views and pictures, then the three sign-off runs one after another (32, 29 and 45
minutes) beside the three sets of project checks (47, 36 and 72 minutes). It ended in
``Error 2``, as it must while listed checks fail. Its verdicts::

    SIGNOFF OPEN borax_adm (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN borax_adm_eco (not signed off): 30 passed; open: mutants; not applicable: lock, levels, faults
    SIGNOFF OPEN borax_adm5 (not signed off): 27 passed; open: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0's open items are its known ``CAPTURE.TONE`` fault and the mutant draw, as
listed; release 1.1 passes ``rebuilt`` and ``record`` at the head. The derivative's
``record`` was open on its listed rows (run 26's figures). The project's checks::

    checks: 12 passed, 1 failed (1 listed, 0 unlisted), 47.0 min        four-tone
    checks: 8 passed, 1 failed (1 listed, 0 unlisted), 36.2 min         ECO of release 1.1
    checks: 10 passed, 2 failed (2 listed, 0 unlisted), 72.1 min        borax_adm5

The failures are the module proof of mutant 0 in each copy and the derivative's
``post_hold_path`` (``mutant_proofs``, ``borax_adm_eco_mutant_proofs``,
``borax_adm5_mutant_proofs``) and the derivative's final equivalence proof
(``borax_adm5_equivalence_final``), each without a verdict and listed.

The rebuilt layouts equal the working ones to the byte: ``6_final.def`` md5 922a8b33...
(four-tone), 01ff20b0... (release 1.1) and aab98b86... (borax_adm5, run 29's), and
``doc/layouts.png`` came out equal to the committed one.

Release run
-----------

The sign-off refuses ``--record`` together with ``--release`` (CI and releases compare
figures with the record). So the figures were written first, in a run of their own at
commit ca27e69 (7 minutes)::

    signoff run signoff/borax_adm5.toml --only bench,size,placement,exceptions,slack,power,routing --record
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL borax_adm5 (not signed off): 7 passed; not applicable: record

``runs/signoff.csv`` now holds setup +0.584 ns, hold +0.019 ns, cell area 508,032 um2,
wire length 2.993e6 um and power 75.92 mW for the derivative (commit a549b05), where it
held run 26's. Then the release run at a549b05:

``signoff run signoff/borax_adm5.toml --release`` took 30 minutes::

    FAIL  mutants      1 of 2 items passed, 246 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL borax_adm5 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

The release bars admit no pending row, so the listed mutant draw fails it alone, as it
failed release 1.1's. ``rebuilt`` compared the committed ``views/borax_adm5.*`` (of run
29's layout) with the rebuilt ones, and ``record`` the figures with the ones just
recorded. ``lock`` is not applicable in a clone that has no locked limits beside it.

The reports in ``reports/adm5/`` were written in the same build by ``make
adm5-release-reports RELEASE_RUN=...`` (its five checks passed again), and each names this
run on its first line.

Equivalence of the final netlist
--------------------------------

The project's proof of the derivative's final netlist gave no verdict again in ``make
signoff`` (600 s). On run 29's netlist, five jobs of 1,200 s each were tried beside the
rebuild, in a folder of their own with the same inputs: the resets named and held for 4
ticks, each power-up of the netlist to be matched by one of the RTL; the same with unset
registers chosen after the reset; the library clock gates read as enables, without and with
the resets; and all three together. None reached a verdict: without a reset the tool finds
that the designs differ from some power-up but from no reset; with it, it finds no relation
between the registers (7,364 in the RTL, 7,408 in the netlist, 4,479 of the RTL's left
unknown) within its share of the budget. The clones' latches, which can power up apart,
have no partner in the RTL. The sign-off's own ``equiv`` check of the same netlist passed
(6 of 6), and its ``rtl`` check passed. The rows ``borax_adm5_equivalence_final`` and
``equivalence_adm5`` stay in ``signoff/pending``; the job file is unchanged.

The README's derivative table against this run
----------------------------------------------

=================================================  =====================  ==========================
README figure (release 2.0)                        run 30                 source
=================================================  =====================  ==========================
setup slack func, ss                               +0.584 ns              sign-off, make signoff
setup slack shift, ss                              +2.616 ns              sign-off
hold slack func / shift, ff                        +0.088 / +0.019 ns     sign-off
clock pin slew, tt                                 145.9 ps               sign-off
adc_clk insertion, SRAM pins at later edge         3.464 ns               check-clocks
adc_clk skew                                       0.442 ns               check-clocks
cfg_clk against adc_clk, worst pair                -0.258 ns              check-clocks
gates against plan, worst                          -0.194 ns              check-gates
gating share, routed                               91.9%                  check-gating
utilization, routed                                48.73%                 check-util
die, um                                            2,106.56 x 1,404.48    sign-off size
die area                                           2,958,621 um2          sign-off size
static IR drop                                     0.32%                  sign-off ir
power over the workload, tt                        75.9 mW                sign-off power
record latency, cycles a tone                      84.8                   sign-off bench
scan chains                                        8 of 909 to 910        check-scan
coverage, lines and branches                       97.7%, 96.8%           sign-off coverage
mutants, all and control                           24 of 30, 15 of 20     sign-off mutants
cells at synthesis, logic cells                    39,612, 39,348         sign-off size, design
placed cells, cell area                            46,880, 508,032 um2    sign-off placement
=================================================  =====================  ==========================

Every figure that the README gave for run 28 or 26 and that this run measures again is
given above; where it changed, the README now gives this run's.
