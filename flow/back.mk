# Back end: clock trees, routing, ECO, fill and GDS, hand-off views and the layout picture

LIB_FAST    := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_DIR     := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_SLOW    := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_TYPICAL := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_FAST    := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
CELL_GDS    := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS    := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
FLOW_HOME   ?= /opt/orfs/flow
KLAYOUT     ?= klayout
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

# The SRAM LEFs give their inputs no gate area, so nothing holds the nets into them to the antenna
# rules. Sign-off reads these run-time copies, and the router takes the same figure.
SRAM_GATE_AREA    := 0.06
SRAM_ANTENNA_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lef/$(sram).lef)

CTS    := $(RESULTS)/4_cts.odb
ROUTE  := $(RESULTS)/5_route.odb
ECO    := $(RESULTS)/5_eco.odb
FINAL  := $(RESULTS)/6_final.odb
GDS    := $(RESULTS)/6_final.gds
PICTURE := $(BUILD)/layout.png
CORNERS := slow typical fast
VIEWS  := $(RESULTS)/$(DESIGN).lef $(RESULTS)/$(DESIGN).func.sdc $(RESULTS)/$(DESIGN).shift.sdc \
          $(foreach corner,$(CORNERS),$(RESULTS)/$(DESIGN).$(corner).lib $(RESULTS)/$(DESIGN).$(corner).spef) \
          $(RESULTS)/$(DESIGN).final.v

# The timing models are written from copies of the SDC files without set_driving_cell.
VIEW_SDC_DIR := $(BUILD)/views/constraints
VIEW_MODE_SDC_func  = $(SDC_FUNC)
VIEW_MODE_SDC_shift = $(SDC_SHIFT)

BACK_ENV = $(STAGE_ENV) LIB_FAST="$(LIB_FAST)" LIB_TYPICAL="$(LIB_TYPICAL)" RCX_RULES=$(RCX_SLOW) RCX_RULES_MIN=$(RCX_FAST) \
           RCX_RULES_TYPICAL=$(RCX_TYPICAL) \
           DONT_USE="$(DONT_USE)" SRAM_GATE_AREA=$(SRAM_GATE_AREA) SDC_SHIFT=$(SDC_SHIFT) \
           KLAYOUT=$(KLAYOUT) KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" SRAM_GDS="$(SRAM_GDS)"
VIEW_LIBS_slow     = $(LIB_SLOW)
VIEW_LIBS_typical  = $(LIB_TYPICAL)
VIEW_LIBS_fast     = $(LIB_FAST)
VIEW_RULES_slow    = $(RCX_SLOW)
VIEW_RULES_typical = $(RCX_TYPICAL)
VIEW_RULES_fast    = $(RCX_FAST)

.PHONY: cts route eco finish gds views picture
cts: $(CTS)
route: $(ROUTE)
eco: $(ECO)
finish gds: $(GDS)
views: $(VIEWS) $(GDS)
picture: $(PICTURE)

$(KEYS)/cts.key: $(KEYS)/detail.key FORCE
	$(call key,cat $< $(SDC_FILES) flow/settings.tcl $(FLOW_VARIANT_FILES) $(PNR_HOOKS) flow/trunk_plan.tcl flow/cts.tcl; echo '$(LIB_FAST) $(RCX_SLOW)')

$(KEYS)/route.key: $(KEYS)/cts.key FORCE
	$(call key,cat $< $(SDC_FILES) flow/settings.tcl $(FLOW_VARIANT_FILES) $(PNR_HOOKS) flow/route.tcl; echo '$(SRAM_GATE_AREA)')

$(KEYS)/eco.key: $(KEYS)/route.key FORCE
	$(call key,cat $< $(SDC_FILES) flow/settings.tcl $(FLOW_VARIANT_FILES) $(PNR_HOOKS) flow/trunk_plan.tcl flow/eco.tcl flow/eco_clock_slew.tcl flow/eco_hold_buffers.tcl; echo '$(RCX_FAST) $(LIB_TYPICAL) $(RCX_TYPICAL)')

$(KEYS)/finish.key: $(KEYS)/eco.key FORCE
	$(call key,cat $< flow/settings.tcl $(FLOW_VARIANT_FILES) $(PNR_HOOKS) flow/finish.tcl; echo '$(CELL_GDS) $(SRAM_GDS) $(KLAYOUT_TECH)')

# run-time SRAM LEFs with the gate area on every input
$(BUILD)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' $< > $@

# stages
$(CTS): $(KEYS)/cts.key | $(DETAIL) $(SRAM_LIBS)
	@mkdir -p $(LOGS)
	$(BACK_ENV) $(PNR_RUN) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }

$(ROUTE): $(KEYS)/route.key | $(CTS)
	$(BACK_ENV) $(PNR_RUN) flow/route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -20 $(LOGS)/6_route.log; exit 1; }

$(ECO): $(KEYS)/eco.key | $(ROUTE)
	$(BACK_ENV) $(PNR_RUN) flow/eco.tcl > $(LOGS)/7_eco.log 2>&1 || { tail -20 $(LOGS)/7_eco.log; exit 1; }

$(GDS): $(KEYS)/finish.key $(SRAM_ANTENNA_LEFS) | $(ECO)
	$(BACK_ENV) $(PNR_RUN) flow/finish.tcl > $(LOGS)/8_finish.log 2>&1 || { tail -20 $(LOGS)/8_finish.log; exit 1; }

# The finish stage writes the final database, DEF and netlist with the GDS, so the views hang on it.
$(FINAL) $(RESULTS)/6_final.def $(RESULTS)/$(DESIGN).final.v: $(GDS)

# hand-off views, each corner and mode in a session of its own
$(VIEW_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "FAIL: $@ still sets a driving cell"; rm -f $@; exit 1; }

$(RESULTS)/$(DESIGN).%.lib: $(GDS) flow/views.tcl $(PNR_HOOKS) $(addprefix $(VIEW_SDC_DIR)/,$(notdir $(SDC_FILES)))
	$(BACK_ENV) VIEW=corner VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_RULES=$(VIEW_RULES_$*) \
	    VIEW_SDC=$(VIEW_SDC_DIR)/$(notdir $(SDC_FUNC)) \
	    $(PNR_RUN) flow/views.tcl > $(LOGS)/9_view_$*.log 2>&1 || { tail -20 $(LOGS)/9_view_$*.log; exit 1; }

$(RESULTS)/$(DESIGN).%.spef: $(RESULTS)/$(DESIGN).%.lib ;

$(RESULTS)/$(DESIGN).lef: $(GDS) flow/views.tcl $(PNR_HOOKS)
	$(BACK_ENV) VIEW=abstract $(PNR_RUN) flow/views.tcl > $(LOGS)/9_view_abstract.log 2>&1 \
	    || { tail -20 $(LOGS)/9_view_abstract.log; exit 1; }

$(RESULTS)/$(DESIGN).func.sdc $(RESULTS)/$(DESIGN).shift.sdc: $(RESULTS)/$(DESIGN).%.sdc: $(GDS) flow/views.tcl $(PNR_HOOKS) $(SDC_FILES) \
        $(RESULTS)/$(DESIGN).slow.spef $(RESULTS)/$(DESIGN).fast.spef
	$(BACK_ENV) VIEW=constraints VIEW_MODE=$* VIEW_SDC=$(VIEW_MODE_SDC_$*) $(PNR_RUN) flow/views.tcl \
	    > $(LOGS)/9_view_$*_sdc.log 2>&1 || { tail -20 $(LOGS)/9_view_$*_sdc.log; exit 1; }

# committed hand-off views
# Sign-off compares a rebuild with these (signoff/borax_adm.toml, rebuilt). They are copied from
# the views already built and never start the flow. The final netlist, the GDS and the SPEF files
# are built by the views targets and not committed.
RELEASE_VIEWS := $(foreach corner,$(CORNERS),$(DESIGN).$(corner).lib) $(DESIGN).lef $(DESIGN).func.sdc \
                 $(DESIGN).shift.sdc

.PHONY: release-views
release-views:
	@for view in $(RELEASE_VIEWS); do \
	    [ -s $(RESULTS)/$$view ] || { echo "FAIL: release-views cannot run, $(RESULTS)/$$view is missing"; exit 1; }; \
	done
	@mkdir -p views
	cp $(addprefix $(RESULTS)/,$(RELEASE_VIEWS)) views/

# layout picture, drawn by OpenROAD from the DEF
$(PICTURE): $(GDS)
	$(BACK_ENV) VIEW=picture PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/views.tcl \
	    > $(LOGS)/9_view_picture.log 2>&1 || { tail -20 $(LOGS)/9_view_picture.log; exit 1; }

# routing demand of the placed layout at a global route, with the congestion picture
.PHONY: route-demand
route-demand: $(DETAIL)
	FLOW_VARIANT=$(FLOW_VARIANT) DEMAND_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" DEMAND_DEF=$(RESULTS)/3_detail.def \
	    DEMAND_REPORT=$(REPORTS)/route_demand.rpt DEMAND_PICTURE=$(REPORTS)/route_demand.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_RUN) scripts/route_demand.tcl > $(LOGS)/route_demand.log 2>&1 || { tail -20 $(LOGS)/route_demand.log; exit 1; }
	@cat $(REPORTS)/route_demand.rpt
