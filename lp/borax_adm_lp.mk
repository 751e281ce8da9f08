# Power-recovery layout borax_adm_lp, included by the Makefile
#
# The layout keeps the four-tone block's function, outline and pins. It copies rtl/, applies its
# own patch, and runs the whole flow from synthesis in a build folder of its own, with the
# settings in flow/borax_adm_lp/ read over flow/settings.tcl. The top stays borax_adm.

LP           := borax_adm_lp
LP_BUILD     := $(BUILD)/lp
LP_SRC       := $(LP_BUILD)/src
LP_KEYS      := $(LP_BUILD)/keys
LP_PATCHES   := lp/release_1_2.patch
LP_DESIGN    := $(LP_BUILD)/design.json
LP_FLOW      := flow/borax_adm_lp
# The layout takes the four-tone block's signal pins from its committed abstract.
LP_FLOW_FILES = $(sort $(wildcard $(LP_FLOW)/*.tcl)) views/borax_adm.lef
LP_PLAN      := $(if $(wildcard $(LP_FLOW)/trunk_plan.tcl),$(LP_FLOW)/trunk_plan.tcl,flow/trunk_plan.tcl)

# The layout's make: the same Makefile on its own build folder, design and settings
LP_MAKE = $(MAKE) --no-print-directory DESIGN=borax_adm BUILD=$(LP_BUILD) DESIGN_JSON=$(LP_DESIGN) \
          FLOW_VARIANT=$(LP_FLOW)/settings.tcl FLOW_VARIANT_FILES="$(LP_FLOW_FILES)" \
          CHECK_PLAN=$(LP_PLAN) RELEASE_REPORT_DIR=reports/lp \
          FOLD_BAD_CLONE=u_cg_post_south FOLD_BAD_ENABLE=u_cg_table

.PHONY: lp lp-rtl lp-design lp-views

lp: $(LP_DESIGN)
	$(LP_MAKE) all

lp-rtl: $(LP_BUILD)/src.done
lp-design: $(LP_DESIGN)

# Hand-off views, built to GDS, SPEF and the final netlist, then copied into views/ under the
# layout's name, so that the SoC tells them from the four-tone block's.
LP_RESULTS := $(LP_BUILD)/results
LP_LAYOUT  := $(LP_RESULTS)/6_final.gds $(LP_RESULTS)/borax_adm.final.v \
              $(foreach corner,$(CORNERS),$(LP_RESULTS)/borax_adm.$(corner).spef)
LP_VIEWS   := $(foreach corner,$(CORNERS),$(corner).lib) lef func.sdc shift.sdc

lp-views: $(LP_DESIGN)
	@for corner in $(CORNERS); do \
	    [ -s $(LP_RESULTS)/borax_adm.$$corner.spef ] || rm -f $(LP_RESULTS)/borax_adm.$$corner.lib; \
	done
	$(LP_MAKE) views
	@for output in $(LP_LAYOUT); do \
	    [ -s $$output ] || { echo "FAIL: lp-views did not build $$output"; exit 1; }; \
	done

.PHONY: lp-release-views
lp-release-views:
	@for view in $(LP_VIEWS); do \
	    [ -s $(LP_RESULTS)/borax_adm.$$view ] || { echo "FAIL: lp-release-views cannot run, borax_adm.$$view is missing"; exit 1; }; \
	done
	@mkdir -p views
	for view in $(LP_VIEWS); do cp $(LP_RESULTS)/borax_adm.$$view views/$(LP).$$view; done

# The layout keeps the four-tone block's outline and pins: its abstract against the block's
# committed one, shape for shape. The bad input is the block's abstract with adc_clk's pin moved
# up one met3 track, which the comparison must find.
.PHONY: lp-check-pins lp-check-pins-bad
lp-check-pins:
	python3 scripts/compare_pins.py views/borax_adm.lef $(LP_RESULTS)/borax_adm.lef

lp-check-pins-bad:
	@mkdir -p $(LP_BUILD)/checks/pins_bad
	awk '/^  PIN adc_clk$$/ { pin = 1 } pin && /^ *RECT / { $$3 = sprintf("%.2f", $$3 + 0.68); $$5 = sprintf("%.2f", $$5 + 0.68); \
	    $$0 = "        " $$0; moved++ } /^  END adc_clk$$/ { pin = 0 } { print } END { exit moved != 1 }' \
	    views/borax_adm.lef > $(LP_BUILD)/checks/pins_bad/borax_adm.lef \
	    || { echo "FAIL: lp-check-pins-bad cannot build its bad input"; exit 1; }
	@if python3 scripts/compare_pins.py views/borax_adm.lef $(LP_BUILD)/checks/pins_bad/borax_adm.lef \
	    > $(LP_BUILD)/checks/pins_bad/compare.log; then \
	    cat $(LP_BUILD)/checks/pins_bad/compare.log; echo "FAIL: the pin comparison passed a moved adc_clk pin"; exit 1; fi
	@grep -q '^FAIL: pin adc_clk differs' $(LP_BUILD)/checks/pins_bad/compare.log \
	    || { cat $(LP_BUILD)/checks/pins_bad/compare.log; echo "FAIL: the pin comparison failed its bad input for another reason"; exit 1; }
	@echo "PASS: the pin comparison finds adc_clk's pin moved by one track"

# Power breakdown of the layout beside the four-tone block's (reports/lp/power_breakdown.rpt): the
# sign-off's power check of each, read by scripts/power_breakdown.py. The block's own report stays
# in the build folder; LP_POWER_LABEL names the run.
LP_POWER_LABEL ?= release 1.4
.PHONY: lp-power-breakdown
lp-power-breakdown: $(LP_DESIGN)
	$(MAKE) --no-print-directory power-breakdown POWER_REPORT=$(BUILD)/power/power_breakdown_four_tone.rpt
	$(MAKE) --no-print-directory power-breakdown POWER_CONFIG=$(LP) POWER_LABEL="$(LP_POWER_LABEL)" \
	    POWER_LAYOUT=$(LP_BUILD) POWER_FINAL=$(LP_RESULTS)/borax_adm.final.v POWER_SYNTH=$(LP_RESULTS)/borax_adm.synth.v \
	    POWER_REPORT=reports/lp/power_breakdown.rpt POWER_COMPARE=$(BUILD)/power/borax_adm.json CHECK_PLAN=$(LP_PLAN)

# any other target of the flow on this layout, such as lp-synth or lp-place
lp-%: $(LP_DESIGN) FORCE
	$(LP_MAKE) $*

$(LP_KEYS)/src.key: FORCE
	$(call key,cat $(RTL_FILES) $(LP_PATCHES))

# patched copy of the RTL
$(LP_BUILD)/src.done: $(LP_KEYS)/src.key
	rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp --parents $(RTL_FILES) $(LP_SRC)/
	cd $(LP_SRC) && for patch in $(LP_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# The layout's description is design.json with the copy's files and the entries of
# lp/borax_adm_lp.json over it.
$(LP_DESIGN): $(LP_BUILD)/src.done design.json lp/$(LP).json lp/borax_adm_lp.mk
	python3 -c 'import json; d = json.load(open("design.json")); o = json.load(open("lp/$(LP).json")); \
	    d["files"] = ["$(LP_SRC)/" + f for f in d["files"]]; \
	    bench = dict(d["bench"], **o.pop("bench", {})); d.update(o); d["bench"] = bench; \
	    json.dump(d, open("$@", "w"), indent=1)'

# the project's checks on this layout, one by one, with a summary that names each failure and
# whether signoff/pending lists it under borax_adm_lp_ and the target's name
LP_CHECKS := check-clocks check-gates check-gating check-model check-scan check-xprop check-xprop-netlist check-ts-crossing \
             check-util equivalence-final equivalence-final-bad

.PHONY: lp-checks-summary
lp-checks-summary: $(LP_DESIGN)
	python3 scripts/check_summary.py --logs $(LP_BUILD)/checks/summary --key-prefix borax_adm_lp_ \
	    --make-arg DESIGN=borax_adm --make-arg BUILD=$(LP_BUILD) --make-arg DESIGN_JSON=$(LP_DESIGN) \
	    --make-arg FLOW_VARIANT=$(LP_FLOW)/settings.tcl --make-arg "FLOW_VARIANT_FILES=$(LP_FLOW_FILES)" \
	    --make-arg CHECK_PLAN=$(LP_PLAN) $(LP_CHECKS)

# The survivors' proofs of the mutant draw on this layout's copy of the RTL
.PHONY: lp-mutant-proofs
lp-mutant-proofs: $(LP_BUILD)/src.done
	python3 tests/mutants/prove_survivors.py --rtl-root $(LP_SRC) --out $(LP_BUILD)/mutant_proofs
