Run 24: first full pass of borax_adm5
=====================================

The derivative went through every stage of the four-tone flow, with its own macro
arrangement and trunk plan (``flow/borax_adm5/``, the layout of commit ca2d0ee): scan
swap and eight chains, trunk and trees, routing, antenna repair, the ECO stage, fill, GDS
and the views named ``borax_adm5``. The stages from floorplan to views took about 2
minutes at 8 threads. ``signoff run signoff/borax_adm5.toml`` ran in both modes with every
layout, logic and timing check (``--only`` left out the bench, coverage, mutants,
gatesim, power and IR, which waited for the five-tone bench), then ``make
adm5-check-clocks`` read the clock tree.

Sign-off: SIGNOFF FAIL, 18 passed, failed ``crossings``, ``clocks`` and ``electrical``.

================================  ============================================================
Figure                            First full pass
================================  ============================================================
placed cells                      46,734 (cell area 492,063 um2)
die                               2,094.14 x 1,396.32 um (2,924,090 um2)
setup, func ss                    +0.386 ns
hold, worst (shift ff)            +0.037 ns
router violations, DRC, LVS       0, clean, clean
antenna                           pass
wire length                       2,802,733 um
adc_clk insertion, skew           3.948 ns, 0.908 ns (limits 3.5 and 0.6)
port skew (sign-off ``clocks``)   0.562 ns at ``u_table_2`` port-1 registers (limit 0.5)
================================  ============================================================

The failures and their causes:

- ``electrical``: 52 to 61 SRAM output pins over their 27.6 fF, worst ``u_table_1``
  ``dout1[12]`` at 65.9 fF. The far-side read buffers of the north row stood up to 660 um
  from their pins, in the table channel. The north edge gap came out 18.5 um tall, and
  less the 5 um halo its rows were under the 14 um that taps need, so they were cut. The
  derivative's ``macro_edge_gap`` is now 20 um. Eight pins over the 1.5 ns slew limit,
  worst 2.5 ns, lay at the south-east corner of ``u_capture_1``, where its port-0 pins
  meet the strip below it. ``u_capture_1`` now stands 12 um above the band's middle.
- ``crossings``: the stitching had moved a chain's last flop out of the end of its adc_clk
  segment, which left the first stage of ``u_window_ctrl.g_gray[1]`` feeding the lockup
  latch. The chain end is now taken only where that cannot happen. The four-tone chains
  are unchanged by it.
- ``clocks``: the registers of the table region at the chain ends came out 0.56 ns after
  the mean. Run 25 has the clock tree.

The clock report showed the table region late: its 340 sinks at 3.825 to 3.948 ns, the
demodulator bank's at 3.510 to 3.765 ns, the ungated trunk taps at 3.040 to 3.277 ns.
``u_table_4``'s ``clk0`` and ``clk1`` came at 3.890 and 3.940 ns, the latest SRAM pins
with ``u_table_3``'s (3.938 ns).

``u_table_4``'s nets, both ports included, routed with no violation in this pass, and
none of its 32 ``dout1`` pins was over its capacitance. The pass routed every net at once
rather than ``u_table_4``'s and ``u_capture_1``'s nets on their own first, which the plan's
review asked for; the isolated route was not run.
