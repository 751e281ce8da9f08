Run 31: borax_adm5 equivalence with the table gate's clones folded
===================================================================

Since run 28 the derivative's floorplan stage copies ``u_cg_table.u_icg`` twice
(``u_cg_table_west`` and ``u_cg_table_east``, ``flow/gate_clones.tcl``), so the RTL has
one table gate and the placed and final netlists three. The project's equivalence proof
reached no verdict on either netlist in any of the tries of records 28 and 30, and CI
spent ten minutes a landing on it.

We fold each clone back onto its original in a copy of the netlist, and leave the RTL
and the layout as they are. Putting the three gates into the derivative's RTL would
have changed its layout and asked for a rebuild and release 2.1 of a layout that meets
its targets, for a question that a structural check settles. ``scripts/fold_gate_clones.py``
reads the clone list from the derivative's trunk plan and, for each clone, requires the
original's cell and, on every input pin, the same source signal with the same polarity,
traced back through buffers and inverters (the clones take their clock from taps and
express lines of their own and their enable through a repair buffer). Only then is the
clone removed and its output net joined to the original's. The proof then compares one
gate with one gate, as before the clones. A plan without clones passes the netlist on
unchanged, so the four-tone proofs read the same netlists as before.

Results on the layout of run 29 (release 2.0), at commit d2d54bd with this change, four
threads a proof:

========================================  =============================================  ======
Target                                    Result                                         Time
========================================  =============================================  ======
``make adm5-equivalence-final``           passed, final netlist equals the RTL           42 s
``make adm5-equivalence``                 passed, placed netlist equals the RTL          43 s
``make adm5-equivalence-final-bad``       passed, broken netlist told apart              97 s
``make adm5-equivalence-bad``             passed, broken netlist told apart              91 s
``make adm5-equivalence-fold-bad``        fold refuses the clone, as it must             4 s
``make equivalence`` (four-tone)          no clones, netlist unchanged, passed           28 s
========================================  =============================================  ======

The fold's lines on the final netlist::

    folded u_cg_table_west.u_icg onto u_cg_table.u_icg, both sky130_fd_sc_hd__sdlclkp_4: CLK from adc_clk
    (4 and 4 cells between), GATE from u_cg_table.enable (3 and 0 cells between), SCE from test_mode
    (7 and 7 cells between); 1 load of u_cg_table_west_gclk moved to _00452_

The bad input gives ``u_cg_table_east`` the enable of ``u_cg_post``, and the fold stops
with ``FAIL: u_cg_table_east.u_icg is not a copy of u_cg_table.u_icg: its GATE comes from
u_cg_post.enable, the original's from u_cg_table.enable``. Copies with the clock taken from
cfg_clk, with one inverter of the clock path left out, with another drive strength of the
gate, with an input left open, and plans that cannot be read, were each refused once by
hand; only the first case is a make target.

One more fault came up. The final-netlist targets run under ``make -o`` on the final
database, so that they never start the flow, and make then kept a netlist that was older
than the layout: the proof of record 30 that reached no verdict ran on a netlist written at
11:34 from an earlier layout of the day. The targets now write the netlist anew on every
call. The unloaded buffers ahead of a folded clone's inputs stay in the copy; the proof
reads them as logic that reaches no output.

Both rows, ``borax_adm5_equivalence_final`` and ``equivalence_adm5``, leave
``signoff/pending``.
