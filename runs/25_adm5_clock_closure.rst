Run 25: borax_adm5 clock tree and the rest of closure
=====================================================

After the first full pass (run 24) the table region set the adc_clk insertion. Its gate
is reached by the trunk at 1.45 ns at the earliest, and its sinks sit across the whole
die: ``clk0`` of ``u_table_0`` and ``u_table_2`` at the west end, the row tables' ``clk1``
at the north and south edges, and ``u_table_4`` at the east edge. A trace of the latest
sink (``u_table_1`` ``clk0``, 4.31 ns) showed seven stages below the gate, branch points
at the north edge gap and in the table channel, and two-drive inverters on 300 um
stretches. The tree builder had put its branch points over the macros, and legalizing
moved them into the channels and gaps. Every try below is a full flow from the floorplan
at 8 threads (about 3 minutes); the figures are the latest adc_clk sink after the ECO
stage's clock trim, and the insertion and skew of ``make adm5-check-clocks`` where it ran.

===  =====================================================  ==============  ==========
Try  Change                                                 Latest sink     Skew
===  =====================================================  ==============  ==========
1    the plan's tree (run 24)                               3.948 ns        0.908 ns
2    a buffer for each SRAM of the table and capture        4.623 ns        not run
     regions, placed at the macro (wrong: the pin's
     place is the macro's centre)
3    the same per clock pin, with a buffer beside the       4.447 ns        not run
     gate and one a quarter round it, all by hand
4    try 3 with every buffer moved off the macros           4.239 ns        not run
5    placement density 0.70, corridor 60%, neck 35%         4.035 ns        not run
6    no two-drive cells in the tree, 250 um between         5.367 ns        not run
     buffers
7    revised trunk plan, common insertion up to 3.8 ns      4.185 ns        0.667 ns
8    try 7 with a buffer for each SRAM clock pin, the       4.025 ns        0.513 ns
     tree builder building the rest
9    try 8 with one tie cell a load and ts_clk 0.15 ns      4.374 ns        0.873 ns
     late (for sign-off's slew and shift-mode hold)
10   try 9 with the cluster buffers on spine buffers        4.114 ns        not run
     along the trunk's line
11   try 9 without cluster buffers, insertion aimed at      4.111 ns        0.517 ns
     3.85 ns (kept)
===  =====================================================  ==============  ==========

Three more tries between 4 and 5 left the cfg_clk and ts_clk trees out by a slip in the
script, and their figures are not used.

The tries that kept the tree builder's tree and changed the placement moved the table
region by 0.3 ns from run to run either way. None of the hand-built upper trees came out
faster. Their long star nets took 0.6 to 0.9 ns a stage, and the cluster below a pin
still spanned from the pin to the far-side registers. So the insertion stays missed. Try
11 aims the common insertion at the table region's sinks, 3.85 ns, so that the rest of
the die is delayed to them and the skew stays within its limit. ``signoff/pending`` lists
the insertion under ``borax_adm5_check_clocks`` with these three attempts: the plan's tree
(try 1), a buffer for each SRAM clock pin (try 8), and buffers down the trunk's line
(try 10).

Three other faults of the first pass were fixed on the way and kept:

- A tie cell at the west edge drove constant inputs across the die (1.9 ns slew through
  its repair buffers). The derivative's settings now give each load a tie cell of its own
  (``split_tie_cells``).
- In shift mode one test clock drives all three clock pins, and the timestamp's Gray-code
  bits are timed for hold into adc_clk first stages that stand up to 0.3 ns after the
  common insertion: 19 endpoints missed by up to 24 ps at ff. The ts_clk tree now aims
  0.15 ns late (``ts_clk_lag``).
- The trunk plan now takes the measured region latencies (trunk plan, section Five-tone
  derivative), so no gate is held late by delay cells.

On try 11, sign-off's ``crossings``, ``electrical``, ``slack`` and ``clocks`` pass (setup
+1.096 ns, hold +0.058 ns, ``build/signoff/adm5_quick4``), and ``make adm5-check-gates``
puts every gate within 0.3 ns of the revised plan (worst ``u_cg_demod``, +0.236 ns).

The settings of tries 2 to 10 that did not stay are not in the flow. The four-tone layout
was rebuilt with the changed scripts and came out the same to the byte (``6_final.def``).
