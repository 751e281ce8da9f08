Run 01: first synthesis and the tone count
==========================================

The first synthesis of the whole RTL, at ss_100C_1v60 with the SRAMs' typical views,
counted the design at both tone counts that the plan accepts. Cells are the standard
cells of the synthesized netlist, before scan, tree and repair buffers, without taps
or fill.

==========  ========  =====  ======  ===================
NUM_TONES   Cells     Flops  Macros  Cell area (um2)
==========  ========  =====  ======  ===================
4           33,227    6,340  6       342,644
5           38,946    7,247  7       not placed
==========  ========  =====  ======  ===================

Four tones give the six macros that the outline holds, and their count lies about 13%
under the planned 38,000. Five tones come nearer in cells but bring a seventh macro,
which does not fit two rows of a 3:2 outline. We kept four. The cell area is 0.34 mm2
against the 0.6 mm2 that the plan assumed, which matters for utilization (run 02).

The gating share of this netlist was 77.9% (4,942 of 6,340 flops), under the 85% limit.
The ungated flops were mostly the staged settings and context of ``window_ctrl`` (541)
and the record FIFO words of ``result_port`` (393), whose enables synthesis found too late
or not timed and left as multiplexers. Run 03 has the fix.

Not run here: the NUM_TONES = 5 netlist was synthesized only, not placed.
