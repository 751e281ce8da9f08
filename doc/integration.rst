Borax-ADM integration notes
===========================

Borax-ADM is delivered as one hard block, ``borax_adm``, for the ranging SoC. This page
lists what the SoC must provide and what it receives. Ports and registers are in the
Borax-ADM interface specification.

Hand-off views
--------------

``make views`` builds them from a clean checkout into ``build/results``:

=========================================  ==================================================
File                                       Content
=========================================  ==================================================
``6_final.gds``                            layout, with the kit's cells and the six SRAM
                                           macros merged
``borax_adm.lef``                          abstract: outline, pins on met2 to met4,
                                           obstructions, supply pins
``borax_adm.{slow,typical,fast}.lib``      timing model per corner (ss_100C_1v60,
                                           tt_025C_1v80, ff_n40C_1v95), each written in a
                                           session of its own
``borax_adm.final.v``                      final netlist, with scan and clock tree
``borax_adm.{slow,typical,fast}.spef``     extracted parasitics per corner
``borax_adm.{func,shift}.sdc``             constraints of both modes
=========================================  ==================================================

The adc_clk trunk plan, with the built arrivals, is the Borax-ADM clock trunk plan.

The SRAM timing views are typical only, so every path figure into or out of a macro in
these models is an estimate.

Clocks
------

adc_clk arrives on the west edge with the converter data. cfg_clk must be adc_clk
divided by two and edge-aligned with it at the pins, because the paths between the
two domains are timed as synchronous, with no synchronizer. The block balances its
cfg_clk tree to adc_clk at the crossing registers, and the SoC must balance its own
cfg_clk and ts_clk trees to the block's mean clock arrival, from which the port
budgets count. ts_clk is asynchronous to both. In scan shift all three clock pins must
carry one 20 MHz test clock in phase.

Resets
------

Each reset is active low and asserted asynchronously. The SoC must hold ``adc_rst_n``
for at least 16 adc_clk cycles, ``cfg_rst_n`` for 8 cfg_clk cycles and ``ts_rst_n`` for 4
ts_clk cycles, with its clock running. The resets may be applied alone or together, in
any order.

Firmware start-up
-----------------

The correction tables and capture buffers are SRAM and hold no defined value at
power-up. Firmware must write all four tables (2,048 words) before it sets ``RUN``:
otherwise the first records carry unknown corrections. A table of zeros corrects
nothing.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` (the SRAMs' vccd1 and vssd1 are joined to
them). The met5 straps run east-west across the whole block and must be fed by the SoC
grid at their west and east ends. Signals use met1 to met4 only, so the SoC may route
met5 over the block. The static drop figures in the README assume those feeds and each
SRAM at 4 mW; the SoC grid's own drop adds to them.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``test_mode`` and
``scan_en`` at 1. ``test_mode`` also opens every clock gate and bypasses the reset
synchronizers, so the resets are direct from the pins in test. Chain lengths and order
are in ``build/results/scan_chains.txt``.
