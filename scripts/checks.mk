# Checks of the built design that sign-off does not make, included by the Makefile

CHECK_OUT      ?= $(BUILD)/checks
CHECK_THREADS  ?= 4
CHECK_TCL       = $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit

# checkpoints of the flow
CHECK_SYNTH_NETLIST ?= $(RESULTS)/$(DESIGN).synth.v
CHECK_FINAL_NETLIST ?= $(RESULTS)/$(DESIGN).final.v
CHECK_ROUTED_DEF    ?= $(RESULTS)/6_final.def
CHECK_SLOW_SPEF     ?= $(RESULTS)/$(DESIGN).slow.spef
CHECK_PLAN          ?= flow/trunk_plan.tcl
CHECK_RTL           ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit views
CHECK_LEFS      = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHECK_LIBS      = $(LIB_SLOW) $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
CELL_MODELS     = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS     = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)

CHECK_ENV_VIEWS = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)"

.PHONY: checks check-clocks check-gating check-gating-synth check-scan check-xprop check-xprop-netlist \
        check-util check-bad check-bad-clocks check-bad-gating check-bad-scan check-bad-xprop check-bad-util

checks: check-clocks check-gating check-scan check-xprop check-xprop-netlist check-util

# Each check reads only what exists: a missing checkpoint or tool fails it, and never starts the flow.
# $(1) name, $(2) inputs that must exist, $(3) command, $(4) report that the command writes
define run_check
	@mkdir -p $(CHECK_OUT)
	@rm -f $(4)
	@for input in $(2); do \
	    [ -r "$$input" ] || { echo "FAIL: $(1) cannot run, $$input is missing"; exit 1; }; \
	done
	@$(3) > $(CHECK_OUT)/$(1).log 2>&1; status=$$?; \
	    if [ -s "$(4)" ]; then cat $(4); else grep -v -e ' Reading ' -e ' Writing ' -e 'warning' $(CHECK_OUT)/$(1).log | tail -20; fi; \
	    if [ $$status -ne 0 ]; then echo "FAIL: $(1) (log $(CHECK_OUT)/$(1).log)"; fi; \
	    exit $$status
endef

# A bad input must make its check fail, and fail with the given text.
# $(1) name, $(2) command, $(3) text of the failure
define expect_failure
	@mkdir -p $(CHECK_OUT)/bad
	@if $(2) > $(CHECK_OUT)/bad/$(1).log 2>&1; then \
	    echo "FAIL: $(1) passed its bad input (log $(CHECK_OUT)/bad/$(1).log)"; exit 1; \
	fi; \
	if grep -q '$(strip $(3))' $(CHECK_OUT)/bad/$(1).log; then \
	    echo "PASS: $(1) fails as it should: $$(grep -m 1 '$(strip $(3))' $(CHECK_OUT)/bad/$(1).log)"; \
	else \
	    tail -20 $(CHECK_OUT)/bad/$(1).log; \
	    echo "FAIL: $(1) failed without '$(strip $(3))' (log $(CHECK_OUT)/bad/$(1).log)"; exit 1; \
	fi
endef

# the simulator's command lines come from its make include in tools/
define need_simulator
	@[ -n "$(SIM_RUN)" ] || { echo "FAIL: no simulator, its make include in tools/ is not read"; exit 1; }
endef

# clock tree
CLOCK_REPORT = $(CHECK_ENV_VIEWS) CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_SPEF=$(CHECK_SLOW_SPEF) CHECK_SDC=$(SDC_FUNC)

check-clocks:
	$(call run_check,clock_report,$(CHECK_ROUTED_DEF) $(CHECK_SLOW_SPEF) $(CHECK_PLAN), \
	    $(CLOCK_REPORT) CHECK_PLAN=$(CHECK_PLAN) CHECK_REPORT=$(CHECK_OUT)/clock_report.rpt \
	    $(CHECK_TCL) scripts/clock_report.tcl,$(CHECK_OUT)/clock_report.rpt)

check-bad-clocks:
	$(call expect_failure,clock_weak_tree, \
	    $(CLOCK_REPORT) CHECK_PLAN=$(CHECK_PLAN) CHECK_EDIT=tests/cases/bad/clock_weak_demod_tree.tcl \
	    $(CHECK_TCL) scripts/clock_report.tcl,FAIL: adc_clk skew)
	$(call expect_failure,clock_unreachable_plan, \
	    $(CLOCK_REPORT) CHECK_PLAN=tests/cases/bad/trunk_plan_unreachable.tcl \
	    $(CHECK_TCL) scripts/clock_report.tcl,FAIL: u_cg_demod arrives)

# gating share
GATING = $(CHECK_ENV_VIEWS) $(CHECK_TCL) scripts/gating_share.tcl

check-gating:
	$(call run_check,gating_final,$(CHECK_FINAL_NETLIST), \
	    CHECK_NETLIST=$(CHECK_FINAL_NETLIST) CHECK_TOP=$(DESIGN) CHECK_REPORT=$(CHECK_OUT)/gating_final.rpt \
	    $(GATING),$(CHECK_OUT)/gating_final.rpt)

check-gating-synth:
	$(call run_check,gating_synth,$(CHECK_SYNTH_NETLIST), \
	    CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_TOP=$(DESIGN) CHECK_REPORT=$(CHECK_OUT)/gating_synth.rpt \
	    $(GATING),$(CHECK_OUT)/gating_synth.rpt)

check-bad-gating:
	$(call expect_failure,gating_low, \
	    CHECK_NETLIST=tests/cases/bad/gating_low.v CHECK_TOP=gating_low $(GATING),FAIL: gating share)

# scan shift
# The chains are traced first, and their lengths go into the testbench's include.
# $(1) name, $(2) netlist
define scan_shift
	@mkdir -p $(CHECK_OUT)/$(1)
	@CHECK_NETLIST=$(2) CHECK_TOP=$(DESIGN) CHECK_CHAINS=$(CHECK_OUT)/$(1)/scan_chains.svh \
	    CHECK_REPORT=$(CHECK_OUT)/$(1)/chains.rpt $(CHECK_ENV_VIEWS) $(CHECK_TCL) scripts/scan_chains.tcl \
	    > $(CHECK_OUT)/$(1)/chains.log 2>&1; traced=$$?; \
	if [ -s $(CHECK_OUT)/$(1)/chains.rpt ]; then cat $(CHECK_OUT)/$(1)/chains.rpt; else tail -20 $(CHECK_OUT)/$(1)/chains.log; fi; \
	[ -s $(CHECK_OUT)/$(1)/scan_chains.svh ] || { echo "FAIL: scan shift cannot run, the chains are not traced"; exit 1; }; \
	$(SIM_RUN) $(SIM_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan/tb_scan.sv \
	    $(SIM_INCLUDE) $(CHECK_OUT)/$(1) $(SIM_TOP) tb_scan > $(CHECK_OUT)/$(1)/shift.log 2>&1; shifted=$$?; \
	grep -e '^scan shift' -e '^chain ' -e 'FAIL' -e 'PASS' $(CHECK_OUT)/$(1)/shift.log | head -40; \
	[ $$traced -eq 0 ] && [ $$shifted -eq 0 ] || { echo "FAIL: scan (logs in $(CHECK_OUT)/$(1))"; exit 1; }
endef

check-scan:
	$(need_simulator)
	@[ -r $(CHECK_FINAL_NETLIST) ] || { echo "FAIL: scan shift cannot run, $(CHECK_FINAL_NETLIST) is missing"; exit 1; }
	$(call scan_shift,scan,$(CHECK_FINAL_NETLIST))

check-bad-scan:
	$(need_simulator)
	$(call expect_failure,scan_gate_without_test_enable, \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan CHECK_OUT=$(CHECK_OUT)/bad \
	    CHECK_FINAL_NETLIST=tests/cases/bad/scan_gate_without_test_enable.v,FAIL: scan shift)

# four-state run from reset
XPROP_SIM = $(SIM_RUN) $(SIM_CELLS) $(CELL_MODELS) $(SRAM_MODELS)

check-xprop:
	$(need_simulator)
	$(call run_check,xprop_rtl,$(CHECK_RTL), \
	    $(XPROP_SIM) $(CHECK_RTL) tests/xprop/tb_xprop.sv $(SIM_TOP) tb_xprop,)

check-xprop-netlist:
	$(need_simulator)
	$(call run_check,xprop_netlist,$(CHECK_FINAL_NETLIST), \
	    $(SIM_RUN) $(SIM_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_FINAL_NETLIST) \
	    tests/xprop/tb_xprop.sv $(SIM_TOP) tb_xprop,)

check-bad-xprop:
	$(need_simulator)
	$(call expect_failure,xprop_unknown_outputs, \
	    $(XPROP_SIM) tests/cases/bad/xprop_unknown_outputs.sv tests/xprop/tb_xprop.sv $(SIM_TOP) tb_xprop, \
	    FAIL: control outputs unknown)

# utilization and outline
check-util:
	$(call run_check,utilization,$(CHECK_ROUTED_DEF), \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_REPORT=$(CHECK_OUT)/utilization.rpt \
	    $(CHECK_TCL) scripts/utilization.tcl,$(CHECK_OUT)/utilization.rpt)

check-bad-util:
	$(call expect_failure,util_square, \
	    CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=tests/cases/bad/util_square.def $(CHECK_TCL) scripts/utilization.tcl, \
	    FAIL: the outline)

check-bad: check-bad-gating check-bad-scan check-bad-xprop check-bad-util check-bad-clocks
