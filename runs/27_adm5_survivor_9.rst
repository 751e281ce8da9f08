Run 27: survivor 9 of the derivative's draw
===========================================

The sign-off's ``mutants`` check on ``borax_adm5``
(``signoff run signoff/borax_adm5.toml --only mutants -j 4``, 180 s) drew the same 30 as in
run 26 and caught 24 against a bar of 26. Survivor 9 is the only one that the four-tone
block does not have::

    note: survivor 9 (all): ../build-mut/adm5/src/rtl/demod_bank.sv:56: u_demod_bank.g_tone[4].dump_delay is never reset

Cause
-----

``dump_delay`` carries the dump marker of a tone through the two mixer stages to its four
accumulators. Without its reset, a marker that is in flight when ``adc_rst_n`` falls still
reaches tone 4's accumulators, which write their holding registers in the first one or two
edges of the reset. The RTL drops the marker and keeps the previous window's sums. The same
reset clears the keep delay in window control, so that window is never post-processed.
After the reset, both copies' markers are empty, and the next kept window writes every
holding register at the edge where ``post_start`` rises. Post-processing reads the sums only
in its ``NORM`` state, which it enters from ``IDLE`` on ``post_start``, so it never sees
the extra write, unless it is in ``NORM`` of tone 4 in the two edges before its own
synchronous reset acts.

Bench sweep
-----------

We wrote a scratch run on the five-tone ``workload`` case: two windows are run so that the
holding registers hold window 1's sums, then the case is started again and ``adc_rst_n`` is
pulsed (16 edges) at each offset from -3 to +10 edges from the end of window 0. After each
reset the case is started once more and its first record is compared with the model. The
run printed tone 4's ``hold`` of ``u_integrate_mc`` before and after each reset, so it
reached into the design under test and was not added to the bench. It was built in the
simulator against ``build/adm5/src`` and against a copy with the mutant applied by hand
(the edit of ``tests/mutants/survivors_adm5.json``).

=======  ========================  ========================  ==========================
Offset   RTL, tone-4 Mc sum after  Mutant, after the reset   First record after the
         the reset                                           reset
=======  ========================  ========================  ==========================
-3 to 1  ``fffacb0435`` (kept)     ``fffacb0435`` (kept)     as the model, both
2, 3     ``fffacb0435`` (kept)     ``003f12f51a`` (written)  as the model, both
4 to 10  ``003f12f51a`` (written   ``003f12f51a``            as the model, both
         before the reset)
=======  ========================  ========================  ==========================

Both ended ``BENCH PASS`` with 69,315 checks and 42 records. The sweep reaches the changed
register at offsets 2 and 3, and no output shows it, so the bench was not changed.

Proofs
------

A first harness held window control, the demodulator bank and post-processing together
behind their gates (11,196 registers, 247,150 gates). ``dprove`` gave no verdict at 1,200 s,
also with the other tones' sums and the normalizer's result cut. The proof was then split
at the holding registers, with one monitor in both harnesses: ``fresh`` is set at the first
adc_clk edge of a reset and cleared at the first ``post_start`` after it.

- ``tests/mutants/demod_hold_path.sv`` holds the reset synchronizer, the demodulator gate,
  window control and the bank. Its outputs are window control's and every holding
  register, tone 4's replaced by zero while ``fresh`` is high.
- ``tests/mutants/post_hold_path.sv`` holds post-processing behind its gate. Its mutant
  copy takes tone 4's four sums from free inputs while ``fresh`` is high, the place that
  ``demod_hold_path`` leaves open. Its outputs are those of post-processing, with the
  normalizer's result cut.

Together they would show that no output of post-processing changes. ``prove_survivors.py``
now takes ``--mutants`` more than once, and an entry's ``pdr_seconds`` lengthens the last
search of ``dprove`` (60 s by default). ``make mutant-proofs-adm5`` reads
``tests/mutants/survivors_adm5.json`` after the shared list, and ``make
mutant-proofs-adm5-bad`` must find both entries of ``tests/cases/bad/mutant_visible_adm5.json``
different: ``running`` without its reset in ``demod_hold_path``, and tone 0's sums free in
every cycle in ``post_hold_path``.

=====================  =========================  ===============================================
Proof                  Miter                      Result
=====================  =========================  ===============================================
``demod_hold_path``    7,934 reg, 167,096 gates   equivalent, 375 s
``post_hold_path``     3,267 reg, 84,745 gates    undecided: 20 frames of bounded search clean,
                                                  reduced to 537 registers, PDR stopped at its
                                                  limit (60 s, 300 s and 900 s tried)
bad, ``running``       7,934 reg, 167,098 gates   different, 1 s
bad, tone 0 free       3,266 reg, 84,262 gates    different, 294 s (PDR given 300 s)
=====================  =========================  ===============================================

On the reduced miter of ``post_hold_path``, ``ind -F 24`` and ``pdr -r -y`` (600 s, frame 8)
had no answer either. Its proof needs two facts that the search did not find: post-processing
stays in ``IDLE`` from the reset's third edge until ``post_start``, and the normalizer's
input and product registers that it loads in the two edges before carry no valid flag past
that edge. Survivor 9 stays open and the pending row stays, now with these facts.

Check lists
-----------

``mutant-proofs-eco`` joined ``ECO_CHECKS``, and ``make eco-checks`` now runs that list
through ``scripts/check_summary.py`` with the key prefix ``borax_adm_eco_``, as the
derivative's list does. ``mutant-proofs-adm5-bad`` and ``mutant-proofs-adm5`` joined
``ADM5_CHECKS``. Both proof targets fail on the module proof of mutant 0, as
``mutant-proofs`` does on the four-tone list, and ``signoff/pending`` lists them as
``borax_adm_eco_mutant_proofs`` and ``borax_adm5_mutant_proofs``. Each entry was run once:

==========================  ==========  ==============================================
Target                      Minutes     Result
==========================  ==========  ==============================================
``mutant-proofs-eco``       26.4        9 of 10, mutant 0's module proof undecided
``mutant-proofs-adm5-bad``  7.0         pass, both bad inputs different
``mutant-proofs-adm5``      34.4        10 of 12, mutant 0's module proof and
                                        ``post_hold_path`` undecided
==========================  ==========  ==============================================

``mutant-proofs-eco`` ran in a one-target summary, and the derivative's two through ``make
adm5-checks-summary`` with ``ADM5_CHECKS`` set to each. Both proof targets started before
their pending rows were written and were reported unlisted. The summary's own key lookup
finds both rows now, but neither target was run again. In this run ``demod_hold_path``
took 184 s and ``post_hold_path`` stopped undecided after 471 s, within the script's
600 s.

Not run
-------

The sign-off's ``mutants`` check again after these changes (its proof step reads none of
these harnesses, so its figure stays 24 of 30), the whole ``make signoff``, the other
entries of both lists, and any proof with ``test_mode`` high.

Note that ``make -n eco-checks`` still runs the summary, because its recipe also calls
``$(MAKE)``, as it did before this change. Its sub-makes then only print, so it reports
checks as passed that never ran.
