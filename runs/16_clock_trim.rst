Run 16: clock trim on the routed layout
======================================

Run 15 met the insertion limit with 34 ps to spare, where the trunk plan aimed for at least
0.1 ns. Its latest sinks were in the table region (up to 3.466 ns), whose tree came
out about 0.1 ns later on the routed wires than the tree stage's placement estimate. The
table gate itself was on plan (1.664 against 1.65 ns), so the branch ahead of it had room to
come earlier.

Reading the same layout, we also found that the clock report took each SRAM clock pin at
the edge that launches its outputs, the falling one. The macros take their inputs on the
rising edge, and there the capture buffers' pins arrive up to 0.07 ns later
(``u_capture_0`` ``clk1`` at 3.436 against 3.370 ns). The report now takes every SRAM clock
pin at the later of its two edges, and the ECO stage judges the pins the same way.

Fix
---

The ECO stage (``flow/eco.tcl``) gained a clock trim ahead of its repairs, on the wires
extracted at the slow corner. A regional gate whose latest sink is above a ceiling of
3.38 ns gets a faster cell in the delay position ahead of its tap, the slowest that brings
that sink under the ceiling while the gate stays within 0.25 ns of its planned arrival.
Then, while the latest sink of the whole clock is above the ceiling, its leaf buffer takes
the larger size that brings the latest sink of its branch lowest. A larger leaf loads the
net above it, so the branch is judged as a whole. A first version sized each late leaf on
its own loads and upsized nine capture leaves, which made their shared driver slower: the
routed insertion was then 3.410 ns against 3.380 estimated, so that version was dropped.

From ``build/reports/eco_clock_trim.rpt``::

    u_cg_table    gate 1.664 ns (plan 1.65), sinks 3.318 to 3.467 ns; u_cg_table_arrival_delay23
                  from sky130_fd_sc_hd__clkdlybuf4s18_1 to sky130_fd_sc_hd__clkdlybuf4s15_2:
                  gate 1.530 ns, sinks 3.183 to 3.332 ns
    u_cg_capture  gate 1.913 ns (plan 2.15), sinks 3.309 to 3.436 ns, no cell meets both bounds
    latest sink u_capture_0.u_sram/clk1 at 3.436 ns: clkbuf_leaf_0__00385_ from clkbuf_4 to
                  clkbuf_8, branch latest 3.436 to 3.407 ns
    latest sink u_capture_1.u_sram/clk0 at 3.407 ns: clkbuf_leaf_2__00385_ from clkbuf_4 to
                  clkbuf_8, branch latest 3.407 to 3.395 ns
    latest sink u_capture_0.u_sram/clk0 at 3.395 ns: no size of clkbuf_leaf_9__00385_ brings
                  its branch down

The capture gate cannot come earlier: it is already 0.237 ns ahead of its plan, and the
next faster cell would put it 0.346 ns ahead, over the 0.3 ns limit. Its tree is about
1.5 ns deep against the 1.05 ns planned, so the capture region now sets the insertion.

Results
-------

Project clock report and gate-arrival report on the routed layout, slow corner, extracted
parasitics (``make check-clocks check-gates``). Both columns use the report as it now
stands, with SRAM pins at their later edge.

======================================  =============  =============
Figure                                  Run 15         Run 16
======================================  =============  =============
adc_clk insertion                       3.466 ns       3.395 ns
latest sink                             ``u_table_3``  ``u_capture_0``
                                        read register  ``clk0``
skew over all sinks                     0.357 ns       0.285 ns
table region                            3.317 - 3.466  3.182 - 3.331
capture region                          3.306 - 3.436  3.307 - 3.395
``u_cg_table`` against plan             +0.014 ns      -0.121 ns
cfg_clk crossing, worst pair            -0.160 ns      -0.160 ns
======================================  =============  =============

The insertion now has 105 ps to spare. Setup, hold and the other sign-off figures of this
layout are in the release rebuild's record that follows.
