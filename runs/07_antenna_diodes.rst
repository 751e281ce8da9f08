Run 07: diodes at the SRAM clock pins (rejected)
================================================

Run 06 left six nets over a met4 side-area ratio in sign-off's antenna check, all passed
by the router's own check. The worst is the clock leaf net into ``u_table_0.u_sram/clk0``
at 7135 against 3487: the clock trees are held as built, and the router's check does not
see the net as a fault, so its antenna repair never touches it.

We tried a diode beside each of the twelve SRAM clock pins, placed before global
routing, and rebuilt from the routing stage on run 06's clock tree (copy of its build
folder).

======================================  =========  ==========
Figure                                  Run 06     This run
======================================  =========  ==========
nets over an antenna ratio (sign-off)   6          13
clock net into u_table_0 clk0, ratio    7135       7136
adc_clk insertion, skew (project)       3.437 ns,  3.439 ns,
                                        0.576 ns   0.584 ns
setup, hold (flow's extraction)         +0.215,    +0.258,
                                        +0.115 ns  +0.118 ns
======================================  =========  ==========

The diode left the worst ratio unchanged: the met4 segment into the pin is judged with
what its own layer and those below join at that point, and the router reached the diode
through other layers. The rerouted nets also added seven marginal faults. We dropped the
change; the item stays open. A cure needs the diode on the pin's own wire, or the router's
check to count as sign-off's does, which we did not reach in this session.
