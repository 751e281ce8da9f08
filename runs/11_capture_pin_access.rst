Run 11: pin access and supply of the turned capture buffers
===========================================================

The capture buffers stand a quarter turn round (R270) in the east column, port-0 data
edge facing west. Port 1 is idle but still wired: ``csb1`` is tied high, ``addr1`` low,
and ``clk1`` takes the port-0 clock, so its pins need access too. We wanted to know
whether the turned pins are all reachable, whether the mirrored quarter turn (MXR90) of
``u_capture_0`` would serve better, and whether the met5 straps feed the turned buffers.
Their met4 supply bars run east-west, beside the east-west met5 straps and never across
them, so the floorplan offsets the straps to lie along the bars.

Scripts at commit 7b6d418. Inputs were the clock tree layout (``4_cts.def``) and the
routed layout (``6_final.def``) of a build of the 48% floorplan, copied into the build
folder. The DEF files carry no commit of their own, so the exact source commit of that
build is not recorded here.

::

    make capture-access BUILD=/var/cache/borax-access CHECK_THREADS=4 \
        CAPTURE_PLACED_DEF=/var/cache/borax-access/capture_access/4_cts.def
    make capture-access BUILD=/var/cache/borax-access CHECK_THREADS=4 CAPTURE_SCOPE=all \
        CAPTURE_PLACED_DEF=/var/cache/borax-access/capture_access/4_cts.def
    make capture-supply BUILD=/var/cache/borax-access CHECK_THREADS=4 \
        CHECK_ROUTED_DEF=/var/cache/borax-access/capture_access/6_final.def
    make check-bad-capture-access check-bad-capture-supply check-bad-capture-walled \
        check-bad-capture-cuts BUILD=/var/cache/borax-access (with the same DEF paths)

Pin access by orientation
-------------------------

For each orientation ``u_capture_0`` is turned in its own box and the cells are legalized
(no cell moved, since the box is unchanged). The default scope removes every net that does
not touch a capture buffer and routes the 234 capture nets alone, globally and in detail
without timing. Scope ``all`` routes every net the same way, so that the rest of the
design crowds the buffers as it does in the flow. The 64 port-1 output nets have one
terminal and nothing to route. A buffer pin counts as reached when a wire or via of its
net on the pin's layer overlaps it.

===========  =====  ===========  ==============  ==============  ==================  ============
Orientation  Scope  Nets routed  Pins unreached  Violations      Capture wire        All wire
===========  =====  ===========  ==============  ==============  ==================  ============
R270         alone  170 of 170   0 of 178        0 (3 at first)  32,519 um           -
MXR90        alone  170 of 170   0 of 178        0 (5 at first)  37,437 um           -
R270         all    170 of 170   0 of 178        0 (2,010)       43,372 um           2,097,588 um
MXR90        all    170 of 170   0 of 178        0 (2,028)       48,423 um           2,110,008 um
===========  =====  ===========  ==============  ==============  ==================  ============

The violation count in parentheses is the router's after its first pass; both routes end
with none.

Both orientations reach every pin, alone and in the full route. MXR90 mirrors
``u_capture_0`` north to south: the port-0 pins on its west edge move from the upper to
the lower part of the edge, and ``csb0``, ``web0`` and the upper address bits move from
the north edge to the south edge, beside ``u_capture_1``. The cells stay where placement
put them for R270, so the wires to them grow by about 5,000 um in both scopes, mostly on
met4 (9,224 against 5,455 um alone). We keep R270. The comparison favours the orientation
the cells were placed for, because MXR90 was not given a placement of its own.

The open global router, run on the capture nets alone, ended with an overflow of 2 on
met2 and stopped (GRT-0116). Both overflowing gcells lie in the row from 503.7 to 510.6 um,
across the north edge of ``u_capture_1`` (509.70 um), on the shared address nets
``addr0[1]`` and ``addr0[6]`` that run from ``u_capture_1`` up to ``u_capture_0``. That
edge is 6.0 um above a 6.9 um gcell line, where the tables' top edges are kept 0.8 um above one. The
router we use routes it cleanly, so nothing was changed, but a fall-back to the open
global router would meet it.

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

Bad inputs
----------

Each report was seen to fail on a bad input: both on the square DEF of
``tests/cases/bad`` (no capture buffers), the access report on the clock tree layout with
obstructions on met1 to met4 in a 4 um band along the west edge of ``u_capture_0`` (282
router violations, "do not route cleanly"), and the supply report on the routed layout
with the two via4 arrays over ``u_capture_0`` deleted (2 pins without cuts, and
``check_power_grid`` failing with PSM-0069 on both nets).

Not checked
-----------

* Both scopes route without timing and without the antenna cure, unlike the flow's
  routing stage, and on the placement made for R270.
* The unreached-pin count is not shown failing by a committed bad input, since the walled
  edge makes the router leave violations rather than open pins. It was seen to work once,
  by hand, on a copy of the script that deleted two routed wires (two pins reported).
* The supply figures count cuts, not current. No IR drop analysis was run.
