Run 02: first placement
=======================

The first floorplan followed the plan: two macro rows of table, table and capture
buffer along the north (R0) and south (MX) edges, 30 um end gaps and 60 um channels.
A row is 2,026 um long, so the narrowest 3:2 core that holds it is 2,029 x 1,344 um
(die 2,049.5 x 1,366.4 um). At 48% the synthesized area would have asked for a core
about 1,890 um wide, narrower than the row, so the floorplan took the narrowest core
and the utilization came out at 34.2% with scan flops and taps.

=====================================  ==============
Figure                                 Value
=====================================  ==============
setup WNS, func, ss_100C_1v60          -0.231 ns
setup TNS, func                        -0.404 ns
setup WNS, shift                       +3.345 ns
hold WNS, shift                        +0.209 ns
scan chains                            8, of 792 to 793 flops
utilization (plan's definition)        34.2%
=====================================  ==============

The clocks are ideal at this stage. The worst path ran from
``u_postproc.u_phasor_norm.product_high_high[1]`` to ``partial_high[31]``, a ripple of
13 full adders, 1.8% of the period over. We left it to placement-based repair, which
met it after the tree (run 04).

The utilization target cannot be met with this macro plan and this RTL: the macro row
sets the least die width, and the cell area is about 0.34 mm2 where the plan assumed
0.6 mm2. Adding logic to reach a size is out of scope, so the miss stands, with this
cause, in signoff/pending.
