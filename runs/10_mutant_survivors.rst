Run 10: survivors of the mutant draw
====================================

Merging the capture buffers on port 0 added one survivor to sign-off's draw of all modules,
so the ``mutants`` check fell from 26 to 25 of 30 caught against a bar of 26. We went
through each survivor for a bench run that could catch it, and found none: by our reading
of the RTL, each one changes a register whose difference cannot reach a port. For the six
whose difference stays inside one module, we ran a sequential equivalence check of the
module against a hand-written copy of the mutant, and five were proved. The other six
survivors stay open.

Commands, on the merge of main (commit ``026f682``) and the proof script of this run::

    signoff run signoff/borax_adm.toml --only mutants -j 4 --out <build>/so-mut
    make mutant-proofs
    make mutant-proofs-bad

The sign-off's own equivalence step did not try any survivor (its notes: "the design has
a loop or a cell that the prover cannot model" and "a cell that cannot be modelled,
$mem_v2"), so it sets none aside.

Proofs
------

``tests/mutants/prove_survivors.py`` writes the module twice, once as it stands and once
with the edits that ``tests/mutants/survivors.json`` gives for the mutant, joins both in a
Yosys miter whose output rises when any output of the module differs, and runs ABC's
``dprove`` on it. Every clock becomes an input sampled by one global clock, so the claim
holds for any order of edges, including a stopped ``clk_post``. Registers start at zero, as
in the sign-off's own mutant proofs, and the reset and all other inputs are free. The edits
were checked against the sign-off's mutated netlist, in which each of these mutants is one
multiplexer input or enable. The bad input ``tests/cases/bad/mutant_visible.json`` sets the
same bit as mutant 3 on the load path of the product register, where the next stage reads
it, and ``make mutant-proofs-bad`` passes only when the proof finds it different.

The equivalence tool of the flow was tried first on mutant 3 and gave no answer (see the
tools README). Yosys and ABC stand in for this step.

Results
-------

Numbers are this run's. The draw of the last run before the merge used the same numbers,
except that its 18, 96, 97 and 104 are this run's 19, 97, 98 and 105. Mutant 18 is new, in
the capture buffer code that the merge brought in.

======  ======  ======================  ======================================  =======================
Mutant  Before  Place                   Change                                  Outcome
======  ======  ======================  ======================================  =======================
0       0       ``postproc.sv:231``     ``result_count[1]`` inverted while      open, no verdict
                                        ``norm_valid`` is low
3       3       ``phasor_norm.sv:76``   ``product_high_low[27]`` set while      proved, ``phasor_norm``
                                        ``input_valid`` is low
6       6       ``axil_slave.sv:73``    ``idle`` ignores ``waiting``            proved, harness
18      (new)   ``capture_ram.sv:39``   ``u_capture_1`` read flag ignores       open
                                        ``select_n``
19      18      ``sync_bit.sv:15``      ``g_gray[20]`` first stage not reset    open
90      90      ``record_build.sv:78``  ``record_level`` loads on ``start``     proved, ``postproc``
                                        in every state
91      91      ``window_ctrl.sv:294``  next ``ctx_ovr_meas`` inverted          open
93      93      ``phasor_norm.sv:76``   ``product_low_high`` loads every cycle  proved, ``phasor_norm``
97      96      ``postproc.sv:139``     ``record_start`` ignores                open
                                        ``record_ready``
98      97      ``phasor_norm.sv:90``   ``partial_low`` loads every cycle       proved, ``phasor_norm``
105     104     ``record_build.sv:78``  ``record_timestamp`` loads on           proved, ``postproc``
                                        ``start`` in every state
======  ======  ======================  ======================================  =======================

Miter sizes (after Yosys merges the registers that both copies share) and ``dprove`` times, on
one thread:

===========  ==============================  ==========  ==========
Module       Miter                           Mutants     Time each
===========  ==============================  ==========  ==========
phasor_norm  1,151 registers, about 21,100   3, 93, 98   8 to 26 s
             to 21,200 gates
postproc     6,447 registers, 81,237 gates   90, 105     about 14 s
===========  ==============================  ==========  ==========

Mutants 3, 93 and 98 sit in ``phasor_norm.sv``, whose CORDIC neighbours are being reworked
on another branch. Their edits must still match the file once that lands, or the script
stops with the count of matches. No survivor lies in ``cordic.sv``, ``cyclic_correct.sv``
or ``xtalk_cancel.sv``.

Mutant 0 got no verdict. ``dprove`` stopped undecided after 456 s, its bounded search at
frame 43. On the same miter ABC's PDR was at frame 54 after 476 s, and k-induction to depth
24 had no answer after 5 minutes, so both were stopped. The proof stays in the list, and
``make mutant-proofs`` fails on it until a proof is found. The mutant changes
``result_count`` only in the four idle cycles at the start of each ``NORM`` pass, an even
count, so the count is back to its own value when the first result arrives. An invariant
of that kind is what the search did not find. A further try with ``clk_post`` taken as
``adc_clk`` (3,052 registers) had no verdict after 10 minutes either.

The whole list, ``make mutant-proofs`` on commit ``885caaa``, gave five passes and one
failure, as expected::

    FAIL mutant 0 in postproc: undecided (6447 registers, 81237 gates; no verdict ...)
    PASS mutant 3 in phasor_norm: equivalent (1151 registers, 21206 gates); ...
    PASS mutant 90 in postproc: equivalent (6447 registers, 81237 gates); ...
    PASS mutant 93 in phasor_norm: equivalent (1151 registers, 21117 gates); ...
    PASS mutant 98 in phasor_norm: equivalent (1151 registers, 21084 gates); ...
    PASS mutant 105 in postproc: equivalent (6447 registers, 81237 gates); ...
    FAIL: 1 of 6 mutants were not found equivalent

Open survivors
--------------

These six are not proved and no bench run catches them. The reasons below are our reading
of the RTL and were not checked by a tool.

- 0: see above.
- 6: from the second ``cfg_clk`` edge of a transfer until its response, ``host_busy`` is
  high as well, so ``can_accept`` stays low without ``waiting``. The one gap is the
  ``adc_clk`` logic entering its reset on a ``cfg_clk`` edge, where ``adc_live`` still
  keeps the ready outputs low. A proof needs both host-bus domains with ``cfg_clk`` tied to
  ``adc_clk``, which the module proofs here do not model.
- 18: with the flag on, the R buffer's read register also loads after a read, but every
  firmware read loads it again in ``READ_LOAD`` before ``host_regs`` takes it in
  ``READ_DONE``. A proof needs the SRAM and the gated capture clock in one model.
- 19: during an ``adc_clk`` reset the first stage follows bit 20 of the Gray count, which
  changes the synchronized count in the first cycle after the reset alone. That bit first
  rises after about 0.05 s of ``ts_clk``, beyond the bench's 40 s budget, and no window can
  end in that cycle.
- 91: between loads ``ctx_ovr_meas`` now toggles every cycle. The record takes the flag a
  fixed number of cycles after the load, and that count is odd, so the flag comes out
  right. Only a change in the length of the post-processing chain would show it.
- 97: ``record_build`` is back in its idle state a few cycles after each record, while the
  next record is at least one kept window (1,024 samples) away, so ``record_ready`` is
  always high in the ``RECORD`` state.

Before and after
----------------

=====================================  ==============  ==============
Figure                                 Before merge    This run
=====================================  ==============  ==============
all draw, caught (bar 26 of 30)        26 of 30        25 of 30
control draw, caught (bar 14 of 20)    14 of 20        14 of 20
survivors proved to change no output   0               5 of 11
survivors open                         10              6
=====================================  ==============  ==============

The sign-off counts only its own proofs, so its figures do not move. The ``mutants`` check
fails on the all draw, and ``signoff/pending`` lists that item with this record's reason,
as it lists ``mutant_proofs`` for mutant 0. The bench was not changed.

A second run of the ``mutants`` check with these changes drew the same 50 mutants with the
same eleven survivors, and reported the check open::

    OPEN  mutants      1 of 2 items passed, 146 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Not tried: a proof of the whole top with both host-bus clocks, the SRAM models and the
kit cells, which the open survivors other than 0 would need, and a second seed of the draw.

Order case for mutant 14
------------------------

A later draw of all modules, on the layout changes after this run, caught 24 of 30. One
new survivor was mutant 14 (``mixer.sv:16``), bit 10 of ``partial_low`` inverted in the
``mc`` mixer of tone 1. It moves tone 1's measurement cosine sum by 1,024 per sample. With
the signal levels of the other cases, that is well under one LSB of the normalized sum, and
a shift of a few units in tone 1's phase changes a record only when tone 2's integer order
sits on a rounding point.

The new ``order`` case (``model/make_cases.py``) makes that happen. It runs after the
``swing`` case in one bench run (``+test=swing +then=order``), with a full reset between. The
measurement channel carries a return of about one LSB per tone on an offset of 4, which
the slowest DC loop (``DC_SHIFT`` 16) does not remove within the stream, so every sample
lies in 0 to 8. Tone 1's phasor is then a few LSB long. Tone 2's table holds half a turn in
every bin, and each of the eight windows gets a delay drawn until the residual of tone 2
lies within 1,024 units of a half turn. No other case's files changed (``make cases`` into
a scratch folder, compared file by file).

Before the sign-off run, the mutant was applied by hand to a scratch copy of the RTL, and
the bench was built against it. The run failed on records 1, 3, 4 and 5 of ``order``, the
same four windows that the model gives with the mutant's sums, and every other run passed::

    BENCH FAIL [swing t=828275.0ns cycle=66262] order record 1: got ts=00000ec1 flags=1040
        level=001b distance=000921c7, model ts=00000ec1 flags=1040 level=001b distance=000721c7
    BENCH FAIL: 4 of 40823 checks failed in test swing

On the RTL as it stands, the run passes.

A first sign-off run with ``order`` as a run of its own caught mutant 14 too, but its
``design`` check failed on 13 runs against a limit of 12, so the case was moved behind
``swing``. ``signoff run signoff/borax_adm.toml --only lock,design,bench,coverage,mutants``
on that layout passed ``lock``, ``design``, ``bench`` and ``coverage``, and gave:

======================================  ===============  ==============
Figure                                  Before (main)    With ``order``
======================================  ===============  ==============
all draw, caught (bar 26 of 30)         24 of 30         25 of 30
control draw, caught (bar 14 of 20)     14 of 20         14 of 20
bench runs passing                      12 of 12         12 of 12
bench simulation time, all runs         not read         22.2 s
======================================  ===============  ==============

Mutant 14 is caught by ``test=swing,then=order``. The survivors of the all draw are 0, 5
(the former 3, proved), 6, 18 and 19, so the ``mutants`` check stays open and the pending
row stays. The before column is the sign-off's run on main's head, except the bench count,
which is ``tests/run_bench.sh`` on the same commit.

Mutant 19 was looked at again and stays open. The synchronized count is loaded into the
timestamp only on a window start, which needs ``RUN``. ``RUN`` is cleared by the same
``adc_clk`` reset that the synchronizer takes, so a bus write must come after the release
before any start, while the mutant changes the count only in the first cycle after it.
It also needs bit 20 of the Gray count to be high at the reset, which is about 0.1 s of
``ts_clk`` at 100 ns. No bench test was written for it. This reading was not checked by a
proof, which would need the host registers and the window control together.

Second look at 0, 6 and 18
--------------------------

The sign-off's draw on commit ``53aa1ad`` caught 24 of 30, with 0, 5, 6, 14, 18 and 19
surviving. We went back to 0, 6 and 18 to find a bench run that shows each at a port, and
found none, so no bench test was added for them. A test that the true RTL passes cannot
catch a mutant whose outputs are the same in every legal run, and for these three we found
no such run:

- 0: each ``NORM`` pass starts with exactly four cycles in which ``norm_valid`` is low (the
  four sums going into the four-stage pipeline), then takes its four results back to back
  and leaves. Bit 1 of ``result_count`` is flipped four times, so every result lands in its
  own register.
- 6: ``host_regs`` takes the request half a ``cfg_clk`` cycle after ``host_req`` rises, so
  ``host_busy`` is high at the next ``cfg_clk`` edge and stays high until after the response
  has cleared ``waiting``. The proof below confirms this for the two modules together.
- 18: the extra loads of the R buffer's read register fall in ``READ_LATCH`` and after
  ``READ_DONE``. Every firmware read loads it again in ``READ_LOAD``, and ``host_regs``
  takes the data only in ``READ_DONE``. No proof was tried, because it needs the SRAM
  and the capture clock gate in one model.

The nearest cases are already in the bench. ``axi_same_cycle`` holds ``arvalid`` high
through a whole write, ``resets_sweep_adc_write`` moves an ``adc_clk`` reset across a
write, and ``gates_capture_collision`` reads the two buffers in turn. The sign-off's run
of all twelve bench runs on each mutant found no failure either.

Proof of mutant 6
~~~~~~~~~~~~~~~~~

The module proofs above take every clock as free, and with free clocks ``host_busy`` can
rise after the next ``cfg_clk`` edge, so a proof of mutant 6 needs the clock relation. ``tests/mutants/host_bus_pair.sv`` holds ``axil_slave`` and
``host_regs`` together with their two reset synchronizers. ``cfg_clk`` there rises with
every other ``adc_clk`` edge, as the chip's clocking gives it. ``test_mode`` is tied low
and the host gate is left open (``clk_host`` is ``adc_clk``). The reset pins and all other
inputs of ``host_regs`` are free. The survivor list names the harness for the entry, and
``prove_survivors.py`` reads it with the RTL.

The edits of mutants 3, 93 and 98, and of the first bad input, still held the product line
from before ``phasor_norm.sv`` gained its rounding constant. The script stopped on them with
zero matches, so ``make mutant-proofs`` and ``make mutant-proofs-bad`` could not have passed
on ``53aa1ad``. They now follow the file. We also changed the script to read the "not
equivalent" verdict in either case. ABC's PDR prints it in capitals, which the script
would have reported as undecided. The new bad input is ``idle`` ignoring ``write_response``. That mutant lets a read be taken
while a write response is still waiting for ``bready``, which a port shows.

===============================  ===========================  ==========  ========
Entry                            Miter                        Verdict     dprove
===============================  ===========================  ==========  ========
6, ``survivors.json``            1,784 registers, 13,348      equivalent  122 s
                                 gates
bad input, ``idle`` without      1,784 registers, 13,348      different   144 s
``write_response``               gates                        (frame 40)
3, ``survivors.json``            1,151 registers, 21,308      equivalent  5 s
                                 gates
93, ``survivors.json``           1,151 registers, 21,219      equivalent  23 s
                                 gates
98, ``survivors.json``           1,151 registers, 21,186      equivalent  18 s
                                 gates
===============================  ===========================  ==========  ========

The first bad input (mutant 3 on the load path) was again found different, at frame 7.

Commands, on this branch::

    python3 tests/mutants/prove_survivors.py --mutants <entry 6 alone> --out <build>/proof6
    python3 tests/mutants/prove_survivors.py --mutants <entries 3, 93, 98> --out <build>/proofpn
    make mutant-proofs-bad

Not run: ``make mutant-proofs`` over the whole list in one call (mutant 0 still gets no
verdict, and 90 and 105 did not change), ``make ci``, and the sign-off's ``mutants``
check, because the bench did not change and its count stays at 24 of 30. Its own proof
step does not read this harness, so mutant 6 still counts as a survivor there, and ``signoff/pending`` keeps the
``borax_adm:mutants:all`` row.

Proofs of 0, 18 and 19 in harnesses
-----------------------------------

The three survivors that rested on our reading above are now proved. Each proof joins the
mutated module with the logic around it, connected as the top level connects it, and runs
the same miter and ``dprove`` as the module proofs. Two additions to
``prove_survivors.py`` made this possible:

- An entry that names a ``clock`` is proved in whole cycles of that clock. Every clock
  gate becomes an enable of the registers behind it, asynchronous resets act within the
  cycle, and each step of the proof is one edge. The script stops if a latch, a falling
  edge or a second clock is left. Free clocks, as in the module proofs, let a gated clock
  stall for any number of steps, which is what kept the search of mutant 0 from closing.
- An entry can ``cut`` wires. Every reader of a cut wire then takes one input that both
  copies share, and the wire's driver becomes an output that the miter compares. Once
  the drivers are proved equal, the readers of each copy saw their own value anyway, so
  a cut loses no behaviour. A wire without a driver, such as the read data of a macro
  model, becomes free in every cycle and the same in both copies.

In all three harnesses ``adc_clk`` is the one clock, the resets come from the ``adc_clk``
reset synchronizer, and ``test_mode`` is held low as in function mode. Every other input
is free in every cycle: the ``ts_clk`` values, ``cfg_srst_n``, the bus request, the capture
data and the table data.

=====================  =======================================  ==========================
Harness                Contents                                 Cut
=====================  =======================================  ==========================
``window_host_pair``   ``window_ctrl``, ``host_regs``,          none
                       ``u_cg_host``
``capture_read_path``  ``capture_ctrl``, ``u_capture_0``,       read data of both macros
                       ``u_capture_1``, ``host_regs``,
                       ``u_cg_capture``, ``u_cg_host``
``postproc_gated``     ``postproc``, ``u_cg_post``              ``norm_last``, the four
                                                                result registers
=====================  =======================================  ==========================

The mutants are written as in the sign-off's netlist: for 19 the reset of the one first
stage is tied off, and for 18 the flag of ``u_capture_1`` alone loses ``!select_n``. Both
are set per instance by a parameter that only the mutant's copy of the sources has.

==================================  =============================  ==========  =======
Entry                               Miter                          Verdict     dprove
==================================  =============================  ==========  =======
19, ``window_host_pair``            1,643 registers, 19,688 gates  equivalent  2 s
18, ``capture_read_path``           1,013 registers, 13,600 gates  equivalent  7 s
0, ``postproc_gated``               3,166 registers, 81,722 gates  equivalent  66 s
bad input, sync start without RUN   1,641 registers, 19,547 gates  different   0 s
                                                                   (frame 6)
bad input, read of the other        1,013 registers, 13,601 gates  different   3 s
buffer                                                             (frame 11)
bad input, ``NORM`` left one        3,166 registers, 81,722 gates  different   56 s
result early                                                       (frame 33)
==================================  =============================  ==========  =======

Commands, on this branch::

    python3 tests/mutants/prove_survivors.py --mutants <entries 0 (harness), 18, 19> --out <build>/new3
    make mutant-proofs-bad
    make mutant-proofs

Mutant 19. A first run left ``test_mode`` free, and ``dprove`` found the copies different
at frame 1031 after 70 s. In its trace a bus write of ``RUN`` is taken, ``adc_rst_n`` is
low for one cycle while bit 20 of the Gray count is high, and ``test_mode`` is high from
the next cycle on. The reset bypass then releases ``arst_n`` at once and ``srst_n`` never
falls, so the write completes in the first cycle after the reset. A window starts in the
one cycle where the mutant's synchronized count differs (timestamp ``0x1fffff`` against
0), and ``ctx_timestamp`` shows it when that window ends 1,024 cycles later. We read these
values from the trace by simulating the miter. Switching ``test_mode`` during operation is
no function-mode sequence, so the harness holds it low, and the copies are then proved
equal. A bench run in test mode that repeats this sequence would show the mutant. It was
not written.

Mutant 18. The macro model in the harness has no read path at all, and its read data are
cut, so the proof holds for any data that the macros return and never depends on one
value. A free value per copy would not do: the copies would then load different data even
on a true read, a difference that the chip does not have. The
macro pins are outputs of the harness, so the proof also shows that both copies drive the
macros alike. The bad input returns the other buffer's data on a firmware read, which is
found different only because the two macros' data are free and unequal.

Mutant 0. In ``postproc_gated``, ``clk_post`` comes from ``u_cg_post``, enabled by
``post_gate_en`` as on the chip. The cuts take the result count out of everything it
feeds, so the proof has to show only that the two counts agree whenever a result arrives
(through ``norm_last`` and the loads of the four result registers), and the logic behind
the cuts merges at once. The module entry of 0, with free clocks, stays in the list
unchanged. On its miter (6,591 registers, 83,726 gates), ABC's PDR was run with a budget
of 2,400 s on one thread. It stopped at the limit with the property undecided, its last
frame 50, so the module entry still fails ``make mutant-proofs``.

``make mutant-proofs`` over the whole list gave nine passes and one failure, the module
entry of 0, which ``dprove`` left undecided at the time limit. Its miter has grown with the
RTL since the first run of this record::

    FAIL mutant 0 in postproc: undecided (6591 registers, 83726 gates, 600 s; no verdict ...)
    PASS mutant 6 in host_bus_pair: equivalent (1784 registers, 13348 gates, 132 s); ...
    PASS mutant 3 in phasor_norm: equivalent (1151 registers, 21308 gates, 6 s); ...
    PASS mutant 90 in postproc: equivalent (6591 registers, 83726 gates, 18 s); ...
    PASS mutant 93 in phasor_norm: equivalent (1151 registers, 21219 gates, 27 s); ...
    PASS mutant 98 in phasor_norm: equivalent (1151 registers, 21186 gates, 23 s); ...
    PASS mutant 105 in postproc: equivalent (6591 registers, 83726 gates, 18 s); ...
    PASS mutant 19 in window_host_pair: equivalent (1643 registers, 19688 gates, 2 s); ...
    PASS mutant 18 in capture_read_path: equivalent (1013 registers, 13600 gates, 7 s); ...
    PASS mutant 0 in postproc_gated: equivalent (3166 registers, 81722 gates, 66 s); ...
    FAIL: 1 of 10 mutants were not found equivalent

``make mutant-proofs-bad`` passed, with all five bad inputs found different.

What stays open:

- The sign-off's ``mutants`` check counts only its own proofs, which do not read these
  harnesses, so its figure stays at 25 of 30 and the ``borax_adm:mutants:all`` row of
  ``signoff/pending`` stays. That row, and the ``mutant_proofs`` row, still describe 0, 18
  and 19 as unproved and were not brought up to date in this change.
- Registers start at zero in both copies, not in any equal state, as in the other proofs.
- With ``test_mode`` high the proofs say nothing, and for 19 the copies can differ there
  (see above).
- The clock gate and multiplexer behaviour comes from ``tests/mutants/kit_cells.sv``,
  written for these proofs. It was not compared with the kit's own cell models.
- The free inputs allow sequences that the neighbouring blocks never produce. That can
  only add differences, as with ``test_mode`` above, and cannot hide one.

The record above had a stray merge marker line before "Second look at 0, 6 and 18",
and the top border of the table for the ``order`` case was shorter than its columns.
Both are mended, and the file now reads without warnings.
