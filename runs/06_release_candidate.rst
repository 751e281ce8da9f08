Run 06: fourth trunk plan, whole sign-off
=========================================

This run rebuilt the layout from a clean build folder, at commit c40481a (whose layout inputs are those of 61fc3e8), with
the RTL frozen at 781fa61 and the fourth trunk plan (every adc_clk sink aimed at
3.2 ns) and the scan stitching that keeps synchronizer first stages off the ends of a
chain's domain stretches. A whole ``signoff run --record`` followed, with the project's
checks on the same layout.

An earlier build of this run, at a 3.0 ns aim, met everything but two items: the skew
came to 0.606 ns, with the post-processing region at 3.20 to 3.28 ns because the trunk
reaches ``u_cg_post`` at 1.10 ns at the earliest and its tree needs 1.8 ns; and the
adc_clk to ts_clk bound of the constraints matched no path once no lockup latch followed a
ts_clk first stage. The 3.2 ns aim and the removal of that bound fixed both.

Sign-off verdict and check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  crossings    6 of 6 items passed, 134 s
   PASS  macros       11 of 11 items passed, 177 s
   OPEN  antenna      0 of 1 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   19 of 19 items passed, 196 s
   PASS  slack        42 of 42 items passed, 202 s
   PASS  corners      12 of 12 items passed, 203 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 234 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  clocks       22 of 22 items passed, 334 s
   PASS  sdc          24 of 24 items passed, 337 s
   PASS  gatesim      20 of 20 items passed, 460 s
   PASS  power        5 of 5 items passed, 582 s
   PASS  routing      6 of 6 items passed, 582 s
   PASS  ir           2 of 2 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 777 s
   PASS  lvs          11 of 11 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL borax_adm (not signed off): 28 passed; failed: record; open: antenna; not applicable: frozen, rebuilt, levels, faults

The record check failed only because its pending row was still listed while the run wrote
``runs/signoff.csv``; the row is now removed. The antenna check stays open (signoff/pending).

========================================  ===========================  ==========
Figure (sign-off's extraction)            Value                        Limit
========================================  ===========================  ==========
setup slack func, ss / tt / ff            +0.364 / +3.511 / +4.390 ns  0
setup slack shift, ss / ff                +2.087 / +3.581 ns           0
hold slack func, ff / tt / ss             +0.115 / +0.208 / +0.442 ns  0
hold slack shift, ff / tt / ss            +0.069 / +0.141 / +0.374 ns  0
clock latency, skew (sign-off's figures)  3.259 ns, 0.583 ns
clock slew at typical                     108 ps                       150 ps
port skew                                 0.304 ns
static IR drop                            0.20% (3.7 mV)               3%
power of the workload                     60.1 mW, 25.8 mW of it SRAM
DRC, LVS, router markers                  0, clean, 0
coverage of lines, branches               97.8%, 96.4%                 90%, 90%
mutants caught, all and control           26 of 30, 14 of 20           26, 14
record latency, cycles a tone             85.5                         150
========================================  ===========================  ==========

The project's checks on the same layout (``make checks``):

.. code-block:: text

   insertion 3.437 ns at u_postproc.u_phasor_norm.product_high_high[2] (limit 3.5)
   skew      0.576 ns (limit 0.6)
   cfg_clk crossing registers: 487, of them 0 off adc_clk by more than 0.5 ns (worst -0.293 ns)
   gate              CLK ns   GCLK ns   plan ns    gap ns
   u_cg_demod         1.549     1.954     1.850    +0.104
   u_cg_post          1.110     1.390     1.500    -0.110
   u_cg_table         1.348     1.687     1.650    +0.037
   u_cg_capture       1.779     2.179     2.150    +0.029
   u_cg_host          1.319     1.726     1.800    -0.074
   PASS: gating share 90.7%
   PASS: 8 chains traced, PASS: scan shift
   PASS: no control output unknown after reset (RTL and final netlist)
   FAIL: utilization 36.95% is off 48%

The insertion and skew pass with little margin (63 ps and 24 ps), and both the sign-off
clock figures and the project's own come from the midpoint of early and late arrivals.
SRAM path and power figures rest on the typical-only SRAM views and are estimates.
