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

CI_TARGETS := ci-engine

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
$(eval $(call stamp,$(ENGINE_DIR)/floorplan.hash,$(ENGINE_DIR)/1_synth.v $(ENGINE_SDC) flow/engine/floorplan.tcl flow/engine/pdn.tcl flow/engine/settings.tcl $(FLOW_COMMON) $(PNR_INPUTS),$(PNR_SETTINGS)))
$(eval $(call stamp,$(ENGINE_DIR)/place.hash,$(ENGINE_DIR)/2_floorplan.odb $(ENGINE_SDC) flow/engine/place.tcl flow/engine/settings.tcl $(FLOW_COMMON) $(PNR_INPUTS),$(PNR_SETTINGS)))

FORCE:

.PHONY: synth-engine floorplan-engine place-engine check-floorplan-engine slack-engine early-engine bench-engine \
	images-engine ci-engine test clean-engine FORCE

synth-engine: $(ENGINE_DIR)/1_synth.v
floorplan-engine: $(ENGINE_DIR)/2_floorplan.odb
place-engine: $(ENGINE_DIR)/3_place.odb

# floorplan and scan targets on the placed engine
check-floorplan-engine: $(ENGINE_DIR)/3_place.odb
	CHECK_DEF=$(ENGINE_DIR)/3_place.def CHECK_SETTINGS=flow/engine/settings.tcl CHECK_REPORT=$(ENGINE_DIR)/3_place.check.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > $(ENGINE_DIR)/3_place.check.log 2>&1 || true
	@grep -E '^(PASS|FAIL)|passed, ' $(ENGINE_DIR)/3_place.check.log
	@tail -1 $(ENGINE_DIR)/3_place.check.log | grep -q ' 0 failed$$'

# negative placed slack fails unless signoff/pending lists it under me_engine_placed_slack
slack-engine: $(ENGINE_DIR)/3_place.odb
	@wns=$$(awk '/^wns max/ {print $$3}' $(ENGINE_DIR)/3_place.rpt); \
	echo "$(ENGINE) placed at SS: WNS $$wns ps"; \
	if awk -v wns="$$wns" 'BEGIN {exit !(wns == "" || wns < 0)}'; then \
	  grep -qs '^me_engine_placed_slack ' signoff/pending || { echo "slack-engine: negative slack that signoff/pending does not list"; exit 1; }; \
	fi

# sign-off by the installed command
bench-engine:
	signoff run $(ENGINE_CONFIG) --only lock,design,bench

early-engine: $(ENGINE_DIR)/3_place.odb
	signoff run $(ENGINE_CONFIG) --early $(ENGINE_DIR)/3_place.def

images-engine: $(ENGINE_DIR)/3_place.odb
	IMAGE_DEF=$(ENGINE_DIR)/3_place.def IMAGE_STEM=$(ENGINE_DIR)/3_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/save_image.tcl > $(ENGINE_DIR)/3_place.image.log 2>&1

# every step runs, and any failure fails the whole
ci-engine:
	@status=0; \
	for step in bench-engine place-engine slack-engine early-engine equiv-engine check-floorplan-engine; do \
	  $(MAKE) $$step || { echo "ci-engine: $$step failed"; status=1; }; \
	done; \
	exit $$status

clean-engine:
	rm -rf $(ENGINE_DIR)

test: $(CI_TARGETS)
