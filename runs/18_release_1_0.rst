Run 18: release 1.0
===================

Release 1.0 hands over run 17's layout (commit 9f5da0a). This run reads that layout once
more before the hand-over: it corrects the utilization figure, proves the final netlist
equal to the RTL, shortens CI, and puts the worst paths and the known risks on record.
None of these changes touches a layout input (synthesis, constraints, flow scripts or
settings), so run 17's layout is the released one.

The working build of commit 9dd637a was made with ``make`` from an empty ``build/`` (2
minutes 26 seconds at eight threads). Its final netlist and the other committed views are
equal to those of run 17, and ``make release-reports`` rewrote the four committed reports
without a change. ``signoff run signoff/borax_adm.toml`` on it took 22 minutes::

    SIGNOFF OPEN borax_adm (not signed off): 30 passed; open: mutants; not applicable:
    frozen, levels, faults

``rebuilt`` passed 7 of 7 views and ``record`` 18 of 18 figures against
``runs/signoff.csv``, so every recorded figure equals run 17's.

Utilization
-----------

The README, run 17's record and the specification gave 48.5% for the routed layout. That
figure is run 12's: it measured 48.52% on the first routed layout of the 48% floorplan
(commit b83a2fa). Runs 14, 15 and 17 carried it over without reading the utilization
report again, while the three-word record, the capture buffers' pin access and the clock
trees had added cells since. From ``reports/utilization.rpt`` of this build::

    core 2426692 um2, 6 macros 1519579 um2
    50965 standard cells 443384 um2, fill and decap 395984 um2 left out
    utilization 48.88% (target 48% within 1.0 points)

The count takes every standard cell, taps, antenna diodes, tree, repair and hold buffers
included, leaves fill and decap out, and divides by the core area less the macros'. A
clean build of run 15's layout (commit 583f96f) gives 48.88% too (50,964 cells,
443,366 um2), so 48.5% never stood for a layout of the release floorplan after run 12.
The utilization report now goes into ``reports/`` with the others.

Equivalence of the final netlist
--------------------------------

The sign-off's ``rtl`` check passes with a note::

    pass registers: 5588 of 6374 registers' next states proved equal to the RTL
    note: not a full proof: 786 of 19607 compare points rest on 20000 random cycles
    (u_demod_bank.g_tone[0].u_mixer_mc.partial_high[10], ... and 783 more)

The project's proof had covered only the placed netlist. ``make equivalence-final`` now
proves the netlist of ``6_final.odb`` equal to the RTL, and ``make
equivalence-final-bad`` finds a copy with the gate behind ``s_axi_awready`` turned into
its dual different (``s_axi_awready`` and ``s_axi_wready`` differ in frame 1). Both run
in ``make checks``. The proof, with registers free and ``scan_en`` and ``test_mode`` held
low, compared 139 output bits and 350 macro input pins, 546 compare points, and proved
all of them (24 s, 713 MB, four threads). It dropped 71,578 fill and 11,768 tap cells and
let off the 71 antenna diodes, which only load their nets. No compare point is left
unproved, so no pending row is needed. The proof does not pair registers, so the 786
register next states that the sign-off's check left to random cycles are covered only
where they reach an output or a macro pin.

CI time
-------

The last CI run took 25.5 minutes, 600 s of it in the module proof of mutant 0, which
ends without a verdict. The mutant proofs and their bad inputs moved from the landing
checks to ``make checks``, after the final equivalence proof, and ``make signoff`` runs
the checks with ``-k`` so that the open proof leaves none out. The landing checks keep
``signoff run --only lock,design,bench,coverage,mutants``, the flow through detailed
placement with its stops, the equivalence proof of the placed netlist and its bad input,
``--early`` on the placed DEF, and the floorplan and scan check and its bad input. A
sign-off run that ends with pending items now counts as open in the landing summary,
where it had counted as passed. ``make ci`` on a clean clone of commit adb19e6 with an
empty HOME took 7 minutes 46 seconds, with 11 checks passed and none failed; the
sign-off's function run (211 s) ended with ``open: mutants``. With the open count in
place, a clean clone of commit 1465933 took 7 minutes 23 seconds (``.ci/run``, with the
release rebuild below running beside it): 10 passed, 1 open (``function``), 0 failed.

Worst paths
-----------

From the sign-off's slack items of this run, whose figures equal run 17's. Paths that
touch an SRAM are estimates, since the SRAM views are typical only.

=====  ==========  =====  ========  =================================================  ===================================================
Mode   Corner      Check  Slack ns  Start                                              End
=====  ==========  =====  ========  =================================================  ===================================================
func   ss_100C     setup  +0.390    ``u_demod_bank.g_tone[0].restart_delay[1]``        ``u_demod_bank.g_tone[0].u_integrate_mc.hold[35]``
func   ss_100C     hold   +0.461    ``s_axi_awvalid`` (port)                           ``u_axil_slave.write_ready``
func   tt_025C     setup  +4.015    ``u_table_2.u_sram/dout1[25]`` (estimate)          ``u_table_2.port1_rdata[25]``
func   tt_025C     hold   +0.212    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
func   ff_n40C     setup  +4.603    ``u_table_2.u_sram/dout1[25]`` (estimate)          ``u_table_2.port1_rdata[25]``
func   ff_n40C     hold   +0.096    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
shift  ss_100C     setup  +2.730    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
shift  ss_100C     hold   +0.461    ``s_axi_awvalid`` (port)                           ``u_axil_slave.write_ready``
shift  tt_025C     setup  +3.521    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
shift  tt_025C     hold   +0.212    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
shift  ff_n40C     setup  +3.817    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
shift  ff_n40C     hold   +0.096    ``ts_sync`` (port)                                 ``u_ts_timebase.sync_capture``
=====  ==========  =====  ========  =================================================  ===================================================

The recorded hold figure, +0.095 ns, is a removal check in func at ff_n40C
(``u_cfg_rst.u_arst_sync.second_stage`` to the reset pin of ``u_irq_ctrl.irq``), 1 ps
below the worst hold check.

What limits them:

- func setup at ss_100C: the integrator's accumulate step,
  ``sum_next = (restart ? 0 : sum) + product``. The restart marker ``restart_delay[1]``
  clears the running sum through an inverter loaded by 24 pins, and the 40-bit add of
  ``u_integrate_mc`` follows in the same cycle, about 5.5 ns of full-adder carry chain
  up to bit 35. The marker travels with the samples, since the fixed latency from a sync
  pulse to a window start leaves no cycle between the restart and the add. The sum's
  last inverter (``inv_1``, 96 fF, 0.94 ns with a 1.17 ns slew) is the largest single
  delay on the path, and the next place to gain margin if one is needed.
- func and shift hold at ff_n40C: ``ts_sync`` is timed from ts_clk's arrival at a
  reference register of ``u_ts_timebase`` with a minimum input delay of 0 ns, so its hold
  check is the skew from that register to ``sync_capture`` (0.12 ns) plus the 0.05 ns
  uncertainty. The flow's hold repair put one buffer on the input, aiming for a 0.1 ns
  margin on its own extraction. The removal figure sits at the same margin.
- shift setup: ``ts_sync`` keeps its 45 ns input budget in shift mode, where ts_clk runs at
  50 ns, so 5 ns are left for the pin-to-register path and the clock's insertion.
- func setup at tt and ff: the SRAM read path below.

SRAM read paths: the SRAMs give read data after the falling edge of their clock, so the
path from a ``dout`` pin has half a cycle to its register. Worst slack over the 320 such
paths, an estimate on the typical views at every corner:

=====  ==========  ==========  ==========
Mode   ss_100C     tt_025C     ff_n40C
=====  ==========  ==========  ==========
func   +2.689 ns   +4.015 ns   +4.603 ns
shift  +21.439 ns  +22.765 ns  +23.353 ns
=====  ==========  ==========  ==========

All are on ``u_table_2.u_sram/dout1[25]`` into ``u_table_2.port1_rdata[25]``. The paths
into the SRAMs' input pins have +3.643 ns of setup (``u_postproc.firmware_issue`` to
``u_table_2.u_sram/addr0[5]``) and +0.238 ns of hold (ff_n40C, ``u_table_3.u_sram/din0[23]``)
in func.

Known risks
-----------

The requirements name five known risks. Each has a figure of the release layout, from
this run unless another is named.

=========================================================  ==================================================================
Risk                                                       Figure of the release layout
=========================================================  ==================================================================
The trunk reaches the demodulator bank around the macros   Insertion 3.395 ns (limit 3.5), skew 0.285 ns over 5,824 sinks
while holding skew at their clock pins                     (limit 0.6); the 12 SRAM clock pins arrive between 3.192 and
                                                           3.395 ns, within 0.203 ns of each other; the demodulator region
                                                           spans 3.225 to 3.319 ns (``reports/clock_report.rpt``, run 17)
The enables lose their region's latency from the cycle     Worst slack of the five regional gates' enable paths, which have
                                                           no exception: setup +8.651 ns (func, ss_100C, ``u_cg_post``) and
                                                           +46.151 ns (shift), hold +0.760 ns (both modes, ff_n40C,
                                                           ``u_cg_capture``). The gates' clock pins arrive at 1.08 to 1.56 ns
                                                           against 3.17 to 3.29 ns at the enable flops
                                                           (``reports/gate_arrival.rpt``). The enable flops' own inputs have
                                                           +3.730 ns (func, ss_100C, ``u_cg_demod``)
Each NCO fanning out to four mixers congests the           After the route stage's repairs, global routing left 905
demodulator bank at 48%                                    congested gcells (2,248 tracks over); 34 of them (37 tracks) lie
                                                           in the band's west half, where the demodulator bank sits, 13 of
                                                           these carry an oscillator net; the rest lie in the edge gaps
                                                           and channels outside the band. Detailed routing ended with 0
                                                           violations (``build/reports/route_congestion.rpt``, not
                                                           committed)
SRAM read data has half a cycle after the falling edge     Worst read path +2.689 ns (func, ss_100C), table above
The SRAM models are typical only                           Every SRAM path is timed on the typical views at all three
                                                           corners and flagged as an estimate by the sign-off. The worst
                                                           read path keeps +2.689 ns at ss_100C, so an SRAM access up to
                                                           about 2.7 ns slower than its typical view still meets the
                                                           period. SRAM power is an estimate at 4 mW a macro
=========================================================  ==================================================================

Release
-------

Run 17's layout is released as 1.0, not signed off. The release commit is 7476e87, whose
views, reports and records are the ones handed over. A clean clone of it, built with
``make`` into an empty ``build/`` (4 minutes 45 seconds, with CI running beside it), gave a
final DEF identical to the working build's, and ``signoff run signoff/borax_adm.toml
--release`` on it ended::

    SIGNOFF FAIL borax_adm (not signed off): 29 passed; failed: mutants; not applicable:
    lock, frozen, levels, faults

``record`` passed 18 of 18 figures and ``rebuilt`` 7 of 7 views. The verdict without the
release bars is SIGNOFF OPEN (this run and run 17). The open items stand in
``signoff/pending``:

- ``borax_adm:mutants:all``: 25 of 30 caught against 26. The five survivors are proved to
  change no output of their module or harness with ``test_mode`` low (run 10), but the
  sign-off's proof step cannot model the design, and 18 and 19 can differ when
  ``test_mode`` switches during operation. Three attempts: per-module proofs, the
  ``order`` case that killed mutant 14, the harness proofs.
- ``mutant_proofs``: the module proof of mutant 0 with free clocks gets no verdict
  (600 s, and 2,400 s with PDR); its harness proof and the other eight pass.

Not run here: metal fill density, a routability-driven global placement, and any
silicon-level or SRAM-corner characterization.
