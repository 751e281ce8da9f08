Run 04: first full pass to GDS and sign-off
===========================================

The first pass took run 02's placement through the clock tree, routing, ECO, fill and
GDS, then a whole ``signoff run``. The adc_clk trunk was first a chain of clkbuf_16 with
1,000 um stretches, which took 0.7 to 1.1 ns a stage and put the far gates at 3.0 ns;
inverters every 450 um brought the farthest gate to 1.6 ns. Building the trees behind
synthesis's fine gates first, and the upper trees after them, balanced those branches
(post region spread 0.18 ns) and cleared a 364 ps clock-slew miss. Eight trunk nets
named like their cells lost their parasitics in the SPEF; renaming them fixed it.

================================  =====================================
Figure (final build of the pass)  Value
================================  =====================================
setup WNS, func                   ss +0.304, tt +3.976, ff +4.672 ns
setup WNS, shift                  ss +2.127, tt +3.122, ff +3.570 ns
hold WNS, both modes              ss +0.519, tt +0.245, ff +0.125 ns
TNS                               0
global route overflow             0 against real capacity
router DRC                        0
KLayout DRC, LVS                  pass, pass (build before the last)
standard cells                    53,889, 441,378 um2 with taps
utilization                       36.6%
adc_clk insertion, skew           3.640 ns, 0.881 ns (limits 3.5, 0.6)
================================  =====================================

The sign-off verdict was FAIL. The misses and their causes:

- ``crossings:reset``: synthesis merged the test_mode reset bypass into a222oi cells
  with a redundant term, so the raw resets reached 1,355 registers in functional mode.
  Fix: the bypass is a kit multiplexer that synthesis keeps.
- ``crossings:synchroniser``: chains 0, 2 and 7 ended on ts_clk registers that then drove
  ``scan_out``. Fix: chains end on adc_clk flops with a reset.
- ``sdc:derate``: the SRAMs' early check derate of 0.90 eased hold. Fix: 1.10.
- ``electrical:slew``: ten pins of the inverted test_mode net at 1.787 ns against 1.5, a
  net that the flow's repair skips because case analysis holds it.
- ``antenna``: two nets 2 to 3% over the met4 ratio, which the router's own check passes.
- clock insertion and skew (project script): ``u_cg_post`` stood at 0.50 of the core
  width while its 1,495 registers lie between 0.55 and 0.87, so its tree took 1.7 ns
  against the planned 0.9. Fix: the trunk plan moves it to 0.70, with region latencies
  from this run's trees; at the tree stage that gave 3.50 ns and 0.47 ns.
- ``mutants``: 40% caught, against 85%; the bench gets better checks.
- ``rtl``: the layout was older than the RTL.

The scan shift simulation (``make check-scan``) also failed: 387 of 516 checked bits
were wrong, on every chain that passes a clock gate that synthesis inferred, since
those gates (dlclkp) have no test enable. Fix: the scan swap gives each its twin with
a test enable (sdlclkp) on ``test_mode``; with that change in a copy of the netlist the
shift passed with no mismatch.
