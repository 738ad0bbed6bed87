# top level: engine views, synthesis with the engines as black boxes, layout through placement, early sign-off

TOP := me_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_RTL ?= $(if $(wildcard design.json),$(call design_files,design.json),\
  rtl/me_pkg.sv $(filter-out rtl/me_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TOP_SDC := constraints/me_top_func.sdc
TOP_SDC_FILES := constraints/me_top_func.sdc constraints/me_top_shift.sdc constraints/me_top_ports.sdc
TOP_CONFIG := signoff/$(TOP).toml
TOP_FLOW := flow/top/settings.tcl $(FLOW_COMMON)

CI_TARGETS += ci-top

# engine views
# The top places against an abstract and timing views of the engine's saved stage, each corner written in a
# session of its own from constraints without the port drivers, which write_timing_model would add to every arc.
ENGINE_VIEW_STAGE ?= 3_place
ENGINE_VIEW_DIR := $(TOP_DIR)/engine
ENGINE_LEF := $(ENGINE_VIEW_DIR)/me_engine.lef
ENGINE_LIB_SS := $(ENGINE_VIEW_DIR)/me_engine_ss.lib
ENGINE_LIB_FF := $(ENGINE_VIEW_DIR)/me_engine_ff.lib
ENGINE_LIB_TT := $(ENGINE_VIEW_DIR)/me_engine_tt.lib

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

# content stamps of the top's stages, kept alike to those of the engine
define top_stamp_recipe
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(TOP_DIR)/synth.hash: $(TOP_RTL) $(TOP_SDC_FILES) $(ENGINE_LIB_SS) $(ENGINE_LEF) $(SYNTH_INPUTS) tools/top.mk FORCE
	$(call top_stamp_recipe,$(SYNTH_SETTINGS) $(TOP_DONT_USE))

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/1_synth.v $(TOP_SDC_FILES) $(ENGINE_LIB_SS) $(ENGINE_LEF) flow/top/floorplan.tcl \
  flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl $(TOP_FLOW) $(PNR_INPUTS) tools/top.mk FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_DONT_USE))

$(TOP_DIR)/place.hash: $(TOP_DIR)/2_floorplan.odb $(TOP_SDC_FILES) flow/top/place.tcl flow/top/regions.tcl \
  flow/top/scan.tcl flow/top/congestion.tcl $(TOP_FLOW) $(PNR_INPUTS) tools/top.mk FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_DONT_USE))

# synthesis
# The reset synchronizers clear asynchronously, and DFFASRHQNx1 is the only flop of the platform that can. The top
# takes no SLVT cell, so that the engines alone spend the specification's share of them.
TOP_DONT_USE := $(filter-out DFFASRHQNx1_ASAP7_75t_*,$(DONT_USE)) *_ASAP7_75t_SL

$(TOP_DIR)/1_synth.v: private DONT_USE := $(TOP_DONT_USE)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.hash
	printf '%s\n' $(TOP_RTL) > $(TOP_DIR)/rtl_files.f
	rm -rf $(TOP_DIR)/stages
	$(call synth_run,$(TOP),$(TOP_DIR)/rtl_files.f,$(TOP_SDC),$(TOP_DIR),$(ENGINE),$(ENGINE_LIB_SS),$(ENGINE_LEF))

# layout
top_pnr_env = OUT_DIR=$(TOP_DIR) SDC=$(TOP_SDC) NETLIST=$(TOP_DIR)/1_synth.v \
  LIBS='$(SS_LIBS) $(ENGINE_LIB_SS)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(ENGINE_LEF)' DONT_USE='$(TOP_DONT_USE)' \
  FLOW_HOOK_LOAD=tools/pnr_setup.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(top_pnr_env) $(call pnr_run,flow/top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.hash
	$(top_pnr_env) $(call pnr_run,flow/top/place.tcl,$(TOP_DIR)/3_place.log)

$(TOP_DIR)/2_floorplan.def $(TOP_DIR)/power_sources.toml: $(TOP_DIR)/2_floorplan.odb
$(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v: $(TOP_DIR)/3_place.odb

.PHONY: engine-views synth-top floorplan-top place-top early-top bench-top images-top ci-top clean-top

engine-views: $(ENGINE_LIB_SS) $(ENGINE_LIB_FF) $(ENGINE_LIB_TT) $(ENGINE_LEF)
synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_floorplan.odb
place-top: $(TOP_DIR)/3_place.odb

# sign-off by the installed command
bench-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench

early-top: $(TOP_DIR)/3_place.odb
	signoff run $(TOP_CONFIG) --early $(TOP_DIR)/3_place.def

images-top: $(TOP_DIR)/3_place.odb
	ENGINE_LEF=$(ENGINE_LEF) IMAGE_DEF=$(abspath $(TOP_DIR)/2_floorplan.def) IMAGE_PREFIX=$(abspath $(TOP_DIR)/2_floorplan) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/images.log 2>&1
	ENGINE_LEF=$(ENGINE_LEF) IMAGE_DEF=$(abspath $(TOP_DIR)/3_place.def) IMAGE_PREFIX=$(abspath $(TOP_DIR)/3_place) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl >> $(TOP_DIR)/images.log 2>&1

# every step runs, and any failure fails the whole
ci-top:
	@status=0; \
	for step in bench-top place-top early-top; do \
	  $(MAKE) $$step || { echo "ci-top: $$step failed"; status=1; }; \
	done; \
	exit $$status

clean-top:
	rm -rf $(TOP_DIR)
