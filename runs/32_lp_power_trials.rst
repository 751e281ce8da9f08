Run 32: power-recovery trials of borax_adm_lp
=============================================

Release 1.2 must come in at 56.0 mW or less over the bench's workload at tt, against
59.87 mW for release 1.1. The breakdown of release 1.1 (``reports/power_breakdown_1_1.rpt``,
from the sign-off's power check at commit 4befcd9) reproduced the figures that set the
plan: 25.84 mW of SRAMs, 14.0 mW of flops, 10.68 mW of logic, 7.57 mW of clock network
and 1.60 mW of repair and hold buffers. The demodulator gate is open 93.9% of the
workload, and its 640 ``hold`` flops draw 1.91 mW (2.99 uW each, with D changing in 0.04%
of cycles); the four table SRAMs' own pins draw 0.455 mW each while clocked 9.9% of the
workload with their selects active in 0.09% of it.

Each trial below ran the whole flow from synthesis in ``build/lp`` at eight threads, and
then ``signoff run signoff/borax_adm_lp.toml --only power,slack,clocks,electrical``. The
first three trials ran before the plan's power section was committed (commit 9a9c9a5);
they are recorded here because the plan's expected savings and its ledger were checked
against them. Timing is the sign-off's own; utilization is the project's check.

=====  ====================================================  ========  ==========  =========  ===========
Trial  What changed                                          Power mW  Setup ns    Hold ns    Utilization
=====  ====================================================  ========  ==========  =========  ===========
1.1    release 1.1 (run 19)                                  59.869    +0.390      +0.095     48.93%
1      table gate to the access edges, ``hold`` fine gates   57.331    +0.905      +0.087     50.17%
2      1 and setup repair on global routes to failing paths  56.227    +0.359      +0.087     49.09%
3      2 and fine gates on the counters and request copy     55.246    +0.368      +0.051     49.32%
=====  ====================================================  ========  ==========  =========  ===========

Trial 1 took 2.54 mW off release 1.1: SRAM pins -1.62 mW, flops -1.93, clock network
-0.60. It gave back 0.71 mW of logic and 1.03 mW of repair buffers, and 11,200 um2 of
area. The cause was read in the route stage's log: with every path met (+0.296 ns on the
global routes), the router's setup repair still sized 4,049 cells, 3,647 of them up,
most of them on paths that met, which release 1.0's build had taken back. Limiting that
repair to failing paths (``route_setup_scope failing``, a setting of this layout only,
trial 2) removed the 7,000 um2 and most of the loss. The same limit on the tree stage's
repair left -2.12 ns unrepaired there and -0.012 ns after the ECO stage, so it is not used.
Trial 3's two further gates took another 0.98 mW.

A fresh build of release 1.1's RTL (the release 1.1 patch alone) through trial 2's flow
came out at 48.92%, so the baseline of the ledger does not move. Trial 3's area over
release 1.1, by cell class on the routed layouts: clock tree cells +2,121 um2 (the six new
gated branches), cells of the tree stage's logic rebuilds +1,587, hold buffers +1,094,
repair buffers +342, synthesis cells -820.

Area attempts that did not land:

* Downsizing after the tree (plan measure 5). The router's power recovery
  (``repair_timing -recover_power``) resized nothing in the flow: in the tree stage with
  setup margins of 0.2 and 0 ns, in the ECO session before and after the repairs, and in
  a session of its own on the ECO's database, with 10 to 100% of paths and margins of 0.15
  to 0.3 ns (given as a raised clock uncertainty, since the command takes none above zero).
  Its finishing step sized 1,520 cells and then took them back ("3fx"). In one scratch
  session, on a database that an earlier recovery round had routed again, it kept 1,523
  resized cells (-2,814 um2, setup +0.201 ns, hold +0.065 ns on the flow's extraction).
  A flow step that works on one state of the database alone was not adopted.
* Hold margins of 0.05 ns in the tree and route stages with spare hold buffers removed
  in the ECO stage: 49.29%.
* Sink clusters up to 100 um across: 49.98%, with 7,600 um2 more of clock cells.
* The tree of clock buffers and inverters of size 8 and 16 only, at a 0.25 ns slew aim
  (the derivative's setting): 48.76%, but the latest adc_clk sink at 3.676 ns after the
  ECO's trim, and the regions' tree latencies 0.3 to 0.5 ns above the trunk plan's. Not
  adopted without a revised plan.

A trial without the host request copy's gate (which the project's clock report counts as
an adc_clk crossing endpoint, 1.33 ns ahead of cfg_clk) moved the latest sink to a
``hold`` register behind its new gate (3.719 ns); it was not adopted either.

Trials 1 to 3 still carried the first version of the recovery step in the tree stage, which resized nothing but placed and timed the design once more. Without it, trial 3's RTL and settings are the layout of run 33 (55.229 mW).
