# 100 MHz speed grade borax_adm_100 (release 3.0), included by the Makefile
#
# The grade keeps the power-recovery layout's function at the ports. It copies rtl/, applies that
# layout's patch and its own, and runs the whole flow from synthesis in a build folder of its own, with
# its constraints (the block's, with adc_clk at 10 ns) and the settings in flow/borax_adm_100/ read
# over flow/settings.tcl. The top stays borax_adm.

G100          := borax_adm_100
G100_BUILD    := $(BUILD)/g100
G100_SRC      := $(G100_BUILD)/src
G100_KEYS     := $(G100_BUILD)/keys
G100_PATCHES  := lp/release_1_2.patch speed/release_3_0.patch
G100_DESIGN   := $(G100_BUILD)/design.json
G100_FLOW     := flow/borax_adm_100
G100_FLOW_FILES = $(sort $(wildcard $(G100_FLOW)/*.tcl))
G100_PLAN     := $(if $(wildcard $(G100_FLOW)/trunk_plan.tcl),$(G100_FLOW)/trunk_plan.tcl,flow/trunk_plan.tcl)
G100_SDC      := constraints/func_100.sdc constraints/shift_100.sdc $(SDC_FILES)

# The grade's make: the same Makefile on its own build folder, design, constraints and settings.
# Its die-area goal joins the limits after its first full pass, so the floorplan check reports
# the area until then.
G100_MAKE = $(MAKE) --no-print-directory DESIGN=borax_adm BUILD=$(G100_BUILD) DESIGN_JSON=$(G100_DESIGN) \
            SDC_FUNC=constraints/func_100.sdc SDC_SHIFT=constraints/shift_100.sdc SDC_FILES="$(G100_SDC)" \
            FLOW_VARIANT=$(G100_FLOW)/settings.tcl FLOW_VARIANT_FILES="$(G100_FLOW_FILES)" \
            CHECK_PLAN=$(G100_PLAN) RELEASE_REPORT_DIR=reports/g100 \
            FOLD_BAD_CLONE=u_cg_post_south FOLD_BAD_ENABLE=u_cg_table POWER_SOURCES=signoff/$(G100).power.toml \
            DIE_AREA_GOAL="" TS_CROSSING_PERIOD=10.0

.PHONY: adm100 adm100-rtl adm100-design

adm100: $(G100_DESIGN)
	$(G100_MAKE) gds

adm100-rtl: $(G100_BUILD)/src.done
adm100-design: $(G100_DESIGN)

# any other target of the flow on the grade, such as adm100-synth or adm100-place
adm100-%: $(G100_DESIGN) FORCE
	$(G100_MAKE) $*

$(G100_KEYS)/src.key: FORCE
	$(call key,cat $(RTL_FILES) $(G100_PATCHES))

# patched copy of the RTL
$(G100_BUILD)/src.done: $(G100_KEYS)/src.key
	rm -rf $(G100_SRC)
	@mkdir -p $(G100_SRC)
	cp --parents $(RTL_FILES) $(G100_SRC)/
	cd $(G100_SRC) && for patch in $(G100_PATCHES); do \
	    [ -s $(CURDIR)/$$patch ] || continue; \
	    patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# The grade's description is design.json with the copy's files, the grade's own files first, and
# the entries of speed/borax_adm_100.json over it.
$(G100_DESIGN): $(G100_BUILD)/src.done design.json speed/$(G100).json speed/borax_adm_100.mk
	python3 -c 'import json; d = json.load(open("design.json")); o = json.load(open("speed/$(G100).json")); \
	    d["files"] = ["$(G100_SRC)/" + f for f in o.pop("files_first", []) + d["files"]]; \
	    bench = dict(d["bench"], **o.pop("bench", {})); d.update(o); d["bench"] = bench; \
	    json.dump(d, open("$@", "w"), indent=1)'

# the project's checks on the grade, one by one, with a summary that names each failure and
# whether signoff/pending lists it under borax_adm_100_ and the target's name
G100_CHECKS := check-clocks check-gates check-gating check-scan check-xprop check-xprop-netlist check-ts-crossing check-util \
               equivalence-final equivalence-final-bad

.PHONY: adm100-checks-summary
adm100-checks-summary: $(G100_DESIGN)
	python3 scripts/check_summary.py --logs $(G100_BUILD)/checks/summary --key-prefix borax_adm_100_ \
	    --make-arg DESIGN=borax_adm --make-arg BUILD=$(G100_BUILD) --make-arg DESIGN_JSON=$(G100_DESIGN) \
	    --make-arg SDC_FUNC=constraints/func_100.sdc --make-arg SDC_SHIFT=constraints/shift_100.sdc \
	    --make-arg "SDC_FILES=$(G100_SDC)" \
	    --make-arg FLOW_VARIANT=$(G100_FLOW)/settings.tcl --make-arg "FLOW_VARIANT_FILES=$(G100_FLOW_FILES)" \
	    --make-arg CHECK_PLAN=$(G100_PLAN) --make-arg FOLD_BAD_CLONE=u_cg_post_south --make-arg FOLD_BAD_ENABLE=u_cg_table \
	    $(G100_CHECKS)

# Power over the workload at tt by kind, beside release 1.2's (make lp-power-breakdown leaves its
# figures in the build folder)
G100_POWER_LABEL ?= release 3.0
.PHONY: adm100-power-breakdown
adm100-power-breakdown: $(G100_DESIGN)
	$(MAKE) --no-print-directory power-breakdown POWER_CONFIG=$(G100) POWER_LABEL="$(G100_POWER_LABEL)" \
	    POWER_LAYOUT=$(G100_BUILD) POWER_FINAL=$(G100_BUILD)/results/borax_adm.final.v \
	    POWER_SYNTH=$(G100_BUILD)/results/borax_adm.synth.v POWER_REPORT=reports/g100/power_breakdown.rpt \
	    POWER_COMPARE=$(BUILD)/power/borax_adm_lp.json CHECK_PLAN=$(G100_PLAN)

# The survivors' proofs of the mutant draw on the grade's copy of the RTL. The harnesses that hold
# host_regs take its two new outputs (speed/harness_edits.json).
.PHONY: adm100-mutant-proofs
adm100-mutant-proofs: $(G100_BUILD)/src.done
	python3 tests/mutants/prove_survivors.py --rtl-root $(G100_SRC) --harness-edits speed/harness_edits.json \
	    --out $(G100_BUILD)/mutant_proofs
