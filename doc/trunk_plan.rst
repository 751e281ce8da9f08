Borax-ADM clock trunk plan
==========================

The adc_clk trunk runs from the west-edge pin east along the middle of the band between
the macro rows, to five regional gates. We aim every adc_clk sink, the SRAM clock pins
included, at 3.2 ns of insertion at ss_100C_1v60, so a gate's target arrival is 3.2 ns
less the latency of the tree below it. The plan is data in ``flow/trunk_plan.tcl``,
which the floorplan stage reads to place the gates and the clock-tree stage reads to
aim them. It is written before the placement that uses it.

==================  ===============  ===========  ==============  ==============
Gate                x (core width)   y (band)     Region latency  Target arrival
==================  ===============  ===========  ==============  ==============
``u_cg_demod``      0.25             centre       1.35 ns         1.85 ns
``u_cg_post``       0.70             centre       1.70 ns         1.50 ns
``u_cg_table``      0.36             centre       1.55 ns         1.65 ns
``u_cg_capture``    0.86             centre       1.05 ns         2.15 ns
``u_cg_host``       0.55             +120 um      1.40 ns         1.80 ns
==================  ===============  ===========  ==============  ==============

Each gate's enable flop sits beside it. This is the fourth revision, each made before the
placement that used it (runs 04 and 05):

- The first plan placed ``u_cg_post`` at 0.50 of the core width with a region latency of
  0.9 ns. Its 1,495 registers were placed between 0.55 and 0.87, so its tree took 1.7 ns
  and set the insertion at 3.64 ns and the skew at 0.88 ns. The second moved the gate to
  0.70, among its registers.
- The host tree then took 1.41 ns against 0.9. A tree that comes out later than planned
  cannot be sped up, while an early one takes delay cells, so the third plan took the
  longer latency seen for each region.
- The trunk reaches ``u_cg_post`` at 1.10 ns at the earliest, so with 1.8 ns below it the
  post-processing registers could not come in under about 3.25 ns, and at a 3.0 ns aim the
  skew reached 0.61 ns. The fourth plan aims every sink at 3.2 ns, 0.3 ns under the
  limit.

The farthest sinks are the SRAM clock pins of the east macros, about 2.6 mm of wire from
the root. The trunk is a chain of inverters about 450 um apart on the gates' centre
line, each gate on its own tap, and the ungated registers of each stretch on a shared
tap. The trees behind synthesis's fine gates are built first, so that the upper trees
balance them. cfg_clk and ts_clk are delayed to adc_clk's insertion, cfg_clk within
0.5 ns of it at the crossing registers.

``make check-gates`` reports each gate's planned and built location and its built
arrival against its target (within 0.3 ns), and fails on a gate that the plan or the
layout lacks. ``make check-clocks`` reports the insertion (at most 3.5 ns) and the skew
over all sinks (at most 0.6 ns) in both modes, with every SRAM clock pin's arrival. Both
read the routed layout with the slow corner's extracted parasitics. ``make
release-reports`` copies their reports into ``reports/``, and the README gives the
figures of the last run.
