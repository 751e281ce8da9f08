Borax-ADM design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and who worked concrete cases through it. A second review of the plan
added cases C1 to C3. A review of the revised floorplan, after the first floorplan
could not reach 48%, added findings F1 to F7, a review of the five-tone derivative's
plan added D1 to D5, a review of the power-recovery plan of release 1.2 added P1 to P5, and its layout work P6 and P7. A review of the 100 MHz speed-grade plan added S1 to S5. Each row gives the failing case, its
severity, the fix that the plan or the design now carries, and the bench run or flow run that covers it. Bench
runs are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The strobe that dumps window W also starts W+1, so post-processing of W would
       read W+1's dark flag, length, overrange and timestamp. A sync that cuts a window
       to 13 samples would rescale W's later tones.
     - serious
     - ``window_ctrl`` copies the context at each end strobe, normalization uses the
       counted length, and a window under 1,024 samples is discarded and flagged in
       the next record.
     - bench ``windows``: dark and lit windows alternate, the length changes every
       window, syncs cut windows at 24, 299, 300, 1,023 and 1,024 samples, every
       record against the model.
   * - R2
     - The NCO phase restarts every window, so a fixed leakage appears rotated by a
       different angle in each window and the LMS estimate converges to a wrong value.
     - serious
     - The measurement phasor is rotated into the reference frame before the estimate
       is subtracted and updated, one more CORDIC pass a tone.
     - bench ``leak``: sync-started windows at irregular starts with 10% leakage,
       records against the model and against the leakage-free distance in the model's
       own test.
   * - R3
     - A split accumulator dumps while its carry is still pending, so about half the
       windows would come out 2^20 short.
     - serious
     - Each accumulator has one full-width 40-bit adder and each NCO one 32-bit
       adder, so the holding register takes the exact sum.
     - bench ``carry``, whose sums cross bit 19 on the last sample, and every record
       of every run compared bit for bit.
   * - R4
     - With ``window_ctrl`` behind ``u_cg_demod`` a sync-mode window ends, the gate
       shuts and no window ever starts again; status behind ``u_cg_host`` misses a
       capture that ends while the bus is idle.
     - serious
     - ``window_ctrl`` and ``status_regs`` are on the ungated trunk, ``u_cg_demod`` also
       opens on a pending start, and the gate model really gates in RTL simulation.
     - bench ``gates``: syncs every 2,000 cycles with the six-edge start checked, a
       capture ended with the bus idle and seen by ``irq``, and the workload with every
       gate forced open giving the same records.
   * - R5
     - Three macro rows with channels are 1,410 um tall and do not fit a 48% 3:2 core.
     - serious
     - Two rows of table, table and capture buffer along the north and south edges,
       port-0 edges facing a central band for all logic.
     - the floorplan check in CI and the global-route overflow at the first placement.
   * - R6
     - A reset of one domain alone, just before the other domain's edge, leaves a
       cfg_clk to adc_clk transfer half done: a FIFO pointer between values, a table
       read with no response, or a write done for a transfer that no longer exists.
     - serious
     - Launch registers are cleared synchronously in their own clock, the slave answers
       every accepted transfer with SLVERR on an adc_clk reset, and the adc_clk side
       drops requests older than a cfg_clk reset.
     - bench ``resets``: each reset alone at its minimum length, started in every cycle
       of a register write and of a record hand-over.
   * - R7
     - The gating share sits near the 85% limit if only the regional gates count.
     - minor
     - Synthesis gates the enabled registers of every domain; the share is counted at
       synthesis and on the routed netlist.
     - the gating-share script on the synthesized netlist in CI and on the routed
       netlist.
   * - C1
     - After idle, the first products added to a new window are stale ones left in
       the gated mixer registers.
     - serious
     - A start marker travels with the samples through the mixer pipeline and the
       accumulators restart from the first product of the new window; the gate stays
       open until the last product is added.
     - bench ``align`` and ``gates`` (windows after idle against the model).
   * - C2
     - An asynchronous reset assertion clears a request's payload at once while its
       valid bit clears only at the next edge, so the other domain takes a corrupt
       write.
     - serious
     - Reset assertion is synchronized as well as its release, and the launch
       registers, their payload and the phase toggle clear synchronously.
     - bench ``resets`` (reset asserted in every cycle of a write).
   * - C3
     - A synchronously cleared crossing register behind a regional gate sees no edge
       during an adc_clk reset, because the reset shuts its gate.
     - serious
     - Every gate's enable flop is set by the adc_clk reset, so the gates stay open
       during it, and the minimum reset length includes the clearing edges.
     - bench ``resets`` (record hand-over cut by an adc_clk reset).
   * - F1
     - The neck between the band and the host pocket (the corridor between
       ``u_table_1`` and the capture column) cannot carry the host traffic as first
       drawn: about 245 nets against about 200 raw vertical tracks.
     - serious
     - Corridor about 90 um wide; ``host_regs``, ``u_cg_host``, ``status_regs`` and
       ``ts_timebase`` in the band; the record goes to the FIFO as three 32-bit words,
       since the first global route counted more than 70% of the neck's tracks.
     - run 12: the first global route counted 312 nets against 277 tracks (113%); with
       the three-word record and the placement blockages, 212 against 285 (74%), and
       the layout routed with no violation.
   * - F2
     - The band must hold far more than 48% cell density.
     - serious
     - The band's density is a planned figure; the corridor, the table channel's
       die-edge ends and the pocket take cells under partial blockages; the west gap
       and the capture gap are kept for the macros' nets.
     - run 12: band density 51.5% in the first placement and 60.4% in the layout that
       routed, with congestion maps of both.
   * - F3
     - Capture port 1 in a thin east gap, and the farthest clock pin: with the capture
       buffers turned a quarter turn at the east edge of the die, port 1's pins land in
       a thin gap and ``clk1`` becomes the farthest clock pin of the block.
     - serious
     - The capture buffers use port 0 alone for capture writes and firmware reads,
       port 1 idle. The port registers sit in ``capture_ctrl`` and drive the pins
       directly, and the capture write goes first where a read meets it. ``clk1`` still
       takes the port-0 clock, because a tied clock pin leaves the port-1 registers
       unclocked in timing analysis.
     - bench ``gates``: reads back to back across the end of a capture, the last of
       them accepted as the last write is registered, each refused or giving the stored
       entry, then all 512 entries read back. The clock report
       (``reports/clock_report.rpt``) lists every SRAM clock pin's arrival.
   * - F4
     - Turned a quarter turn, each capture buffer's met4 supply strips run east-west,
       parallel to the met5 straps, so no via4 forms and both supplies stay open.
     - serious
     - The met5 straps are offset so that a VDD strap lies over each buffer's power bar
       and a VSS strap over its ground bar, and one macro grid joins every macro.
     - the floorplan stage's ``check_power_grid`` on both supply nets (passes, or the
       stage stops); sign-off's ``grid``, ``lvs`` and ``ir`` checks (run 14); run 11
       counts the vias over the buffers' bars.
   * - F5
     - The corridor was soft-blocked while units were planned in it, and the column
       and pocket heights were unset.
     - minor
     - The corridor is open to placement (a partial blockage keeps only the neck for
       wires), the gap between the capture buffers is 20 um and the pocket 263 um.
     - ``make check-floorplan`` holds the placed design to these figures.
   * - F6
     - A 17 um edge gap cannot return a whole table's far-side nets.
     - minor
     - Each table's returns split between both side exits; ``u_table_1``'s east exit
       counts in the neck.
     - run 12: the cut lines of the edge gaps and the channel at global route, all
       under their tracks in the layout that routed (west gap 26 of 48, channel 73 of
       129, north gaps at most 50 of 100).
   * - F7
     - The SoC grid's drop adds to the block's, and the regional gates' enable flops
       could sit 1 ns before the other sinks.
     - minor
     - The integration notes state the block's drop from its feed points and the share
       it assumes; the enable flops are aimed with every other adc_clk sink.
     - the clock report counts the enable flops among all sinks; the integration notes
       carry the IR figure of the release run.
   * - D1
     - With ``u_table_4`` turned and port 0 facing west, its 36 port-1 pins face a 5 um
       east strip, where no read register fits and about 70 fF of return wire would load
       each ``dout1`` against 27 fF.
     - serious
     - A 40 um east gap, taken from the table channel's spare width, for ``u_table_4``'s
       port-1 registers and returns (40.2 um built).
     - run 24: ``u_table_4``'s nets routed with no violation and no ``dout1`` pin over its
       capacitance in the first full pass; run 26: ``electrical`` passes; on run 25's layout its ``dout1``
       paths had +2.91 ns of ss setup slack (estimate, typical SRAM view). The isolated
       route of its nets before the full pass was not run.
   * - D2
     - ``u_capture_1`` upright at the band's east end leaves 100 um of band height for
       about 410 through nets, 90% of the raw tracks.
     - serious
     - ``u_capture_1`` at the band's west end, beside the west pins, with the spare width
       in a corridor of about 210 um (195.6 um built).
     - run 23: the nets across the band's narrowest cross-section, the corridor and the
       neck against their tracks at global route, with the density map. The first route
       overflowed in the strip below ``u_capture_1``, where the placer had spread the
       demodulator bank; partial blockages over both strips cured it.
   * - D3
     - The far table clock pins use up the insertion margin: ``u_table_4``'s ``clk1``
       about 2.75 mm of wire from the pin, 105 to 175 ps over the limit.
     - serious
     - The table channel stays at 40 um, ``u_table_4`` is turned with ``clk1`` nearest the
       trunk, and the trunk plan gives the far pins' estimate.
     - run 24: ss insertion at the first tree, 3.948 ns, ``u_table_4`` ``clk1`` at 3.940 ns;
       run 25: three attempts on the table region's tree; run 26: 4.130 ns with 0.415 ns
       of skew; run 28: the table gate split in three by its pins and express clock lines
       to the east gates, 3.464 ns with 0.450 ns of skew, so the row is closed. The far-pin
       estimate in the trunk plan was written after the first tree.
   * - D4
     - Turned, ``u_table_4``'s met4 supply bars run parallel to the met5 straps, which
       meet them only by chance.
     - serious
     - The met5 straps lie over the top-edge supply bars of both turned macros of the
       column, ``u_capture_0`` a whole number of strap pitches above ``u_table_4``.
     - the floorplan stage fails when a bar misses its strap; sign-off's ``grid`` and
       ``ir`` with every SRAM at 4 mW (run 26: 0.32% on each rail);
       ``make adm5-check-bad-floorplan5`` moves ``u_capture_0`` off the straps.
   * - D5
     - Wrong figures in the plan's size and row arithmetic.
     - minor
     - The plan's figures are corrected.
     - run 22: 39,612 cells at synthesis against about 40,000; run 26: 46,709 placed,
       taps and fill aside.

   * - P1
     - Smaller leaf cells, judged on the tree's placement estimate, eat the insertion
       margin once routed: release 1.1 has 103 ps to spare at ``u_capture_0``, and a
       ``clkbuf_16`` leaf of the derivative read 151 ps of slew at tt against 150.
     - serious
     - No leaf list is adopted on estimates. Each trial of the power-recovery layout is
       routed, extracted and run through sign-off's ``clocks`` and ``electrical`` checks,
       and the trunk plan is revised before placement when a gate or an enable changes.
     - run 32: every trial routed with ``clocks`` and ``electrical`` run by sign-off; a
       trial with larger sink clusters was dropped on its routed area; run 33: sign-off
       of the layout; run 34: the small gated branches' single buffers judged routed (a
       trial without them failed sign-off's clock slew at tt), the plan revised before
       placement from a trial's clock stage; run 35: sign-off of the clean rebuild.
   * - P2
     - Downsizing on the functional constraints alone breaks shift mode: case analysis
       holds ``scan_en`` and ``test_mode`` still, so their trees look free to shrink.
     - serious
     - The recovery step keeps the trees of the test inputs, and the cones of SRAM
       inputs, port registers and gate enables, at their sizes, and keeps the ECO stage's
       margins; lifting the case analysis instead timed paths that neither mode has.
     - run 32: the step resized nothing in the flow and is not taken; shift mode is
       judged by sign-off in run 33.
   * - P3
     - The utilization window has about 650 um2 of room upward from release 1.1's
       48.93%, which the new gates' trees and a fresh synthesis can take.
     - serious
     - An area ledger by cell class against the window, with the baseline of a fresh
       build taken before the measures are judged.
     - run 32: fresh build of release 1.1's RTL 48.92%; the layout with the measures
       49.32% (run 33); run 34: gate clones and one buffer for each small gated branch
       took 3,178 um2 out, 48.97%, 0.03 points under the window's top; run 35: the
       project's utilization check on the clean rebuild.
   * - P4
     - A table gate open only in the access cycle loses the read data, which the port
       registers load at the edge after the access.
     - serious
     - The gate opens for the edge that takes the access and the edge after it: its
       enable, registered one cycle ahead, is the grant or the correction start, then the
       access itself.
     - bench runs on the release 1.2 RTL: every record checked against the model uses
       the correction tables, and ``resets`` reads table words during post-processing
       against their contents; the gate-level runs and the equivalence of the final
       netlist in run 33.
   * - P5
     - The new level's landing checks have no time budget, and CI already took 23
       minutes.
     - serious
     - Each landing check's seconds are measured, the new ones get a budget, and the
       three levels' checks run side by side at four threads each.
     - ``make ci`` on a clean clone with an empty HOME, run 33.
   * - P6
     - The floorplan places the signal pins anew for each netlist, within the stretches
       of the specification, so a fresh build's abstract is not release 1.1's: on the
       release 1.2 netlist 238 of the 268 signal pins moved, and the SoC could not drop
       the new LEF in.
     - serious
     - The layout takes release 1.1's signal pins, shape for shape, from its committed
       abstract (``flow/pins_from_lef.tcl``).
     - ``make lp-check-pins`` compares the new abstract with release 1.1's, outline and
       every pin shape, and ``make lp-check-pins-bad`` sees it fail on release 1.1's
       abstract with ``adc_clk`` moved a track; both in ``make signoff`` (run 35).
   * - P7
     - A fine gate whose enable comes from the cfg_clk crossing makes its own clock pin
       a crossing endpoint. The request copy's gate stood at the head of a tree over 54
       registers spread 1,240 um, 1.18 to 1.33 ns ahead of cfg_clk against 0.5 ns.
     - serious
     - The request copy keeps its load enable, with no gate of its own (0.16 mW of
       the plan's saving given up).
     - the project's clock report, cfg_clk against adc_clk at the crossings, on the
       layouts of runs 34 and 35.
   * - S1
     - Moving the window strobe with a new mixer stage breaks the six-edge sync limit: a
       sync caught at ts_clk edge E would take its first sample at the sixth or seventh
       adc_clk edge. Moving the phase clear alone pairs sample k with phase (k - 1) times
       the tuning word, and the demodulator gate's tail and the post-processing start end
       one edge before the last product is added.
     - serious
     - The strobe and the phase clear stay. The mixer's new operand stage is matched by one
       more stage on the restart and dump markers, the ``hold`` gate's enable, the
       demodulator gate's tail (six edges after the strobe) and the post-processing start.
     - bench ``align`` (first sample at the fifth edge), ``windows`` and ``freerun`` at 10 ns
       on the release 3.0 RTL, and the gate-level runs on its netlists in the sign-off run
       of run 37.
   * - S2
     - A register after the ripple Gray decode moves the timestamp's sampling edge one
       adc_clk edge later than the interface specification gives, and a sync-started window
       can carry the count from before its own ts_clk edge.
     - serious
     - The synchronized Gray count is decoded in five levels of XOR gates, with no
       register, and taken at the start strobe as before.
     - the bench's timestamp checks at 10 ns (``align``, ``freerun``), and the sign-off's
       slack on the timestamp endpoints (run 37).
   * - S3
     - An outline sized at placement lands routed utilization far above the window: scan,
       tree, hold and repair cells grew the cells by 11% at four tones.
     - serious
     - The outline is sized from the growth of a trial full pass of the pipelined netlist
       at 10 ns (10.7%), 471 rows for 48.10% by the flow's estimate; the die-area goal is
       locked after the first full pass.
     - the project's utilization check on the routed trial (run 36: 50.80% on release
       1.2's outline) and on the first full pass (run 37: 48.04%).
   * - S4
     - The named splits of input conditioning and the NCO miss their loops: the DC loop's
       estimate runs through the shift decode and a 28-bit add in one sample, and the NCO's
       misses lie at the carry end of its 32-bit phase recurrence. A register inside either
       loop changes the arithmetic.
     - serious
     - Both loops keep one full-width add, which synthesis builds as a carry network for
       10 ns; the shift decode, which depends on settings alone, is loaded with
       ``DC_SHIFT`` in the register bank, so the loop reads it at the same edge as before.
     - bench ``carry`` and ``dcloop`` at 10 ns on the release 3.0 RTL, and the slack at ss on
       those endpoints in the sign-off run of run 37.
   * - S5
     - A split accumulator misses the ``hold`` gate's single edge: the upper half's carry
       resolves one edge after the gate has passed, so a window whose last low-half add
       carries dumps a sum 2^20 short.
     - serious
     - No split accumulator: the 40-bit add stays whole, built by synthesis as a carry
       network for 10 ns.
     - bench ``freerun`` and ``carry`` at 10 ns, and the mutants drawn on the release 3.0
       RTL (run 37).
