Run 14: first whole sign-off of the 48% layout
==============================================

The first layout of the revised floorplan that routed (commit b83a2fa, views and reports
of commit d33e7f9) went through the whole ``signoff run signoff/borax_adm.toml``. It took
13 minutes.

==================  ========  ==========================================================
Check               Verdict   Cause, and what decided it
==================  ========  ==========================================================
slack               pass      setup +0.502 ns, hold +0.092 ns (all modes and corners)
clocks, sdc,        pass      -
constrained,
exceptions
drc, lvs, routing   pass      drc 13 minutes, no marker
antenna             fail      no net over a ratio; only the stale pending row failed
                              (run 13). Row removed.
goals               pass      die 2,496,589 um2 (goal 2,520,000), record latency 86.5
electrical          fail      58 SRAM ``dout1`` pins of ``u_table_2`` and ``u_table_3``
                              over 27.56 fF, up to 86 fF: no rows under the south tables,
                              so their read registers stood far off
crossings           fail      scan chain 7 ended on a synchronizer's first stage
                              (``u_window_ctrl.u_sync_ts_reset``)
ir                  error     the feed points still named the first die's straps
bench, coverage,    fail      the ``freerun`` case came from the flooring model (merge
mutants                       of two changes)
record              fail      die, core, wire length and excepted endpoints moved with
                              the new outline, as expected; renewed by the release run
==================  ========  ==========================================================

Fixes for the next layout, each at its cause:

- The south edge gap of the tables and ``u_capture_1`` becomes 24 um (the north gap stays
  17 um). A row in a gap under 14 um gets no tap and is removed, and the 17 um gap left
  12.5 um beside the 5 um keep-out, so no row stood under the south tables.
- Each SRAM output whose loads lie more than 40 um away gets a buffer beside the pin
  before global routing, as its inputs already do. The post-route repair does not buffer
  nets driven by a macro.
- The scan stitch also keeps any flop named as a synchronizer's first stage off the chain
  ends. The trace from the first stage's data pin had not reached the ts_clk flop behind it.
- ``scripts/power_sources.py`` writes the feed points from the final DEF's straps.
- ``make cases`` regenerates the ``freerun`` case.

Not run: the ``ir`` drop, since the check stopped on the feed points.
