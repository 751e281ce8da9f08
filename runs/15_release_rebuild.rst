Run 15: release rebuild
=======================

A clean clone of commit 583f96f, built with ``make`` into an empty ``build/`` (synthesis
to GDS, views and picture, about six minutes at eight threads), then signed off at commit
7b670e8, which adds bench tests, mutant proofs, views and documents but no layout input:
``signoff run signoff/borax_adm.toml --record`` (11 minutes), then ``--release``. The
views and reports that ``make release-views release-reports`` copied from this build are
committed, and sign-off's ``rebuilt`` check found them equal to the build.

Verdict of the recording run::

    SIGNOFF OPEN borax_adm (not signed off): 28 passed; open: mutants; not applicable:
    lock, frozen, levels, faults, record

``lock`` had nothing to compare in the clone's folder, and ``record`` does not judge a
recording run. The release run (``--release``) fails, since it allows nothing open::

    SIGNOFF FAIL borax_adm (not signed off): 29 passed; failed: mutants; not applicable:
    lock, frozen, levels, faults

Its ``record`` check passed 18 of 18 figures against the committed ``runs/signoff.csv``.
``make`` on the clone at the later commit of this record rebuilt nothing. ``make ci`` on a
separate clone, with an empty HOME, took 21 minutes: 12 checks passed, ``mutant_proofs``
open (the proof of mutant 0 gets no verdict), none failed.

==========================================  ==============  ==================
Figure                                      Run 14          Run 15
==========================================  ==============  ==================
setup slack, func / shift, ss (sign-off)    +0.502 ns / -   +0.390 / +2.730 ns
hold slack, func / shift, ff (sign-off)     +0.092 ns / -   +0.095 / +0.096 ns
electrical                                  58 pins over    pass
crossings                                   1 chain end     pass
antenna (sign-off)                          0 nets          0 nets
static IR drop, worst rail                  not run         0.21% (3.85 mV)
adc_clk insertion / skew (project)          3.366 / 0.402   3.466 / 0.357 ns
utilization, routed (project)               48.52% [u]      48.88% [u]
die area                                    2,496,589 um2   2,496,589 um2
mutants, all / control                      24 / 14         25 / 14 of 30 / 20
==========================================  ==============  ==================

[u] Corrected in run 18. The table first gave run 12's 48.52% for both columns, carried
over unmeasured; a clean build of this run's layout reads 48.88%. Run 14's layout was not
measured again.

Between runs 14 and 15 the south edge gap became 24 um and the SRAM outputs got
buffers. On that layout the clock report read an insertion of 3.680 ns and a skew of
0.611 ns: one trunk tap's tree, built with low-power inverters and double-stage buffers,
came out 0.45 ns later after routing than the tree builder's estimate. Three changes were
judged on the same placement, each by the project's clock report on the routed layout:

=============================================  ==========  ========
Clock-tree change                              Insertion   Skew
=============================================  ==========  ========
none                                           3.680 ns    0.611 ns
tree slew aim 0.12 ns in place of 0.18         3.937 ns    0.922 ns
met2 wire values for the tree's estimate       3.989 ns    1.165 ns
kit clock buffers and inverters only (kept)    3.466 ns    0.357 ns
=============================================  ==========  ========

What stays open is the mutant draw (see run 10 and ``signoff/pending``): 25 of 30 against
26, after three attempts. Release 1.0 is therefore not declared; the README lists the
miss.

Not run in the clone: ``make checks`` as a whole (the reports in ``reports/`` come from
its parts run by ``make release-reports`` on this build) and ``make ci``, which ran on a
separate clone of the same commit.
