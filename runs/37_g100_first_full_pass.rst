Run 37: the speed grade's first full pass
=========================================

The release 3.0 RTL (release 1.2's with ``speed/release_3_0.patch``) went through the whole
flow at 10 ns on the grade's own outline of 471 rows (1,955.68 by 1,303.84 um), sized from
run 36's growth, with the block's pin placement, release 1.2's leaf-clock and ECO settings,
and a trunk plan written for the outline. Four passes were judged at placement and after
the ECO; the fourth, D, went through the whole sign-off in both modes and the project's
checks. A pass took 4 to 9 minutes from synthesis to the views at eight threads.

Passes
------

=====  ===================================  =========  ==============  ========  =================
Pass   Change                               Placed     After the ECO   Routed    Insertion, skew
                                            WNS (ns)   setup / hold    util.     (ns)
=====  ===================================  =========  ==============  ========  =================
A      the grade's outline and plan         -2.318     +0.495 / +0.079 49.12%    not taken
B      edge strips at 10% at placement      +0.293     +0.202 / +0.092 47.73%    **3.630**, **0.674**
C      placement density 0.66, strips 30%   -0.244     **-0.467** / +0.112 48.38%    3.324, 0.337
D      table data stage, plan from C        +0.523     +0.252 / +0.107 48.04%    3.377, 0.405
=====  ===================================  =========  ==============  ========  =================

Pass A's placed misses (35 endpoints, -25.4 ns in all) were in the tone-2 reference mixer,
whose partial-product adder had half its cells in the 21.6 um strip above ``u_table_0``,
450 um from the rest::

    _48621_ (sky130_fd_sc_hd__nand2_4)   (355.58, 1275.68)   driven from (356.96, 832.32)
    _48628_ (sky130_fd_sc_hd__fa_1)      (265.42, 1281.12)
    u_demod_bank.g_tone[2].u_mixer_rc.partial_low[16]$_DFF_P_/D   -2.318 (VIOLATED)

Global placement reported a least feasible density of 0.633 against the block's target of
0.62, so the band's overflow went to the strips, whose partial blockages allow 30%. Pass B
held the strips to 10%: the placement met, but the tables' far-side read registers left the
north strip (2 sinks behind ``u_cg_table_north`` against 30), the table region's tree
reached 3.630 ns and the skew 0.674 ns, both over their limits. Pass C raised the placement
density to 0.66 instead and kept the strips at 30%: the far-side registers stayed (24 in the
north strip, 63 in the south), the clock passed, and 10 endpoints of the tone-0 mixers missed
by up to 0.244 ns at placement, within 5% of the period. After its ECO three endpoints of
``cyclic_correct.phase_step`` missed by 0.467 ns: port 1's words come from registers beyond
the tables, about 450 um away, through the tone multiplexer into the subtraction. The ECO's
clock trim also took 0.27 ns off ``u_cg_table_north``, whose sinks had reached 3.41 ns
against its ceiling of 3.38. Pass D registers both bins' words in ``cyclic_correct`` before
the difference (commit 1c52038, one cycle a tone), and takes its plan's targets from pass C's
clock stage before the trim (commit 584484c).

Pass D in the flow: placed +0.523 ns (no endpoint fails), after the tree +0.257 ns, global
route +0.284 ns with 267 gcells over capacity and none left after detailed routing, after
the ECO +0.252 ns setup and +0.107 ns hold on extracted parasitics. Synthesis gave 36,039
cells (6,875 registers), the placement 41,333 with scan, tree and repair (taps and fill
aside), 445,385 um2 of cells in the sign-off's count.

Layout and congestion
---------------------

.. image:: 37_g100_layout.png

Pass D's final layout (``make adm100-picture``): the tables in two rows at the west, the
capture buffers turned in the east column, the band between them.

.. image:: 37_g100_congestion.png

Pass D's placed cell density in grey, with the gcells that its global route left over
capacity in orange (``scripts/congestion_map.py``): the mouth of the table channel and the
middle of post-processing, all cleared by detailed routing (0 router violations).

Sign-off
--------

``signoff run signoff/borax_adm_100.toml`` on pass D, at commit c60e2da, 29 minutes::

    SIGNOFF FAIL borax_adm_100 (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for borax_adm_100: run once with --record, and commit it

Every other check passed in both modes: lock, design, size, structure, bench (17 of 17),
coverage (97.7% of lines, 96.8% of branches), gatesim (24 of 24), equiv, rtl, crossings,
grid, placement, macros, routing, antenna, parasitics, electrical, slack (42 of 42), corners,
clocks, constrained, exceptions, sdc, power, ir, drc (0 violations), lvs and goals (87.5
cycles a tone against 150). ``equiv`` notes that 802 of its 21,177 compare points, in the
mixers' partial products, rest on 20,000 random cycles, not a proof; the project's
equivalence proof of the final netlist below covers them.

The record run (``--only bench,size,placement,exceptions,slack,power,routing,constrained
--record``) wrote the figures into ``runs/signoff.csv``. The mutant draw leaves the same
five survivors as release 1.2 (0, 5, 6, 18 and 19, with the same changes), and its control
draw 90, 93, 99, 100 and 106, which are release 1.2's 90, 93, 97, 98 and 105 under the
grade's numbers (its 91 is caught here). No survivor is new, so the grade's row in
``signoff/pending`` carries release 1.2's answer.

Worst paths (sign-off, slack in ns):

=====  =============  =====  =======  ======================================================================
Mode   Corner         Check  Slack    Path
=====  =============  =====  =======  ======================================================================
func   ss_100C_1v60   setup  +0.458   ``u_phasor_norm.product_low_low[12]`` to ``partial_low[28]``
func   ff_n40C_1v95   hold   +0.092   ``s_axi_wdata[21]`` to ``u_axil_slave.host_req_wdata[21]``
func   tt_025C_1v80   setup  +1.869   ``g_tone[2].restart_delay[2]`` to ``scan_out[0]``
func   tt_025C_1v80   hold   +0.191   ``s_axi_wdata[21]`` to ``u_axil_slave.host_req_wdata[21]``
shift  ss_100C_1v60   setup  +2.509   ``ts_sync`` to ``u_ts_timebase.sync_capture``
shift  ff_n40C_1v95   hold   +0.092   ``s_axi_wdata[21]`` to ``u_axil_slave.host_req_wdata[21]``
=====  =============  =====  =======  ======================================================================

Project checks
--------------

``make adm100-checks-summary``: 9 passed, 0 failed, 7.3 minutes.

=================================  =========================================================
Check                              Result
=================================  =========================================================
clock report, both modes           insertion 3.377 ns at ``u_table_1`` clk1, skew 0.405 ns
cfg_clk at the crossing registers  worst +0.236 ns against 0.5
gate arrivals against the plan     8 gates, worst ``u_cg_capture`` -0.218 ns
gating share, routed netlist       92.3% (6,344 of 6,875 flops)
utilization                        48.04%, 3:2 within 0.01%
scan                               8 chains of 859 to 860 cycles, 0 mismatches
four-state reset, RTL and netlist  no control output unknown
final netlist against the RTL      proved equal, gate clones folded; its bad input fails
=================================  =========================================================

``make adm100-mutant-proofs`` (the survivors' proofs of releases 1.0 to 1.2 on the grade's
RTL, with ``speed/harness_edits.json`` giving the three harnesses that hold ``host_regs`` its
two new outputs): 8 of 10 proved equal, mutant 3 (for 5), 18, 19, 0 behind its clock gate
and the control survivors 90, 93, 98 and 105 (the grade's 100 and 106). Mutant 0's module
proof got no verdict at 600 s, as on every level. Mutant 6's harness proof got none
either, on a machine loaded with a whole ``make signoff``: its search reached its 60 s step
limit at frame 36 after 1,228 s, and release 1.2's own proof of 6, run beside it on release
1.2's RTL, ended the same way after 967 s, though run 35 had proved it. In the clean
``make signoff`` of run 38 the grade's proof of 6 passed in 527 s and release 1.2's got no
verdict after 488 s: the search's steps are timed, so the verdict follows the machine's
load. Both stay listed.
Without the harness edits the three harnesses did not elaborate (``could not find
connection for implicit named port 'set_dc_low_mask'``), and the new option was seen to
fail on edits that name no listed harness and on an edit whose text is missing.

Power over the workload at tt (``make adm100-power-breakdown``, ``reports/g100/power_breakdown.rpt``),
beside release 1.2's from the same script on its rebuilt layout (``build/lp``, 6_final.def md5
7f19e740...), in mW:

=========================  ===========  ===========  ==========
Kind                       Release 1.2  Release 3.0  Difference
=========================  ===========  ===========  ==========
SRAM macros, 4 mW each     24.220       24.252       +0.032
sequential                 11.888       17.945       +6.057
combinational              10.479       13.203       +2.725
clock network              6.941        8.428        +1.487
hold and repair buffers    2.146        1.433        -0.713
other                      0.080        0.215        +0.135
total                      55.753       65.475       +9.723
=========================  ===========  ===========  ==========

The cells switch 1.25 times as often at 100 MHz, which alone takes release 1.2's 31.5 mW
outside the SRAM allowance to about 39.4 mW; the grade's 41.2 mW holds 503 more registers
(the mixers' operands and the table stage among them) and their trees. Release 1.2's goal of
56.0 mW does not apply to the grade.

Margins of the first pass: setup 0.458 ns (4.6% of the period), hold 0.092 ns, insertion
0.123 ns, skew 0.195 ns, gates 0.082 ns at ``u_cg_capture``, utilization 0.04 points above
the aim's floor and 0.96 points under the window's top.

Not run: views for the hand-off (built, not committed), the timing model check and the
release run; the die-area goal is to join the limits with this pass's 2,549,894 um2.
