Run 13: why sign-off's antenna check failed nets that the router passed
========================================================================

Run 06 left six nets over a met4 side-area ratio in sign-off's antenna check while the
router's own check, the last step of the flow, found none. We compared what each reads.

================  ===================================  ====================================
Input             The flow (runs 04 to 07)             Sign-off's antenna check
================  ===================================  ====================================
layout            6_final.odb after the ECO            the final DEF, rebuilt as a database
technology LEF    the kit's ``sky130_fd_sc_hd__nom``   the platform's ``sky130_fd_sc_hd``
                  ``.tlef``                            ``.tlef``
cell LEF          the kit's ``sky130_fd_sc_hd.lef``    the platform's merged cell LEF
SRAM LEFs         run-time copies with gate area       the same copies, named under
                                                       ``[[macro]]``
================  ===================================  ====================================

Nothing changed the nets after the flow's last check: the ECO stage ends with detailed
routing and the check, and fill adds no wires. Clock nets were checked by both (they are
signal nets to either tool). We read run 06's final DEF into the router and into OpenROAD,
each once with the kit's LEFs and once with the platform's: both tools gave 0 nets with the
kit's LEFs and the same 6 nets with the platform's. So the LEF made the difference, not the
tool or the database.

The kit's cell LEF gives the diode cell ``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA``
of 0.4347 um2 on its pin as well as its diffusion area; the merged LEF gives only the
diffusion area. Each of the six nets (the clock leaf net into ``u_table_0.u_sram/clk0``,
``_00820_``, ``net3707``, ``net3796``, ``net4217`` and ``net844``) held exactly one diode,
which the flow counted as gate area, enough to pass a ratio that sign-off, counting the
diode only as diffusion, failed. The same miscount also kept the flow's antenna repair
from adding a diode where it was needed, which is why run 07's diodes beside the SRAM
clock pins did not help.

Fix (commit 026f682): the flow reads the platform's technology LEF and merged cell LEF, the
same files as sign-off, so its check and repair see the ratios that sign-off judges. On
the first routed 48% layout (commit b83a2fa) the flow's check found 0 nets after repair,
and sign-off's ``antenna`` check passed with no net over a ratio; its only remaining item
was the stale pending row, since removed.

==========================================  ==========  ==================
Figure                                      Run 06      Commit b83a2fa
==========================================  ==========  ==================
nets over an antenna ratio, sign-off        6           0
nets over an antenna ratio, flow's check    0           0
==========================================  ==========  ==================

Not checked: whether the platform's and the kit's technology LEFs differ in anything
besides the diode's area and their antenna tables; the routing rules that the router
read gave no DRC marker in either case.
