# Five-tone derivative borax_adm5, included by the Makefile
#
# The four-tone RTL, flow and release views stay as they are. The derivative copies rtl/, applies
# its own patch, and runs the same flow in a build folder of its own, with the settings in
# flow/borax_adm5/ read over flow/settings.tcl.

ADM5           := borax_adm5
ADM5_BUILD     := $(BUILD)/adm5
ADM5_SRC       := $(ADM5_BUILD)/src
ADM5_KEYS      := $(ADM5_BUILD)/keys
ADM5_PATCHES   := derivative/borax_adm5.patch
ADM5_DESIGN    := $(ADM5_BUILD)/design.json
ADM5_FLOW      := flow/borax_adm5
# The layout takes release 2.0's signal pins from its committed abstract.
ADM5_FLOW_FILES = $(sort $(wildcard $(ADM5_FLOW)/*.tcl)) views/borax_adm5.lef

# The derivative's make: the same Makefile on its own build folder, design and settings
ADM5_MAKE = $(MAKE) --no-print-directory DESIGN=$(ADM5) TONES=5 BUILD=$(ADM5_BUILD) DESIGN_JSON=$(ADM5_DESIGN) \
            FLOW_VARIANT=$(ADM5_FLOW)/settings.tcl FLOW_VARIANT_FILES="$(ADM5_FLOW_FILES)" \
            CHECK_PLAN=$(ADM5_FLOW)/trunk_plan.tcl RELEASE_REPORT_DIR=reports/adm5

.PHONY: adm5 adm5-rtl adm5-design adm5-signoff adm5-views

adm5: $(ADM5_DESIGN)
	$(ADM5_MAKE) all

adm5-rtl: $(ADM5_BUILD)/src.done
adm5-design: $(ADM5_DESIGN)

# Hand-off views, built to GDS and SPEF and then copied into views/ beside the four-tone ones.
# Its reports go into reports/adm5 with make adm5-release-reports.
# A corner's SPEF is written with its Liberty by a rule of the Liberty alone, so a SPEF that is
# missing beside its Liberty would never be rebuilt. That Liberty is removed first to have both made.
ADM5_RESULTS := $(ADM5_BUILD)/results
ADM5_LAYOUT  := $(ADM5_RESULTS)/6_final.gds $(foreach corner,$(CORNERS),$(ADM5_RESULTS)/$(ADM5).$(corner).spef)

adm5-views: $(ADM5_DESIGN)
	@for corner in $(CORNERS); do \
	    [ -s $(ADM5_RESULTS)/$(ADM5).$$corner.spef ] || rm -f $(ADM5_RESULTS)/$(ADM5).$$corner.lib; \
	done
	$(ADM5_MAKE) views
	@for output in $(ADM5_LAYOUT); do \
	    [ -s $$output ] || { echo "FAIL: adm5-views did not build $$output"; exit 1; }; \
	done
	$(ADM5_MAKE) release-views

# any other target of the flow on the derivative, such as adm5-synth or adm5-place
adm5-%: $(ADM5_DESIGN) FORCE
	$(ADM5_MAKE) $*

$(ADM5_KEYS)/src.key: FORCE
	$(call key,cat $(RTL_FILES) $(ADM5_PATCHES))

# patched copy of the RTL, its top renamed to the derivative's
$(ADM5_BUILD)/src.done: $(ADM5_KEYS)/src.key
	rm -rf $(ADM5_SRC)
	@mkdir -p $(ADM5_SRC)
	cp --parents $(RTL_FILES) $(ADM5_SRC)/
	cd $(ADM5_SRC) && for patch in $(ADM5_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch || exit 1; \
	done
	mv $(ADM5_SRC)/rtl/borax_adm.sv $(ADM5_SRC)/rtl/$(ADM5).sv
	touch $@

# The derivative's description is design.json with the copy's files and the entries of
# derivative/borax_adm5.json over it.
$(ADM5_DESIGN): $(ADM5_BUILD)/src.done design.json derivative/$(ADM5).json derivative/borax_adm5.mk
	python3 -c 'import json; d = json.load(open("design.json")); o = json.load(open("derivative/$(ADM5).json")); \
	    d["files"] = ["$(ADM5_SRC)/" + f.replace("rtl/borax_adm.sv", "rtl/$(ADM5).sv") for f in d["files"]]; \
	    bench = dict(d["bench"], **o.pop("bench", {})); d.update(o); d["bench"] = bench; \
	    json.dump(d, open("$@", "w"), indent=1)'

# the project's checks on the derivative's layout and the survivor proofs on its RTL, one by one,
# with a summary that names each failure and whether signoff/pending lists it under borax_adm5_
# and the target's name
ADM5_CHECKS := check-clocks check-gates check-gating check-model check-scan check-xprop check-xprop-netlist \
               check-util equivalence-final equivalence-final-bad equivalence-fold-bad mutant-proofs-adm5-bad \
               mutant-proofs-adm5

.PHONY: adm5-checks-summary
adm5-checks-summary: $(ADM5_DESIGN)
	python3 scripts/check_summary.py --logs $(ADM5_BUILD)/checks/summary --key-prefix borax_adm5_ \
	    --make-arg DESIGN=$(ADM5) --make-arg TONES=5 --make-arg BUILD=$(ADM5_BUILD) --make-arg DESIGN_JSON=$(ADM5_DESIGN) \
	    --make-arg ADM5_SRC=$(ADM5_SRC) --make-arg ADM5_DESIGN=$(ADM5_DESIGN) \
	    --make-arg FLOW_VARIANT=$(ADM5_FLOW)/settings.tcl --make-arg "FLOW_VARIANT_FILES=$(ADM5_FLOW_FILES)" \
	    --make-arg CHECK_PLAN=$(ADM5_FLOW)/trunk_plan.tcl $(ADM5_CHECKS)
