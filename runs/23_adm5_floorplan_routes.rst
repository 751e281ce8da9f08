Run 23: borax_adm5 floorplan and its global routes
==================================================

The derivative's floorplan follows its plan (specification, section Floorplan and
clocking at five tones): the tables in two rows with a 40 um channel, ``u_table_4`` and
``u_capture_0`` turned in the east column with a 40 um east gap, ``u_capture_1`` upright
at the band's west end, the corridor and the north-east pocket. The floorplan stage sizes
the outline for 48% after routing from the scan netlist's cell area (394,316 um2 and
45,567 um2 of scan growth, grown by 11%), with the same script as the four-tone block.

======================  ==========================================
Figure                  First layout (ca2d0ee), final (4b7ac0b)
======================  ==========================================
die                     2,094.14 x 1,396.32 um; 2,106.56 x 1,404.48
core                    2,073.68 x 1,373.60 um; 2,086.10 x 1,381.76
band                    1,122.1 x 491.7 um; 1,134.5 x 498.6 east of
                        ``u_capture_1``
corridor                195.6 um; 208.0 um
pocket                  652.4 x 160.6 um; 664.8 x 168.8 um
neck                    280.3 um; 273.4 um tall
beside ``u_capture_1``  49.8 and 51.4 um; 38.9 above, 62.2 below
east gap                40.2 um
met5 straps             power over ``u_table_4``'s power bar, ground
                        3.4 um above it
======================  ==========================================

The final outline is larger, since the derivative's tree and repair grew the scan
netlist's cells by about 15% against the four-tone 11%, and the floorplan now sizes the
outline for that (run 26).

First global route
------------------

The first route (layout of commit ca2d0ee before its strip blockages) ended in
congestion (GRT-0116). The router reported that 351 nets had to leave the box from
(138, 41) to (497, 552) um, which holds ``u_table_2`` and the strip below ``u_capture_1``,
across 247 tracks, and that 12% of the die asked for more tracks than it has, up to 201%
at ``u_capture_1``'s south-east corner, where its port-0 pins are. The
congestion report's nets were the demodulator bank's mixers and accumulators of tones 0
and 1: the placer had spread the bank into both strips beside ``u_capture_1``. Partial
blockages of 15% over the two strips and over the east gap fixed it, and that layout
routed with no overflow and no detailed-route violation.

Demand at global route
----------------------

``make adm5-route-demand`` routes the placed layout globally and counts the nets across
each cut line against its tracks. On the placement of commit 5a31c00 (the outline of run
25's try 11, 12 um narrower than the final one) it found no overflowing gcell:

==========================================  ======  ======  =====
Cut line                                    Nets    Tracks  Use
==========================================  ======  ======  =====
band beside ``u_capture_1``, both strips    211     415     51%
strip above ``u_capture_1``                 81      153     53%
strip below ``u_capture_1``                 130     262     50%
corridor, across at the band's centre       464     637     73%
corridor, along beside ``u_table_4``        679     3,121   22%
corridor, along beside ``u_capture_0``      471     2,116   22%
neck, across its middle line                371     598     62%
east gap beside ``u_table_4``               49      130     38%
channel beside each row                     75, 74  129     58%
north and south gaps, worst end             74      106     70%
==========================================  ======  ======  =====

The band's narrowest cross-section, the two strips beside ``u_capture_1``, uses half its
tracks. By their pin count about 100 of the 211 nets are the 24 converter inputs and
``u_capture_1``'s port-0 nets; the nets were not sorted by unit. The corridor's cross-section at the band's centre is the busiest cut, at 73% against
the plan's 70% rule, and it routed with no violation in every layout of runs 24 to 26.
The neck carries 371 nets, 62%, against 53% in the first layout that routed, since
that placement holds more post-processing in the corridor. The demand of the final
placement (run 26) was not counted.

.. image:: 23_adm5_density.png

Cell density of the placement of commit 5a31c00 in grey, macros dark; no gcell
overflowed, so no overflow colour shows. The alternatives of the plan (both capture buffers in the column,
or the tables as columns) were not tried, since this arrangement routed.
