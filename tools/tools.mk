# Tools of the flow and their options, included by the Makefile

SYNTH        := gatesyn
PNR          := laypnr
THREADS      := 8

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = SYNTH_TOP=$(DESIGN) SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" \
                SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
                SYNTH_CLOCK_GATE=sky130_fd_sc_hd__dlclkp_4 SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
                $(SYNTH) $(SYNTH_SCRIPT)

# layout, one script a stage in flow/
# The flow's scripts reach laypnr's own commands and options only through the procs of the hook
# file, which they source from LAYOUT_HOOKS.
PNR_HOOKS    := tools/layout_hooks.tcl
PNR_ENV       = LAYOUT_HOOKS=$(PNR_HOOKS)
PNR_RUN       = $(PNR_ENV) $(PNR) -threads $(THREADS) -no_splash -exit

# versions, for the stage keys
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) -version)

# open tools
OPENROAD     := openroad
OPENROAD_RUN  = $(OPENROAD) -threads $(THREADS) -no_splash -exit
