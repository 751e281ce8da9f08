Run 03: gating share at synthesis
=================================

Run 01 left the staged settings and context of ``window_ctrl`` and the four 96-bit
words of the record FIFO without clock gates. Each bank loads once a window, so we
gave each its own fine gate in the RTL, a ``clock_gate`` without the registered enable
(the cell's latch takes the enable directly), with its test enable on ``test_mode``.
Naming the three reset inputs to synthesis changed nothing.

=========================================  ======  ======
Gating share at synthesis                  Before  After
=========================================  ======  ======
flops behind a clock gate                  4,942   5,751
all flops                                  6,340   6,341
share                                      77.9%   90.7%
=========================================  ======  ======

The script that counts it is ``scripts/gating_share.tcl``; ``tests/cases/bad/gating_low.v``
makes it fail.
