Run 19: release 1.1, a functional ECO on release 1.0's layout
=============================================================

Mode-change cases
-----------------

The interface specification now states the outcome of every change of mode (section
Changes of mode): a register write takes effect two adc_clk edges after its handshake,
``DC_SHIFT`` and ``DC_FREEZE`` act from the sample taken then, ``RUN`` and ``SYNC_MODE``
decide a boundary only if written at least four samples before it, and a sync edge counts
only while both are set. The reference model has one window engine for both modes, and
three new cases run behind existing bench runs, so the bench keeps twelve runs:

===============================  ===========================================================
Case (run)                       What it checks
===============================  ===========================================================
``modes`` (``windows``)          ``SYNC_MODE`` set and cleared mid-window and at boundaries,
                                 just in time and one sample late; syncs in free-running mode
                                 and with ``RUN`` clear, which are ignored and not recalled;
                                 ``RUN`` set at a sync's own decision; a capture armed before
                                 the first change and running across them
``rerun`` (``leak``)             ``RUN`` cleared mid-window in both modes and set again while
                                 the last window is still post-processed; ``RECORD_COUNT``,
                                 ``SEQ`` and every timestamp across the second run
``dcloop`` (``carry``)           ``DC_SHIFT`` and ``DC_FREEZE`` written during the stream, with
                                 both ``DC_SHIFT`` clamps (8 and 16) seen in records
===============================  ===========================================================

A free-running window's timestamp is now checked exactly: it is the count that the first
synchronizer stage takes at the third adc_clk edge before the window's first sample, and
either neighbouring count is accepted only where a ts_clk edge falls within 0.1 ns of
that edge. Each new check of the case generator fails on a bad input (``make model-test``).

Every new case passed on the released RTL, in the bench and in the sign-off's gate
simulation of both netlists of release 1.0. The mode changes found no fault.

Fault in the released RTL
-------------------------

Reading ``capture_ctrl`` against the interface specification (section Registers) showed
one fault outside the mode changes. The specification stores ``CAPTURE.TONE`` only by the
write that starts a capture, but the release 1.0 RTL stores it on every ``CAPTURE`` write
while no capture runs, so a write with ``ARM`` = 0 and another tone changes what ``TONE``
reads back while the capture buffers still hold the earlier tone. The ``gates`` run now
checks this, right after reset and after a capture has ended, and fails on the released
RTL::

    BENCH FAIL [gates t=1175.0ns cycle=94] idle after reset: CAPTURE after a write of ARM = 0
    and TONE 1: register 0060 reads 00000100, expected 00000000

The run stays in the bench. Release 1.0's sign-off configuration lists it in
``signoff/pending``, with the checks that it stops there (coverage and mutants, which need
every run to pass, and the gate simulation of that run on both netlists).

The ECO
-------

The fix is a functional ECO on release 1.0's database, so the frozen RTL and flow scripts
stay as they are and ``make`` still rebuilds release 1.0. ``eco/release_1_1.patch``
changes the condition that loads ``cap_tone`` to the start of a capture and raises the
``ID`` version to 2. ``eco/eco.mk`` applies it to a copy of ``rtl/``, synthesizes the copy
with the release's script, and then:

1. ``scripts/eco_cones.py`` compares every input pin of every register, clock gate and
   macro of the two netlists by its cone's function, first on 4,096 random patterns and
   then, for the pins that agree, by ABC's combinational equivalence check, taking one
   counterexample at a time. It found the five inputs that the patch changes
   (``u_capture_ctrl.cap_tone[2:0]`` and ``u_host_regs.host_resp_rdata[9:8]``) and no
   other. Their cones hold 228 cells in the new netlist; 113 of their nets are equal to
   nets of the routed netlist, proved by ABC, and are read from there, so 66 cells are
   carried.
2. ``flow/functional_eco.tcl`` adds these cells to release 1.0's ``5_eco.odb``, removes
   the 14 cells of the old cones that then drive nothing, places the new cells in free
   sites beside their logic with every other cell locked, sizes and buffers only the new
   cells (10 buffers), and routes the touched nets again with incremental global routing,
   detailed routing and antenna repair after the last routing change.
3. The release's finish and view scripts then write the final database, GDS and views.

The ECO's final netlist is proved equal to the patched RTL (``make equivalence-eco``),
and release 1.0's final netlist is found different from it (``make
equivalence-eco-bad``). The first version matched reused nets against the synthesized
netlist and named them by their driver there; repair had rebuilt some of those cells under
their old names, and the sign-off's gate simulation of the final netlist read bit 8 of
register data wrong in four runs. The nets now come from the routed netlist itself. An
earlier version without reuse carried 228 cells; without repair they broke the slew and
capacitance limits and missed setup by 10 ns on the crossing into ``cap_tone``, and the
utilization reached 49.03%, over the 48% target's 1-point band.

``signoff/borax_adm_eco.toml`` signs off the ECO with the same locked limits and the
settings that both releases share (``signoff/borax_adm.common.toml``). Its ``[frozen]``
table keeps ports, pins, pin order, outline, the clock tree, the placement of every
release 1.0 cell, and the met5 and via4 layers of the power grid; the 14 removed cells are
listed under ``except``.

Release 1.1
-----------

A clean clone of commit 32c2dcd built release 1.0 and the ECO with ``make`` into an empty
``build/`` in 10 minutes at eight threads; the ECO's final DEF equals the working build's.
``make eco-release-views eco-release-reports`` gave the views, reports and layout picture
of commit af92ea6, which changes no layout input, and the clone was signed off there.
``signoff run signoff/borax_adm_eco.toml --record`` (29 minutes, beside the run below)::

    SIGNOFF OPEN borax_adm_eco (not signed off): 29 passed; open: mutants; not applicable:
    lock, levels, faults, record

``frozen`` passed 9 of 9 items (76 cells added, the 14 listed cells removed, none moved
or resized), ``rebuilt`` 7 of 7 views, ``gatesim`` 24 of 24 runs and ``rtl`` 7 of 7. The
mutant draw is release 1.0's: 25 of 30 and 14 of 20, with survivors 0, 5, 6, 18 and 19.
``make eco-checks`` passed every project check on the ECO's layout, the proof of its
final netlist against the patched RTL (546 of 546 compare points) and that proof's bad
input. Release 1.0's configuration, run on the same clone with the new bench (27
minutes)::

    SIGNOFF OPEN borax_adm (not signed off): 25 passed; open: bench, coverage, mutants,
    gatesim; not applicable: lock, frozen, rebuilt, levels, faults

Its ``record`` check passed 18 of 18 figures against run 17's.

==========================================  ==================  ==================
Figure                                      Release 1.0         Release 1.1
                                            (runs 17, 18)       (run 19)
==========================================  ==================  ==================
setup slack, func / shift, ss (sign-off)    +0.390 / +2.730 ns  +0.390 / +2.728 ns
hold slack, func / shift, ff (sign-off)     +0.096 / +0.096 ns  +0.097 / +0.097 ns
removal, func, ff (sign-off)                +0.095 ns           +0.095 ns
setup into ``cap_tone``, func, ss           -                   +1.305 ns
adc_clk insertion / skew (project)          3.395 / 0.285 ns    3.397 / 0.284 ns
worst gate against plan (project)           -0.237 ns           -0.234 ns
cfg_clk crossing, worst pair (project)      -0.160 ns           -0.165 ns
gating share, routed (project)              90.7%               90.7%
utilization, routed (project)               48.88%              48.93%
cell area (sign-off)                        428,660 um2         429,104 um2
wire length (sign-off)                      2,240,340 um        2,251,840 um
power, workload at tt (sign-off)            59.862 mW           59.869 mW
static IR drop, worst rail                  0.21% (3.85 mV)     0.21% (3.85 mV)
mutants, all / control                      25 / 14             25 / 14 of 30 / 20
==========================================  ==================  ==================

The worst setup and hold paths are those of release 1.0 (run 18), since the ECO touches
neither. The clock tree is unchanged; its arrivals moved by a few picoseconds with the
neighbouring wires.

The release commit is 4951b4b. ``make`` on the clone at that commit reran no layout
stage, and ``signoff run signoff/borax_adm_eco.toml --release`` there ended::

    SIGNOFF FAIL borax_adm_eco (not signed off): 30 passed; failed: mutants; not
    applicable: lock, levels, faults

with ``record`` passing 18 of 18 figures. ``make ci`` on a separate clone of 4951b4b with
an empty HOME took 11 minutes 38 seconds: 10 passed, 2 open (``function`` on release
1.0's RTL, ``function_eco`` on the mutant draw), 0 failed. It now also runs the ECO's
function checks on the patched RTL.

Not run here: the mutant proofs of run 10 on the patched RTL.
