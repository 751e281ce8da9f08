Run 33: sign-off of borax_adm_lp
================================

The layout of trial 3 (run 32) was built again from synthesis at commit 5aa12e7, the
power-recovery RTL of ``lp/release_1_2.patch`` with setup repair on the global routes
limited to failing paths (``build/lp``, ``6_final.def`` md5 4a6ba6be...), and signed off
whole with ``signoff run signoff/borax_adm_lp.toml`` (32 minutes)::

    SIGNOFF FAIL borax_adm_lp (not signed off): 28 passed; failed: mutants, record;
    not applicable: frozen, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row for the new layout yet; a
run of its own with ``--record`` then wrote its figures. ``mutants`` draws the same 30
mutants as releases 1.0 and 1.1 and leaves the same five survivors (0, 5, 6, 18, 19): 25
caught against 26, listed. The ``goals`` check passes with 55.229 mW against 56.0.

==============================================  =================  ===================
Figure                                          Release 1.1 (19)   borax_adm_lp (33)
==============================================  =================  ===================
power over the workload at tt                   59.869 mW          55.229 mW
  SRAMs, allowance and own pins                 25.840             24.220
  flops and latches                             14.005             11.708
  logic                                         10.684             10.614
  clock network                                 7.571              6.448
  repair and hold buffers                       1.603              2.133
setup, func, ss                                 +0.390 ns          +0.340 ns
setup, shift, ss                                +2.728 ns          +2.697 ns
hold, worst mode and corner (ff)                +0.095 ns          +0.051 ns, shift
clock slew at registers, tt                     passes             119.1 ps
adc_clk insertion, project                      3.397 ns           3.782 ns
adc_clk skew, project                           0.284 ns           0.798 ns
regional gates against the plan, project        -0.234 ns worst    -0.221 ns worst
flops behind clock gates, routed, project       90.7%              92.5%
utilization, project                            48.93%             49.32%
static IR drop, VDD and VSS                     0.21%              0.21%, 0.20%
cells at synthesis                              34,302             34,310
==============================================  =================  ===================

The power breakdown of the layout beside release 1.1's is ``reports/lp/power_breakdown.rpt``.
The table gate is now open 0.7% of the workload, against 9.9%, and the ``hold`` registers
draw 0.07 mW in place of 1.91 mW.

Setup shrinks by 0.05 ns and hold by 0.044 ns. The worst hold path is the shift-mode
path from the ts_clk Gray counter into its adc_clk synchronizer, which the ECO stage
holds at its 0.05 ns margin, as in the derivative. The worst setup path is no longer the
integrator's ``hold`` register, whose load multiplexer is gone.

The project's checks of the layout (``make lp-checks-summary``, 11.9 minutes)::

    checks: 8 passed, 2 failed (0 listed, 2 unlisted), 11.9 min

``check-gates``, ``check-gating``, ``check-model``, ``check-scan``, both four-state checks
and the equivalence of the final netlist with the release 1.2 RTL (and its bad input) pass.
Two targets fail and are now listed in ``signoff/pending``:

* ``check-clocks``: the latest adc_clk sink is at 3.782 ns, 15 registers of
  ``u_postproc.u_cyclic_correct`` below synthesis's fine gate ``clockgate$_72``, which
  the tree builder hung at a leaf of the post-processing tree with two inverting levels
  of its own below it, so the skew is 0.798 ns. The ECO stage's clock trim found no leaf
  buffer to size there. The report also counts the clock pin of the new request-copy gate
  ``u_host_regs.u_take_gate``, which takes its enable from the cfg_clk crossing, as a
  crossing endpoint at 1.87 ns, 1.33 ns ahead of cfg_clk. Sign-off's own ``clocks`` check
  passes, since it bounds port skew and slew, not the insertion over all sinks.
* ``check-util``: 49.32% (run 32's ledger and attempts).

``make lp-mutant-proofs`` (18 minutes) proved survivor 5, mutant 0 behind its clock gate
and the control survivors 90, 93, 98 and 105 on this RTL, left mutant 0's module proof
undecided, and could not build the harnesses of 6, 18 and 19: they take in ``host_regs``,
whose new ``scan_en`` port and request-copy gate they neither connected nor modelled.
With ``scan_en`` held low in the three harnesses and the kit cell models added to
``host_bus_pair`` (which had its own copy of the multiplexer), all nine pass on the
release 1.2 RTL (30 minutes) and on release 1.1's (28 minutes), mutant 0's module proof
stays undecided on both, and ``make mutant-proofs-bad`` still finds all five bad inputs
different.

After the sign-off, the ECO stage's clock trim was given one more move for such sinks:
the clock pin of the fine gate above the latest sink went up its tree to the nearest net
of the same polarity that brought its branch under the trim's ceiling. Four gates of
post-processing moved (``clockgate$_72`` from ``clknet_leaf_17__00387_`` to
``clknet_3_10__f__00387_``, branch 3.774 to 3.152 ns), and the trim read the latest sink
at 3.472 ns on its estimates for the changed nets. Routed and extracted, the project's
report read 3.892 ns at ``u_postproc.reference_y[9]``, since each moved gate loads a net
above many other sinks. The move was dropped and the layout built again as before (md5
4a6ba6be...).

Two more trials, each from synthesis in a build folder of its own, did not close the
clock report either. With the derivative's clock cells (size 8 and 16, 0.25 ns slew aim)
and a trunk plan revised for their longer trees (region latencies of 1.92 to 2.10 ns from
run 32, targets 1.15 to 1.91 ns at a common 3.25 ns), the post-processing and table gates
came no earlier than 1.56 and 1.41 ns, even on lines of their own from the root, against
targets of 1.31 and 1.15 ns; post-processing's tree, 1.75 to 2.12 ns long, then ended at
3.682 ns. Repeaters on those lines every 600 um made the gates later (1.87 and 1.74 ns).
A tree of clock buffers alone, with no inverters, ended at 4.337 ns. Taking out the two inverters
that the tree put below ``clockgate$_72``, so that the gate drives its 14 registers itself,
brought that branch only from 3.774 to 3.755 ns on the trim's estimates, and the next
latest sink, ``u_postproc.reference_y[9]``, stood at 3.705 ns behind the post-processing
tree itself. The plan file, the
settings and the ECO code of these trials were not kept.

``make ci`` on a clean clone of commit cbfd6e8, with HOME unset (the CI script then takes
``/tmp``), took 10 minutes 44 seconds: 21 passed, 4 open (the four mutant draws, listed),
0 failed. The levels' checks took 576 s, 636 s and 480 s side by side; the new level's
checks each stayed within their budgets (release notes, section Release 1.2, in work).

Release 1.2 is not declared: the clock targets and utilization are missed, and no clean
rebuild of all four layouts has been run with it.
