Run 38: make signoff on a clean clone, five levels
==================================================

A clean clone of commit c60e2da, with the locked files beside it, an empty build folder (a
link to a new folder under ``/var/cache``) and an empty HOME, ran ``make signoff``: the four
released layouts and the speed grade's from synthesis, then the five sign-off runs in two
chains beside the five sets of project checks. Before the sign-off runs began, the clone was
pulled to commit 4c631be, which adds the grade's figures to ``runs/signoff.csv`` (its record
run, run 37) and the grade's power report, and changes no input of a layout. It started at
10:11:26 UTC; the layouts took 28.5 minutes, and the runs and checks ended at 12:31:45, 140
minutes in all, in ``Error 2`` as while listed checks fail. ``make ci`` on another clean clone and a rerun of one proof ran beside it.

Layouts
-------

The rebuilt layouts equal the released ones to the byte, after the constraints took the
adc_clk period from a variable (commit 73f97cf) and the layout tool's own commands moved
into ``tools/`` (commits 4387a40, 33a0b96 and 89bd867):

=================================  ====================================  ==========================
Layout                             ``6_final.def`` md5                   Released as
=================================  ====================================  ==========================
release 1.0, ``build/results``     922a8b338e2810df5191856a6f6c0097      run 17
release 1.1, ``build/eco``         01ff20b002f69fad66f5133bf396e8c3      run 19
release 2.0, ``build/adm5``        aab98b863fdecee2f4d9e0a7a3617a07      run 29
release 1.2, ``build/lp``          7f19e740529d78f04815371a73b71670      run 34, trial 11
speed grade, ``build/g100``        1535d3616404af682ab7450ca073b918      run 37, pass D
=================================  ====================================  ==========================

The clone's work tree stayed clean through the run, so ``doc/layouts.png`` was drawn again
unchanged, and ``rebuilt`` found every committed view of releases 1.1, 1.2 and 2.0 equal to
the rebuilt one.

Sign-off runs
-------------

::

    SIGNOFF OPEN borax_adm (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN borax_adm_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
    SIGNOFF OPEN borax_adm5 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF OPEN borax_adm_lp (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF OPEN borax_adm_100 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Release 1.0 is open on its listed items (its ``CAPTURE.TONE`` fault, fixed by release 1.1),
and releases 1.1, 1.2 and 2.0 on ``mutants`` alone, with ``lock`` and ``rebuilt`` passing;
release 1.2's ``make signoff`` verdict is no longer run 35's ``rebuilt`` failure. The speed
grade is open on ``mutants`` alone too: with its figures in runs/signoff.csv, ``record``
passes, and every other check passes as in run 37. The
released levels' benches pass with the spacing check that follows the period (run 36), and
``record`` found every figure of runs/signoff.csv again. The figures of the README's
release columns are found again: setup +0.390 / +2.728 ns, hold +0.095 ns and 59.87 mW for
release 1.1; +0.678 / +2.669 ns, +0.103 ns and 55.75 mW for release 1.2; +0.584 / +2.616
ns, +0.019 ns, 75.92 mW and 0.32% for release 2.0.

Project checks
--------------

::

    four-tone (make checks-summary):      12 passed, 1 failed (1 listed, 0 unlisted), 64.1 min
    release 1.1 (make eco-checks):         8 passed, 1 failed (1 listed, 0 unlisted), 55.2 min
    borax_adm5 (adm5-checks-summary):     12 passed, 1 failed (1 listed, 0 unlisted), 82.7 min
    release 1.2 (lp-checks-summary):      10 passed, 0 failed (0 listed, 0 unlisted), 23.0 min
    speed grade (adm100-checks-summary):   9 passed, 0 failed (0 listed, 0 unlisted), 17.9 min

The three failures are mutant 0's module proofs, listed. Release 1.2's pin comparison and
its bad input passed. The survivors' proofs: on release 1.2's RTL, mutant 0's module proof
and mutant 6's harness proof got no verdict (6 after 488 s, its search at its 60 s step
limit), the other eight passed; on the grade's RTL only mutant 0's module proof got none,
and 6 was proved in 527 s. Both are listed (``borax_adm_lp_mutant_proofs``,
``borax_adm_100_mutant_proofs``): the search's steps are timed, so its verdict on 6 follows
the machine's load, and run 35 had proved release 1.2's.

CI beside it
------------

``make ci`` on a clean clone of commit 8dc7b4c (the documents' commit after c60e2da, with
the floorplan check's area goal per level, 6bb699f) with an empty HOME, beside the grade's
sign-off run: 873 s, 26 passed, 5 open (the five mutant draws, listed), 0 failed; four-tone
828 s, ``borax_adm5`` 873 s, ``borax_adm_lp`` 705 s, the speed grade 718 s. The run before
it, on commit 4c631be, had failed ``floorplan_100`` alone: the check held the grade to the
block's die-area goal, which commit 6bb699f makes the level's own.
