Run 05: second and third passes, and the trunk plan
===================================================

The second pass rebuilt the layout from synthesis with the fixes of run 04. Timing held
and sign-off's own checks of crossings, slew and derates passed, but the project's clock
report failed again, for a new reason: the host region's tree took 1.41 ns where the
plan said 0.9, and the tree stage holds each gate within 0.15 ns of its planned arrival,
so the host registers came out late.

=============================  =========  =========  =========
Clock figure (routed, ss)      Pass 1     Pass 2     Pass 3
=============================  =========  =========  =========
adc_clk insertion              3.232 ns   3.358 ns   3.078 ns
skew over all sinks            0.477 ns   0.612 ns   0.311 ns
worst gate against its plan    -0.136 ns  -0.260 ns  -0.148 ns
cfg_clk at crossing registers  +0.497 ns  +0.616 ns  +0.540 ns
=============================  =========  =========  =========

A region tree that comes out later than planned cannot be sped up, while an early one
takes delay cells. The third plan therefore takes, for each region, the longer of the
latencies seen in the two passes (``doc/trunk_plan.rst``), and the skew fell to 0.311 ns.
Its gate locations are unchanged, so the placement did not move.

The cfg_clk match stayed just over its limit, always at the pair ``u_irq_ctrl.irq``
(cfg_clk, 3.31 ns) and ``u_status_regs.flags[4]`` (adc_clk, 2.77 ns). Most adc_clk
partners of the cfg_clk registers hang on the ungated taps, which come out early, while
the cfg_clk tree spreads late. The fourth pass aims the cfg_clk tree's mean 0.1 ns
ahead of the common insertion.

Also found in pass 3: the hand-off views and the SPEF did not follow a rebuilt final
layout, since make took the final database as up to date; the clock report saw eight
clock nets without parasitics in the stale SPEF. The views now hang on the GDS, which
the finish stage writes with the final database.
