# top level: engine views, synthesis with the engines as black boxes, layout to GDS, hand-off views and checks

TOP := me_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL ?= $(if $(wildcard design.json),$(call design_files,design.json),\
  rtl/me_pkg.sv $(filter-out rtl/me_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_SDC := constraints/me_top_func.sdc
TOP_SDC_FILES := constraints/me_top_func.sdc constraints/me_top_shift.sdc constraints/me_top_ports.sdc
TOP_CONFIG := signoff/$(TOP).toml
TOP_FLOW := flow/top/settings.tcl $(FLOW_COMMON)
TOP_LATE_FLOW := $(TOP_FLOW) flow/top/settings_route.tcl

CI_TARGETS += ci-top

# engine views
# The top is built against the engine's own hand-off views of its routed stage. An earlier stage can stand in
# (ENGINE_VIEW_STAGE=3_place, say) while the engine is not yet routed: its views are then written here, each corner
# in a session of its own from constraints without the port drivers, which write_timing_model would add to every arc.
ENGINE_VIEW_STAGE ?= 6_final
ifeq ($(ENGINE_VIEW_STAGE),6_final)
ENGINE_VIEW_DIR := $(ENGINE_VIEWS)
else
ENGINE_VIEW_DIR := $(TOP_DIR)/engine
endif
ENGINE_LEF := $(ENGINE_VIEW_DIR)/me_engine.lef
ENGINE_LIB_SS := $(ENGINE_VIEW_DIR)/me_engine_ss.lib
ENGINE_LIB_FF := $(ENGINE_VIEW_DIR)/me_engine_ff.lib
ENGINE_LIB_TT := $(ENGINE_VIEW_DIR)/me_engine_tt.lib
ENGINE_GDS := $(ENGINE_DIR)/6_final.gds

ifneq ($(ENGINE_VIEW_STAGE),6_final)
engine_view_env = OUT_DIR=$(ENGINE_VIEW_DIR) SDC=$(ENGINE_VIEW_DIR)/views.sdc \
  ENGINE_STAGE=$(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).odb CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
  DONT_USE='$(DONT_USE)'

$(ENGINE_LIB_SS) $(ENGINE_LEF) &: $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).odb $(ENGINE_SDC) flow/top/engine_views.tcl
	@mkdir -p $(ENGINE_VIEW_DIR)
	grep -v '^set_driving_cell' $(ENGINE_SDC) > $(ENGINE_VIEW_DIR)/views.sdc
	$(engine_view_env) LIBS='$(SS_LIBS) $(MACRO_LIBS)' VIEW_CORNER=ss VIEW_LIB=$(ENGINE_LIB_SS) VIEW_LEF=$(ENGINE_LEF) \
	  $(call pnr_run,flow/top/engine_views.tcl,$(ENGINE_VIEW_DIR)/views_ss.log)

$(ENGINE_LIB_FF): $(ENGINE_LIB_SS)
	$(engine_view_env) LIBS='$(FF_LIBS) $(MACRO_LIBS)' VIEW_CORNER=ff VIEW_LIB=$@ \
	  $(call pnr_run,flow/top/engine_views.tcl,$(ENGINE_VIEW_DIR)/views_ff.log)

$(ENGINE_LIB_TT): $(ENGINE_LIB_SS)
	$(engine_view_env) LIBS='$(TT_LIBS) $(MACRO_LIBS)' VIEW_CORNER=tt VIEW_LIB=$@ \
	  $(call pnr_run,flow/top/engine_views.tcl,$(ENGINE_VIEW_DIR)/views_tt.log)
endif

# content stamps of the top's stages, kept alike to those of the engine
define top_stamp_recipe
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

TOP_HOOKS := tools/top/setup.tcl tools/top/repair.tcl tools/top/layers.tcl
TOP_LATE_HOOKS := tools/top/tree.tcl tools/pnr_tree.tcl tools/top/route.tcl $(TOP_HOOKS)

$(TOP_DIR)/synth.hash: $(TOP_RTL) $(TOP_SDC_FILES) $(ENGINE_LIB_SS) $(ENGINE_LEF) $(SYNTH_INPUTS) FORCE
	$(call top_stamp_recipe,$(SYNTH_SETTINGS) $(TOP_DONT_USE))

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_SDC_FILES) $(ENGINE_LIB_SS) $(ENGINE_LEF) flow/top/floorplan.tcl \
  flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl $(TOP_FLOW) $(PNR_INPUTS) $(TOP_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_PNR_DONT_USE))

$(TOP_DIR)/place.hash: $(TOP_DIR)/2_floorplan.odb $(TOP_SDC_FILES) flow/top/place.tcl flow/top/regions.tcl \
  flow/top/scan.tcl flow/top/congestion.tcl $(TOP_FLOW) $(PNR_INPUTS) $(TOP_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_PNR_DONT_USE))

$(TOP_DIR)/cts.hash: $(TOP_DIR)/3_place.odb $(TOP_SDC_FILES) $(ENGINE_LIB_SS) $(ENGINE_LIB_FF) flow/top/cts.tcl \
  flow/top/clock.tcl $(TOP_LATE_FLOW) $(PNR_INPUTS) $(TOP_LATE_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_PNR_DONT_USE) $(notdir $(FF_LIBS)))

$(TOP_DIR)/route.hash: $(TOP_DIR)/4_cts.odb $(TOP_SDC_FILES) flow/top/route.tcl flow/top/congestion.tcl flow/top/clock.tcl eco/layout.tcl $(TOP_LATE_FLOW) \
  $(PNR_INPUTS) $(TOP_LATE_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_PNR_DONT_USE) $(notdir $(FF_LIBS)))

$(TOP_DIR)/final.hash: $(TOP_DIR)/5_2_route.odb $(TOP_SDC_FILES) flow/top/final.tcl flow/top/hold_eco.tcl flow/top/even_eco.tcl flow/top/even.tcl eco/layout.tcl flow/top/final_report.tcl flow/top/extract.tcl tools/top/report.tcl \
  flow/top/clock.tcl $(TOP_LATE_FLOW) \
  $(PNR_INPUTS) $(TOP_LATE_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_PNR_DONT_USE) $(notdir $(FF_LIBS)))

# synthesis
# The reset synchronizers clear asynchronously, and DFFASRHQNx1 is the only flop of the platform that can.
TOP_DONT_USE := $(filter-out DFFASRHQNx1_ASAP7_75t_*,$(DONT_USE))

# In the layout the scan flops stand, and repair may size them: a chain's SDFHx1 can't drive a hop along the spine.
TOP_PNR_DONT_USE := $(filter-out SDF*_ASAP7_75t_*,$(TOP_DONT_USE)) SDFL*_ASAP7_75t_*

$(TOP_DIR)/1_synth.v: private DONT_USE := $(TOP_DONT_USE)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.hash
	@echo "synthesis of $(TOP)"
	@printf '%s\n' $(TOP_RTL) > $(TOP_DIR)/rtl_files.f
	@rm -rf $(TOP_DIR)/stages
	@$(call synth_run,$(TOP),$(TOP_DIR)/rtl_files.f,$(TOP_SDC),$(TOP_DIR),$(ENGINE),$(ENGINE_LIB_SS),$(ENGINE_LEF))

# layout
# Placement repairs setup at the slow corner; from the clock tree on, hold is repaired at the fast corner too.
top_pnr_env = OUT_DIR=$(TOP_DIR) SDC=$(TOP_SDC) NETLIST=$(TOP_DIR)/1_synth.v \
  LIBS='$(SS_LIBS) $(ENGINE_LIB_SS)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(ENGINE_LEF)' DONT_USE='$(TOP_PNR_DONT_USE)' \
  FLOW_HOOK_LOAD=tools/top/setup.tcl FLOW_HOOK_REPAIR=tools/top/repair.tcl FLOW_HOOK_LONG_NETS=tools/top/layers.tcl
top_late_env = $(top_pnr_env) FAST_LIBS='$(FF_LIBS) $(ENGINE_LIB_FF)' \
  ENGINE_LIB_SS=$(ENGINE_LIB_SS) ENGINE_LIB_FF=$(ENGINE_LIB_FF) \
  FLOW_HOOK_TREE=tools/top/tree.tcl FLOW_HOOK_ROUTE=tools/top/route.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	@echo "floorplan of $(TOP)"
	@$(top_pnr_env) $(call pnr_run,flow/top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.hash
	@echo "placement of $(TOP)"
	@$(top_pnr_env) $(call pnr_run,flow/top/place.tcl,$(TOP_DIR)/3_place.log)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.hash
	@echo "clock tree of $(TOP)"
	@$(top_late_env) $(call pnr_run,flow/top/cts.tcl,$(TOP_DIR)/4_cts.log)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/route.hash
	@echo "routing of $(TOP)"
	@$(top_late_env) $(call pnr_run,flow/top/route.tcl,$(TOP_DIR)/5_2_route.log)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.hash
	@echo "fill and extraction of $(TOP)"
	@$(top_late_env) $(call pnr_run,flow/top/final.tcl,$(TOP_DIR)/6_final.log)
	@$(call extract_run,$(TECH_LEF) $(CELL_LEFS) $(ENGINE_LEF),$(TOP_DIR)/6_final.def,$(TOP_DIR)/6_final.spef)
	@echo "balance of the routed tree of $(TOP) on its extracted wires"
	@$(top_late_env) $(call pnr_run,flow/top/even_eco.tcl,$(TOP_DIR)/6_final_even.log)
	@$(call extract_run,$(TECH_LEF) $(CELL_LEFS) $(ENGINE_LEF),$(TOP_DIR)/6_final.def,$(TOP_DIR)/6_final.spef)
	@echo "last repairs of $(TOP) on its extracted wires"
	@$(top_late_env) $(call pnr_run,flow/top/hold_eco.tcl,$(TOP_DIR)/6_final_hold.log)
	@$(call extract_run,$(TECH_LEF) $(CELL_LEFS) $(ENGINE_LEF),$(TOP_DIR)/6_final.def,$(TOP_DIR)/6_final.spef)
	@$(top_late_env) FLOW_HOOK_REPORT=tools/top/report.tcl \
	  $(call pnr_run,flow/top/final_report.tcl,$(TOP_DIR)/6_final_report.log)

$(TOP_DIR)/2_floorplan.def $(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_floorplan.odb
$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v $(TOP_DIR)/3_spares.v: $(TOP_DIR)/3_place.odb
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.sdc: $(TOP_DIR)/6_final.odb

# layout stream: the top's DEF with the platform's cell layouts and the engine's own GDS, all read in place
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(ENGINE_GDS) scripts/merge_gds_top.py
	@echo "layout stream of $(TOP)"
	@$(PYTHON_EXE) scripts/merge_gds_top.py $(TOP_DIR)/6_final.def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$(TECH_LEF) $(CELL_LEFS) $(ENGINE_LEF)" "$(CELL_GDS)" "$(ENGINE_GDS)" > $(TOP_DIR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/6_final.gds.log; exit 1; }
	@mv $@.new $@

# hand-off views
# Each corner's timing view comes from a session of its own, on the routed top and its extracted wires, with the
# engines by their views of that corner, from constraints without the port drivers.
TOP_VIEWS := $(TOP_DIR)/views
TOP_HANDOFF := $(TOP_DIR)/handoff
top_view_env = OUT_DIR=$(TOP_DIR) SDC=$(TOP_VIEWS)/me_top_func.sdc CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(ENGINE_LEF)' DONT_USE='$(TOP_DONT_USE)'

$(TOP_VIEWS)/me_top.lef $(TOP_VIEWS)/me_top_ss.lib &: $(TOP_DIR)/6_final.odb flow/top/views.tcl $(TOP_SDC_FILES)
	@mkdir -p $(TOP_VIEWS)
	@cp $(TOP_SDC) $(TOP_VIEWS)/
	@grep -v '^set_driving_cell' constraints/me_top_ports.sdc > $(TOP_VIEWS)/me_top_ports.sdc
	@$(top_view_env) LIBS='$(SS_LIBS) $(ENGINE_LIB_SS)' VIEW_CORNER=ss VIEW_LIB=$(TOP_VIEWS)/me_top_ss.lib \
	  VIEW_LEF=$(TOP_VIEWS)/me_top.lef $(call pnr_run,flow/top/views.tcl,$(TOP_VIEWS)/views_ss.log)

$(TOP_VIEWS)/me_top_tt.lib: $(TOP_VIEWS)/me_top_ss.lib
	@$(top_view_env) LIBS='$(TT_LIBS) $(ENGINE_LIB_TT)' VIEW_CORNER=tt VIEW_LIB=$@ \
	  $(call pnr_run,flow/top/views.tcl,$(TOP_VIEWS)/views_tt.log)

$(TOP_VIEWS)/me_top_ff.lib: $(TOP_VIEWS)/me_top_ss.lib
	@$(top_view_env) LIBS='$(FF_LIBS) $(ENGINE_LIB_FF)' VIEW_CORNER=ff VIEW_LIB=$@ \
	  $(call pnr_run,flow/top/views.tcl,$(TOP_VIEWS)/views_ff.log)

handoff-top: $(TOP_DIR)/6_final.gds $(TOP_VIEWS)/me_top.lef $(TOP_VIEWS)/me_top_ss.lib $(TOP_VIEWS)/me_top_tt.lib \
  $(TOP_VIEWS)/me_top_ff.lib
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_DIR)/6_final.gds $(TOP_HANDOFF)/me_top.gds
	cp $(TOP_DIR)/6_final.v $(TOP_HANDOFF)/me_top.v
	cp $(TOP_DIR)/6_final.spef $(TOP_HANDOFF)/me_top.spef
	cp $(TOP_DIR)/6_final.def $(TOP_HANDOFF)/me_top.def
	cp $(TOP_VIEWS)/me_top.lef $(TOP_VIEWS)/me_top_ss.lib $(TOP_VIEWS)/me_top_tt.lib $(TOP_VIEWS)/me_top_ff.lib $(TOP_HANDOFF)/
	cp $(TOP_SDC_FILES) $(TOP_HANDOFF)/
	cd $(TOP_HANDOFF) && sha256sum me_top* > SHA256SUMS

.PHONY: engine-views synth-top floorplan-top place-top cts-top route-top final-top gds-top handoff-top \
	check-floorplan-top slack-top route-check-top equiv-top early-top bench-top signoff-top images-top ci-top clean-top

engine-views: $(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT) $(ENGINE_LEF)
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_2_route.odb
final-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds

# floorplan and scan targets, on the placed and on the routed top; the engine's chain lengths come from its own
# layout, read in a session of its own
check_env = CHECK_SETTINGS=flow/top/settings.tcl TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)'
check_run = openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan_top.tcl

$(TOP_DIR)/engine_chains.txt: $(ENGINE_DIR)/$(ENGINE_VIEW_STAGE).def scripts/check_floorplan_top.tcl
	@mkdir -p $(@D)
	@$(check_env) CHECK_DEF=$< CHECK_REPORT=/dev/null CHECK_CHAINS_OUT=$@.new MACRO_LEFS='$(MACRO_LEFS)' \
	  $(check_run) > $(TOP_DIR)/engine_chains.log 2>&1 || { tail -20 $(TOP_DIR)/engine_chains.log; exit 1; }
	@mv $@.new $@

check-floorplan-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/engine_chains.txt
	@status=0; \
	for stage in 3_place $(if $(wildcard $(TOP_DIR)/6_final.def),6_final); do \
	  $(check_env) CHECK_DEF=$(TOP_DIR)/$$stage.def CHECK_REPORT=$(TOP_DIR)/$$stage.check.txt \
	    CHECK_ENGINE_CHAINS=$(TOP_DIR)/engine_chains.txt MACRO_LEFS=$(ENGINE_LEF) \
	    $(check_run) > $(TOP_DIR)/$$stage.check.log 2>&1 || status=1; \
	  echo "$$stage: $$(tail -1 $(TOP_DIR)/$$stage.check.log)"; grep '^FAIL' $(TOP_DIR)/$$stage.check.log; \
	done; \
	exit $$status

# negative slack fails unless signoff/pending lists it, placed under me_top_placed_slack, routed under
# me_top_routed_slack (setup) and me_top_routed_hold
top_slack_check = wns=$$(awk '/^$(2)/ {print $$NF}' $(1)); \
	echo "$(TOP) $(3): $$wns ps"; \
	if awk -v wns="$$wns" 'BEGIN {exit !(wns == "" || wns < 0)}'; then \
	  grep -qs '^$(4) ' signoff/pending || { echo "slack-top: $(3) negative or missing, and signoff/pending does not list $(4)"; exit 1; }; \
	fi

slack-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/6_final.odb
	@status=0; \
	$(call top_slack_check,$(TOP_DIR)/3_place.rpt,wns max,placed setup WNS at SS,me_top_placed_slack) || status=1; \
	$(call top_slack_check,$(TOP_DIR)/6_final.rpt,setup ss,routed setup WNS at SS,me_top_routed_slack) || status=1; \
	$(call top_slack_check,$(TOP_DIR)/6_final.rpt,hold ss,routed hold WNS at SS,me_top_routed_hold) || status=1; \
	$(call top_slack_check,$(TOP_DIR)/6_final.rpt,hold ff,routed hold WNS at FF,me_top_routed_hold) || status=1; \
	exit $$status

# router markers and unrouted nets fail unless signoff/pending lists them under me_top_route
route-check-top: $(TOP_DIR)/6_final.odb
	@grep -E '^(route_violations|unrouted_nets) ' $(TOP_DIR)/6_final.rpt
	@awk '/^(route_violations|unrouted_nets) / && $$2 != 0 {bad = 1} END {exit bad}' $(TOP_DIR)/6_final.rpt \
	  || grep -qs '^me_top_route ' signoff/pending \
	  || { echo "route-check-top: router markers or unrouted nets that signoff/pending does not list"; exit 1; }

# the last netlist of the flow against the RTL, with the engines as black boxes compared at their pins; a failure
# fails unless signoff/pending lists it under me_top_equivalence
equiv-top: $(TOP_DIR)/6_final.odb
	@echo "equivalence of $(TOP_DIR)/6_final.v with the RTL"
	@SS_LIBS='$(SS_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) tools/top/equiv.sh $(TOP_DIR)/6_final.v $(TOP_DIR)/1_synth.v \
	  $(TOP_DIR)/rtl_files.f $(TOP_DIR)/stages $(TOP_DIR)/equiv $(ENGINE_LIB_SS) \
	  || grep -qs '^me_top_equivalence ' signoff/pending \
	  || { echo "equiv-top: not proved equivalent, and signoff/pending does not list me_top_equivalence"; exit 1; }

# sign-off by the installed command
SIGNOFF_JOBS ?= 8
bench-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/me_top.bench

early-top: $(TOP_DIR)/3_place.odb $(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT)
	signoff run $(TOP_CONFIG) --early $(TOP_DIR)/3_place.def --out $(BUILD)/signoff/me_top.early

# the whole sign-off of the routed top, outside CI; the engine's own must have run first, and the engine's views
# of every corner, the typical one too, must stand
signoff-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/power_sources.toml $(ENGINE_LIB_SS) $(ENGINE_LIB_TT) $(ENGINE_LIB_FF) \
  $(ENGINE_LEF)
	signoff run $(TOP_CONFIG) -D power_sources=$(TOP_DIR)/power_sources.toml $(SIGNOFF_FLAGS)

images-top: $(TOP_DIR)/3_place.odb
	ENGINE_LEF=$(ENGINE_LEF) IMAGE_DEF=$(abspath $(TOP_DIR)/2_floorplan.def) IMAGE_PREFIX=$(abspath $(TOP_DIR)/2_floorplan) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/images.log 2>&1
	ENGINE_LEF=$(ENGINE_LEF) IMAGE_DEF=$(abspath $(TOP_DIR)/3_place.def) IMAGE_PREFIX=$(abspath $(TOP_DIR)/3_place) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl >> $(TOP_DIR)/images.log 2>&1

# CI steps of the top; the engine's views of every corner come first, because synthesis, the clock tree and the early
# sign-off read them
$(call ci_step,ci-top,bench-top,,bench)
$(call ci_step,ci-top,engine-views,final-engine,layout,$(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT) $(ENGINE_LEF))
$(call ci_step,ci-top,place-top,engine-views,layout,$(TOP_DIR)/3_place.odb)
$(call ci_step,ci-top,early-top,place-top,checks)
$(call ci_step,ci-top,final-top,place-top,layout,$(TOP_DIR)/6_final.odb)
$(call ci_step,ci-top,check-floorplan-top,final-top,layout)
$(call ci_step,ci-top,slack-top,final-top,checks)
$(call ci_step,ci-top,route-check-top,final-top,checks)
$(call ci_step,ci-top,equiv-top,final-top,checks)

clean-top:
	rm -rf $(TOP_DIR)
