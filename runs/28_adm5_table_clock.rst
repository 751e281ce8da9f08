Run 28: borax_adm5 table clock redesigned for the 3.5 ns insertion
==================================================================

Run 26 missed the adc_clk insertion at 4.130 ns because one table gate, ``u_cg_table`` at 0.52
of the core width, clocked SRAM pins across the whole die. Its tree started 1.1 mm east of the
adc_clk pin and came back 1.3 mm west to ``clk0`` of ``u_table_0`` and ``u_table_2``, seven
stages deep. The plan (commit 0da0b54 for the flow, d3493e3 and 7d37b25 for the plan, both
before the placement they govern) now splits that gate by where its pins are, and the trunk
was rebuilt from its measured stage delays.

Table gate
----------

The ten table clock pins fall into three groups by their coordinates:

==================  ==========================================================  ===========
Gate                Pins                                                        Location
==================  ==========================================================  ===========
u_cg_table_west     clk0 of u_table_0 (26, 992) and u_table_2 (26, 410)         (24, 925)
u_cg_table          clk1 of u_table_0 and u_table_2 (680, 1366 and 36), clk0     (730, 702)
                    of u_table_1 and u_table_3 (749, 992 and 410)
u_cg_table_east     clk1 of u_table_1 and u_table_3 (1403, 1366 and 36),         (1535, 702)
                    u_table_4 clk0 (1681, 36) and clk1 (2055, 690)
==================  ==========================================================  ===========

The west pair sits beside the adc_clk pin, the middle four round the channel between the west
and east tables, and the rest by the corridor and in the east column. The clones are made by
``flow/gate_clones.tcl`` in the floorplan stage: the same cell on the same enable, clock and
test-mode nets, with the named SRAM pins moved to its output. At the tree stage the 330
registers of the table region go to the nearest of the three (109, 25 and 196). The enable
stays one flop that drives all three: its path to the far clones has 7.3 ns of setup slack
after the tree, so no exception or second flop was needed.

Trunk
-----

The trunk's stage delays, read on run 26's layout at ss_100C_1v60:

=====================  =========  =======  ========
Stage                  Load (pF)  Fanout   Delay ns
=====================  =========  =======  ========
root clkbuf_16         0.161      1        0.353
trunk2 clkinv_16       0.112      3        0.214
trunk3 clkinv_16       0.146      4        0.181
trunk4 clkinv_16       0.144      4        0.194
=====================  =========  =======  ========

A 450 um stretch of met4 adds under 5 ps, so a wider or spaced rule would gain nothing. The time
goes in the cells, and grows with the taps that each stretch carries (0.65 ns on a clkinv_16
that drove eight taps over 760 um). The kept plan gives each gate east of 0.55 of the core
width (post-processing, east table, capture, host) its own clkinv_16 beside the root, which
drives the whole way to that gate's tap and nothing else. Every other line the root feeds
starts at such an inverter too, so the root drives short stubs. The tree builder was given
only the x8 and x16 clock cells and a slew aim of 0.25 ns, which took one or two levels out
of the regional trees.

Attempts
--------

Each was judged at the tree stage on the placed design, latest adc_clk sink with SRAM pins at
their later edge. Runs are full flows from the floorplan at four or eight threads.

====  ==========================================================  ============
Try   Change                                                      Latest sink
====  ==========================================================  ============
1     three table gates, the run-26 trunk                         3.810 ns
2     try 1 with x8 and x16 clock cells only                      3.974 ns
3     trunk stretches of 800 um                                   3.875 ns
4     ungated taps every 400 um, tree skew aim 0.15 ns            3.763 ns
5     trunk inverters at 0.24 and 0.62 of the core width          3.668 ns
6     one trunk inverter at 0.385, tree slew aim 0.3 ns           3.610 ns
7     a clone of the post-processing gate for its north sinks     3.865 ns
8     express lines of two inverters to the east gates            3.710 ns
9     try 8 with line heads at the root, slew aim 0.25 ns         3.516 ns
10    try 9 with the plan's latencies measured, host express      3.468 ns
11    try 10 with cluster diameters of 60 or 100 um               3.781 ns
12    try 10 with each express line a single inverter (kept)      3.425 ns
====  ==========================================================  ============

Try 10 was routed and came out at 3.671 ns, set by a demodulator leaf in the strip below
u_capture_1 whose sinks spread over 250 um. Try 12 moved the express gates 0.1 to 0.2 ns
earlier, and that leaf with them.

Result
------

On the routed and extracted layout of try 12 (``make adm5-check-clocks``, ``adm5-check-gates``):

::

    insertion 3.464 ns at u_demod_bank.g_tone[4].u_nco.phase[6]$_DFF_P_/CLK (limit 3.5)
    skew      0.450 ns (limit 0.6)
    PASS: clock report, func mode
    PASS: 7 regional gates within 0.3 ns of the trunk plan

============  =========  ==========  ========  ==========
Region        Sinks      Run 26 max  Run 28 max  Run 28 min
============  =========  ==========  ========  ==========
demod         3414       3.952       3.464     3.334
post          1578       3.940       3.464     3.212
table         340 / 113  4.130       3.309     3.209
table_east    200        -           3.100     3.014
table_west    27         -           3.315     3.292
capture       145        3.930       3.182     3.117
host          300        3.889       3.174     3.099
trunk         956        4.017       3.453     3.156
============  =========  ==========  ========  ==========

The clock stage now stops when its latest sink comes out after the plan's limit of 3.5 ns, and
the plan aims every branch at 3.25 ns. The margin on the routed layout is 36 ps, and trees moved
by 0.1 to 0.3 ns between settings and placements in these tries, so a change of placement can
take it away.

Sign-off (``signoff run signoff/borax_adm5.toml``, ``build/signoff/adm5_s7``, 37 minutes)
ended SIGNOFF FAIL with 25 passed, before the rows below were listed:

::

    FAIL  electrical   17 of 19 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.077987 ns (at least 0), u_window_ctrl.ctx_count[1]
            to u_postproc.u_phasor_norm.remainder[14]; 2 of 15051 endpoints miss
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 151.02 ps (at most 150); 7 of 7290 pins over
    FAIL  record       16 of 18 items passed
    SIGNOFF FAIL borax_adm5 (not signed off): 25 passed; failed: slack, clocks, electrical,
    record; open: mutants

Equivalence, crossings, drc, lvs, routing, antenna, ir, power and hold (+0.084 ns func,
+0.019 ns shift, at ff) pass. The three new misses:

- Setup: the ECO stage's hold repair put a 1.35 ns dlygate4sd3_1 on an adder path that the
  new tree launches at 3.53 ns (a fine gate below the trunk) and captures at 3.24 ns.
- Clock slew at tt: seven registers below one demodulator leaf (``clkbuf_leaf_17__00455_``,
  a clkbuf_16 driving 20 pins) reach 151.02 ps against 150 ps, from the looser slew aim.
- Slew at ss: 14 SCE pins in ``u_mixer_ms`` of tone 0 reach 1.789 ns against 1.5 ns. The scan
  enable is held by case analysis after the tree, so no later repair sees its slew.

One ECO try, repairing the case-analysis nets and setup once more after the hold buffers,
changed nothing in the routed layout (the ECO's estimates showed no violation), and was
not kept. ``record`` compares with run 26's figures (setup, wire length 2.9957e+06 against
2.8749e+06 um). All are listed in ``signoff/pending``.

The project's own equivalence proofs give no verdict since the clones came in. On the final
netlist (``make adm5-equivalence-final``) the search ended without a trace at 600 s, at
2,400 s, and at 1,500 s with copies of clock gates allowed to registers in the job, and on
the placed netlist (``make adm5-equivalence``, a landing check) at 600 s. The clones'
latches have no partner in the reference. Both stand in ``signoff/pending``. The tool's own
advice, to name the resets and their cycles, was not tried.
