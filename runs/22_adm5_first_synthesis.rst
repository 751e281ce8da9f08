Run 22: first synthesis of borax_adm5
=====================================

The derivative's RTL is a copy of ``rtl/`` with the release 1.1 patch and its own patch
(top module ``borax_adm5``, ``NUM_TONES`` = 5, ``ID`` version 0x20), written by ``make
adm5-rtl`` into ``build/adm5/src``. ``make adm5-synth-report`` synthesized it with the
four-tone block's script and libraries at ss_100C_1v60, at commit c1da0a5. Cells are the
standard cells of the synthesized netlist, before scan, tree and repair buffers, without
taps or fill.

=================================  ==========  ==========  ==============
Figure                             borax_adm   borax_adm5  Plan (five)
=================================  ==========  ==========  ==============
standard cells                     34,302      39,612      about 40,000
flops                              6,372       7,278
standard cell area (um2)           344,339     394,316
gating share, synthesized netlist  90.7%       91.9%       at least 85%
macros                             6           7           7
=================================  ==========  ==========  ==============

The fifth tone adds 5,310 cells and 906 flops, near the 5,700 cells that the plan took
from run 01. The count lies under the plan's 40,000 at synthesis and well under the locked
ceiling of 88,000. Of the 7,278 flops, 4,379 are behind a regional gate and 2,306 behind a
fine gate of synthesis; 593 are free, the largest groups ``window_ctrl`` (116),
``adc_frontend`` (106), ``axil_slave`` (94) and ``host_regs`` (92), as in the four-tone
block.

The fifth table is the instance ``g_tone_4.u_table_4.u_sram``, since the RTL builds it
in a generate block that only five tones enable. The flow's scripts and the sign-off
configuration find it by that name.

Synthesis took 20 s at 8 threads. The four-tone figures are those of release 1.1's patched
RTL (run 19: 34,302 cells); the flop count, area and gating share are release 1.0's
synthesized netlist, which the patch leaves within a few cells.
