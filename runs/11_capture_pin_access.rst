Run 11: pin access and supply of the turned capture buffers
===========================================================

The capture buffers stand a quarter turn round (R270) in the east column, port-0 data
edge facing west. Port 1 is idle but still wired: ``csb1`` is tied high, ``addr1`` low,
and ``clk1`` takes the port-0 clock, so its pins need access too. We wanted to know
whether the turned pins are all reachable, whether the mirrored quarter turn (MXR90) of
``u_capture_0`` would serve better, and whether the met5 straps really feed the turned
buffers' east-west met4 supply bars (review finding F4).

Scripts at commit 62a5ad5. Inputs were the clock tree layout (``4_cts.def``) and the
routed layout (``6_final.def``) of a build of the 48% floorplan, copied into the build
folder. The DEF files carry no commit of their own, so the exact source commit of that
build is not recorded here.

::

    make capture-access BUILD=/var/cache/borax-access CHECK_THREADS=4 \
        CAPTURE_PLACED_DEF=/var/cache/borax-access/capture_access/4_cts.def
    make capture-supply BUILD=/var/cache/borax-access CHECK_THREADS=4 \
        CHECK_ROUTED_DEF=/var/cache/borax-access/capture_access/6_final.def
    make check-bad-capture-access check-bad-capture-supply BUILD=/var/cache/borax-access

Pin access by orientation
-------------------------

For each orientation ``u_capture_0`` is turned in its own box, the cells are legalized
(no cell moved, since the box is unchanged), every net that does not touch a capture
buffer is removed, and the 234 capture nets are routed globally and in detail without
timing. The 64 port-1 output nets have one terminal and nothing to route. A buffer pin
counts as reached when a wire or via of its net on the pin's layer overlaps it.

===========  ==============  ==============  ===================  ===============
Orientation  Nets routed     Pins unreached  Router violations    Wire length
===========  ==============  ==============  ===================  ===============
R270         170 of 170      0 of 178        0 (3 after pass 1)   32,519 um
MXR90        170 of 170      0 of 178        0 (5 after pass 1)   37,437 um
===========  ==============  ==============  ===================  ===============

Both orientations reach every pin. MXR90 mirrors ``u_capture_0`` north to south: the
port-0 pins on its west edge move from the upper to the lower part of the edge, and
``csb0``, ``web0`` and the upper address bits move from the north edge to the south edge,
beside ``u_capture_1``. The cells stay where placement put them for R270, so the wires to
them grow, mostly on met4 (9,224 against 5,455 um). We keep R270. The comparison favours
the orientation the cells were placed for, because MXR90 was not given a placement of its
own.

Supply of the turned buffers
----------------------------

``check_power_grid`` reported every shape of ``VDD`` and ``VSS`` connected
(PSM-0040). Each supply pin has two met4 bars, joined by its met3 bars inside the macro.
The floorplan lays one met5 strap along one bar of each pin:

==================  =======  ================  ================
Buffer              Pin      Bar with strap    Bar without
==================  =======  ================  ================
u_capture_0.u_sram  vccd1    242 via4 cuts     0
u_capture_0.u_sram  vssd1    246 via4 cuts     0
u_capture_1.u_sram  vccd1    242 via4 cuts     0
u_capture_1.u_sram  vssd1    246 via4 cuts     0
==================  =======  ================  ================

So each pin is fed through a full-length row of cuts on one bar and reaches the other bar
only through the macro's own met3. The bars of each net lie symmetric about the buffer's
long axis, so MXR90 would leave them under the same straps, but the floorplan script
accepts only R270 for the capture buffers.

Not checked
-----------

* The capture nets were routed on an empty die. Congestion from the rest of the design,
  which sets how hard the pins are to reach in the full route, is not part of these figures.
* The open global router ended in congestion (GRT-0116) on the same input with the same
  few nets, and we did not look into why. The make target runs the router instead.
* The bad input (the square DEF) proves only that the scripts fail on a layout without
  the capture buffers. The unreached-pin count was seen to work once, by hand, on a copy
  of the script that deleted two routed wires (two pins reported). No committed bad input
  shows it, nor a supply pin without cuts.
* The supply figures count cuts, not current. No IR drop analysis was run.
