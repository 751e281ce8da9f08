Run 20: survivor proofs on the patched RTL
==========================================

The proofs of run 10 show that the surviving mutants of the sign-off's draw change no
output of their module or harness, but they read release 1.0's ``rtl/``. The release 1.1
ECO patches ``capture_ctrl.sv`` (``CAPTURE.TONE`` taken only by an arming write) and
``host_regs.sv`` (ID version 2), and three harnesses hold one or both of these modules:
``host_bus_pair`` and ``window_host_pair`` hold ``host_regs``, ``capture_read_path`` holds
both. So we ran every proof again on the patched copy.

``tests/mutants/prove_survivors.py`` now takes ``--rtl-root DIR``, which reads each
``rtl/NAME`` of the file list from ``DIR/rtl/NAME``, while the harnesses and the edits of
``survivors.json`` stay as they are. ``--design`` takes the file list from another design
description, whose files under the root are named ``rtl/NAME`` again, so that the
five-tone copy with its top in ``borax_adm5.sv`` can be read. A root without ``rtl/``, or
missing a listed file, stops the script with a FAIL. An edit whose text no longer occurs
exactly once now fails that mutant alone, and the other proofs still run. The default run
reads ``rtl/`` as before. New targets:

==========================  ============================================  ==================
Target                      RTL read                                      Results
==========================  ============================================  ==================
``mutant-proofs-eco``       ``build/eco/src``, the patched copy of        ``build/eco/``
                            release 1.1 (``make eco-rtl``)                ``mutant_proofs``
``mutant-proofs-adm5``      ``build/adm5/src`` with                       ``build/adm5/``
                            ``build/adm5/design.json``                    ``mutant_proofs``
==========================  ============================================  ==================

Both fail when their copy is missing and never make it. ``make mutant-proofs-adm5
ADM5_SRC=build/none`` printed ``FAIL: mutant-proofs-adm5 cannot run, build/none/rtl is
missing``. On a copy of the patched RTL without ``postproc.sv`` the script stopped with
``FAIL: the proofs cannot run, ... lacks rtl/postproc.sv``, and on a copy whose
``phasor_norm.sv`` had one space more in the line that mutant 3 edits it printed ``FAIL
mutant 3 in phasor_norm: error (the text to change occurs 0 times in rtl/phasor_norm.sv,
not once)`` and went on to pass mutant 19.

Every edit still matched its file exactly once on both copies: no survivor changes
``capture_ctrl.sv`` or ``host_regs.sv``, and the patch reaches the proofs only through the
harnesses. The miter of ``capture_read_path`` lost two gates with the patch.

Results
-------

Release 1.0 is the ``mutant-proofs`` step of ``make -k checks`` on the same tree. The
three runs went side by side with each other and with layout runs of the derivative, so
the times are longer than in run 10 (mutant 6 took 132 s there).

======  =====================  ==================  ================  ================  ================
Mutant  Proof                  Miter               Release 1.0       Release 1.1       borax_adm5
======  =====================  ==================  ================  ================  ================
0       ``postproc``           6,591 reg, 83,726   undecided, 600 s  undecided, 600 s  undecided, 600 s
6       ``host_bus_pair``      1,784 reg, 13,348   equivalent, 293   equivalent, 381   equivalent, 320
3       ``phasor_norm``        1,151 reg, 21,308   equivalent, 12    equivalent, 11    equivalent, 21
90      ``postproc``           6,591 reg, 83,726   equivalent, 42    equivalent, 35    equivalent, 36
93      ``phasor_norm``        1,151 reg, 21,219   equivalent, 60    equivalent, 53    equivalent, 54
98      ``phasor_norm``        1,151 reg, 21,186   equivalent, 49    equivalent, 50    equivalent, 40
105     ``postproc``           6,591 reg, 83,726   equivalent, 42    equivalent, 39    equivalent, 34
19      ``window_host_pair``   1,643 reg, 19,688   equivalent, 3     equivalent, 3     equivalent, 5
18      ``capture_read_path``  1,013 reg, 13,600   equivalent, 14    equivalent, 17    equivalent, 15
                               (13,598 patched)
0       ``postproc_gated``     3,166 reg, 81,722   equivalent, 150   equivalent, 141   equivalent, 146
======  =====================  ==================  ================  ================  ================

Seconds are those of ``dprove``. Each run ended ``FAIL: 1 of 10 mutants were not found
equivalent`` and took 25 minutes (release 1.1) and 24 minutes (``borax_adm5``).

The module proof of mutant 0 gets no verdict on the patched RTL either, as on release 1.0
(``signoff/pending``, row ``mutant_proofs``). It stays in the list as a listed miss. Its
proof in the ``postproc_gated`` harness passes on all three copies. The bad inputs of
``tests/cases/bad/mutant_visible.json`` were also run on the patched copy (``--rtl-root
build/eco/src``), and all five were found different, as ``make mutant-proofs-bad``
requires. The one of ``host_bus_pair`` took 467 s of its 600 s there, against 144 s in run
10, so under load that bad input comes near its time limit.

The five-tone copy
------------------

``build/adm5/src`` differs from the patched copy only in the ID version (``0x20``) and in
its top, ``borax_adm5`` with ``NUM_TONES`` 5. No proof reads the top, and every miter came
out the size it has on the patched copy, so the results are those of release 1.1. The copy
was the one in the build folder during this run. It does not yet hold the fifth NCO
or table macro of the derivative's specification, and the proofs must run again when it
does.

Not run: the sign-off's own ``mutants`` check on either copy, and any proof with
``test_mode`` high (run 10).
