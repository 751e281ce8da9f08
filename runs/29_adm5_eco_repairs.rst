Run 29: borax_adm5 ECO stage repairs for setup, clock slew and scan-enable slew
===============================================================================

Run 28's layout (commit 7d37b25) met the 3.5 ns insertion but failed three sign-off
checks: setup -0.078 ns at 2 endpoints, clock pin slew 151.02 ps at the typical corner
against 150 ps at 7 pins, and the slew of 14 scan-enable pins at 1.789 ns against 1.5 ns
at ss. Each cause was read on the routed database before any change, and each change went
into the ECO stage (``flow/eco.tcl``) on the routed database, behind a setting that only
the derivative sets (``flow/borax_adm5/settings.tcl``). The four-tone layout is unchanged:
``build/results/6_final.def`` equals the released one to the byte (md5 922a8b33...)
after the change, with the stage run again. The flow change is commit a0b43a1; the layout
inputs before the ECO stage are those of run 28.

Causes
------

*Setup.* The failing path runs from ``u_window_ctrl.ctx_count[1]`` through a 17-stage
adder into ``u_postproc.u_phasor_norm.remainder[14]``. Its last cell is ``hold11353``, a
``dlygate4sd3_1`` of 1.35 ns at ss, put there by the hold repair of an earlier stage. On
the routed database before the ECO, with the stage's own extraction, the earliest path
through that cell at ff had 0.731 ns of hold slack, of which the cell gave 0.39 ns: the
new clock tree had left it without a hold need. The ECO's setup repair sized five cells
(-0.021 to +0.218 ns on its estimates), but after the incremental route its own
extraction read -0.185 ns, and sign-off -0.078 ns.

*Clock slew.* The seven pins hang below ``clkbuf_leaf_17__00455_``, a ``clkbuf_16``
driving 20 demodulator registers; its slew at ss was 0.240 ns against the tree's aim of
0.25 ns. Sign-off bounds the slew at the typical corner, which neither the tree stage nor
the ECO stage loaded. On run 28's layout the typical figure was 0.58 to 0.68 of the slow
one at adc_clk register pins (sign-off's two extractions, 6,731 pins), so no slow bound
stands for it exactly.

*Scan-enable slew.* ``scan_en`` is held by case analysis in both modes. With it held, the
router's timer gave the violating pin 0.843 ns of slew on sign-off's own parasitics, and
1.792 ns with the case analysis lifted; OpenROAD's timer gave 1.789 ns either way, as
sign-off does. So the repairs of the route and ECO stages never saw the tree of
``scan_en`` (``rebuffer1`` to ``rebuffer143``, inverters of 2 to 8 across the die) above
1.5 ns.

Changes
-------

- ``eco_spare_hold_buffers 0.1``: on the late paths within the ECO's setup margin
  (0.2 ns) at ss, a cell of the hold repair (named ``hold*``) is removed when the earliest
  path through its output at ff keeps the hold margin (0.05 ns) and 0.1 ns more without
  the cell's own delay there (``flow/eco_hold_buffers.tcl``). Five went
  (``build/adm5/reports/eco_hold_buffers.rpt``)::

      hold9952 (sky130_fd_sc_hd__clkbuf_4): setup -0.021 ns, hold 0.850 ns, own delay 0.100 ns: removed
      hold11369 (sky130_fd_sc_hd__clkdlybuf4s50_1): setup 0.265 ns, hold 0.624 ns, own delay 0.320 ns: removed
      hold11353 (sky130_fd_sc_hd__dlygate4sd3_1): setup 0.067 ns, hold 0.731 ns, own delay 0.391 ns: removed
      hold11364 (sky130_fd_sc_hd__clkdlybuf4s50_1): setup 0.336 ns, hold 0.633 ns, own delay 0.318 ns: removed
      hold11411 (sky130_fd_sc_hd__dlygate4sd3_1): setup 0.121 ns, hold 0.815 ns, own delay 0.365 ns: removed

- ``eco_clock_slew 0.140``: the stage loads the typical corner too (its Liberty and the
  nominal extraction rules), and each driver of register or macro clock pins above 140 ps
  there takes the next larger clock cell, or at the largest a twin on the same input net
  beside the farther half of its loads (``flow/eco_clock_slew.tcl``). Clock gates keep
  their loads. From ``build/adm5/reports/eco_clock_slew.rpt``::

      round 1: clockgate$_54 (sky130_fd_sc_hd__sdlclkp_4, 16 pins) 0.157 ns: kept
      round 1: clkbuf_leaf_6_cfg_clk (sky130_fd_sc_hd__clkbuf_8, 18 pins) 0.155 ns: to sky130_fd_sc_hd__clkbuf_16
      round 1: clkbuf_leaf_17__00455_ (sky130_fd_sc_hd__clkbuf_16, 20 pins) 0.151 ns: 10 of 20 loads to clkbuf_leaf_17__00455__twin at (314.9 474.1)
      round 1: clkbuf_leaf_18__00451_ (sky130_fd_sc_hd__clkbuf_8, 11 pins) 0.146 ns: to sky130_fd_sc_hd__clkbuf_16
      round 1: clkbuf_leaf_10_u_cg_table_east_gclk (sky130_fd_sc_hd__clkinv_8, 1 pins) 0.142 ns: to sky130_fd_sc_hd__clkinv_16
      round 1: clkbuf_leaf_99__00455_ (sky130_fd_sc_hd__clkbuf_8, 25 pins) 0.141 ns: to sky130_fd_sc_hd__clkbuf_16
      adc_clk latest sink after the slew repair: u_postproc.u_cordic.step_angle\[14\]$_DFFE_PP_/CLK at 3.457 ns

- ``eco_case_ports {scan_en test_mode}``: their case analysis is lifted for the repair of
  limits and the SDC read again after it; the repair then found 14 slew and 10
  capacitance violations and inserted 24 buffers in 16 nets.

A first try bounded the clock slew at ss instead (0.22 ns, from the ratio above). It
changed 12 drivers and split two, one of them ``clkbuf_leaf_16__00454_``, whose twin
loaded the inverter above it: the trunk register ``u_window_ctrl.window_ftw[151]`` came
0.05 ns later and the insertion rose from 3.464 to 3.491 ns. Its sign-off (slack, clocks,
electrical) passed, with the clock slew at 145.9 ps. The typical bound changed five
drivers and split one, and kept the insertion at 3.464 ns; it is the one kept.

Result
------

The ECO stage's own extraction, ``build/adm5/reports/eco_timing.rpt``::

    before the ECO, extracted
    setup slow: worst -0.021 ns, total -0.021 ns
    hold fast: worst 0.033 ns, total 0.000 ns

    after the ECO, extracted
    setup slow: worst 0.402 ns, total 0.000 ns
    hold fast: worst 0.084 ns, total 0.000 ns

``signoff run signoff/borax_adm5.toml --only clocks,slack,electrical`` on that layout
(6_final.def md5 aab98b86..., the same from the experiment folder and from ``make adm5``
at commit a0b43a1) passed all three checks but for the five pending rows that named these
failures, which were then removed: setup +0.584 ns (func, ss), +2.616 ns (shift, ss);
hold +0.088 ns (func, ff), +0.019 ns (shift, ff); clock slew 145.9 ps (at a fine clock
gate that the repair keeps, 4 ps under the limit); sign-off's clock skew 0.488 ns. On the same
layout the project's ``make adm5-release-reports`` (which runs ``check-gates``,
``check-clocks``, ``check-gating``, ``check-model`` and ``check-util``) passed: insertion
3.464 ns at ``u_demod_bank.g_tone[4].u_nco.phase[6]``, skew 0.442 ns, 7 gates within
0.3 ns, every compared model slack within 0.025 ns. Scan, four-state and equivalence
were run on the first try's layout (``make adm5-checks-summary``): scan and both
four-state runs passed, gating share 91.9%, utilization 48.74%, and the final equivalence
proof still gave no verdict (listed); on the kept layout they come with the release
rebuild (run 30).

Weak points: the clock slew margin is 4 ps, at the fine clock gate ``clockgate$_54``,
which no cell of the kit can drive harder and whose loads the repair does not split; the
typical extraction of the stage read that gate 11 ps slower than sign-off's. The insertion
margin stays 36 ps.
