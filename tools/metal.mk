# metal revision of the engine: the change of function in eco/metal, made on the base's routed engine with spare
# cells, wires and vias alone; the RTL, reference model and bench are patched in a copy
# This file is read ahead of top.mk and of the stamp macro, so its stamps use the top's stamp recipe.

METAL := me_engine_metal
METAL_DIR := $(BUILD)/$(METAL)
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/bench.patch
METAL_TESTS := base_vector
METAL_VIEWS := $(METAL_DIR)/views

# patched sources and the design descriptions that read them
$(METAL_DIR)/src.hash: $(METAL_PATCHES) designs/me_engine.json design.json scripts/metal_design.py \
  $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv)) FORCE
	$(call top_stamp_recipe,$(METAL_TESTS))

$(METAL_DIR)/me_engine.json $(METAL_DIR)/design.json &: $(METAL_DIR)/src.hash
	@echo "patched sources of $(METAL)"
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r rtl model tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@python3 scripts/metal_design.py designs/me_engine.json $(METAL_SRC) $(METAL_DIR)/me_engine.json $(METAL_TESTS)
	@python3 scripts/metal_design.py design.json $(METAL_SRC) $(METAL_DIR)/design.json $(METAL_TESTS)

# the reference netlist: the base's, with the same edit
$(METAL_DIR)/1_synth.v: $(ENGINE_DIR)/3_spares.v eco/metal/synth.tcl eco/metal/edit.tcl $(ENGINE_SDC) flow/common/load.tcl
	@mkdir -p $(@D)
	@echo "reference netlist of $(METAL)"
	@$(engine_pnr_env) OUT_DIR=$(METAL_DIR) NETLIST=$(ENGINE_DIR)/3_spares.v \
	  $(call pnr_run,eco/metal/synth.tcl,$(METAL_DIR)/1_synth.log)

# the change on the routed engine
$(METAL_DIR)/eco.hash: $(ENGINE_DIR)/6_final.odb eco/metal/eco.tcl eco/metal/edit.tcl $(ENGINE_SDC) \
  flow/engine/settings.tcl flow/engine/settings_route.tcl $(FLOW_COMMON) $(PNR_INPUTS) $(ENGINE_LATE_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(notdir $(FF_LIBS)))

$(METAL_DIR)/6_final.odb: $(METAL_DIR)/eco.hash
	@echo "metal-only change of $(ENGINE)"
	@$(engine_late_env) OUT_DIR=$(METAL_DIR) BASE_DIR=$(ENGINE_DIR) \
	  $(call pnr_run,eco/metal/eco.tcl,$(METAL_DIR)/6_final.log)

$(METAL_DIR)/6_final.def $(METAL_DIR)/6_final.v $(METAL_DIR)/6_final.spef: $(METAL_DIR)/6_final.odb

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(METAL_DIR)/6_final.def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(CELL_GDS)" 'fakeram.*' > $(METAL_DIR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/6_final.gds.log; exit 1; }
	mv $@.new $@

# views, each corner in a session of its own, as the base's
metal_views_env = OUT_DIR=$(METAL_DIR) SDC=$(METAL_VIEWS)/me_engine.sdc CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS)' DONT_USE='$(DONT_USE)' VIEW_STAGE=6_final

$(METAL_VIEWS)/me_engine.lef $(METAL_VIEWS)/me_engine_ss.lib &: $(METAL_DIR)/6_final.odb flow/engine/views.tcl $(ENGINE_SDC)
	@mkdir -p $(METAL_VIEWS)
	@grep -v '^set_driving_cell' $(ENGINE_SDC) > $(METAL_VIEWS)/me_engine.sdc
	@$(metal_views_env) LIBS='$(SS_LIBS) $(MACRO_LIBS)' VIEW_CORNER=ss VIEW_LEF=$(METAL_VIEWS)/me_engine.lef \
	  $(call pnr_run,flow/engine/views.tcl,$(METAL_VIEWS)/views_ss.log)

$(METAL_VIEWS)/me_engine_tt.lib: $(METAL_VIEWS)/me_engine_ss.lib
	@$(metal_views_env) LIBS='$(TT_LIBS) $(MACRO_LIBS)' VIEW_CORNER=tt $(call pnr_run,flow/engine/views.tcl,$(METAL_VIEWS)/views_tt.log)

$(METAL_VIEWS)/me_engine_ff.lib: $(METAL_VIEWS)/me_engine_ss.lib
	@$(metal_views_env) LIBS='$(FF_LIBS) $(MACRO_LIBS)' VIEW_CORNER=ff $(call pnr_run,flow/engine/views.tcl,$(METAL_VIEWS)/views_ff.log)

METAL_OUTPUTS := $(METAL_DIR)/me_engine.json $(METAL_DIR)/design.json $(METAL_DIR)/1_synth.v $(METAL_DIR)/6_final.gds \
  $(METAL_VIEWS)/me_engine.lef $(METAL_VIEWS)/me_engine_ss.lib $(METAL_VIEWS)/me_engine_tt.lib $(METAL_VIEWS)/me_engine_ff.lib

.PHONY: metal-engine check-metal check-metal-bad equiv-metal signoff-metal-engine handoff-metal
metal-engine: $(METAL_OUTPUTS)

# what the change touched: cells (none may differ), nets rewired, layers, spare cells used, boundary wires, and the
# timing views against the base's at every corner
check-metal: $(METAL_OUTPUTS) $(ENGINE_VIEWS)/me_engine_ss.lib $(ENGINE_VIEWS)/me_engine_tt.lib $(ENGINE_VIEWS)/me_engine_ff.lib \
  checks/metal_eco.py
	python3 checks/metal_eco.py $(ENGINE_DIR)/6_final.def $(METAL_DIR)/6_final.def $(ENGINE_VIEWS) $(METAL_VIEWS) \
	  | tee $(METAL_DIR)/metal_eco.rpt

# the same on a copy of the changed layout with one spare cell moved by a site
check-metal-bad: $(METAL_OUTPUTS) $(ENGINE_VIEWS)/me_engine_ss.lib $(ENGINE_VIEWS)/me_engine_tt.lib \
  $(ENGINE_VIEWS)/me_engine_ff.lib
	@$(CHECK_PYTHON) checks/bad_input.py move-cell $(METAL_DIR)/6_final.def $(CHECKS_WORK)/metal_bad/6_final.def \
	  spare_cost0_inv_0
	@$(call expect_failure,python3 checks/metal_eco.py $(ENGINE_DIR)/6_final.def $(CHECKS_WORK)/metal_bad/6_final.def \
	  $(ENGINE_VIEWS) $(METAL_VIEWS),$(CHECKS_WORK)/metal_bad/check.log,cells moved)

# The changed engine against its reference netlist, register by register with scan held off and the scan outputs
# taken out of both. Against the patched RTL the checker found no relation between the registers within 673 s, with
# hints from a synthesis of the patched RTL (run M1), so the function rests on sign-off's rtl check, the patched bench
# and the gate-level runs on the layout. The job runs in the real build folder, because the checker refuses a path
# through a symbolic link, with its inputs one folder below.
equiv-metal: $(METAL_DIR)/6_final.odb $(METAL_DIR)/1_synth.v
	@echo "equivalence of $(METAL_DIR)/6_final.v with $(METAL_DIR)/1_synth.v"
	@rm -rf $(METAL_DIR)/equiv
	@mkdir -p $(METAL_DIR)/equiv/net
	@for pair in reference:$(METAL_DIR)/1_synth.v layout:$(METAL_DIR)/6_final.v; do \
	  python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r",\s*scan_out\)", ")", text, count=1); \
	    text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1); \
	    open(sys.argv[2], "w").write(text)' $${pair#*:} $(METAL_DIR)/equiv/net/$${pair%%:*}.v || exit 1; \
	done
	@job=$$(realpath $(METAL_DIR)/equiv); \
	libraries=$$(for lib in $(SS_LIBS) $(MACRO_LIBS); do printf "'%s', " $$(realpath $$lib); done); \
	{ echo "input_paths: ['net/layout.v', 'net/reference.v']"; \
	  echo "verilog_design1_top: 'me_engine'"; \
	  echo "verilog_design2_top: 'me_engine'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $${EQUIV_WALL_S:-1800}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $$job/job.yaml; \
	cd $$job && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status; }

signoff-metal-engine: $(METAL_OUTPUTS)
	signoff run $(ENGINE_CONFIG) -D variant=metal $(SIGNOFF_FLAGS)

handoff-metal: $(METAL_OUTPUTS)
	@mkdir -p $(METAL_DIR)/handoff
	cp $(METAL_DIR)/6_final.gds $(METAL_DIR)/handoff/me_engine.gds
	cp $(METAL_DIR)/6_final.v $(METAL_DIR)/handoff/me_engine.v
	cp $(METAL_DIR)/6_final.spef $(METAL_DIR)/handoff/me_engine.spef
	cp $(METAL_DIR)/6_final.def $(METAL_DIR)/handoff/me_engine.def
	cp $(ENGINE_SDC) $(METAL_DIR)/handoff/me_engine.sdc
	cp $(METAL_VIEWS)/me_engine.lef $(METAL_VIEWS)/me_engine_ss.lib $(METAL_VIEWS)/me_engine_tt.lib \
	  $(METAL_VIEWS)/me_engine_ff.lib $(METAL_DIR)/handoff/

# both top revisions with the changed engine: their own layouts as they are, the changed engine's stream merged in
METAL_TOP_DIR := $(BUILD)/me_top_metal
METAL_ECO_DIR := $(BUILD)/me_top_eco_metal
metal_signoff_vars = -D variant=metal -D engine_views=$(METAL_VIEWS) -D engine_gds=$(METAL_DIR)/6_final.gds \
  -D engine_report=$(BUILD)/signoff/$(METAL)/report.json

$(METAL_TOP_DIR)/6_final.gds: $(BUILD)/me_top/6_final.odb $(METAL_DIR)/6_final.gds $(METAL_VIEWS)/me_engine.lef \
  scripts/merge_gds_top.py
	@mkdir -p $(@D)
	@echo "layout stream of me_top with $(METAL)"
	@$(PYTHON_EXE) scripts/merge_gds_top.py $(BUILD)/me_top/6_final.def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$(TECH_LEF) $(CELL_LEFS) $(METAL_VIEWS)/me_engine.lef" "$(CELL_GDS)" "$(METAL_DIR)/6_final.gds" \
	  > $(@D)/6_final.gds.log 2>&1 || { tail -20 $(@D)/6_final.gds.log; exit 1; }
	@mv $@.new $@

$(METAL_ECO_DIR)/6_final.gds: $(BUILD)/me_top_eco/6_final.odb $(METAL_DIR)/6_final.gds $(METAL_VIEWS)/me_engine.lef \
  scripts/merge_gds_top.py
	@mkdir -p $(@D)
	@echo "layout stream of me_top_eco with $(METAL)"
	@$(PYTHON_EXE) scripts/merge_gds_top.py $(BUILD)/me_top_eco/6_final.def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$(TECH_LEF) $(CELL_LEFS) $(METAL_VIEWS)/me_engine.lef" "$(CELL_GDS)" "$(METAL_DIR)/6_final.gds" \
	  > $(@D)/6_final.gds.log 2>&1 || { tail -20 $(@D)/6_final.gds.log; exit 1; }
	@mv $@.new $@

.PHONY: signoff-metal-top signoff-metal-eco check-own-metal check-own-eco-metal signoff-metal

signoff-metal-top: $(METAL_TOP_DIR)/6_final.gds $(METAL_OUTPUTS) $(BUILD)/me_top/power_sources.toml
	signoff run signoff/me_top.toml $(metal_signoff_vars) -D power_sources=$(BUILD)/me_top/power_sources.toml \
	  $(SIGNOFF_FLAGS)

signoff-metal-eco: $(METAL_ECO_DIR)/6_final.gds $(METAL_OUTPUTS) $(BUILD)/me_top/power_sources.toml
	signoff run signoff/me_top_eco.toml $(metal_signoff_vars) -D power_sources=$(BUILD)/me_top/power_sources.toml \
	  -D base_build=$(BUILD)/me_top -D eco_build=$(BUILD)/me_top_eco $(SIGNOFF_FLAGS)

# the project's own checks with the changed engine: four-state on the patched RTL, scan, SLVT, the drop split and flat
# timing, each top revision's own layout as it is
metal_check_vars = CHECK_ENGINE_NETLIST=$(METAL_DIR)/6_final.v IR_ENGINE=$(METAL) \
  FLAT_ENGINE_NETLIST=$(call signoff_or_flow,$(METAL),layout/final.v,6_final.v) \
  FLAT_ENGINE_SPEF=$(call signoff_or_flow,$(METAL),parasitics/SS.spef,6_final.spef)

check-own-metal:
	@status=0; \
	for step in check-xstate check-scan-engine check-scan-top check-slvt check-ir-split check-flat-timing; do \
	  $(MAKE) --no-print-directory $$step $(metal_check_vars) XSTATE_RTL=$(METAL_SRC)/rtl IR_TOP=me_top_metal \
	    IR_TOP_LIMITS=me_top FLAT_PENDING_KEY=me_top_metal_flat_setup CHECKS_WORK=$(CHECKS_WORK)/metal \
	    || { echo "check-own-metal: $$step failed"; status=1; }; \
	done; \
	exit $$status

check-own-eco-metal:
	@status=0; \
	for step in check-scan-top check-slvt check-ir-split check-flat-timing; do \
	  $(MAKE) --no-print-directory $$step $(metal_check_vars) CHECK_TOP_NETLIST=$(BUILD)/me_top_eco/6_final.v \
	    IR_TOP=me_top_eco_metal IR_TOP_LIMITS=me_top_eco FLAT_SDC=constraints/me_top_eco_func.sdc \
	    FLAT_PENDING_KEY=me_top_eco_metal_flat_setup \
	    FLAT_TOP_NETLIST=$(call signoff_or_flow,me_top_eco_metal,layout/final.v,6_final.v) \
	    FLAT_TOP_SPEF=$(call signoff_or_flow,me_top_eco_metal,parasitics/SS.spef,6_final.spef) \
	    CHECKS_WORK=$(CHECKS_WORK)/eco_metal || { echo "check-own-eco-metal: $$step failed"; status=1; }; \
	done; \
	exit $$status

# every revision's sign-off and checks with the changed engine, one run at a time
signoff-metal:
	@status=0; \
	for step in signoff-metal-engine signoff-metal-top signoff-metal-eco check-metal equiv-metal check-own-metal \
	  check-own-eco-metal; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-metal: $$step failed"; status=1; }; \
	done; \
	exit $$status

# hand-off views of both top revisions with the changed engine: the top's own netlist, abstract, wires and constraints
# as they are, its timing views written again with the changed engine's, each corner in a session of its own, and the
# stream with the changed engine's
define metal_top_views
$(2)/views/$(1)_ss.lib: $(BUILD)/$(1)/6_final.odb $(METAL_VIEWS)/me_engine_ss.lib flow/top/views.tcl
	@mkdir -p $(2)/views
	@$(call metal_top_env,$(1)) LIBS='$(SS_LIBS) $(METAL_VIEWS)/me_engine_ss.lib' VIEW_CORNER=ss VIEW_LIB=$$@ \
	  $$(call pnr_run,flow/top/views.tcl,$(2)/views/views_ss.log)

$(2)/views/$(1)_tt.lib: $(BUILD)/$(1)/6_final.odb $(METAL_VIEWS)/me_engine_tt.lib flow/top/views.tcl
	@mkdir -p $(2)/views
	@$(call metal_top_env,$(1)) LIBS='$(TT_LIBS) $(METAL_VIEWS)/me_engine_tt.lib' VIEW_CORNER=tt VIEW_LIB=$$@ \
	  $$(call pnr_run,flow/top/views.tcl,$(2)/views/views_tt.log)

$(2)/views/$(1)_ff.lib: $(BUILD)/$(1)/6_final.odb $(METAL_VIEWS)/me_engine_ff.lib flow/top/views.tcl
	@mkdir -p $(2)/views
	@$(call metal_top_env,$(1)) LIBS='$(FF_LIBS) $(METAL_VIEWS)/me_engine_ff.lib' VIEW_CORNER=ff VIEW_LIB=$$@ \
	  $$(call pnr_run,flow/top/views.tcl,$(2)/views/views_ff.log)

handoff-metal-$(1): $(2)/6_final.gds $(2)/views/$(1)_ss.lib $(2)/views/$(1)_tt.lib $(2)/views/$(1)_ff.lib \
  $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $(2)/handoff
	cp $(2)/6_final.gds $(2)/handoff/$(1).gds
	cp $(BUILD)/$(1)/6_final.v $(2)/handoff/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $(2)/handoff/$(1).spef
	cp $(BUILD)/$(1)/6_final.def $(2)/handoff/$(1).def
	cp $(BUILD)/$(1)/views/$(1).lef $(2)/views/$(1)_ss.lib $(2)/views/$(1)_tt.lib $(2)/views/$(1)_ff.lib $(2)/handoff/
	cp $(BUILD)/$(1)/views/$(1)_func.sdc $(BUILD)/$(1)/views/$(1)_ports.sdc $(2)/handoff/
	cd $(2)/handoff && sha256sum $(1)* > SHA256SUMS
endef

# The view session reads the top revision's layout, wires and constraints where its own views were written.
metal_top_env = OUT_DIR=$(BUILD)/$(1) SDC=$(BUILD)/$(1)/views/$(1)_func.sdc CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(METAL_VIEWS)/me_engine.lef' DONT_USE='$(TOP_DONT_USE)'

$(eval $(call metal_top_views,me_top,$(METAL_TOP_DIR)))
$(eval $(call metal_top_views,me_top_eco,$(METAL_ECO_DIR)))

.PHONY: handoff-metal-me_top handoff-metal-me_top_eco

# CI: the metal-only stage on the engine's layout, what it touched, and its proof
$(call ci_step,ci-engine,metal-engine,final-engine,layout,$(METAL_DIR)/6_final.odb $(METAL_OUTPUTS))
$(call ci_step,ci-engine,check-metal,metal-engine engine-views,checks)
$(call ci_step,ci-engine,equiv-metal,metal-engine,checks)
