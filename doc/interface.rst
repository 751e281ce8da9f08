Borax-ADM interface specification
=================================

This page gives what is seen at the ports and in the registers of ``borax_adm``, in
enough detail to verify the block from it. The function behind the registers is in
the Borax-ADM specification. The five-tone derivative ``borax_adm5`` differs only as
the section Five-tone derivative gives.

Ports
-----

=================  ===  =====  =====  ========  ===================================================
Port               Dir  Width  Edge   Clock     Description
=================  ===  =====  =====  ========  ===================================================
``adc_clk``        in   1      west   -         sample clock, 80 MHz, sent with the converter data
``adc_rst_n``      in   1      west   adc_clk   reset, active low, asserted asynchronously
``adc_meas``       in   12     west   adc_clk   measurement sample, two's complement
``adc_ref``        in   12     west   adc_clk   reference sample, two's complement
``cfg_clk``        in   1      north  -         40 MHz, adc_clk divided by two, edge-aligned
``cfg_rst_n``      in   1      north  cfg_clk   reset, active low, asserted asynchronously
``s_axi_*``        -    -      north  cfg_clk   AXI4-Lite slave, 16-bit address, 32-bit data
``res_valid``      out  1      north  cfg_clk   a record is on ``res_data``
``res_ready``      in   1      north  cfg_clk   the sink takes the record
``res_data``       out  96     north  cfg_clk   the record
``irq``            out  1      north  cfg_clk   level interrupt, active high
``ts_clk``         in   1      north  -         10 MHz instrument time base, asynchronous
``ts_rst_n``       in   1      north  ts_clk    reset, active low, asserted asynchronously
``ts_sync``        in   1      north  ts_clk    window start; its rising edge counts
``scan_en``        in   1      south  -         scan shift enable
``test_mode``      in   1      south  -         1 in test: gates open, reset synchronizers bypassed
``scan_in``        in   8      south  adc_clk   scan chain inputs
``scan_out``       out  8      south  adc_clk   scan chain outputs
=================  ===  =====  =====  ========  ===================================================

The AXI4-Lite set is ``awaddr[15:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``,
``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``,
``bready``, ``araddr[15:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``,
``rresp[1:0]``, ``rvalid`` and ``rready``, each with the prefix ``s_axi_``. The protection
bits are not used.

Host bus
--------

The slave handles one transfer at a time. A write is accepted when both ``awvalid`` and
``wvalid`` are high, in either order, and ``awready`` and ``wready`` rise together for one
cycle. A read is accepted with ``arready``. While the slave is free it chooses at each cfg_clk
edge, a write (``awvalid`` and ``wvalid`` high) before a read, and raises the chosen
ready for the next cycle. A transfer presented in that cycle waits. ``bvalid`` and
``rvalid`` stay high until the master takes the response. Address bits 1:0 are ignored.

Responses are OKAY, or SLVERR for an address that maps to nothing, a write to a
read-only register or a capture buffer, a read of a capture buffer while a capture
runs, and a transfer cut by an adc_clk reset (section Resets). A read with SLVERR returns zero. In a register write, a byte whose
``wstrb`` bit is 0 keeps its old value. In a table write, ``wstrb`` becomes the SRAM's
byte mask.

A register access raises ``bvalid`` or ``rvalid`` at the second cfg_clk edge after the
handshake, and the ready signals rise again one cycle after the response is taken. A
table access raises it at the fourth cfg_clk edge after the handshake, and later while
post-processing holds that table, at the 17th at the latest (the 18th in ``borax_adm_100``).

Address map
-----------

=============  ==========================================================
Address        Contents
=============  ==========================================================
0x0000-0x00FF  registers (below)
0x2000-0x27FF  correction table of tone 0 (512 words)
0x2800-0x2FFF  tone 1
0x3000-0x37FF  tone 2
0x3800-0x3FFF  tone 3
0x4000-0x47FF  tone 4, in ``borax_adm5`` only
0x8000-0x83FF  capture buffer 0: ``Mc`` of the captured tone (256 words, read only)
0x8400-0x87FF  capture buffer 1: ``R`` of the captured tone (256 words, read only)
=============  ==========================================================

A table's word ``w`` (address base + 4w) is entry ``{range, bin}``, with ``range`` in bit 8.
Capture word ``e`` holds entry ``e`` of the capture, with I in bits 15:0 and Q in bits 31:16.

Registers
---------

=======  ==================  ======  ===========  ============================================
Offset   Name                Access  Reset        Fields
=======  ==================  ======  ===========  ============================================
0x000    ``ID``              RO      0xB0ADVVNN   15:8 version (section Versions),
                                                  7:0 ``NUM_TONES``
0x004    ``CTRL``            RW      0            0 ``RUN``, 1 ``SYNC_MODE``, 2 ``DARK``,
                                                  3 ``DC_FREEZE``, 4 ``LEAK_CLEAR``
0x008    ``WIN_LEN``         RW      1024         13:0, clamped to 1,024..8,192 (below)
0x00C    ``DC_SHIFT``        RW      12           4:0, clamped to 8..16 (below)
0x010    ``OVR_THRESH``      RW      2040         10:0
0x014    ``LMS_MU``          RW      4            3:0
0x018    ``RANGE_THRESH``    RW      0x4000       15:0
0x01C    ``RESID_THRESH``    RW      0x2000       15:0
0x020    ``FTW0``            RW      0            31:0, tone 0; ``FTWt`` at 0x020 + 4t
0x044    ``RATIO1``          RW      0x0100       15:0, tone 1; ``RATIOt`` at 0x040 + 4t, t >= 1
0x060    ``CAPTURE``         RW      0            0 ``ARM`` (reads 1 while a capture runs),
                                                  10:8 ``TONE``
0x064    ``CAPTURE_COUNT``   RO      0            8:0 entries written by the last capture
0x070    ``STATUS``          W1C/RO  0            0 ``CAPTURE_DONE``, 1 ``RECORD_LOST``,
                                                  2 ``WINDOW_SHORT``, 3 ``UNWRAP_ERROR``,
                                                  4 ``OVERRANGE`` (a record was made with
                                                  ``OVR_MEAS`` or ``OVR_REF``), write 1 to
                                                  clear, in a byte whose ``wstrb`` bit is 1;
                                                  16 ``RUNNING`` (a window runs),
                                                  17 ``POST_BUSY``, 18 ``CAPTURE_BUSY``
                                                  (read only)
0x074    ``IRQ_ENABLE``      RW      0            4:0, one per ``STATUS`` bit 4:0
0x078    ``LOST_COUNT``      RW0     0            15:0, saturates; any write clears it,
                                                  whatever ``wstrb``
0x07C    ``SHORT_COUNT``     RW0     0            15:0, saturates; any write clears it,
                                                  whatever ``wstrb``
0x080    ``RECORD_COUNT``    RW0     0            31:0, wraps; any write clears it,
                                                  whatever ``wstrb``
0x0A0    ``LEAK_I0``         RO      0            23:0 sign-extended, tone 0 estimate I;
                                                  ``LEAK_It`` at 0x0A0 + 8t, ``LEAK_Qt`` at
                                                  0x0A4 + 8t
=======  ==================  ======  ===========  ============================================

A write to ``WIN_LEN`` or ``DC_SHIFT`` stores a clamped field. The write data is first
merged with the old value under ``wstrb``, the bits above the field (31:14 of ``WIN_LEN``,
31:5 of ``DC_SHIFT``) are then dropped, and a field below the range stores the lower
bound and one above it the upper bound. The register reads the stored value, and the
windows that follow use it. For example, ``WIN_LEN`` written 0x00015000 reads 4,096,
0x00004000 reads 1,024 and 0xFFFFFFFF reads 8,192, and ``DC_SHIFT`` written 0x25 reads 8.

``RUN`` starts windows, ``SYNC_MODE`` selects sync-started windows, ``DARK`` marks the
windows that start while it is set as dark, ``DC_FREEZE`` holds both DC estimates, and
while ``LEAK_CLEAR`` is set every window clears its estimates before its cancellation.
In free-running mode a ``CTRL`` write that sets ``RUN`` while no window runs starts the
first window at once: its first sample is the one that the input register takes at the
fourth adc_clk edge after the write's handshake, the edge at which ``bvalid`` rises. Each
window then starts with the sample after the last one of the window before, and takes
``WIN_LEN`` and the other staged settings at its start. Changes between the modes are
given in the section Changes of mode below, and the timestamp in the section Record.
``RECORD_COUNT`` counts records that post-processing produced, delivered or lost.
Writing ``CAPTURE`` with ``ARM`` = 1 while no capture runs clears ``CAPTURE_COUNT``, takes
``TONE`` and starts a capture; ``TONE`` is stored only by such a write. Each kept window
then writes one entry, and after 256 entries the capture ends and sets ``CAPTURE_DONE``. Writing ``ARM`` = 0 while it runs
stops it without ``CAPTURE_DONE``; writing ``ARM`` = 1 while it runs changes nothing.
A ``TONE`` at or above the tone count arms a capture that writes nothing until ``ARM`` is
written 0.

``irq`` is high while any ``STATUS`` bit 4:0 and its ``IRQ_ENABLE`` bit are both set.
``irq`` is registered on cfg_clk and follows them at the next cfg_clk edge.

Record
------

==============  =============  ===========================================================
Bits            Name           Meaning
==============  =============  ===========================================================
31:0            ``DISTANCE``   turns of the finest tone's wavelength, 16 fractional bits
47:32           ``LEVEL``      corrected magnitude of the finest tone
63:48           ``FLAGS``      below
95:64           ``TIMESTAMP``  ts_clk count at the window's start
==============  =============  ===========================================================

==========  ================  =======================================================
Flag bit    Name              Set when
==========  ================  =======================================================
0           ``DARK``          the window was dark
1           ``OVR_MEAS``      a measurement sample of the window was over range
2           ``OVR_REF``       a reference sample of the window was over range
3           ``SHORT_BEFORE``  a window was discarded after the previous kept window ended
4           ``LOST_BEFORE``   a record was lost since the previous record
5 to 8      ``UNWRAP_ERR``    step t (tone t-1 to tone t) is inconsistent, bit 4+t
                              (bit 8 is 0 with four tones)
11:9        -                 0
15:12       ``SEQ``           records produced before this one, modulo 16
==========  ================  =======================================================

``TIMESTAMP`` is the ts_clk count that the first stage of the timestamp synchronizer takes
at the adc_clk edge three before the window's first sample, two edges before its start
strobe. For a sync-started window this is the count just after the ts_clk edge that took
the sync, since that edge comes four to five adc_clk edges before the first sample. For
a free-running window the count is exact as well, except when a ts_clk edge falls within
the setup and hold window of that adc_clk edge. The stage then takes either the count
before that ts_clk edge or the one after it. The count crosses as a Gray code, one bit
changing per ts_clk edge, so no third value can appear, and since the two clocks are
asynchronous no crossing can remove the choice. In a simulation without delays the
choice arises only when both edges fall at the same instant.

A ts_clk reset clears the count only at ts_clk edges, from the third after ``ts_rst_n``
falls (section Resets). The ts_clk reset state holds from the second ts_clk edge after
``ts_rst_n`` falls until the fourth after it rises and crosses to adc_clk in a two-stage
synchronizer. A window whose timestamp is sampled at an adc_clk edge at which the first
stage of that synchronizer takes the reset state has ``TIMESTAMP`` 0. Since that state
arrives a ts_clk period before the first clear, a window that starts around a ts_clk
reset carries the count from before the clear, by the rule above, or 0.

``res_valid`` stays high, with ``res_data`` unchanged, until ``res_ready`` takes the
record. The record FIFO holds four records, the one on ``res_data`` included. A record
that finds it full is lost:
``LOST_COUNT`` counts it, ``RECORD_LOST`` is set and the next record has ``LOST_BEFORE``.

Changes of mode
---------------

A register write takes effect at the second adc_clk edge after its handshake, two edges
before ``bvalid`` rises. In what follows, H is the adc_clk edge of the handshake, which
is always a cfg_clk edge. ``DC_SHIFT`` and ``DC_FREEZE`` act at once: the DC update of
the sample that the input register takes at H+2 uses the new value, whether a window
runs or not, and a window that spans the write sums samples conditioned under both
settings.

``RUN`` and ``SYNC_MODE`` are read at each strobe decision, in the cycle before the strobe.
The decision about a window whose first sample would be taken at edge F reads them two
edges before F, so a write with its handshake at F-4 or earlier decides that boundary,
and a later one only the boundaries after it. The edge of a sync pulse is a decision of
its own. It counts when ``RUN`` and ``SYNC_MODE`` are both set at that decision, and is
otherwise ignored and not kept.

==============================================  ============================================================
Change                                          Outcome
==============================================  ============================================================
``RUN`` set, or ``SYNC_MODE`` cleared with      In free-running mode a window starts at once, with its first
``RUN`` set, while no window runs               sample taken at H+4.
``SYNC_MODE`` set while a free-running window   The window runs on. A sync edge ends it and starts a
runs                                            sync-started window. Without one it ends after ``WIN_LEN``
                                                samples, and no window follows until a sync edge.
``SYNC_MODE`` cleared while a sync-started      The window runs on to ``WIN_LEN`` samples, since sync edges
window runs                                     are now ignored, and free-running windows follow it with no
                                                gap.
``RUN`` cleared while a window runs             The window runs on to ``WIN_LEN`` samples and gives its
                                                record, since a sync edge no longer ends it. No window
                                                follows.
``RUN`` cleared and set again within one        Nothing changes, because the next boundary reads ``RUN`` set.
window
``RUN`` set while the last window is still      A window starts as from idle. The last window's record comes
post-processed                                  out first, and ``SEQ`` and ``RECORD_COUNT`` count on across
                                                both runs.
A sync edge while ``RUN`` is clear, or in       Ignored: it starts no window and ends none, and a later write
free-running mode                               that sets ``RUN`` or ``SYNC_MODE`` does not recall it.
A capture running across a change               Every kept window of either mode writes its entry, and a
                                                discarded window writes none.
==============================================  ============================================================

A write that lands in the last cycles of a window is decided by the same rule. For
example, let a free-running window take its last sample at edge L, so that the next one
would start at L+1. A write that sets ``SYNC_MODE`` with its handshake at L-3 ends the
free-running windows at L. With the handshake at L-1 it comes too late for that
boundary: the next free-running window starts at L+1 and then runs in sync mode, until a
sync edge or ``WIN_LEN`` ends it. A write that clears ``RUN`` at L-3 likewise ends the
windows at L, and at L-1 lets one more window run its full length. A write that clears
``SYNC_MODE`` with its handshake at L-1, where L is the last sample of a
sync-started window, finds at its own decision that no window runs, and starts a
free-running window at L+3, so that two samples belong to no window.

Where requests meet
-------------------

=========================================  =========================================================
Case                                       Outcome
=========================================  =========================================================
Firmware and post-processing on one table  The firmware access waits for a cycle in which
                                           post-processing holds neither port of that table. A
                                           firmware write and the correction of the same window may
                                           come in either order; the record then uses the old or
                                           the new word, and the order is free.
Capture write and firmware read            A capture buffer read while a capture runs gets SLVERR
                                           and touches no SRAM. Capture writes and firmware reads
                                           share one SRAM port, and the capture write goes first.
                                           The last write of a capture is registered at the
                                           adc_clk edge that ends the capture. A read decoded in
                                           the cycle after that edge, the earliest that is not
                                           refused, loads the port three edges after the write
                                           and returns the entry just written. Every later read
                                           returns the stored entries.
Settings written mid-window                ``FTW``, ``WIN_LEN``, ``DARK``, ``OVR_THRESH``, ``LMS_MU``,
                                           ``RANGE_THRESH``, ``RESID_THRESH``, ``RATIO`` and
                                           ``LEAK_CLEAR`` take effect from the next window's start.
                                           ``DC_SHIFT`` and ``DC_FREEZE`` act at once. ``RUN`` and
                                           ``SYNC_MODE`` act from the next strobe (see Changes of
                                           mode).
A full record FIFO                         The new record is lost (see Record). Records in the FIFO
                                           are kept.
``STATUS`` write and a hardware event      The event wins: the bit stays set.
Counter write and a counted event          The write clears, and the event is counted after it, so
                                           the counter reads 1.
A read and a write in the same cycle       While the slave is free, the write goes first. A
                                           transfer presented while the other's ready is high
                                           waits (see Host bus).
=========================================  =========================================================

Resets
------

Each reset is active low, asserted asynchronously and released through a two-stage
synchronizer in its own domain. ``test_mode`` bypasses the synchronizers. No port
accepts a transfer while the logic behind it is in reset: the AXI ready signals stay
low while the cfg_clk or the adc_clk logic is in reset, and ``res_valid`` is low while
the cfg_clk logic is in reset.

================  ==========  ==============================================================
Reset             Minimum     Effect of this reset alone
================  ==========  ==============================================================
``adc_rst_n``     16 adc_clk  All adc_clk logic returns to reset: windows stop, registers
                  cycles      take their reset values, leakage estimates, status, counters
                              and a pending ``LOST_BEFORE`` clear, post-processing stops and
                              its record is not produced, a capture stops. SRAM contents are
                              kept. A transfer whose ``bvalid`` or ``rvalid`` rises less than
                              two adc_clk cycles after ``adc_rst_n`` falls completes
                              normally. Every other open transfer gets SLVERR at the second
                              cfg_clk edge after the fall, and a table write among them may
                              or may not have been written. Records already in the FIFO are
                              delivered. A record in transfer to the FIFO arrives
                              whole or not at all.
``cfg_rst_n``     8 cfg_clk   The AXI slave, the record FIFO and ``irq`` clear; a transfer in
                  cycles      progress gets no response. A write that the adc_clk side has
                              already taken stays done; one not yet taken is dropped whole.
                              Windows keep running. Records in the FIFO are dropped
                              uncounted. Records produced while the cfg_clk logic is in
                              reset are lost and counted.
``ts_rst_n``      4 ts_clk    The sync capture clears at once. The timestamp counter clears
                  cycles      at the third ts_clk edge after the fall and counts again from
                              the third after the rise (see Record). The reset starts no
                              window, and a ``ts_sync`` edge during it is ignored. A
                              ``ts_sync`` edge taken at one of the first three ts_clk edges
                              after ``ts_rst_n`` rises is ignored, and one at the fourth may
                              be. A sync taken at edge E before the reset starts its window
                              if the first adc_clk edge after E comes before ``ts_rst_n``
                              falls, and is dropped otherwise. Windows keep running.
================  ==========  ==============================================================

The minimum lengths cover the synchronizers and the synchronous clears of the
registers that launch a request or a valid between cfg_clk and adc_clk, with every
regional gate held open during an adc_clk reset. Resets may overlap in any order.
After each reset ends the block accepts an AXI transfer presented in the next cycle:
the ready signal of a waiting transfer rises at the fourth cfg_clk edge after
``adc_rst_n`` rises, or at the fifth after ``cfg_rst_n`` rises, and the transfer then
completes normally.

Five-tone derivative
--------------------

``borax_adm5`` has the ports, bus behaviour, record format, mode changes, collision
outcomes and resets given above, and its own ``ID`` (section Versions). The fifth tone,
tone 4, is the finest. It adds one table, four registers and one unwrap step:

=============  ==================  ======  ======  =============================================
Address        Name                Access  Reset   Contents
=============  ==================  ======  ======  =============================================
0x030          ``FTW4``            RW      0       31:0, frequency word of tone 4
0x050          ``RATIO4``          RW      0x0100  15:0, wavelength of tone 3 over that of tone 4
0x0C0          ``LEAK_I4``         RO      0       23:0 sign-extended, tone 4 estimate I
0x0C4          ``LEAK_Q4``         RO      0       23:0 sign-extended, tone 4 estimate Q
0x4000-0x47FF  table of tone 4     RW      -       512 words, as the other tables
=============  ==================  ======  ======  =============================================

No register moves. The frequency words have eight words from 0x020 to 0x03C and the
ratios seven from 0x044 to 0x05C, so both blocks already hold a fifth tone. The leakage
estimates continue at 0x0A0 + 8t, and the table of tone 4 takes the next 2 kB block
after tone 3. In ``borax_adm`` the four offsets and the table range map to nothing and
answer SLVERR, as do the unused words of both blocks in either design.

``CAPTURE.TONE`` = 4 captures tone 4. In the record ``DISTANCE`` counts turns of tone 4
and ``LEVEL`` is the corrected magnitude of tone 4. Step 4 (tone 3 to tone 4) reports
in ``FLAGS`` bit 8, which is bit 56 of ``res_data``, so the record stays 96 bits. An
inconsistent step 4 sets that bit and ``UNWRAP_ERROR`` in ``STATUS``, as the other steps
do. The record
comes one tone pass later than with four tones, and its latency from the window end is
in the Borax-ADM specification, section Five-tone derivative.

Versions
--------

Version 1 (release 1.0) also stores ``TONE`` when ``CAPTURE`` is written with ``ARM`` = 0
while no capture runs, which deviates from this specification. ``TONE`` then reads the
new value although the capture buffers still hold the tone of the earlier capture.
Version 2 (release 1.1) stores ``TONE`` only by the write that starts a capture, as the
section Registers gives. The two versions differ in nothing else.

Version 0x20 is ``borax_adm5`` (release 2.0), built from release 1.1's RTL at five tones, so its ``ID``
reads 0xB0AD2005. It stores ``TONE`` as version 2 does and differs from it only by the
fifth tone (section Five-tone derivative).

Version 3 (release 1.2, ``borax_adm_lp``) reads 0xB0AD0304 and behaves as version 2 at
every port and register.

Versions 1, 2, 3 and 0x20 clear the timestamp counter at once when ``ts_rst_n`` falls. A
window whose timestamp is sampled within an adc_clk cycle of that fall can then carry a
value that is neither the count nor zero, which deviates from this specification.
Version 4 (``borax_adm``, release 1.3) reads 0xB0AD0404. It clears the count at ts_clk
edges only, as the sections Record and Resets give, and differs from version 2 in nothing
else. Version 5 (``borax_adm_lp``, release 1.4) reads 0xB0AD0504 and behaves as version
4 at every port and register. Version 0x21 (``borax_adm5``, release 2.1) reads 0xB0AD2105
and differs from version 4 only by the fifth tone.

Version 0x30 is ``borax_adm_100``, the speed grade for adc_clk at 100 MHz and cfg_clk at
50 MHz, built from version 5's RTL, so its ``ID`` reads 0xB0AD3004. Its records, flags,
registers and collision outcomes are those of version 5, bit for bit. A record leaves one
adc_clk cycle later per window and one more per tone (352 cycles after the edge that takes
the window's last sample in the testbench's worst case, against the limit of 150 cycles a
tone), and a sync-started window still takes its first sample at the fifth adc_clk edge
after its ts_clk edge.
