# Functional ECO of release 1.1 on the routed database of release 1.0, included by the Makefile
#
# The frozen RTL and the flow stay as released, so that make still rebuilds release 1.0. The
# ECO applies its patch to a copy of rtl/, synthesizes the copy, and carries only the fan-in
# cones of the registers whose logic changed into release 1.0's routed database.

ECO_PATCH   := eco/release_1_1.patch
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_KEYS    := $(ECO_BUILD)/keys
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_RESULTS)/$(DESIGN).synth.v
ECO_EDITS   := $(ECO_RESULTS)/eco_edits.tcl
ECO_ROUTED  := $(ECO_RESULTS)/5_eco.odb
ECO_GDS     := $(ECO_RESULTS)/6_final.gds
ECO_FINAL   := $(ECO_RESULTS)/6_final.odb
ECO_VIEWS   := $(ECO_RESULTS)/$(DESIGN).lef $(ECO_RESULTS)/$(DESIGN).func.sdc $(ECO_RESULTS)/$(DESIGN).shift.sdc \
               $(foreach corner,$(CORNERS),$(ECO_RESULTS)/$(DESIGN).$(corner).lib) $(ECO_RESULTS)/$(DESIGN).final.v
# The bench reads the ID version that the patch sets.
ECO_BENCH_DEFINES ?= ID_VERSION=2

ECO_ENV = $(BACK_ENV) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS)

.PHONY: eco-rtl eco-synth eco-layout eco-views eco-design

eco-rtl: $(ECO_BUILD)/src.done
eco-design: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_GDS)
eco-views: $(ECO_VIEWS) $(ECO_GDS)

$(ECO_KEYS)/src.key: FORCE
	$(call key,cat $(RTL_FILES) $(ECO_PATCH))

$(ECO_KEYS)/synth.key: $(ECO_KEYS)/src.key $(KEYS)/synth.key FORCE
	$(call key,cat $(filter-out FORCE,$^) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk)

# 1 holds the wires of the nets that the ECO does not touch through its routing
ECO_KEEP_ROUTES ?= 0

$(ECO_KEYS)/layout.key: $(ECO_KEYS)/synth.key $(KEYS)/finish.key FORCE
	$(call key,cat $(filter-out FORCE,$^) scripts/eco_cones.py flow/functional_eco.tcl flow/settings.tcl $(PNR_HOOKS); \
	    echo 'ECO_KEEP_ROUTES=$(ECO_KEEP_ROUTES)')

# patched copy of the RTL
$(ECO_BUILD)/src.done: $(ECO_KEYS)/src.key
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$(ECO_PATCH)
	touch $@

# the patched design's description, for the sign-off of the ECO
$(ECO_DESIGN): $(ECO_BUILD)/src.done design.json eco/eco.mk
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	    d["bench"]["defines"] = d["bench"].get("defines", []) + "$(ECO_BENCH_DEFINES)".split(); \
	    json.dump(d, open("$@", "w"), indent=1)'

# synthesis of the patched copy, with the release's script and libraries
$(ECO_NETLIST): $(ECO_KEYS)/synth.key $(ECO_BUILD)/src.done $(SRAM_LIBS)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	printf '%s\n' $(ECO_RTL) > $(ECO_RESULTS)/rtl_files.f
	$(SYNTH_RUN) $@.tmp $(ECO_REPORTS)/synth_cells.rpt $(ECO_RESULTS)/rtl_files.f $(SDC_FUNC) > $(ECO_LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }
	mv $@.tmp $@

# cones of the changed registers, as edits
$(ECO_EDITS): $(ECO_NETLIST) $(NETLIST) $(RESULTS)/$(DESIGN).final.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --routed $(RESULTS)/$(DESIGN).final.v \
	    --lib $(LIB_SLOW) $(SRAM_LIBS) \
	    --edits $@.tmp --report $(ECO_REPORTS)/eco_cones.rpt > $(ECO_LOGS)/eco_cones.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_cones.log; exit 1; }
	mv $@.tmp $@

# the edits on release 1.0's routed database, before fill
$(ECO_ROUTED): $(ECO_KEYS)/layout.key $(ECO_EDITS) | $(ECO)
	$(ECO_ENV) ECO_START=$(ECO) ECO_EDITS=$(ECO_EDITS) ECO_KEEP_ROUTES=$(ECO_KEEP_ROUTES) $(PNR_RUN) flow/functional_eco.tcl \
	    > $(ECO_LOGS)/7_functional_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/7_functional_eco.log; exit 1; }

# fill, final database, GDS and views, by the release's own scripts
$(ECO_GDS): $(ECO_ROUTED) $(SRAM_ANTENNA_LEFS) flow/finish.tcl
	$(ECO_ENV) $(PNR_RUN) flow/finish.tcl > $(ECO_LOGS)/8_finish.log 2>&1 || { tail -20 $(ECO_LOGS)/8_finish.log; exit 1; }

$(ECO_FINAL) $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/$(DESIGN).final.v: $(ECO_GDS)

$(ECO_RESULTS)/$(DESIGN).%.lib: $(ECO_GDS) flow/views.tcl $(PNR_HOOKS) $(addprefix $(VIEW_SDC_DIR)/,$(notdir $(SDC_FILES)))
	$(ECO_ENV) VIEW=corner VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_RULES=$(VIEW_RULES_$*) \
	    VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(SDC_FUNC)) \
	    $(PNR_RUN) flow/views.tcl > $(ECO_LOGS)/9_view_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/9_view_$*.log; exit 1; }

$(ECO_RESULTS)/$(DESIGN).%.spef: $(ECO_RESULTS)/$(DESIGN).%.lib ;

$(ECO_RESULTS)/$(DESIGN).lef: $(ECO_GDS) flow/views.tcl $(PNR_HOOKS)
	$(ECO_ENV) VIEW=abstract $(PNR_RUN) flow/views.tcl > $(ECO_LOGS)/9_view_abstract.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/9_view_abstract.log; exit 1; }

$(ECO_RESULTS)/$(DESIGN).func.sdc $(ECO_RESULTS)/$(DESIGN).shift.sdc: $(ECO_RESULTS)/$(DESIGN).%.sdc: $(ECO_GDS) flow/views.tcl $(PNR_HOOKS) \
        $(SDC_FILES) $(ECO_RESULTS)/$(DESIGN).slow.spef $(ECO_RESULTS)/$(DESIGN).fast.spef
	$(ECO_ENV) VIEW=constraints VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc $(PNR_RUN) flow/views.tcl \
	    > $(ECO_LOGS)/9_view_$*_sdc.log 2>&1 || { tail -20 $(ECO_LOGS)/9_view_$*_sdc.log; exit 1; }

# the project's own checks on the ECO's layout and the survivor proofs on its patched RTL, with a
# summary that names each failure and whether signoff/pending lists it under borax_adm_eco_, then
# the equivalence of its final netlist
ECO_CHECKS := check-clocks check-gates check-gating check-model check-scan check-xprop check-xprop-netlist check-util \
              mutant-proofs-eco

.PHONY: eco-checks eco-release-views eco-release-reports
eco-checks:
	@status=0; \
	python3 scripts/check_summary.py --logs $(ECO_BUILD)/checks/summary --key-prefix borax_adm_eco_ \
	    --make-arg RESULTS=$(ECO_RESULTS) --make-arg REPORTS=$(ECO_REPORTS) --make-arg CHECK_OUT=$(ECO_BUILD)/checks \
	    --make-arg "CHECK_RTL=$(ECO_RTL)" $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k equivalence-eco equivalence-eco-bad check-eco-except check-bad-eco-except || status=1; \
	exit $$status

# removed cells against the except list
# The [frozen] except list of the ECO's sign-off must name exactly the cells that the ECO removed,
# by its report and by the final DEFs of both releases (fill left out).
ECO_CONFIG     := signoff/borax_adm_eco.toml
ECO_EXCEPT_OUT  = $(ECO_BUILD)/checks/except
ECO_EXCEPT      = python3 scripts/check_eco_except.py --report $(ECO_REPORTS)/functional_eco.rpt \
                  --before $(RESULTS)/6_final.def --after $(ECO_RESULTS)/6_final.def

.PHONY: check-eco-except check-bad-eco-except
check-eco-except check-bad-eco-except: CHECK_OUT = $(ECO_BUILD)/checks

check-eco-except:
	@mkdir -p $(ECO_EXCEPT_OUT)
	@$(ECO_EXCEPT) --config $(ECO_CONFIG) > $(ECO_EXCEPT_OUT)/check.log 2>&1; status=$$?; \
	    cat $(ECO_EXCEPT_OUT)/check.log; exit $$status

# Two copies of the configuration, one with a removed cell renamed and one with a kept cell added.
check-bad-eco-except:
	@mkdir -p $(ECO_EXCEPT_OUT)
	@sed 's/"_32335_"/"_32335x_"/' $(ECO_CONFIG) > $(ECO_EXCEPT_OUT)/renamed.toml
	@sed 's/"remap5178"/"remap5178", "_32339_"/' $(ECO_CONFIG) > $(ECO_EXCEPT_OUT)/added.toml
	@for copy in renamed added; do \
	    ! cmp -s $(ECO_CONFIG) $(ECO_EXCEPT_OUT)/$$copy.toml || \
	    { echo "FAIL: eco_except_$$copy cannot run, its edit no longer fits $(ECO_CONFIG)"; exit 1; }; \
	done
	$(call expect_failure,eco_except_renamed,$(ECO_EXCEPT) --config $(ECO_EXCEPT_OUT)/renamed.toml, \
	    FAIL: _32335_ is removed by)
	$(call expect_failure,eco_except_added,$(ECO_EXCEPT) --config $(ECO_EXCEPT_OUT)/added.toml, \
	    FAIL: _32339_ is in the except list)

# routed wire length per net, release 1.0 against the ECO
ECO_WIRE_OUT = $(ECO_BUILD)/wire_length

.PHONY: eco-wire-length
eco-wire-length:
	@for input in $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_EDITS); do \
	    [ -r "$$input" ] || { echo "FAIL: eco-wire-length cannot run, $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_WIRE_OUT)
	python3 scripts/eco_wire_length.py --before $(RESULTS)/6_final.def --after $(ECO_RESULTS)/6_final.def \
	    --edits $(ECO_EDITS) --report $(ECO_WIRE_OUT)/wire_length.rpt --table $(ECO_WIRE_OUT)/nets.csv

# hand-off views and reports of release 1.1
eco-release-views:
	$(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) release-views

eco-release-reports:
	$(MAKE) --no-print-directory -k RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) CHECK_OUT=$(ECO_BUILD)/checks \
	    CHECK_RTL="$(ECO_RTL)" release-reports

# layout picture of release 1.1
ECO_PICTURE := $(ECO_BUILD)/layout.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_GDS)
	$(ECO_ENV) VIEW=picture PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/views.tcl \
	    > $(ECO_LOGS)/9_view_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/9_view_picture.log; exit 1; }
