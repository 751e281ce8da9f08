Run 17: release rebuild of the clock-trimmed layout
===================================================

A clean clone of commit 9f5da0a (run 16's clock trim), built with ``make`` into an empty
``build/`` in 1 minute 37 seconds at eight threads. Its final DEF is identical to the
working build of the same commit. ``make release-views release-reports`` on this build
gave the views, reports and layout picture of commit 487474a, which changes no layout
input, and the clone was signed off at that commit with ``signoff run
signoff/borax_adm.toml --record`` (12 minutes), then with ``--release``.

Verdict of the recording run::

    SIGNOFF OPEN borax_adm (not signed off): 28 passed; open: mutants; not applicable:
    lock, frozen, levels, faults, record

``lock`` has nothing to compare in a clone, and ``record`` does not judge a recording
run. The release run, at commit bee2898 with the recorded figures committed, fails since
it allows nothing open::

    SIGNOFF FAIL borax_adm (not signed off): 29 passed; failed: mutants; not applicable:
    lock, frozen, levels, faults

Its ``rebuilt`` check found the committed views equal to the build, and ``record`` passed
18 of 18 figures against ``runs/signoff.csv``. ``make`` on the clone at that commit reran
no layout stage; only the reports on the synthesized netlist and the floorplan check,
which run on every call, ran again. Of the 16 recorded figures only the cell area (428,642 to 428,660 um2, the two
larger leaf buffers and the wider delay cell) and the power estimate (59.861 to
59.862 mW) moved.

==========================================  ==================  ==================
Figure                                      Run 15              Run 17
==========================================  ==================  ==================
setup slack, func / shift, ss (sign-off)    +0.390 / +2.730 ns  +0.390 / +2.730 ns
hold slack, func / shift, ff (sign-off)     +0.095 / +0.096 ns  +0.095 / +0.096 ns
static IR drop, worst rail                  0.21% (3.85 mV)     0.21% (3.85 mV)
adc_clk insertion / skew (project)          3.466 / 0.357 ns    3.395 / 0.285 ns
worst gate against plan (project)           -0.237 ns           -0.237 ns
gating share, routed (project)              90.7%               90.7%
utilization, routed (project)               48.88% [u]          48.88% [u]
die area                                    2,496,589 um2       2,496,589 um2
mutants, all / control                      25 / 14             25 / 14 of 30 / 20
==========================================  ==================  ==================

[u] Corrected in run 18. This table first gave 48.5%, run 12's figure carried over
unmeasured; the utilization report of both layouts reads 48.88%.

The insertion figures of both columns are the clock report's as it now stands, with SRAM
clock pins at their later edge (run 16). The worst setup and hold paths do not pass through
the table or capture regions, so the slacks did not move.

The mutant draw (run 10 and ``signoff/pending``) stays open at 25 of 30 against 26, so
release 1.0 is not declared. Its five survivors change no output by our own proofs with test_mode low
(run 10). What limits the figure is that the sign-off's own equivalence step tries none
of them: it cannot model the design, because the record FIFO's storage, an array written
under twelve fine clock gates, is left as a memory cell with twelve write clocks that its
prover cannot read (``mutants/proofs/proof_model.log``: "Cannot find the model for
subcircuit $mem_v2"). A survivor that the sign-off proves equivalent would be replaced by
a new draw.

``make ci`` on a separate clone of commit 9ed2e1b (the harness proofs merged), with an
empty HOME, took 25.5 minutes: 12 checks passed, ``mutant_proofs`` open (nine proofs pass,
the module proof of 0 with free clocks gets no verdict in 600 s), none failed.
