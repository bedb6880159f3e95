# routing
SIGNAL_BOTTOM_LAYER := M2
ROUTE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.2
SRAM_PIN_ADJUSTMENTS := M2 0.6 M3 0.6 M4 0.5
HOLD_BUFFERS := HB*xp67_ASAP7_75t_L
ANTENNA_ROUNDS ?= 3
GLOBAL_ROUTE_REPAIR ?= 1
GLOBAL_ROUTE_SETUP_ITERATIONS ?= 10
GLOBAL_ROUTE_OVERFLOW_LIMIT ?= 50
# Rip-up rounds before the router gives up a clock net's spacing rule where it still overflows. On open-1's tree
# 15 rounds and one trunk net without its rule reached no overflow in 16 minutes, and the default 50 took 68.
GLOBAL_ROUTE_CONGESTION_ITERATIONS ?= 15
ECO_SETUP_ITERATIONS ?= 10
# ECO_STAGE=0 finishes the detailed route as it stands, without the repair on extracted parasitics
ECO_STAGE ?= 1
FINAL_SOURCE := $(if $(filter 0,$(ECO_STAGE)),5_3_detail_route,5_4_eco)
ROUTE_ITERATIONS ?= 64
# Routed alone on open-1's placement, the trunk kept only markers against its own pass's blockages after five.
TRUNK_ROUTE_ITERATIONS ?= 5

# finishing
# one filler of each threshold flavour, since the placer fills beside a cell only with its own implant
FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# the kit ships no layout of the SRAM, which stays an empty cell under its LEF abstract
GDS_EMPTY_CELLS := fakeregfile_64x64
VIEWS_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := slow fast
FINAL_FILES := $(addprefix $(FLOW_BUILD)/6_final.,odb def v spef) $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib \
  $(VIEWS_DIR)/$(DESIGN_TOP).func.$(corner).sdc $(VIEWS_DIR)/$(DESIGN_TOP).shift.$(corner).sdc)

export SIGNAL_BOTTOM_LAYER ROUTE_LAYER_ADJUSTMENTS SRAM_PIN_ADJUSTMENTS HOLD_BUFFERS ANTENNA_ROUNDS ROUTE_ITERATIONS TRUNK_ROUTE_ITERATIONS
export GLOBAL_ROUTE_REPAIR GLOBAL_ROUTE_SETUP_ITERATIONS GLOBAL_ROUTE_OVERFLOW_LIMIT GLOBAL_ROUTE_CONGESTION_ITERATIONS ECO_SETUP_ITERATIONS FINAL_SOURCE
export FILL_CELLS RCX_RULES VIEWS_DIR

.PHONY: global-route detail-route detail-route-last-iteration eco final gds views hand-off feed-points

global-route: $(FLOW_BUILD)/5_2_global_route.odb
detail-route: $(FLOW_BUILD)/5_3_detail_route.odb
eco: $(FLOW_BUILD)/5_4_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
views: $(VIEW_FILES)
hand-off: gds views

$(VIEWS_DIR):
	mkdir -p $@

# A script's Tcl error reaches standard output only, so that is where each stage's log is written.
run_stage = $(OPENROAD) $(2) > $(FLOW_REPORTS)/$(1).log || { tail -2 $(FLOW_REPORTS)/$(1).log; rm -f $(3); exit 1; }

$(FLOW_BUILD)/5_2_global_route.odb: $(FLOW_BUILD)/5_1_cts.odb $(FLOW_DIR)/global_route.tcl
	$(call run_stage,5_2_global_route,$(FLOW_DIR)/global_route.tcl,$@)
	$(call check_log,$(FLOW_REPORTS)/5_2_global_route.log,$@)

# The clock trunk is routed first, alone, and held fixed while every other net is routed around it.
$(FLOW_BUILD)/5_3_detail_route.odb: $(FLOW_BUILD)/5_2_global_route.odb $(FLOW_DIR)/trunk_route.py \
    $(FLOW_DIR)/trunk_route.tcl $(FLOW_DIR)/trunk_report.py $(FLOW_DIR)/detail_route.tcl
	$(OPENROAD_PYTHON) $(FLOW_DIR)/trunk_route.py prepare $< $(FLOW_BUILD)/5_3_0_trunk_guides.odb --layers $(TRUNK_LAYERS) \
	  > $(FLOW_REPORTS)/5_3_0_trunk_guides.log 2>&1 || { tail $(FLOW_REPORTS)/5_3_0_trunk_guides.log; exit 1; }
	$(call run_stage,5_3_1_trunk_route,$(FLOW_DIR)/trunk_route.tcl,$(FLOW_BUILD)/5_3_1_trunk_route.odb)
	$(call check_log,$(FLOW_REPORTS)/5_3_1_trunk_route.log,$@)
	$(OPENROAD_PYTHON) $(FLOW_DIR)/trunk_route.py fix $< $(FLOW_BUILD)/5_3_1_trunk_route.odb \
	  $(FLOW_BUILD)/5_3_2_trunk_fixed.odb --layers $(TRUNK_LAYERS) \
	  > $(FLOW_REPORTS)/5_3_2_trunk_fixed.log 2>&1 || { tail $(FLOW_REPORTS)/5_3_2_trunk_fixed.log; exit 1; }
	$(call run_stage,5_3_detail_route,$(FLOW_DIR)/detail_route.tcl,$@)
	$(call check_log,$(FLOW_REPORTS)/5_3_detail_route.log,$@)

# A route stopped part way continues from the last iteration that the router wrote.
detail-route-last-iteration:
	cp $$(ls -v $(FLOW_BUILD)/route_iterations/drt_iter*.odb | tail -1) $(FLOW_BUILD)/5_3_detail_route.odb

# hold and setup repair on the extracted routed block, and the changed nets routed again
$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_detail_route.odb $(FLOW_DIR)/eco.tcl
	$(call run_stage,5_4_eco,$(FLOW_DIR)/eco.tcl,$@)
	$(call check_log,$(FLOW_REPORTS)/5_4_eco.log,$@)

# The database is written ahead of extraction, so a failure after that point removes it too.
$(FINAL_FILES) &: $(FLOW_BUILD)/$(FINAL_SOURCE).odb $(FLOW_DIR)/finish.tcl | $(VIEWS_DIR)
	$(call run_stage,6_final,$(FLOW_DIR)/finish.tcl,$(FINAL_FILES))
	$(call check_log,$(FLOW_REPORTS)/6_final.log,$(FINAL_FILES))

# layout
# KLayout finds the LEFs that the technology file names relative to the DEF's real folder.
$(FLOW_BUILD)/klayout.lyt: $(KLAYOUT_TECH)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt $(CELL_GDS)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$$(realpath $(FLOW_BUILD)/6_final.def) -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(FLOW_REPORTS)/6_gds.log 2>&1 || { tail $(FLOW_REPORTS)/6_gds.log; rm -f $@; exit 1; }

# timing views and constraints, one openroad session for each mode and corner
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP).func.%.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_DIR)/views.tcl
	VIEW_MODE=func VIEW_CORNER=$* SIGNOFF_ROLE=$* \
	  $(call run_stage,6_views_func_$*,$(FLOW_DIR)/views.tcl,$(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib $(VIEWS_DIR)/$(DESIGN_TOP).func.$*.sdc)
	$(call check_log,$(FLOW_REPORTS)/6_views_func_$*.log,$(VIEWS_DIR)/$(DESIGN_TOP)_$*.lib $(VIEWS_DIR)/$(DESIGN_TOP).func.$*.sdc)

$(VIEWS_DIR)/$(DESIGN_TOP).shift.%.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_DIR)/views.tcl
	VIEW_MODE=shift VIEW_CORNER=$* SIGNOFF_ROLE=$* \
	  $(call run_stage,6_views_shift_$*,$(FLOW_DIR)/views.tcl,$@)
	$(call check_log,$(FLOW_REPORTS)/6_views_shift_$*.log,$@)

# feed points of the package bumps on the M9 straps, for sign-off's drop analysis
feed-points: $(FLOW_BUILD)/3_pdn.odb flow/feed_points.py
	$(OPENROAD_PYTHON) flow/feed_points.py $< signoff/feed_points.toml
