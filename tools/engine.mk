# engine partition: synthesis, layout stages and equivalence

ENGINE_BOXES := fakeram_256x64 fakeram7_128x64

engine_pnr_env = OUT_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) NETLIST=$(ENGINE_DIR)/1_synth.v \
  LIBS='$(SS_LIBS) $(MACRO_LIBS)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' DONT_USE='$(DONT_USE)' \
  FLOW_HOOK_LOAD=tools/pnr_setup.tcl FLOW_HOOK_REPAIR=tools/pnr_repair.tcl

# from the clock tree on, hold is repaired at the fast corner too
engine_late_env = $(engine_pnr_env) FAST_LIBS='$(FF_LIBS) $(MACRO_LIBS)' \
  FLOW_HOOK_TREE=tools/pnr_tree.tcl FLOW_HOOK_ROUTE=tools/pnr_route.tcl
ENGINE_LATE_HOOKS := tools/pnr_tree.tcl tools/pnr_route.tcl

$(ENGINE_DIR)/1_synth.v: $(ENGINE_DIR)/synth.hash
	@echo "synthesis of $(ENGINE)"
	@printf '%s\n' $(ENGINE_RTL) > $(ENGINE_DIR)/rtl_files.f
	@rm -rf $(ENGINE_DIR)/stages
	@$(call synth_run,$(ENGINE),$(ENGINE_DIR)/rtl_files.f,$(ENGINE_SDC),$(ENGINE_DIR),$(ENGINE_BOXES))

$(ENGINE_DIR)/2_floorplan.odb: $(ENGINE_DIR)/floorplan.hash
	@echo "floorplan of $(ENGINE)"
	@$(engine_pnr_env) $(call pnr_run,flow/engine/floorplan.tcl,$(ENGINE_DIR)/2_floorplan.log)

$(ENGINE_DIR)/3_place.odb: $(ENGINE_DIR)/place.hash
	@echo "placement of $(ENGINE)"
	@$(engine_pnr_env) $(call pnr_run,flow/engine/place.tcl,$(ENGINE_DIR)/3_place.log)

$(ENGINE_DIR)/4_cts.odb: $(ENGINE_DIR)/cts.hash
	@echo "clock tree of $(ENGINE)"
	@$(engine_late_env) $(call pnr_run,flow/engine/cts.tcl,$(ENGINE_DIR)/4_cts.log)

$(ENGINE_DIR)/5_2_route.odb: $(ENGINE_DIR)/route.hash
	@echo "routing of $(ENGINE)"
	@$(engine_late_env) $(call pnr_run,flow/engine/route.tcl,$(ENGINE_DIR)/5_2_route.log)

$(ENGINE_DIR)/6_final.odb: $(ENGINE_DIR)/final.hash
	@echo "fill and extraction of $(ENGINE)"
	@$(engine_late_env) $(call pnr_run,flow/engine/final.tcl,$(ENGINE_DIR)/6_final.log)

$(ENGINE_DIR)/2_floorplan.def: $(ENGINE_DIR)/2_floorplan.odb
$(ENGINE_DIR)/3_place.def $(ENGINE_DIR)/3_place.v $(ENGINE_DIR)/3_spares.v: $(ENGINE_DIR)/3_place.odb
$(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/6_final.v $(ENGINE_DIR)/6_final.spef: $(ENGINE_DIR)/6_final.odb

# views for the top, each corner in a session of its own from constraints without the port drivers
ENGINE_VIEWS := $(ENGINE_DIR)/views
engine_views_env = OUT_DIR=$(ENGINE_DIR) SDC=$(ENGINE_VIEWS)/me_engine.sdc CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' DONT_USE='$(DONT_USE)' VIEW_STAGE=6_final

$(ENGINE_VIEWS)/me_engine.lef $(ENGINE_VIEWS)/me_engine_ss.lib &: $(ENGINE_DIR)/6_final.odb flow/engine/views.tcl $(ENGINE_SDC)
	@mkdir -p $(ENGINE_VIEWS)
	@grep -v '^set_driving_cell' $(ENGINE_SDC) > $(ENGINE_VIEWS)/me_engine.sdc
	@$(engine_views_env) LIBS='$(SS_LIBS) $(MACRO_LIBS)' VIEW_CORNER=ss VIEW_LEF=$(ENGINE_VIEWS)/me_engine.lef \
	  $(call pnr_run,flow/engine/views.tcl,$(ENGINE_VIEWS)/views_ss.log)

$(ENGINE_VIEWS)/me_engine_tt.lib: $(ENGINE_VIEWS)/me_engine_ss.lib
	@$(engine_views_env) LIBS='$(TT_LIBS) $(MACRO_LIBS)' VIEW_CORNER=tt $(call pnr_run,flow/engine/views.tcl,$(ENGINE_VIEWS)/views_tt.log)

$(ENGINE_VIEWS)/me_engine_ff.lib: $(ENGINE_VIEWS)/me_engine_ss.lib
	@$(engine_views_env) LIBS='$(FF_LIBS) $(MACRO_LIBS)' VIEW_CORNER=ff $(call pnr_run,flow/engine/views.tcl,$(ENGINE_VIEWS)/views_ff.log)

# the last netlist of the flow against the RTL
equiv-engine: $(ENGINE_DIR)/$(ENGINE_EQUIV_STAGE).odb
	@echo "equivalence of $(ENGINE_DIR)/$(ENGINE_EQUIV_STAGE).v with the RTL"
	@SS_LIBS='$(SS_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) \
	  tools/equiv.sh $(ENGINE) $(ENGINE_DIR)/$(ENGINE_EQUIV_STAGE).v $(ENGINE_DIR)/rtl_files.f $(ENGINE_DIR)/stages \
	  $(ENGINE_DIR)/equiv '$(ENGINE_BOXES)' clk
