# engine partition: synthesis, layout stages and equivalence

ENGINE_BOXES := fakeram_256x64 fakeram7_128x64

engine_pnr_env = OUT_DIR=$(ENGINE_DIR) SDC=$(ENGINE_SDC) NETLIST=$(ENGINE_DIR)/1_synth.v \
  LIBS='$(SS_LIBS) $(MACRO_LIBS)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' DONT_USE='$(DONT_USE)' \
  FLOW_HOOK_LOAD=tools/pnr_setup.tcl FLOW_HOOK_REPAIR=tools/pnr_repair.tcl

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

$(ENGINE_DIR)/2_floorplan.def: $(ENGINE_DIR)/2_floorplan.odb
$(ENGINE_DIR)/3_place.def $(ENGINE_DIR)/3_place.v: $(ENGINE_DIR)/3_place.odb

# the last netlist of the flow against the RTL
equiv-engine: $(ENGINE_DIR)/3_place.odb
	@echo "equivalence of $(ENGINE_DIR)/3_place.v with the RTL"
	@SS_LIBS='$(SS_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) \
	  tools/equiv.sh $(ENGINE) $(ENGINE_DIR)/3_place.v $(ENGINE_DIR)/rtl_files.f $(ENGINE_DIR)/stages \
	  $(ENGINE_DIR)/equiv '$(ENGINE_BOXES)' clk
