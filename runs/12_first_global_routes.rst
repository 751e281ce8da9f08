Run 12: first global routes of the 48% floorplan
================================================

The revised floorplan (tables in two rows in the west part, capture buffers turned R270 in
an east column, corridor and north-east pocket) was placed and globally routed before the
clock tree, from the placed DEF with scan flops swapped and chains stitched. Each try was
judged at global route by ``scripts/route_demand.tcl`` (density per region, nets across
the neck against its vertical tracks, nets across cut lines in the edge gaps and the
table channel) and by ``scripts/congestion_map.py`` (cell density in grey, overflowing
gcells in orange to red). The layout is at commit b83a2fa; the record was written at d33e7f9.

First global route (tries a and b, commits 8a6a291 to abe1c5b)
---------------------------------------------------------------

.. image:: 12_congestion_first.png

The first route overflowed by 11,445 tracks (met2 6,153, met4 2,465, met1 1,786, met3
1,041), worst at the north end of the west gap (a demand of 422% of the tracks there).
The band was only 51.5% dense, because the placer spread cells evenly over every free
area: the pocket (49.5%) and the corridor (49.9%) held band logic, such as 248 flops of
``window_ctrl`` and 390 of ``postproc`` in the pocket. The band's nets then crossed
the neck and detoured over the tables' north gap and down the west gap and the channel.

==========================================  ===========  ========================
Figure (try a, 96-bit record)               Count        Against
==========================================  ===========  ========================
nets across the neck                        312          277 tracks (113%)
west gap beside the north row               81 nets      48 tracks (169%)
``u_table_1`` north gap, east end           112 nets     96 tracks (117%)
channel beside the north row                88 nets      129 tracks (68%)
==========================================  ===========  ========================

Review finding F1 sets a bar of about 70% of the neck's tracks, so the record now goes to
the FIFO as three 32-bit words (commit abe1c5b). With partial blockages over the pocket
(30%) and the neck (20%) and a target density of 0.62 (try b, still 96-bit record), the
neck fell to 188 nets (68%) and the band rose to 59.8%.

Further tries (c to h, three-word record)
-----------------------------------------

===  ========================================================  ========  =====  =====
Try  Change (each on the one before unless stated)             Overflow  Neck   Band
===  ========================================================  ========  =====  =====
c    three-word record, west gap 25 um                         2,365     64%    58.8%
d    capacity cut by region instead of by layer                4,940     62%    58.8%
e    c with west-gap and flipped channel blockages, corridor   10,374    70%    59.2%
     south 20%, neck 10%, met3/met4 adjustment 0.10
f    c with met3/met4 adjustment 0.10                          1,605     64%    58.8%
g    f with the channel blockages flipped to the band ends     2,779     65%    58.8%
h    f with soft blockages in the west gap and the capture     277       74%    60.4%
     gap, partial blockages over the edge gaps (30%) and the
     corridor's south end (15%), west gap back to 15 um
===  ========================================================  ========  =====  =====

Try d cut capacity inside the band harder than the layer adjustment did, so the band
overflowed everywhere; we went back to adjustment by layer. In f the remaining overflow
lay where cells had been put in dead ends: demodulator logic in the west gap (its sine
nets ran up the gap), AXI logic in the north gap over ``u_table_1``, post-processing
logic in the corridor's south end and in the capture gap. Try h kept those places for the
registers at the macro pins. The west gap of 25 um in c to g made the die 1,947.4 by
1,298.4 um (2.529 mm2, over the goal of 2.52 mm2) and the routed utilization 46.9%, so h
returned it to 15 um, which the blockages left at 32% of its tracks.

.. image:: 12_congestion_final.png

Try h (the layout of commit b83a2fa):

==========================================  ===========  ========================
Figure                                      Count        Against
==========================================  ===========  ========================
overflow, met1 / met2 / met3 / met4         113 / 124 /  -
                                            36 / 4
nets across the neck (F1)                   212          285 tracks (74%)
band density (F2)                           60.4%        core 48.5%
west gap beside the north / south row (F6)  26 / 8 nets  81 tracks
``u_table_0`` north gap, west / east end    22 / 42      100 tracks
``u_table_1`` north gap, west / east end    50 / 44      100 tracks
channel beside the north / south row        73 / 59      129 tracks
routed utilization (project)                48.52%       48%
die                                         1,934.98 x   2,520,000 um2 goal
                                            1,290.24 um
                                            (2,496,589
                                            um2)
==========================================  ===========  ========================

The neck stays above the 70% bar at 74% after the three-word record, because the band
logic that the pocket no longer takes sits at the neck's south end. The route closed all
the same: detailed routing ended with no violation, and the flow's own antenna check
found none. The remaining overflow lies under ``u_capture_1`` in the south edge gap,
where its idle port's tie nets and ``clk1`` run, and at the neck's south end.

Not run: a routability-driven global placement (the timing-driven placement reached the
figures above), and the neck's use at detailed route (only the global-route count is
recorded).
