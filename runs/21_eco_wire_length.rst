Run 21: where the ECO's wire length went
========================================

Sign-off measured 2,240,340 um of routed wire on release 1.0 and 2,251,840 um on the
release 1.1 ECO (run 19), 11,500 um more for 66 carried cells and 10 repair buffers. We
summed the routed segments of every net in both final DEFs and sorted the nets by what
the ECO did to them. ``scripts/eco_wire_length.py`` does this (``make eco-wire-length``,
11 s); its totals are those of the router's own log to the micron (2,251,844 um after the
ECO). A net counts as touched when it is new, removed, or has other pins after the ECO.
Every net of the edit list is among them.

=======================  ======  ============  ============  ===========
Nets                     Count   1.0 (um)      1.1 (um)      Growth (um)
=======================  ======  ============  ============  ===========
new                      76      0             8,597.8       +8,597.8
changed pins             130     23,627.0      26,945.8      +3,318.8
removed                  14      942.7         0             -942.7
untouched, rerouted      538     134,406.8     134,939.0     +532.2
untouched, same wire     41,660  2,081,362.3   2,081,362.3   0
touched, total           220     24,569.7      35,543.6      +10,973.9
untouched, total         42,198  2,215,769.1   2,216,301.3   +532.2
all nets                 42,418  2,240,338.8   2,251,844.9   +11,506.1
=======================  ======  ============  ============  ===========

So 95% of the growth is the ECO's own wiring. The new cells stand in free sites beside
their logic, but their inputs come from registers and buses spread over the host and
capture blocks, and the 10 repair buffers split long nets, including scan connections
(``net6990`` runs from ``load_slew7166`` to a scan input in the demodulator). The ten
largest contributors:

=================================  ============  ========  ========  ===========
Net                                Class         1.0 (um)  1.1 (um)  Growth (um)
=================================  ============  ========  ========  ===========
``net6990``                        new           0         645.1     +645.1
``net6993``                        new           0         569.7     +569.7
``u_host_regs.command_wdata[8]``   changed pins  2.6       435.3     +432.7
``u_capture_1.read_data[9]``       changed pins  297.8     717.9     +420.1
``eco_net_141``                    new           0         389.6     +389.6
``eco_net_3``                      new           0         356.7     +356.7
``eco_net_83``                     new           0         308.7     +308.7
``net6994``                        new           0         259.5     +259.5
``_01629_``                        changed pins  36.9      287.4     +250.5
``net6997``                        new           0         237.4     +237.4
=================================  ============  ========  ========  ===========

Untouched nets
--------------

The other 5% is the weakness. The ECO rerouted 538 nets that it did not touch, 269 of
them longer and 80 shorter, adding 532 um, most of it on met3 and met4. Among them are 33
clock nets, such as ``clknet_leaf_0__00417_`` (+26.5 um), which is why run 19 saw the
clock arrivals move by a few picoseconds although the tree's cells did not change.

We reran the ECO stage on a copy of the scripts at four threads, with its results in a
scratch folder. Unchanged, it wrote the committed ``5_eco.def`` byte for byte, so the
thread count does not change the result. A DEF written after the incremental global route
still held every untouched wire, and the antenna loop of ``flow/functional_eco.tcl``
never ran, since detailed routing left no antenna fault. The rerouting is done by the one
``detailed_route`` call. It begins with 560 violations around the new cells and moves
sound wires to make way for them. Its own antenna cure adds 17 jumpers and leaves the total
length as it was. Neither holding the untouched nets under dont_touch, nor ``-allow_congestion`` on
the incremental route, nor routing the untouched nets first kept them in place.
Every untouched wire marked ``FIXED`` did, but then the router found no access point for
64 pins of the new cells and stopped (DRT-0073), because existing li1 and met1 wires lie
over those cells.

Fix for the next ECO
--------------------

``flow/functional_eco.tcl`` takes ``ECO_KEEP_ROUTES`` (``make eco-layout
ECO_KEEP_ROUTES=1``, 0 by default). Set to 1, the stage marks every untouched net
``FIXED`` for its routing and antenna repair, except the nets that have a li1 or met1
wire or a via over a new cell, and sets them back to ``ROUTED`` before it writes the
database. The scratch runs, each measured against release 1.0's ``5_eco.def``:

=======================================  ===============  ====================
Figure                                   Option off       ``ECO_KEEP_ROUTES``
                                         (release 1.1)    ``=1``
=======================================  ===============  ====================
untouched nets held ``FIXED``            -                41,963
untouched nets rerouted                  538              119
of them clock nets                       33               4
untouched nets, growth                   +532.2 um        +248.0 um
touched nets, growth                     +10,973.9 um     +10,778.7 um
all nets, growth                         +11,506.1 um     +11,026.7 um
router violations, antenna, wiring       0, 0, 0          0, 0, 0
=======================================  ===============  ====================

Holding all layers of the near nets as well, or met2 too, gave +377.6 um and +298.3 um on
192 and 227 rerouted nets, so only li1 and met1 are freed. With the option off the edited
script wrote the same ``5_eco.def`` and ``5_eco.odb`` as the committed build (same
SHA-256), so release 1.1 rebuilds as committed. The stage key now holds the option's
value and the edited script, so the next ``make`` reruns the ECO stage once.

Not checked: the layout with the option on was not finished, timed or signed off; the
remaining 248 um belong to wires that lie over the new cells, which only a placement that
looks for free tracks above its sites would avoid. The ECO's report counts 76 added cells,
while the final DEF holds 77 new ones: the antenna diode ``ANTENNA_53`` from the router's
cure is not in the report's count.
