# ECO revision of the top: a script on the base revision's routed database, then its stream, views, equivalence
# and checks
# This file is read ahead of top.mk, so its targets and prerequisites name the build folders directly, and only its
# recipes use the top's variables.

ECO := me_top_eco
ECO_DIR := $(BUILD)/$(ECO)
ECO_BASE_DIR ?= $(BUILD)/me_top
ECO_ENGINE_VIEWS ?= $(BUILD)/me_engine/views
ECO_ENGINE_GDS ?= $(BUILD)/me_engine/6_final.gds
ECO_SDC := constraints/me_top_eco_func.sdc
ECO_SDC_FILES := constraints/me_top_eco_func.sdc constraints/me_top_eco_shift.sdc constraints/me_top_eco_ports.sdc
ECO_CONFIG := signoff/$(ECO).toml
ECO_SCRIPTS := eco/eco.tcl eco/final_repair.tcl eco/layout.tcl eco/pins.tcl eco/final_report.tcl flow/top/extract.tcl
ECO_HOOKS := tools/top/eco_setup.tcl tools/top/eco_hold.tcl tools/top/setup.tcl tools/pnr_setup.tcl tools/top/report.tcl
ECO_DISTURBANCE_LIMIT_PCT := 4

# The ECO reads the base revision's routed database and its extracted wires, and times both corners with the
# engines by their own views.
eco_env = OUT_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE_DIR) \
  LIBS='$(SS_LIBS) $(ECO_ENGINE_VIEWS)/me_engine_ss.lib' FAST_LIBS='$(FF_LIBS) $(ECO_ENGINE_VIEWS)/me_engine_ff.lib' \
  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(ECO_ENGINE_VIEWS)/me_engine.lef' DONT_USE='$(TOP_PNR_DONT_USE)' \
  FLOW_HOOK_LOAD=tools/top/eco_setup.tcl FLOW_HOOK_HOLD=tools/top/eco_hold.tcl

$(ECO_DIR)/eco.hash: $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef $(ECO_SDC_FILES) $(ECO_SCRIPTS) \
  $(ECO_ENGINE_VIEWS)/me_engine_ss.lib $(ECO_ENGINE_VIEWS)/me_engine_ff.lib $(ECO_ENGINE_VIEWS)/me_engine.lef \
  flow/top/settings.tcl flow/top/settings_route.tcl flow/common/load.tcl flow/common/report.tcl $(ECO_HOOKS) FORCE
	$(call top_stamp_recipe,$(PNR_SETTINGS) $(TOP_PNR_DONT_USE) $(notdir $(FF_LIBS)))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco.hash
	@echo "ECO of $(TOP) on $(ECO_BASE_DIR)/6_final.odb"
	@$(eco_env) SDC=$(ECO_SDC) $(call pnr_run,eco/eco.tcl,$(ECO_DIR)/6_final.log)
	@$(call extract_run,$(TECH_LEF) $(CELL_LEFS) $(ECO_ENGINE_VIEWS)/me_engine.lef,$(ECO_DIR)/6_final.def,$(ECO_DIR)/6_final.spef)
	@echo "last repairs of $(ECO) on its extracted wires"
	@$(eco_env) SDC=$(ECO_SDC) $(call pnr_run,eco/final_repair.tcl,$(ECO_DIR)/6_final_repair.log)
	@$(call extract_run,$(TECH_LEF) $(CELL_LEFS) $(ECO_ENGINE_VIEWS)/me_engine.lef,$(ECO_DIR)/6_final.def,$(ECO_DIR)/6_final.spef)
	@$(eco_env) SDC=$(ECO_SDC) FLOW_HOOK_REPORT=tools/top/report.tcl \
	  $(call pnr_run,eco/final_report.tcl,$(ECO_DIR)/6_final_report.log)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.sdc: $(ECO_DIR)/6_final.odb

# each mode's timing on the extracted wires, at both corners
$(ECO_DIR)/6_final_func.rpt $(ECO_DIR)/6_final_shift.rpt: $(ECO_DIR)/6_final_%.rpt: $(ECO_DIR)/6_final.odb \
  constraints/me_top_eco_%.sdc eco/timing.tcl
	@$(eco_env) SDC=constraints/me_top_eco_$*.sdc MODE=$* $(call pnr_run,eco/timing.tcl,$(ECO_DIR)/6_final_$*.log)
	@echo "$(ECO) $*: $$(grep -E '^(setup|hold) ' $@ | paste -sd ' ')"

# layout stream, merged as the base revision's
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_ENGINE_GDS) scripts/merge_gds_top.py
	@echo "layout stream of $(ECO)"
	@$(PYTHON_EXE) scripts/merge_gds_top.py $(ECO_DIR)/6_final.def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$(TECH_LEF) $(CELL_LEFS) $(ECO_ENGINE_VIEWS)/me_engine.lef" "$(CELL_GDS)" "$(ECO_ENGINE_GDS)" \
	  > $(ECO_DIR)/6_final.gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_final.gds.log; exit 1; }
	@mv $@.new $@

# hand-off views
# Each corner's timing view comes from a session of its own, on the ECO layout and its extracted wires, with the
# engines by their views of that corner, from constraints without the port drivers.
ECO_VIEWS := $(ECO_DIR)/views
ECO_HANDOFF := $(ECO_DIR)/handoff
eco_view_env = OUT_DIR=$(ECO_DIR) SDC=$(ECO_VIEWS)/me_top_eco_func.sdc CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(ECO_ENGINE_VIEWS)/me_engine.lef' DONT_USE='$(TOP_DONT_USE)'

$(ECO_VIEWS)/me_top_eco.lef $(ECO_VIEWS)/me_top_eco_ss.lib &: $(ECO_DIR)/6_final.odb flow/top/views.tcl $(ECO_SDC_FILES)
	@mkdir -p $(ECO_VIEWS)
	@cp $(ECO_SDC) $(ECO_VIEWS)/
	@grep -v '^set_driving_cell' constraints/me_top_eco_ports.sdc > $(ECO_VIEWS)/me_top_eco_ports.sdc
	@$(eco_view_env) LIBS='$(SS_LIBS) $(ECO_ENGINE_VIEWS)/me_engine_ss.lib' VIEW_CORNER=ss \
	  VIEW_LIB=$(ECO_VIEWS)/me_top_eco_ss.lib VIEW_LEF=$(ECO_VIEWS)/me_top_eco.lef \
	  $(call pnr_run,flow/top/views.tcl,$(ECO_VIEWS)/views_ss.log)

$(ECO_VIEWS)/me_top_eco_tt.lib: $(ECO_VIEWS)/me_top_eco_ss.lib
	@$(eco_view_env) LIBS='$(TT_LIBS) $(ECO_ENGINE_VIEWS)/me_engine_tt.lib' VIEW_CORNER=tt VIEW_LIB=$@ \
	  $(call pnr_run,flow/top/views.tcl,$(ECO_VIEWS)/views_tt.log)

$(ECO_VIEWS)/me_top_eco_ff.lib: $(ECO_VIEWS)/me_top_eco_ss.lib
	@$(eco_view_env) LIBS='$(FF_LIBS) $(ECO_ENGINE_VIEWS)/me_engine_ff.lib' VIEW_CORNER=ff VIEW_LIB=$@ \
	  $(call pnr_run,flow/top/views.tcl,$(ECO_VIEWS)/views_ff.log)

handoff-eco: $(ECO_DIR)/6_final.gds $(ECO_VIEWS)/me_top_eco.lef $(ECO_VIEWS)/me_top_eco_ss.lib \
  $(ECO_VIEWS)/me_top_eco_tt.lib $(ECO_VIEWS)/me_top_eco_ff.lib
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_DIR)/6_final.gds $(ECO_HANDOFF)/me_top_eco.gds
	cp $(ECO_DIR)/6_final.v $(ECO_HANDOFF)/me_top_eco.v
	cp $(ECO_DIR)/6_final.spef $(ECO_HANDOFF)/me_top_eco.spef
	cp $(ECO_DIR)/6_final.def $(ECO_HANDOFF)/me_top_eco.def
	cp $(ECO_VIEWS)/me_top_eco.lef $(ECO_VIEWS)/me_top_eco_ss.lib $(ECO_VIEWS)/me_top_eco_tt.lib \
	  $(ECO_VIEWS)/me_top_eco_ff.lib $(ECO_HANDOFF)/
	cp $(ECO_SDC_FILES) $(ECO_HANDOFF)/
	cd $(ECO_HANDOFF) && sha256sum me_top_eco* > SHA256SUMS

# The ECO netlist against the base revision's, register by register with every port compared, scan included, and
# the engines compared at their pins. The job runs in the real build folder, because the checker refuses a path
# through a symbolic link, with its inputs one folder below.
equiv-eco: $(ECO_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.odb
	@echo "equivalence of $(ECO_DIR)/6_final.v with $(ECO_BASE_DIR)/6_final.v"
	@rm -rf $(ECO_DIR)/equiv
	@mkdir -p $(ECO_DIR)/equiv/net
	@cp $(ECO_BASE_DIR)/6_final.v $(ECO_DIR)/equiv/net/base.v
	@cp $(ECO_DIR)/6_final.v $(ECO_DIR)/equiv/net/eco.v
	@job=$$(realpath $(ECO_DIR)/equiv); \
	libraries=$$(for lib in $(SS_LIBS) $(ECO_ENGINE_VIEWS)/me_engine_ss.lib; do printf "'%s', " $$(realpath $$lib); done); \
	{ echo "input_paths: ['net/base.v', 'net/eco.v']"; \
	  echo "verilog_design1_top: 'me_top'"; \
	  echo "verilog_design2_top: 'me_top'"; \
	  echo "liberty_files: [$${libraries%, }]"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $${EQUIV_WALL_S:-1800}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $$job/job.yaml; \
	cd $$job && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status; }

# cells added, resized and moved against the base revision, and the clock cells changed
eco_disturbance_run = $(CHECK_PYTHON) checks/eco_disturbance.py $(ECO_BASE_DIR)/6_final.def $(1) \
  --limit $(ECO_DISTURBANCE_LIMIT_PCT) --block me_engine --clock clk --clock ring_clk

check-eco-disturbance: $(ECO_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.odb
	@$(call eco_disturbance_run,$(ECO_DIR)/6_final.def)

# sign-off by the installed command, outside CI; the engine's own and the base revision's must have run first
signoff-eco: $(ECO_DIR)/6_final.gds $(ECO_BASE_DIR)/power_sources.toml $(ECO_ENGINE_VIEWS)/me_engine_ss.lib \
  $(ECO_ENGINE_VIEWS)/me_engine_tt.lib $(ECO_ENGINE_VIEWS)/me_engine_ff.lib $(ECO_ENGINE_VIEWS)/me_engine.lef
	signoff run $(ECO_CONFIG) -D power_sources=$(ECO_BASE_DIR)/power_sources.toml -D base_build=$(ECO_BASE_DIR) \
	  -D eco_build=$(ECO_DIR) -D engine_views=$(ECO_ENGINE_VIEWS) -D engine_gds=$(ECO_ENGINE_GDS) $(SIGNOFF_FLAGS)

.PHONY: eco-top timing-eco gds-eco handoff-eco equiv-eco check-eco-disturbance signoff-eco clean-eco

eco-top: $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final_func.rpt $(ECO_DIR)/6_final_shift.rpt
timing-eco: $(ECO_DIR)/6_final_func.rpt $(ECO_DIR)/6_final_shift.rpt
gds-eco: $(ECO_DIR)/6_final.gds

clean-eco:
	rm -rf $(ECO_DIR)
