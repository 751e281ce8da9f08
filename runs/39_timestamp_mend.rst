Run 39: timestamp mend, every level rebuilt from synthesis
=========================================================

The time base cleared its Gray count through the asynchronous ts_clk reset, so at a
``ts_rst_n`` assertion every set bit fell at once, at an instant that belongs to no clock.
With the bits reaching their synchronizers apart, as the crossing's one-period bound
allows, a window start near the assertion staged a word that was neither the count nor
zero. The count and its Gray copy now clear at ts_clk edges while the synchronized reset
state is low, first at the third edge after the fall, and ``window_ctrl`` stages a zero
timestamp while its synchronizer of that state holds it (commit 71ba586). The four-tone
RTL in ``rtl/`` now carries release 1.1's ``CAPTURE.TONE`` patch and ID version 4; the
power-recovery layout is version 5, the derivative 0x21 and the grade keeps 0x30.

Timestamp crossing test
-----------------------

``make check-ts-crossing`` simulates ``ts_timebase`` and ``window_ctrl`` with per-bit
Gray wire delays inside the bound (bits 7:0 at 6 ns and 31:8 at 0.5 ns, the reverse, and
random delays of 0.3 to 0.9 of the adc_clk period) and sweeps ``ts_rst_n`` across the
sampling edge, the count's clear edge and its release over 249 resets. On the time base
and window control of commit 77ac55a it failed::

    FAIL: 1421506.250 ns: window start sampled at 1421481.250 ns, ts_rst_n fell 3.000 ns before it, staged TIMESTAMP 132, expected 379 or 0
    FAIL: ts crossing, 25 of 6544 window starts staged a wrong timestamp, 15 wrong counts at ts_clk edges, 249 resets

On the mended RTL it passes at 12.5 ns (6,544 starts) and on the grade's RTL at 10 ns
(5,581 starts). Its bad input, the old time base with the new port list, fails as it
should (``make check-bad-ts-crossing``). A copy of the mended time base without the
zero staging in ``window_ctrl`` failed 18 starts, all in the clear-edge sweep, so that
sweep is what holds the second half of the mend.

Table access wait
-----------------

For the interface specification's figure of a table access's longest wait, a copy of the
bench outside the tree swept a table read across post-processing's hold of each tone, one
read a window in steps of one adc_clk cycle around the hold's start (free-running windows
of 1,024 samples, four-tone RTL). The read answered at most 34 adc_clk cycles after its
handshake, the 17th cfg_clk edge, against 8 cycles (the fourth edge) when the table is free.
The copy is not kept; the figure is the one the interface specification gives.
It holds for the four-tone RTL it was measured on. The grade registers the far-side table
words once more before the difference (specification, section 100 MHz speed grade), so
post-processing holds each table one adc_clk cycle longer, and a later sweep outside the
tree found its table access answering at the 18th cfg_clk edge at one handshake offset a
tone; the interface specification, section Host bus, gives that figure for the grade. No
sweep of the grade was run in this record.

Record latency is counted from the adc_clk edge that takes a window's last sample, one
cycle more than the bench counted before: 347 cycles at four tones (86.75 a tone) on the
block and the power-recovery layout, 351 on the grade's workload run and 352 at its worst
(88.0 a tone).

Layouts
-------

Every level was built from synthesis with the mended RTL. Synthesis of the changed RTL
moved each netlist by more than the mend's hundred cells (the block 34,556 cells against
release 1.1's 34,302, the derivative 40,282 against 39,612), and the placements moved with
it. What the first builds showed, and the fixes that followed:

=====================================  ============================================  ==========================================
Finding                                Cause                                         Fix
=====================================  ============================================  ==========================================
the block's die came out 1,939.12 by   the outline is sized from the netlist's       ``outline_core_rows 467`` and pins from
1,292.96 um, with 268 of 270 pins      area, and the pins are placed anew            the committed abstract, as release 1.2
moved                                                                                does; the derivative keeps 509 rows and
                                                                                     its pins, the grade 472 rows
the grade's floorplan stopped: no row  the same: a smaller netlist gave fewer rows   472 rows
at y 1289.28 for ``u_cg_table_north``
sign-off ``clocks``: port skew 0.568   chain 5 began on ``phasor_norm``'s           chains start and end on ungated adc_clk
ns (limit 0.5)                         ``result_valid``, a post-processing flop      flops; a stripe without them takes the
                                       pulled to ``scan_in[5]``                      nearest ones east of it
the floorplan check: the chains hold   the stripe's fallback took one flop for two   the fallback skips flops already taken
7,280 of 7,279 flops; scan check:      chains once the ungated rule left two west
``scan_out[1]`` fed from               stripes without an end
``scan_in[2]``
sign-off ``electrical``: 1.507 ns of   the ECO's repair of limits does not see nets  ``eco_case_ports`` for every layout, as
slew on ``test_mode``'s inverters      held by case analysis                         the variants had it
the block's insertion 3.696 ns at      the CORDIC's input registers placed below     a post-processing clone at the corridor's
``u_postproc.cordic_start`` (project   the south tables and in the corridor          foot, as in release 1.2's plan
check, limit 3.5)
=====================================  ============================================  ==========================================

The block's utilization stayed over its window in four builds, 49.15 to 49.53%: two of them
with release 1.2's narrower setup repairs (``-skip_last_gasp`` after the tree and failing
paths only on the global routes, 49.20% and 49.15%), which were then taken out again as
they did not bring it under 49%. The final build is at 49.53%, listed in
``signoff/pending``.

The derivative
~~~~~~~~~~~~~~

The derivative's clock stage stops when its latest adc_clk sink misses the plan's 3.5 ns,
and every rebuild did, because post-processing's registers spread out of the band:

====  ================================================================  =============
Try   Change                                                            Latest sink
====  ================================================================  =============
1     outline and pins from the flow (510 rows)                         4.124 ns
2     release 2.0's 509 rows, pins from the flow                        4.108 ns
3     2 with release 2.0's pins                                         3.868 ns
4     3 with the east gap's density 5% in place of 15%                  4.11 ns or more
5     3 with the scan chains on ungated ends (with the duplicate)       4.307 ns
6     5 with a 30% density limit under ``u_table_4``                    4.300 ns
7     5 with a post-processing clone at the corridor's foot             4.010 ns
8     7 with the corridor's density 5%                                  3.753 ns
9     5 with the corridor's density 5% alone                            4.284 ns
10    8 with the chains' fallback mended                                4.381 ns
11    10 with the clone in the band's bottom rows                       4.055 ns
12    11 with an express trunk line to the clone                       3.900 ns
13    3 with post-processing's registers held in the band (a region)    no placement
14    10 with release 1.2's leaf clock for the finer gates' branches    4.058 ns
====  ================================================================  =============

Try 4 gives the mean of the post-processing tree's sinks, since the stage's own line was
not kept. Try 13 stopped in global placement (GPL-0301, the top level at 441%), since the
placer takes a region out of the other cells' area. Try 14 took the clone's express line
and release 1.2's and the grade's clkbuf_8 leaves for the finer gates, and the
post-processing gate's own tree then came out at 3.878 ns. With the plan's limit raised to
3.8 ns, try 8's layout went on to GDS (setup +0.340 ns, hold +0.118 ns at the flow's
extraction), and its floorplan check then failed on the flop that two chains shared; once
that was mended (try 10) the placement moved again, and no later try came under 3.8 ns.

In every try that was placed, over a hundred registers of one post-processing unit stood in
the corridor between ``u_table_3`` and ``u_table_4`` or in the strip below them
(``phasor_norm``'s in the early tries and in try 14, the CORDIC's in tries 10 to 12), up to
700 um from ``u_cg_post``. In release 2.0's layout the same corridor held the host
registers, whose gate has the shortest tree. The derivative's free area outside its partial
blockages is about 70% full, so the band's overflow has to go somewhere, and which unit
goes there follows the netlist. No try met the plan, so its flow files stay as they were
before the tries, the derivative's layout is not built by ``make`` or signed off in this
run, and release 2.0, without the mend, stays its last layout. Its RTL carries the mend,
and its bench, coverage and mutants were run on it.

Sign-off of the rebuilt levels
------------------------------

The block (release 1.3), the power-recovery layout (release 1.4) and the grade were built
from the layout inputs of commit 2b9cdfe in one build folder, and each ran a whole sign-off
with ``--record``, which wrote their rows of ``runs/signoff.csv``::

    SIGNOFF OPEN borax_adm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN borax_adm_lp (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN borax_adm_100 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===============  ===============  ===============
Figure                                 1.3              1.4              grade
=====================================  ===============  ===============  ===============
setup slack, func / shift, ss          +0.472 / +2.774  +0.572 / +2.599  +0.497 / +2.779
hold slack, ff                         +0.089 ns        +0.095 ns        +0.084 ns
power over the workload, tt            59.63 mW         55.74 mW         66.84 mW
adc_clk mean arrival, ss / ff          3.170 / 1.160    3.206 / 1.173    3.156 / 1.156
insertion, skew (project)              3.372, 0.599 ns  3.429, 0.527 ns  3.340, 0.361 ns
cfg_clk at the crossings (project)     +0.141 ns        +0.100 ns        +0.220 ns
worst gate against its plan (project)  -0.247 ns        -0.268 ns        -0.140 ns
gating share (project)                 90.7%            91.7%            92.3%
utilization, routed (project)          **49.16%**       47.68%           47.63%
cells at synthesis, placed             34,556, 40,046   33,699, 38,676   36,268, 41,379
global route congested gcells          855              -                -
=====================================  ===============  ===============  ===============

The project's checks pass on all three but the block's utilization (listed) and the
mutant proofs that were open before; the timestamp crossing test passes on each level's
RTL, the grade's at 10 ns. The block's abstract has release 1.1's outline and all 270
pins with their 644 shapes (``scripts/compare_pins.py``), and so has release 1.4's. The
detailed router cleared the block's 855 congested gcells of the global route.

Mutant draws
------------

The all-modules draw of each level is the one of releases 1.0 to 2.0, with the same
survivors (0, 5, 6, 18 and 19; the derivative's 0, 5, 6, 9, 19 and 20). The mend moved the
lines of ``window_ctrl``, so the control draw of the block and of release 1.4 now takes
mutant 91 at line 297, the hold value of ``ctx_ovr_meas`` inverted. It survives: the flag
toggles from its load until the record's start, which post-processing reaches a fixed even
number of cycles later, so every record carries the right flag. No proof of it was written,
and the control draw passes its bar with 14 of 20.

Not done
--------

* The derivative's layout (above) and so its sign-off, views and project checks.
* A clean clone of commit 24c7e8d rebuilt the three layouts (``make views``, ``make
  lp-views``, ``make adm100``) to the byte: ``6_final.def`` md5 9c0aab13c8c0445f4dd50f1a797c8400
  (block), 11d26ae1826405c1b16d510f77b6477e (release 1.4) and
  0fd32ac0b6605bcd43e70c7e53c66a5d (grade), and the committed views of releases 1.3 and 1.4
  came out equal, so the abstract that the block reads its pins from is a fixed point. No
  ``--release`` run was made, and ``make signoff`` was not run whole.
