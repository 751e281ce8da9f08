Run 08: CORDIC guard bits and rounding to nearest
=================================================

The review of the first full pass found that the vectoring phase of the CORDIC never
has its lowest bit set, and that the distance carries a bias of about one LSB. The
first comes from Z having no bits below the phase unit: every iteration adds or
subtracts ``a[i]``, so the parity of Z at the end is fixed by the table, and with the
table's ten odd angles it is always even. The second comes from the flooring shifts in
normalization, in the leakage subtraction and update, in the CORDIC outputs and in the
interpolation of the phase correction, each of which pulls the phasor by up to one unit
in the same direction.

The CORDIC now carries six guard bits in X and Y (24 bits) and six fractional bits in
Z (22 bits), still over sixteen iterations, and rounds its outputs. The other steps
round to nearest, each inside the adder it already had. This is an RTL change after
freeze, made for that review finding. The RTL was built from commit abe1c5b of the
trunk with this change merged, and compared with abe1c5b alone, built the same way
(four threads, same scripts) in a folder of its own.

Function
--------

=====================================================  ===============  ==========
Figure                                                 Before           After
=====================================================  ===============  ==========
vectoring phases that are odd, magnitude 20,000        0                about half
phase error against atan2, magnitude 3,000, largest    4.0 units        0.94 units
mean distance error over 512 windows (model test)      +1.08 LSB        +0.16 LSB
bench runs passing against the new cases               2 of 10          11 of 11
record latency (bench, cycles per tone)                -                86.5
=====================================================  ===============  ==========

The "before" bench figure is the old RTL run against the regenerated cases, on the
trunk as it was before its last two commits. Only the ``axi`` and ``freerun`` runs pass
there. The model test and ``signoff --only bench,design`` pass on the new RTL.

Mutants
-------

The first mutant run on the new RTL caught 22 of 30 over all modules. Two of the
survivors came from the change itself:

- The carry case had a window without tone 2 whose sine sum lay in [0, K), K being the
  number of odd products, so that dropping any product's lowest bit turned the floored
  normalization from 0 into -1. Rounding gives 0 on both sides, and mutant 13 (bit 0 of
  a tone-2 product stuck at 0 in its accumulator) survived. The case now puts that sum
  in [2^18, 2^18 + K), where rounding gives 1 and any dropped bit gives 0.
- Mutant 29 moves the negative saturation limit of the CORDIC's X output from -32,768
  to -28,672. No run drove a rotated phasor that far. The new ``swing`` run puts a
  full-scale square wave on the finest tone, opposite to the reference, so the rotated
  X sits at about -30,200. A hand-made copy of the RTL with that limit fails ``swing``
  on all four records.

=============================  ========  ==============  ==========
Draw                           abe1c5b   first try       now
=============================  ========  ==============  ==========
all modules (bar 26 of 30)     25        22              24
control logic (bar 14 of 20)   14        14              14
=============================  ========  ==============  ==========

Mutant 14, an inverted bit 10 of a tone-1 mixer partial product, still survives. It
moves the tone-1 sums by a small fraction of a normalized unit, and a tone-1 phase
reaches the record only through the integer order of the next tone. The trunk caught it
in the ``align`` run by a flooring boundary that rounding no longer meets. We have no
run that reaches it yet. Both the trunk and this change fail the bar for the draw over
all modules.

Synthesis and clock tree
------------------------

================================================  =========  ==========
Figure                                            abe1c5b    This run
================================================  =========  ==========
cells after synthesis                             33,684     34,024
registers                                         6,336      6,372
worst slack, ideal clocks, before repair          -1.639 ns  -2.258 ns
total negative slack, same                        -254.7 ns  -428.8 ns
layout estimate of synthesis                      +0.06 ns   +0.03 ns
setup slack after the clock tree, slow corner     +0.735 ns  +0.234 ns
hold slack after the clock tree, fast corner      +0.102 ns  +0.101 ns
worst setup slack into the CORDIC, same stage     +1.127 ns  +0.255 ns
worst setup slack into the normalization          +0.872 ns  +0.188 ns
worst setup slack into the cyclic correction      +0.760 ns  +0.222 ns
worst setup slack into the leakage cancellation   +1.229 ns  +0.731 ns
================================================  =========  ==========

Slack after the clock tree is the flow's own, on placement parasitics, after its
timing repair (which stops at 0.1 ns). The module rows were read from the same
databases with an extra timing report that is not part of the flow.

Setup is met, but the margin shrank from 0.7 to 0.2 ns. Part of that is the design:
the CORDIC iteration now adds 24 bits where it added 20, and its worst path lost about
0.9 ns. Part is placement. Paths that this change does not touch, such as the DC loop
of the input conditioning and the mixers, also sit near 0.2 ns in this run and near
0.75 ns in the reference. Ideal-clock slack from synthesis moves by up to 1 ns on such
untouched paths between builds that differ elsewhere, so we do not read much into the
synthesis rows. The 340 extra cells are the wider CORDIC registers and adders.

What was not run
----------------

Global routing ends with congestion on this floorplan, on the reference build as well,
so there are no routed figures. The sign-off layout, timing and ``rtl`` checks need the
final layout and were not run. An attempt at ``--only rtl`` stopped at once on the
missing layout views. Equivalence of the synthesized netlist rests on the synthesis tool's own
proof in its log and on the project's equivalence check of the synthesized netlist,
which passes (``make ci``, with its bad input told apart).
