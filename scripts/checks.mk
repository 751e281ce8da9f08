# Checks of the built design that sign-off does not make, included by the Makefile

CHECK_OUT      ?= $(BUILD)/checks
CHECK_THREADS  ?= 4
CHECK_TCL       = $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit

# checkpoints of the flow
CHECK_SYNTH_NETLIST ?= $(RESULTS)/$(DESIGN).synth.v
CHECK_FINAL_NETLIST ?= $(RESULTS)/$(DESIGN).final.v
CHECK_PLACED_DEF    ?= $(RESULTS)/3_detail.def
CHECK_ROUTED_DEF    ?= $(RESULTS)/6_final.def
CHECK_SLOW_SPEF     ?= $(RESULTS)/$(DESIGN).slow.spef
CHECK_PLAN          ?= flow/trunk_plan.tcl
# bad input of the fold of gate clones before the equivalence proof: this clone is given that
# gate's enable, and the fold must refuse it
FOLD_BAD_CLONE      ?= u_cg_table_east
FOLD_BAD_ENABLE     ?= u_cg_post
CHECK_VIEWS         ?= $(RESULTS)
CHECK_RTL           ?= $(RTL_FILES)

# kit views
CHECK_LEFS      = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
CHECK_SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
CHECK_LIBS      = $(LIB_SLOW) $(CHECK_SRAM_LIBS)
CELL_MODELS     = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS     = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)

CHECK_ENV_VIEWS = CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_LIBS)"

.PHONY: checks check-clocks check-gates check-gating check-gating-synth check-model check-scan check-xprop \
        check-xprop-netlist check-util check-bad check-bad-clocks check-bad-gates check-bad-gating \
        check-bad-floorplan check-bad-model check-bad-scan check-bad-xprop check-bad-util release-reports

# The mutant proofs come last, since the module proof of mutant 0 gets no verdict (signoff/pending).
CHECK_TARGETS := check-clocks check-gates check-gating check-model check-scan check-xprop check-xprop-netlist \
                 check-ts-crossing check-util check-bad-summary equivalence-final equivalence-final-bad mutant-proofs-bad mutant-proofs

checks: $(CHECK_TARGETS)

# the same checks one by one, with a line and the minutes of each and whether signoff/pending lists a failure
.PHONY: checks-summary check-bad-summary
checks-summary:
	@python3 scripts/check_summary.py --logs $(CHECK_OUT)/summary $(CHECK_TARGETS)

# A check that fails on its bad input and a target that does not exist are both unlisted failures,
# against an empty pending list, so that a row of the real one cannot take the first.
check-bad-summary:
	$(call expect_failure,summary_unlisted, \
	    python3 scripts/check_summary.py --pending /dev/null --logs $(CHECK_OUT)/bad/summary --make-arg CHECK_OUT=$(CHECK_OUT)/bad/summary \
	    --make-arg CHECK_ROUTED_DEF=tests/cases/bad/util_square.def check-util no-such-check, \
	    FAIL: not every failure is listed in signoff/pending: check-util no-such-check)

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
# One session a mode, since a session holds one set of constraints, and one report of both.
CLOCK_REPORT = $(CHECK_ENV_VIEWS) CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_SPEF=$(CHECK_SLOW_SPEF)
CLOCK_MODES  = func:$(SDC_FUNC) shift:$(SDC_SHIFT)

check-clocks:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/clock_report.rpt
	@for input in $(CHECK_ROUTED_DEF) $(CHECK_SLOW_SPEF); do \
	    [ -r "$$input" ] || { echo "FAIL: clock_report cannot run, $$input is missing"; exit 1; }; \
	done
	@status=0; \
	for entry in $(CLOCK_MODES); do \
	    mode=$${entry%%:*}; rpt=$(CHECK_OUT)/clock_report_$$mode.rpt; rm -f $$rpt; \
	    $(CLOCK_REPORT) CHECK_MODE=$$mode CHECK_SDC=$${entry#*:} CHECK_REPORT=$$rpt \
	        $(CHECK_TCL) scripts/clock_report.tcl > $(CHECK_OUT)/clock_report_$$mode.log 2>&1 || status=1; \
	    if [ -s $$rpt ]; then cat $$rpt >> $(CHECK_OUT)/clock_report.rpt; echo >> $(CHECK_OUT)/clock_report.rpt; \
	    else tail -20 $(CHECK_OUT)/clock_report_$$mode.log; echo "FAIL: clock_report wrote nothing in $$mode mode"; status=1; fi; \
	done; \
	cat $(CHECK_OUT)/clock_report.rpt 2>/dev/null; \
	[ $$status -eq 0 ] || echo "FAIL: clock_report (logs $(CHECK_OUT)/clock_report_*.log)"; \
	exit $$status

check-bad-clocks:
	$(call expect_failure,clock_weak_tree, \
	    $(CLOCK_REPORT) CHECK_SDC=$(SDC_FUNC) CHECK_EDIT=tests/cases/bad/clock_weak_demod_tree.tcl \
	    $(CHECK_TCL) scripts/clock_report.tcl,FAIL: adc_clk skew)

# regional gates against the trunk plan
GATE_ARRIVAL = $(CLOCK_REPORT) CHECK_SDC=$(SDC_FUNC) $(CHECK_TCL) scripts/gate_arrival.tcl

check-gates:
	$(call run_check,gate_arrival,$(CHECK_ROUTED_DEF) $(CHECK_SLOW_SPEF) $(CHECK_PLAN), \
	    CHECK_PLAN=$(CHECK_PLAN) CHECK_REPORT=$(CHECK_OUT)/gate_arrival.rpt $(GATE_ARRIVAL),$(CHECK_OUT)/gate_arrival.rpt)

check-bad-gates:
	$(call expect_failure,gate_unreachable_plan, \
	    CHECK_PLAN=tests/cases/bad/trunk_plan_unreachable.tcl $(GATE_ARRIVAL),FAIL: u_cg_demod arrives)
	$(call expect_failure,gate_missing_from_plan, \
	    CHECK_PLAN=tests/cases/bad/trunk_plan_without_host.tcl $(GATE_ARRIVAL), \
	    FAIL: u_cg_host is in the layout but not in the trunk plan)
	$(call expect_failure,gate_missing_from_layout, \
	    CHECK_PLAN=tests/cases/bad/trunk_plan_extra_gate.tcl $(GATE_ARRIVAL), \
	    FAIL: u_cg_spare of the trunk plan is not in the layout)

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

# timing models against flat timing
# At each corner the final netlist is timed flat with that corner's SPEF, and the corner's Liberty
# model in a wrapper, both under the hand-off SDC of the functional mode, and the worst slack of
# every port check must agree within MODEL_TOLERANCE. The model's tables interpolate slew and
# load between their index points and see each port's net as a lumped load, which put the
# parts apart by up to 16 ps on the first layout checked. At the slow and the fast corner the
# flat timing under the hand-off SDC must also agree with the block's own SDC, on the checks
# that each corner decides.
MODEL_TOLERANCE := 0.025
MODEL_CORNERS   := slow typical fast
MODEL_OUT        = $(CHECK_OUT)/model
MODEL_SDC        = $(CHECK_VIEWS)/$(DESIGN).func.sdc
MODEL_LIBS_slow     = $(LIB_SLOW)
MODEL_LIBS_typical  = $(LIB_TYPICAL)
MODEL_LIBS_fast     = $(LIB_FAST)
MODEL_SDC_CHECKS_slow = setup output_max
MODEL_SDC_CHECKS_fast = hold output_min
MODEL_ALL_CHECKS := setup hold output_max output_min
# The resets' bound ignores the clock latency, which a Liberty arc cannot say: the model's arc
# counts from the clock pin and so gives the SoC the capture latency more than the block allows.
MODEL_LEAVE_OUT := adc_rst_n:setup cfg_rst_n:setup ts_rst_n:setup
MODEL_LEAVE_OUT_REASON := the reset bound ignores the clock latency, so the SoC must bound these ports itself
MODEL_INPUTS     = $(CHECK_FINAL_NETLIST) $(MODEL_SDC) $(CHECK_VIEWS)/$(DESIGN).lef \
                   $(foreach corner,$(MODEL_CORNERS),$(CHECK_VIEWS)/$(DESIGN).$(corner).lib $(CHECK_VIEWS)/$(DESIGN).$(corner).spef)

PORT_TIMING = CHECK_TOP=$(DESIGN) CHECK_TOLERANCE=$(MODEL_TOLERANCE) $(CHECK_TCL) scripts/port_timing.tcl
# $(1) corner, $(2) SDC, $(3) table
MODEL_FLAT = CHECK_SIDE=flat CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(MODEL_LIBS_$(1)) $(CHECK_SRAM_LIBS)" \
             CHECK_NETLIST=$(CHECK_FINAL_NETLIST) CHECK_SPEF=$(CHECK_VIEWS)/$(DESIGN).$(1).spef CHECK_SDC=$(2) \
             CHECK_TABLE=$(3) CHECK_WRAPPER=$(MODEL_OUT)/wrapper.v $(PORT_TIMING)
# $(1) corner, $(2) Liberty of the model, $(3) table
MODEL_SIDE = CHECK_SIDE=model CHECK_LEFS="$(TECH_LEF) $(CHECK_VIEWS)/$(DESIGN).lef" \
             CHECK_LIBS="$(MODEL_LIBS_$(1)) $(2)" CHECK_WRAPPER=$(MODEL_OUT)/wrapper.v CHECK_SDC=$(MODEL_SDC) \
             CHECK_TABLE=$(3) CHECK_AGAINST=$(MODEL_OUT)/$(1).flat.txt \
             CHECK_COMPARE="$(MODEL_ALL_CHECKS)" CHECK_LEAVE_OUT="$(MODEL_LEAVE_OUT)" \
             CHECK_LEAVE_OUT_REASON="$(MODEL_LEAVE_OUT_REASON)" $(PORT_TIMING)

# $(1) corner: flat table, model against it, and at slow and fast the block's own SDC against it
define model_corner
	$(MODEL_FLAT_$(1)) > $(MODEL_OUT)/$(1).flat.log 2>&1 || { tail -5 $(MODEL_OUT)/$(1).flat.log; echo "FAIL: flat timing at $(1)"; status=1; }; \
	CHECK_TITLE="$(1): the timing model $(DESIGN).$(1).lib against flat timing" CHECK_REPORT=$(MODEL_OUT)/$(1).rpt \
	    $(call MODEL_SIDE,$(1),$(CHECK_VIEWS)/$(DESIGN).$(1).lib,$(MODEL_OUT)/$(1).model.txt) > $(MODEL_OUT)/$(1).model.log 2>&1 || status=1; \
	$(if $(MODEL_SDC_CHECKS_$(1)),CHECK_AGAINST=$(MODEL_OUT)/$(1).flat.txt CHECK_COMPARE="$(MODEL_SDC_CHECKS_$(1))" \
	    CHECK_TITLE="$(1): flat timing under constraints/func.sdc against the hand-off SDC" \
	    CHECK_REPORT=$(MODEL_OUT)/$(1).sdc.rpt $(call MODEL_FLAT,$(1),$(SDC_FUNC),$(MODEL_OUT)/$(1).own.txt) \
	    > $(MODEL_OUT)/$(1).sdc.log 2>&1 || status=1;)
endef
$(foreach corner,$(MODEL_CORNERS),$(eval MODEL_FLAT_$(corner) = $$(call MODEL_FLAT,$(corner),$$(MODEL_SDC),$$(MODEL_OUT)/$(corner).flat.txt)))

check-model:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/*.rpt $(CHECK_OUT)/timing_model.rpt
	@for input in $(MODEL_INPUTS); do \
	    [ -r "$$input" ] || { echo "FAIL: timing_model cannot run, $$input is missing"; exit 1; }; \
	done
	@{ echo "Generated by scripts/port_timing.tcl (make check-model), not to be edited"; \
	   echo "netlist $(CHECK_FINAL_NETLIST), views $(CHECK_VIEWS)"; } > $(CHECK_OUT)/timing_model.rpt
	@status=0; \
	$(foreach corner,$(MODEL_CORNERS),$(call model_corner,$(corner))) \
	for corner in $(MODEL_CORNERS); do \
	    for part in $$corner $$corner.sdc; do \
	        [ -s $(MODEL_OUT)/$$part.rpt ] && { cat $(MODEL_OUT)/$$part.rpt; echo; } >> $(CHECK_OUT)/timing_model.rpt; \
	    done; \
	    [ -s $(MODEL_OUT)/$$corner.rpt ] || { tail -5 $(MODEL_OUT)/$$corner.model.log; echo "FAIL: no model report at $$corner"; status=1; }; \
	done; \
	cat $(CHECK_OUT)/timing_model.rpt 2>/dev/null; \
	[ $$status -eq 0 ] || echo "FAIL: timing_model (logs in $(MODEL_OUT))"; \
	exit $$status

# A copy of the slow model whose irq clock-to-output is 0.2 ns later must fail against the flat
# table of the slow corner, which is made here when check-model has not made it.
check-bad-model:
	@mkdir -p $(MODEL_OUT)/bad
	@for input in $(MODEL_INPUTS); do \
	    [ -r "$$input" ] || { echo "FAIL: timing_model_late_irq cannot run, $$input is missing"; exit 1; }; \
	done
	tclsh tests/cases/bad/timing_model_late_irq.tcl $(CHECK_VIEWS)/$(DESIGN).slow.lib $(MODEL_OUT)/bad/$(DESIGN).slow.lib
	@[ -s $(MODEL_OUT)/slow.flat.txt ] || $(MODEL_FLAT_slow) > $(MODEL_OUT)/slow.flat.log 2>&1 \
	    || { tail -5 $(MODEL_OUT)/slow.flat.log; echo "FAIL: timing_model_late_irq cannot run, no flat timing at slow"; exit 1; }
	$(call expect_failure,timing_model_late_irq, \
	    $(call MODEL_SIDE,slow,$(MODEL_OUT)/bad/$(DESIGN).slow.lib,$(MODEL_OUT)/bad/slow.model.txt), \
	    FAIL: irq output_max)

# reports of the layout, committed
# The reports of the gate arrivals, the clock trees, the gating share and the timing models are
# kept in reports/ for the layout whose views are in views/, and a derivative's in a folder of
# its own there. Each is rewritten from a passing check, so a layout that misses a target leaves
# the committed reports as they were.
RELEASE_REPORTS    := gate_arrival.rpt clock_report.rpt gating_final.rpt timing_model.rpt utilization.rpt
RELEASE_REPORT_DIR ?= reports

# RELEASE_RUN, where given, names the run whose layout the reports read, on a first line of each.
release-reports: check-gates check-clocks check-gating check-model check-util
	@mkdir -p $(RELEASE_REPORT_DIR)
	cp $(addprefix $(CHECK_OUT)/,$(RELEASE_REPORTS)) $(RELEASE_REPORT_DIR)/
	@if [ -n "$(RELEASE_RUN)" ]; then \
	    for report in $(RELEASE_REPORTS); do \
	        sed -i '1i From the layout of $(RELEASE_RUN)' $(RELEASE_REPORT_DIR)/$$report; \
	    done; \
	fi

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
	$(SIM_RUN) $(SIM_DUT) $(SIM_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan/tb_scan.sv \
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
XPROP_SIM = $(SIM_RUN) $(SIM_DUT) $(SIM_CELLS) $(CELL_MODELS) $(SRAM_MODELS)

check-xprop:
	$(need_simulator)
	$(call run_check,xprop_rtl,$(CHECK_RTL), \
	    $(XPROP_SIM) $(CHECK_RTL) tests/xprop/tb_xprop.sv $(SIM_TOP) tb_xprop,)

check-xprop-netlist:
	$(need_simulator)
	$(call run_check,xprop_netlist,$(CHECK_FINAL_NETLIST), \
	    $(SIM_RUN) $(SIM_DUT) $(SIM_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_FINAL_NETLIST) \
	    tests/xprop/tb_xprop.sv $(SIM_TOP) tb_xprop,)

# Timestamp crossing from ts_clk to adc_clk with ts_rst_n pulsed near window starts, the Gray bits
# given different wire delays. The bad time base clears its count through the asynchronous reset
# and stands in for the level's, since the simulator keeps the last of two modules of one name.
TS_CROSSING_PERIOD ?= 12.5
TS_CROSSING_BENCH   = tests/ts_crossing/tb_ts_crossing.sv $(SIM_TOP) tb_ts_crossing +adc_period=$(TS_CROSSING_PERIOD)

.PHONY: check-ts-crossing check-bad-ts-crossing
check-ts-crossing:
	$(need_simulator)
	$(call run_check,ts_crossing,$(CHECK_RTL), \
	    $(XPROP_SIM) $(CHECK_RTL) $(TS_CROSSING_BENCH),)

check-bad-ts-crossing:
	$(need_simulator)
	$(call expect_failure,ts_timebase_async_clear, \
	    $(XPROP_SIM) $(CHECK_RTL) tests/cases/bad/ts_timebase_async_clear.sv $(TS_CROSSING_BENCH), \
	    FAIL: ts crossing)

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

# floorplan check on the placed layout with a macro turned and a pin moved
FLOORPLAN_CHECK = CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(CHECK_PLACED_DEF) \
                  $(CHECK_TCL) scripts/check_floorplan.tcl

check-bad-floorplan:
	$(call expect_failure,floorplan_capture_turned, \
	    CHECK_EDIT=tests/cases/bad/floorplan_capture_turned.tcl $(FLOORPLAN_CHECK), \
	    FAIL: u_capture_0.u_sram is R90)
	$(call expect_failure,floorplan_pin_over_table, \
	    CHECK_EDIT=tests/cases/bad/floorplan_pin_over_table.tcl $(FLOORPLAN_CHECK), \
	    FAIL: port test_mode)

# The floorplan check on the five-tone layout, run on the derivative (make adm5-check-bad-floorplan5).
# The layout read with the four-tone settings must fail too.
FLOORPLAN5_CHECK = FLOW_VARIANT=$(FLOW_VARIANT) $(FLOORPLAN_CHECK)

.PHONY: check-bad-floorplan5
check-bad-floorplan5:
	@[ -n "$(FLOW_VARIANT)" ] || { echo "FAIL: check-bad-floorplan5 needs the five-tone layout, run make adm5-check-bad-floorplan5"; exit 1; }
	$(call expect_failure,floorplan5_table_turned, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_table_turned.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: g_tone_4.u_table_4.u_sram has port 0 facing east)
	$(call expect_failure,floorplan5_pin_on_capture, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_pin_on_capture.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: port adc_clk)
	$(call expect_failure,floorplan5_capture_1_unmirrored, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_capture_1_unmirrored.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: u_capture_1.u_sram is R0)
	$(call expect_failure,floorplan5_capture_1_low, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_capture_1_low.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: u_capture_1 leaves no placement row below it)
	$(call expect_failure,floorplan5_column_east, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_column_east.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: g_tone_4.u_table_4.u_sram leaves an east gap)
	$(call expect_failure,floorplan5_capture_raised, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_capture_raised.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: the pocket is)
	$(call expect_failure,floorplan5_capture_off_straps, \
	    CHECK_EDIT=tests/cases/bad/floorplan5_capture_off_straps.tcl $(FLOORPLAN5_CHECK), \
	    FAIL: the vccd1 bar of u_capture_0.u_sram)
	$(call expect_failure,floorplan5_four_tone_settings, \
	    FLOW_VARIANT= $(FLOORPLAN_CHECK), \
	    FAIL: the layout holds five tables)

check-bad: check-bad-gating check-bad-scan check-bad-xprop check-bad-ts-crossing check-bad-util check-bad-clocks check-bad-gates check-bad-model check-bad-capture-access \
           check-bad-capture-supply check-bad-capture-walled check-bad-capture-cuts check-bad-floorplan

# Pin access of the capture buffers in each candidate orientation of u_capture_0, routed on the clock
# tree layout with the capture nets alone, and the via4 cuts on their supply bars in the routed layout.
CAPTURE_PLACED_DEF ?= $(RESULTS)/4_cts.def
CAPTURE_ORIENTS     = R270 MXR90
# capture: the capture nets alone; all: every net, with the rest of the design's congestion
CAPTURE_SCOPE      ?= capture
# The open global router ended in congestion (GRT-0116) with these few nets, so the router runs it.
CAPTURE_TCL         = $(PNR_ENV) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit

.PHONY: capture-access capture-supply check-bad-capture-access check-bad-capture-supply \
        check-bad-capture-walled check-bad-capture-cuts

capture-access:
	@mkdir -p $(CHECK_OUT)
	@[ -r "$(CAPTURE_PLACED_DEF)" ] || { echo "FAIL: capture-access cannot run, $(CAPTURE_PLACED_DEF) is missing"; exit 1; }
	@for orient in $(CAPTURE_ORIENTS); do \
	    CAPTURE_ORIENT=$$orient CAPTURE_SCOPE=$(CAPTURE_SCOPE) CHECK_THREADS=$(CHECK_THREADS) CHECK_OUT=$(CHECK_OUT) \
	        CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CAPTURE_PLACED_DEF) \
	        $(CAPTURE_TCL) scripts/capture_access.tcl > $(CHECK_OUT)/capture_access_$${orient}_$(CAPTURE_SCOPE).log 2>&1; \
	    status=$$?; \
	    grep -e '^capture access:' -e '^FAIL' $(CHECK_OUT)/capture_access_$${orient}_$(CAPTURE_SCOPE).log; \
	    [ $$status -eq 0 ] || { echo "FAIL: capture-access $$orient (log $(CHECK_OUT)/capture_access_$${orient}_$(CAPTURE_SCOPE).log)"; exit 1; }; \
	done

capture-supply:
	$(call run_check,capture_supply,$(CHECK_ROUTED_DEF), \
	    CHECK_OUT=$(CHECK_OUT) CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_ROUTED_DEF) $(CHECK_TCL) scripts/capture_supply.tcl,$(CHECK_OUT)/capture_supply.rpt)

check-bad-capture-access:
	$(call expect_failure,capture_access_square, \
	    CAPTURE_ORIENT=R270 CHECK_THREADS=$(CHECK_THREADS) CHECK_OUT=$(CHECK_OUT)/bad CHECK_LEFS="$(CHECK_LEFS)" \
	    CHECK_DEF=tests/cases/bad/util_square.def $(CAPTURE_TCL) scripts/capture_access.tcl, \
	    is not a sky130_sram_1kbyte_1rw1r_32x256_8)

check-bad-capture-supply:
	$(call expect_failure,capture_supply_square, \
	    CHECK_OUT=$(CHECK_OUT)/bad CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=tests/cases/bad/util_square.def \
	    $(CHECK_TCL) scripts/capture_supply.tcl, \
	    is not a sky130_sram_1kbyte_1rw1r_32x256_8)

# the same two on the built layouts, edited
check-bad-capture-walled:
	@[ -r "$(CAPTURE_PLACED_DEF)" ] || { echo "FAIL: capture_access_walled cannot run, $(CAPTURE_PLACED_DEF) is missing"; exit 1; }
	$(call expect_failure,capture_access_walled, \
	    CAPTURE_ORIENT=R270 CHECK_THREADS=$(CHECK_THREADS) CHECK_OUT=$(CHECK_OUT)/bad CHECK_LEFS="$(CHECK_LEFS)" \
	    CHECK_DEF=$(CAPTURE_PLACED_DEF) CHECK_EDIT=tests/cases/bad/capture_access_walled.tcl \
	    $(CAPTURE_TCL) scripts/capture_access.tcl, \
	    do not route cleanly)

check-bad-capture-cuts:
	@[ -r "$(CHECK_ROUTED_DEF)" ] || { echo "FAIL: capture_supply_no_via4 cannot run, $(CHECK_ROUTED_DEF) is missing"; exit 1; }
	$(call expect_failure,capture_supply_no_via4, \
	    CHECK_OUT=$(CHECK_OUT)/bad CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_ROUTED_DEF) \
	    CHECK_EDIT=tests/cases/bad/capture_supply_no_via4.tcl $(CHECK_TCL) scripts/capture_supply.tcl, \
	    supply pins of the capture buffers have no via4 cut)

# The survivors' proofs on the five-tone derivative's copy of the RTL, which they read where it
# exists and never make.
ADM5_SRC    ?= $(BUILD)/adm5/src
ADM5_DESIGN ?= $(BUILD)/adm5/design.json

.PHONY: mutant-proofs-adm5

# The derivative adds the proofs of its own survivors, and their bad inputs, to the shared list.
# Both results go beside its design description, which the derivative's own make also names.
ADM5_PROOFS     = $(dir $(ADM5_DESIGN))mutant_proofs
ADM5_PROOFS_BAD = $(dir $(ADM5_DESIGN))mutant_proofs_bad

.PHONY: mutant-proofs-adm5-bad
mutant-proofs-adm5:
	@for input in $(ADM5_SRC)/rtl $(ADM5_DESIGN); do \
	    [ -e $$input ] || { echo "FAIL: mutant-proofs-adm5 cannot run, $$input is missing"; exit 1; }; \
	done
	python3 tests/mutants/prove_survivors.py --rtl-root $(ADM5_SRC) --design $(ADM5_DESIGN) \
	    --mutants tests/mutants/survivors.json --mutants tests/mutants/survivors_adm5.json --out $(ADM5_PROOFS)

mutant-proofs-adm5-bad:
	@for input in $(ADM5_SRC)/rtl $(ADM5_DESIGN); do \
	    [ -e $$input ] || { echo "FAIL: mutant-proofs-adm5-bad cannot run, $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(ADM5_PROOFS_BAD)
	@if python3 tests/mutants/prove_survivors.py --rtl-root $(ADM5_SRC) --design $(ADM5_DESIGN) \
	    --mutants tests/cases/bad/mutant_visible_adm5.json --out $(ADM5_PROOFS_BAD) > $(ADM5_PROOFS_BAD)/run.log 2>&1; then \
	    cat $(ADM5_PROOFS_BAD)/run.log; echo "FAIL: the mutant proof passed its bad input"; exit 1; \
	fi
	@for found in 'FAIL mutant 9 in demod_hold_path: different' 'FAIL mutant 9 in post_hold_path: different'; do \
	    grep -q "$$found" $(ADM5_PROOFS_BAD)/run.log || \
	    { cat $(ADM5_PROOFS_BAD)/run.log; echo "FAIL: the mutant proof failed a bad input without a difference"; exit 1; }; \
	done
	@echo "PASS: the mutant proof finds both of the derivative's bad inputs different"

# sign-off power by kind, clock level and unit
# The sign-off's power check of POWER_CONFIG writes each instance's power and the workload's activity,
# and the breakdown reads them with that layout's netlists. Its JSON lets a later layout's report stand
# beside this one (POWER_COMPARE=that JSON).
POWER_CONFIG  ?= borax_adm
POWER_LABEL   ?= release 1.3
POWER_LAYOUT  ?= $(BUILD)
POWER_FINAL   ?= $(RESULTS)/$(DESIGN).final.v
POWER_SYNTH   ?= $(NETLIST)
POWER_REPORT  ?= reports/power_breakdown_1_3.rpt
POWER_OUT      = $(BUILD)/power/$(POWER_CONFIG)
POWER_JSON    ?= $(BUILD)/power/$(POWER_CONFIG).json
POWER_COMPARE ?=

.PHONY: power-breakdown
power-breakdown:
	@for input in signoff/$(POWER_CONFIG).toml $(POWER_FINAL) $(POWER_SYNTH) $(CHECK_PLAN) $(POWER_COMPARE); do \
	    [ -r "$$input" ] || { echo "FAIL: power-breakdown cannot run, $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(POWER_OUT))
	signoff run signoff/$(POWER_CONFIG).toml --only power --out $(POWER_OUT) || { echo "FAIL: power-breakdown, the sign-off power run failed"; exit 1; }
	@[ -s $(POWER_OUT)/power/instances.tsv ] || { echo "FAIL: power-breakdown, the sign-off run left no $(POWER_OUT)/power/instances.tsv"; exit 1; }
	python3 scripts/power_breakdown.py --instances $(POWER_OUT)/power/instances.tsv --activity $(POWER_OUT)/activity/activity.tcl \
	    --signoff-report $(POWER_OUT)/report.json --config signoff/$(POWER_CONFIG).toml \
	    --final-netlist $(POWER_FINAL) --synth-netlist $(POWER_SYNTH) --plan $(CHECK_PLAN) --label "$(POWER_LABEL)" \
	    --run "$(POWER_LABEL) ($(POWER_LAYOUT)), sign-off power check at tt over the bench workload, run made at commit $$(git rev-parse --short HEAD) by signoff run signoff/$(POWER_CONFIG).toml --only power" \
	    --out $(POWER_REPORT) --json $(POWER_JSON) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))
