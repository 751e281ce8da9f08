# The simulator and its options for the project's own checks, included by the Makefile

SIM          := poppy
SIM_THREADS  ?= 4
SIM_RUN       = $(SIM) sim --threads $(SIM_THREADS)
SIM_TOP      := --top
SIM_INCLUDE  := -I
# the design under test of the project's own benches, borax_adm or a derivative, and its tones
SIM_DUT       = -DDUT=$(DESIGN) -DNUM_TONES=$(TONES)

# The kit's cell models in their functional form, for the regional gates of the RTL and for
# netlists. Netlists run without specify blocks, and every flop and latch of the kit gets one
# time unit from clock to output, so that the buffers of a clock tree cannot race the data.
SIM_CELLS    := -DFUNCTIONAL
SIM_NETLIST  := -DFUNCTIONAL -nospecify -DUNIT_DELAY=\#1
