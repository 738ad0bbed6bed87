SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# engine partition
ENGINE := me_engine
ENGINE_DIR := $(BUILD)/$(ENGINE)
ENGINE_RTL ?= $(call design_files,designs/$(ENGINE).json)
ENGINE_SDC := constraints/$(ENGINE).sdc
ENGINE_CONFIG := signoff/$(ENGINE).toml
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

ENGINE_EQUIV_STAGE := 6_final

# continuous integration
# Each CI step is a make of its own, started once the steps that it follows have passed, so that independent steps run
# side by side on their own share of the cores. A step's make takes the products of every other step as up to date
# (-o) and never looks behind them, because two makes that reach one stage stamp race on its .hash.new file. A step
# must therefore follow every step whose products it reads.
CI_TARGETS := ci-engine
CI_DIR := $(BUILD)/ci
CI_PRODUCTS :=

# cores of each share on the 15-core CI machine: the top's bench with its mutants and coverage, and the checks keep
# to cores 6 to 14, while the layouts, held to PNR_THREADS, may take any core, so that they can move off a core that
# other work holds
CI_CORES_layout := 0-14
CI_CORES_bench := 6-10
CI_CORES_checks := 11-14

# a step: lane, step, the steps that it follows, share of the cores, files that this step alone builds
ci_step = $(eval $(call ci_step_rule,$(1),$(2),$(3),$(4),$(5)))
define ci_step_rule
CI_STEPS_$(1) += $(2)
CI_PRODUCTS += $(5)
.PHONY: ci/$(2)
ci/$(2): $(addprefix ci/,$(3))
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/$(2).failed; \
	for before in $(3); do \
	  if [ -e $(CI_DIR)/$$$$before.failed ]; then \
	    echo "$(1): $(2) not run, because $$$$before did not pass"; echo "not run" > $(CI_DIR)/$(2).failed; exit 0; \
	  fi; \
	done; \
	start=$$$$(date +%s); \
	taskset -c $(CI_CORES_$(4)) $$(MAKE) --no-print-directory $$(addprefix -o ,$$(filter-out $(5),$$(CI_PRODUCTS))) \
	  SIGNOFF_JOBS=$$$$(taskset -c $(CI_CORES_$(4)) nproc) $(2) \
	  || { echo "$(1): $(2) failed"; echo failed > $(CI_DIR)/$(2).failed; }; \
	echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# a lane passes when every one of its steps has passed
define ci_lane_rule
.PHONY: $(1)
$(1): $(addprefix ci/,$(CI_STEPS_$(1)))
	@status=0; \
	for step in $(CI_STEPS_$(1)); do \
	  if [ -e $(CI_DIR)/$$$$step.failed ]; then echo "$(1): $$$$step $$$$(cat $(CI_DIR)/$$$$step.failed)"; status=1; fi; \
	done; \
	exit $$$$status
endef

include tools/common.mk
include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

# content stamps
# A stage depends on the stamp of its inputs, and a stamp is rewritten only when the hash of their content and
# settings changes, so a stage reruns on content and never on file dates alone.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: inputs changed"; fi
endef

$(eval $(call stamp,$(ENGINE_DIR)/synth.hash,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call stamp,$(ENGINE_DIR)/floorplan.hash,$(ENGINE_DIR)/1_synth.v $(ENGINE_SDC) flow/engine/floorplan.tcl flow/engine/pdn.tcl flow/engine/settings.tcl flow/common/load.tcl flow/common/scan.tcl $(PNR_INPUTS),$(PNR_SETTINGS)))
$(eval $(call stamp,$(ENGINE_DIR)/place.hash,$(ENGINE_DIR)/2_floorplan.odb $(ENGINE_SDC) flow/engine/place.tcl flow/engine/settings.tcl $(filter-out flow/common/clock.tcl flow/common/congestion.tcl,$(FLOW_COMMON)) $(PNR_INPUTS),$(PNR_SETTINGS)))
$(eval $(call stamp,$(ENGINE_DIR)/cts.hash,$(ENGINE_DIR)/3_place.odb $(ENGINE_SDC) flow/engine/cts.tcl flow/engine/settings.tcl flow/engine/settings_route.tcl $(FLOW_COMMON) $(PNR_INPUTS) $(ENGINE_LATE_HOOKS),$(PNR_SETTINGS) $(notdir $(FF_LIBS))))
$(eval $(call stamp,$(ENGINE_DIR)/route.hash,$(ENGINE_DIR)/4_cts.odb $(ENGINE_SDC) flow/engine/route.tcl flow/engine/settings.tcl flow/engine/settings_route.tcl $(FLOW_COMMON) $(PNR_INPUTS) $(ENGINE_LATE_HOOKS),$(PNR_SETTINGS) $(notdir $(FF_LIBS))))
$(eval $(call stamp,$(ENGINE_DIR)/final.hash,$(ENGINE_DIR)/5_2_route.odb $(ENGINE_SDC) flow/engine/final.tcl flow/engine/settings.tcl flow/engine/settings_route.tcl $(FLOW_COMMON) $(PNR_INPUTS) $(ENGINE_LATE_HOOKS),$(PNR_SETTINGS) $(notdir $(FF_LIBS))))

FORCE:

.PHONY: synth-engine floorplan-engine place-engine cts-engine route-engine final-engine gds-engine views-engine \
	handoff-engine check-floorplan-engine slack-engine route-check-engine early-engine bench-engine signoff-engine \
	images-engine ci-engine test clean-engine FORCE

synth-engine: $(ENGINE_DIR)/1_synth.v
floorplan-engine: $(ENGINE_DIR)/2_floorplan.odb
place-engine: $(ENGINE_DIR)/3_place.odb
cts-engine: $(ENGINE_DIR)/4_cts.odb
route-engine: $(ENGINE_DIR)/5_2_route.odb
final-engine: $(ENGINE_DIR)/6_final.odb
gds-engine: $(ENGINE_DIR)/6_final.gds
views-engine: $(ENGINE_VIEWS)/me_engine.lef $(ENGINE_VIEWS)/me_engine_ss.lib $(ENGINE_VIEWS)/me_engine_tt.lib \
	$(ENGINE_VIEWS)/me_engine_ff.lib

# layout stream: the platform's cell layouts read in place, the fakeram macros left as black boxes, since the
# platform has no layout for them
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/6_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(ENGINE_DIR)/6_final.def $@.new $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" "$(CELL_GDS)" 'fakeram.*' > $(ENGINE_DIR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(ENGINE_DIR)/6_final.gds.log; exit 1; }
	mv $@.new $@

# hand-off views
ENGINE_HANDOFF := $(ENGINE_DIR)/handoff

handoff-engine: $(ENGINE_DIR)/6_final.gds views-engine
	@mkdir -p $(ENGINE_HANDOFF)
	cp $(ENGINE_DIR)/6_final.gds $(ENGINE_HANDOFF)/me_engine.gds
	cp $(ENGINE_DIR)/6_final.v $(ENGINE_HANDOFF)/me_engine.v
	cp $(ENGINE_DIR)/6_final.spef $(ENGINE_HANDOFF)/me_engine.spef
	cp $(ENGINE_DIR)/6_final.def $(ENGINE_HANDOFF)/me_engine.def
	cp $(ENGINE_SDC) $(ENGINE_HANDOFF)/me_engine.sdc
	cp $(ENGINE_VIEWS)/me_engine.lef $(ENGINE_VIEWS)/me_engine_ss.lib $(ENGINE_VIEWS)/me_engine_tt.lib \
	  $(ENGINE_VIEWS)/me_engine_ff.lib $(ENGINE_HANDOFF)/
	cd $(ENGINE_HANDOFF) && sha256sum me_engine* > SHA256SUMS

# floorplan and scan targets on the placed engine; a miss fails unless signoff/pending lists me_engine_floorplan
check-floorplan-engine: $(ENGINE_DIR)/3_place.odb
	CHECK_DEF=$(ENGINE_DIR)/3_place.def CHECK_SETTINGS=flow/engine/settings.tcl CHECK_REPORT=$(ENGINE_DIR)/3_place.check.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $(ENGINE_DIR)/3_place.check.log 2>&1 || true
	@grep -E '^(PASS|FAIL)|passed, ' $(ENGINE_DIR)/3_place.check.log
	@tail -1 $(ENGINE_DIR)/3_place.check.log | grep -q ' 0 failed$$' \
	  || grep -qs '^me_engine_floorplan ' signoff/pending \
	  || { echo "check-floorplan-engine: floorplan or scan targets missed, and signoff/pending does not list me_engine_floorplan"; exit 1; }

# negative slack fails unless signoff/pending lists it, placed under me_engine_placed_slack, routed under
# me_engine_routed_slack (setup) and me_engine_routed_hold
slack_check = wns=$$(awk '/^$(2)/ {print $$NF}' $(1)); \
	echo "$(ENGINE) $(3): $$wns ps"; \
	if awk -v wns="$$wns" 'BEGIN {exit !(wns == "" || wns < 0)}'; then \
	  grep -qs '^$(4) ' signoff/pending || { echo "slack-engine: $(3) negative or missing, and signoff/pending does not list $(4)"; exit 1; }; \
	fi

slack-engine: $(ENGINE_DIR)/3_place.odb $(ENGINE_DIR)/6_final.odb
	@status=0; \
	$(call slack_check,$(ENGINE_DIR)/3_place.rpt,wns max,placed setup WNS at SS,me_engine_placed_slack) || status=1; \
	$(call slack_check,$(ENGINE_DIR)/6_final.rpt,setup ss,routed setup WNS at SS,me_engine_routed_slack) || status=1; \
	$(call slack_check,$(ENGINE_DIR)/6_final.rpt,hold ss,routed hold WNS at SS,me_engine_routed_hold) || status=1; \
	$(call slack_check,$(ENGINE_DIR)/6_final.rpt,hold ff,routed hold WNS at FF,me_engine_routed_hold) || status=1; \
	exit $$status

# router markers and unrouted nets fail unless signoff/pending lists them under me_engine_route
route-check-engine: $(ENGINE_DIR)/6_final.odb
	@grep -E '^(route_violations|unrouted_nets) ' $(ENGINE_DIR)/6_final.rpt
	@awk '/^(route_violations|unrouted_nets) / && $$2 != 0 {bad = 1} END {exit bad}' $(ENGINE_DIR)/6_final.rpt \
	  || grep -qs '^me_engine_route ' signoff/pending \
	  || { echo "route-check-engine: router markers or unrouted nets that signoff/pending does not list"; exit 1; }

# sign-off by the installed command
bench-engine:
	signoff run $(ENGINE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/me_engine.bench

# the whole sign-off of the routed engine, outside CI
signoff-engine: $(ENGINE_DIR)/6_final.gds
	signoff run $(ENGINE_CONFIG) $(SIGNOFF_FLAGS)

early-engine: $(ENGINE_DIR)/3_place.odb
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/3_place.def --out $(BUILD)/signoff/me_engine.early

images-engine: $(ENGINE_DIR)/3_place.odb
	IMAGE_DEF=$(ENGINE_DIR)/3_place.def IMAGE_STEM=$(ENGINE_DIR)/3_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/save_image.tcl > $(ENGINE_DIR)/3_place.image.log 2>&1

# CI steps of the engine
$(call ci_step,ci-engine,bench-engine,,checks)
$(call ci_step,ci-engine,place-engine,,layout,$(ENGINE_DIR)/3_place.odb)
$(call ci_step,ci-engine,early-engine,place-engine,checks)
$(call ci_step,ci-engine,check-floorplan-engine,place-engine,checks)
$(call ci_step,ci-engine,final-engine,place-engine,layout,$(ENGINE_DIR)/6_final.odb)
$(call ci_step,ci-engine,slack-engine,final-engine,checks)
$(call ci_step,ci-engine,route-check-engine,final-engine,checks)
$(call ci_step,ci-engine,equiv-engine,final-engine,checks)

clean-engine:
	rm -rf $(ENGINE_DIR)

# the CI lanes in one make, their steps side by side as far as their order allows; each block of the log is one step
$(foreach lane,$(CI_TARGETS),$(eval $(call ci_lane_rule,$(lane))))

test:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory --keep-going --output-sync=recurse \
	  -j $(words $(foreach lane,$(CI_TARGETS),$(CI_STEPS_$(lane)))) $(CI_TARGETS) || status=1; \
	echo "test: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# every level from a clean checkout to GDS, the ECO and metal revisions included, the sign-off command on each, then
# the project's own checks; outside CI
.PHONY: signoff handoff
signoff:
	@status=0; \
	for step in signoff-engine signoff-top signoff-eco equiv-eco check-own check-own-eco check-eco-disturbance \
	  signoff-metal-engine signoff-metal-top signoff-metal-eco check-metal equiv-metal check-own-metal \
	  check-own-eco-metal; do \
	  $(MAKE) $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# hand-off views of both levels, of the ECO revision and of the metal revision (the changed engine and both tops
# with it): GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: handoff-engine handoff-top handoff-eco handoff-metal handoff-metal-me_top handoff-metal-me_top_eco

# the layout pictures of doc/images, drawn from the routed DEF of each level and reduced for the README
.PHONY: doc-images
doc-images: $(ENGINE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(BUILD)/me_top_eco/6_final.odb
	IMAGE_DEF=$(ENGINE_DIR)/6_final.def IMAGE_STEM=$(ENGINE_DIR)/6_final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/save_image.tcl > $(ENGINE_DIR)/6_final.image.log 2>&1
	ENGINE_LEF=$(ENGINE_LEF) IMAGE_DEF=$(abspath $(TOP_DIR)/6_final.def) IMAGE_PREFIX=$(abspath $(TOP_DIR)/6_final) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/top/image.tcl > $(TOP_DIR)/6_final.image.log 2>&1
	convert $(ENGINE_DIR)/6_final.png -resize 900x -colors 64 doc/images/me_engine_layout.png
	convert $(TOP_DIR)/6_final_cells.png -resize 1200x -colors 64 doc/images/me_top_layout.png
	ENGINE_LEF=$(ENGINE_LEF) IMAGE_DEF=$(abspath $(BUILD)/me_top_eco/6_final.def) \
	  IMAGE_PREFIX=$(abspath $(BUILD)/me_top_eco/6_final) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/image.tcl > $(BUILD)/me_top_eco/6_final.image.log 2>&1
	convert $(BUILD)/me_top_eco/6_final_cells.png -resize 1200x -colors 64 doc/images/me_top_eco_layout.png

# placed cells of the block by class, and hold buffers by the path that they repair, from the routed DEFs; the block
# counts eight engines and the top, taps, fill and decap apart
.PHONY: cell-classes
cell-classes: $(ENGINE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	CLASS_DEF=$(ENGINE_DIR)/6_final.def CLASS_OUT=$(BUILD)/cell_classes_engine.txt \
	  openroad -no_init -no_splash -exit scripts/cell_classes.tcl > $(BUILD)/cell_classes_engine.log 2>&1 \
	  || { tail -5 $(BUILD)/cell_classes_engine.log; exit 1; }
	CLASS_DEF=$(TOP_DIR)/6_final.def CLASS_OUT=$(BUILD)/cell_classes_top.txt MACRO_LEFS='$(MACRO_LEFS) $(ENGINE_LEF)' \
	  openroad -no_init -no_splash -exit scripts/cell_classes.tcl > $(BUILD)/cell_classes_top.log 2>&1 \
	  || { tail -5 $(BUILD)/cell_classes_top.log; exit 1; }
	@engines=$$(grep -o 'u_engine[0-9]* me_engine' $(TOP_DIR)/6_final.def | wc -l); \
	engine=$$(awk '$$1 == "placed_logic" {print $$2}' $(BUILD)/cell_classes_engine.txt); \
	top=$$(awk '$$1 == "placed_logic" {print $$2}' $(BUILD)/cell_classes_top.txt); \
	engine_spares=$$(awk '$$1 == "spare" {print $$2}' $(BUILD)/cell_classes_engine.txt); \
	top_spares=$$(awk '$$1 == "spare" {print $$2}' $(BUILD)/cell_classes_top.txt); \
	[ -n "$$engine" ] && [ -n "$$top" ] && [ -n "$$engine_spares" ] && [ -n "$$top_spares" ] && [ "$$engines" -gt 0 ] \
	  || { echo "cell-classes: a count is missing"; exit 1; }; \
	echo "block: $$engines engines of $$engine placed cells and a top of $$top, $$((engines * engine + top)) in all;" \
	  "spare cells $$engine_spares an engine and $$top_spares at the top, $$((engines * engine_spares + top_spares)) in all" \
	  | tee $(BUILD)/cell_classes_block.txt
