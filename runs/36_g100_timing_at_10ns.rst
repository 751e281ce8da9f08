Run 36: the bench at any period, and where the time goes at 10 ns
================================================================

The speed grade ``borax_adm_100`` runs adc_clk at 10 ns. This run made the bench follow
its period, ran it at 12.5 and 10 ns on release 1.2, measured release 1.2 at 10 ns, and
took the pipelined netlist through a trial full pass to measure its growth for the outline.

The bench at any period
-----------------------

Release 1.2's bench at 10 ns failed ``freerun`` alone: its check of the timestamp spacing
between free-running windows expected 127 to 129 ts_clk edges for 1,024 samples (255 to
257 for the one window of 2,048), which holds at 12.5 ns only. Commit fe7a7ed makes the
expected spacing the window's samples times the bench's period over the 100 ns ts_clk
period, within one edge, and changes nothing else in ``tb/``. ``BENCH_PERIOD`` sets the
period for ``tests/run_bench.sh`` (commit 10c2709).

The check was seen to fail on a wrong spacing: with its ts_clk period set to 80 ns (an edit
not committed), the run at 10 ns failed on every record::

    BENCH FAIL [freerun t=507230.0ns cycle=50723] freerun record 1: timestamp 00000bb0 is 102 ts_clk edges after the last, 128.0 expected

Release 1.2 with the new check, in the simulator (``tests/run_bench.sh``, release 1.2's
patched RTL, define ``ID_VERSION=3``), and under sign-off (``bench`` on the RTL and
``gatesim`` on the synthesized and final netlists of release 1.2's layout, 6_final.def md5
7f19e740..., through signoff/borax_adm_lp.toml with the layout's build folder, and a copy
of it whose design description gives adc_clk 10 ns and cfg_clk 20 ns):

=========================  ==========================  ==========================
Run                        12.5 ns                     10 ns
=========================  ==========================  ==========================
the bench, 12 runs         12 passed                   12 passed
sign-off ``bench``         17 of 17                    17 of 17
sign-off ``gatesim``       24 of 24                    24 of 24
record cycles a tone       86.50                       86.50
``align``, first sample    fifth edge                  fifth edge
=========================  ==========================  ==========================

Release 1.2 at 10 ns
--------------------

Release 1.2's final netlist and slow parasitics (``borax_adm.slow.spef``), timed at
ss_100C_1v60 in the timer under ``constraints/func_100.sdc`` with propagated clocks::

    worst slack max -2.056 (register endpoints), tns max -1287.0
    1,349 register endpoints fail, 673 by more than 1.0 ns, 181 by more than 1.5 ns

=============================  =========  ===========
Unit                           endpoints  worst (ns)
=============================  =========  ===========
``phasor_norm``                132        -2.056
mixers (16)                    380        -1.966
accumulators (16)              290        -1.738
``unwrap``                     66         -1.700
``cyclic_correct``             95         -1.682
``xtalk_cancel``               238        -1.672
NCOs                           32         -1.640
``window_ctrl`` (timestamp)    16         -1.613
``adc_frontend``               45         -1.515
``cordic``                     19         -1.513
``host_regs``                  26         -0.898
``status_regs``                6          -0.735
``capture_ctrl``               3          -0.456
=============================  =========  ===========

The eight ``scan_out`` ports also fail (-2.79 to -4.17 ns) in this functional timing; the
sign-off's own port check holds them in shift mode.

The synthesized netlists were timed the same way with ideal clocks and no wires, for the
worst path into each unit (the specification, section 100 MHz speed grade, gives the
table). At 12.5 ns synthesis built the mixers' sum of partials as a row of 10 full adders,
the post-processing products with rows of 4 to 6, and the timestamp as a 25-level XOR
chain; built for 10 ns, the same RTL's worst paths arrive 1.4 to 2.6 ns earlier.

Release 1.2's RTL through the flow at 10 ns, on release 1.2's outline (467 rows), pins
and trunk plan (the flow's own figures, at ss with OCV and uncertainty):

=====================  ========  =========================================================
Stage                  WNS (ns)  Where
=====================  ========  =========================================================
placement              -1.087    13 endpoints, the mixers' second stage, tones 2 and 3
after the clock tree   +0.253    the clock stage's repair
global route           +0.132
routed, after repair   +0.186
=====================  ========  =========================================================

The mixer path runs from ``partial_low`` through six full adders with two slew buffers on
0.14 to 0.16 pF of wire; the sums and their loads stand apart in the bank.

Trial full pass of the pipelined netlist
----------------------------------------

With the release 3.0 patch (mixer operand stage and markers, the Gray decode in five
levels, the DC shift decoded with its register), on the same outline, pins and plan:

=========================================  =============================
Figure                                     Trial
=========================================  =============================
synthesis                                  35,923 cells, 360,267 um2 of standard cells
scan flops                                 +42,643 um2
placed WNS (flow)                          -0.108 ns, 2 endpoints (mixer partials)
routed standard cells with taps            52,625 cells, 460,833 um2 (14,724 of taps)
growth after the scan netlist              10.7%
utilization, routed (project)              50.80%
sign-off ``slack``                         42 of 42, setup +0.121 ns, hold +0.098 ns
sign-off ``electrical``                    5 slew pins over, ``test_mode`` at ``u_cg_table_north``'s SCE 2.146 ns
insertion, skew (project)                  3.498 ns at ``u_table_1`` clk1, 0.458 ns
gates against plan (project)               ``u_cg_post`` -0.305 ns
=========================================  =============================

The growth sizes the grade's outline (``flow/borax_adm_100/settings.tcl``): 471 rows give
48.10% by the flow's estimate, 470 rows 48.63%. The trial's region latencies set the grade's
trunk plan (``flow/borax_adm_100/trunk_plan.tcl``), and release 1.2's ECO setting that lifts
the case analysis of the test inputs answers the slew misses.

Not run here: the trial's remaining sign-off checks, equivalence and mutants, which the
first full pass (run 37) runs.
