Run 09: hand-off views and reports on run 06's layout
======================================================

The hand-off needed committed views for sign-off's rebuilt comparison, a gate-arrival
report of its own, a clock report in both modes, a gating share that names its kinds of
gate, and a check that the timing models agree with flat timing. The floorplan that came
in with the capture buffers on port 0 did not route at the time (global routing stopped
on congestion), so we rebuilt the last routed layout instead: commit b9c70ae, whose
layout inputs are those of run 06 (only the view scripts had changed). The rebuild gave
the same DEF, and the same clock and gate figures, as run 06. It was built twice from a
clean build folder with four threads, and the two builds gave identical DEF, netlist,
abstract, SDC and Liberty files. Global-route overflow was not taken from this run.

The reports in ``reports/`` and the views in ``views/`` are of this layout, made with the
scripts of this branch. The gate-arrival report was made with run 06's trunk plan, since
the plan has moved on with the new floorplan.

=========================================================  ==========  ==================
Figure                                                     Limit       This run
=========================================================  ==========  ==================
adc_clk insertion, all 5,800 sinks, both modes             3.5 ns      3.437 ns
adc_clk skew, both modes                                   0.6 ns      0.576 ns
SRAM clock pins, 12                                        -           3.129 to 3.240 ns
regional gate enable flops, 5                              -           3.017 to 3.184 ns
cfg_clk against adc_clk, 487 crossing registers (func)     0.5 ns      -0.293 ns worst
regional gates against the plan                            0.3 ns      -0.110 to +0.104 ns
gates moved from the plan's point                          -           13.8 to 20.5 um
flops behind a clock gate                                  85%         90.7% (5,751 of 6,341)
timing models against flat timing, worst of three corners  25 ps       16 ps (slow, hold)
flat timing, hand-off SDC against the block's own SDC      25 ps       18 ps (slow, setup)
rebuilt views, second build against the committed ones     equal       7 of 7 pass
=========================================================  ==========  ==================

The worst model gap is a hold check at ``s_axi_awaddr[3]`` at the slow corner:

.. code-block:: text

   slow: the timing model borax_adm.slow.lib against flat timing
   port checks compared 496, untimed on both sides 31, tolerance 0.025 ns
     hold        s_axi_awaddr[3]          -0.309     -0.293    -0.016

Hold at the slow corner is negative here because the hand-off SDC takes its ``-min``
budgets at the fast corner. It is compared only to show that the model tracks the flat
timing. Hold is judged at ff_n40C_1v95, where the worst port has +0.514 ns in flat timing.

The 18 scan lockup latches are left out of the gating share. The 80 synchronizer stages
are all on free clocks and count among the ungated flops.

Each new check was seen to fail on its bad input under ``tests/cases/bad``: the
unreachable plan (``u_cg_demod`` +1.454 ns from its plan), a plan without ``u_cg_host``,
a plan with a gate the layout lacks, the weakened demodulator tree (skew 2.836 ns), and
a slow model with ``irq`` 0.2 ns late (-0.211 ns apart).

Not run on this layout: the whole sign-off (run 06 made it on the same layout), and
none of these checks on the new floorplan, which has not yet routed. The views and
reports must be made again with ``make views release-views release-reports`` once it
does, since the RTL of the capture buffers has changed since run 06 and sign-off's
rebuilt comparison fails until then.
