# the project's own checks beside the sign-off command

CHECKS_WORK ?= /tmp/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3

# specification limits that the sign-off command does not hold
SCAN_LIMIT_ENGINE := 1000
SCAN_LIMIT_TOP := 4000
SLVT_LIMIT_PCT := 28
IR_TOTAL_LIMIT_PCT := 2.5
CLOCK_LATENCY_LIMIT_PS := 650
CLOCK_SKEW_LIMIT_PS := 120

# each level's final netlist, or its placed one until the level is routed
level_netlist = $(firstword $(wildcard $(1)/6_final.v) $(1)/3_place.v)
CHECK_ENGINE_NETLIST ?= $(call level_netlist,$(BUILD)/me_engine)
CHECK_TOP_NETLIST ?= $(call level_netlist,$(BUILD)/me_top)

# the kit's cell models, read in place
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
ICG_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))

# A check that must fail on a bad input passes only if the command fails and prints the expected line, so that a
# crash or a missing file is never taken for a caught fault.
expect_failure = { $(1); } > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -eq 0 ]; then echo "$@: the check passed on its bad input"; exit 1; fi; \
  if ! grep -Eq '$(3)' $(2); then echo "$@: the check failed, but not with /$(3)/"; exit 1; fi; \
  echo "$@: the check fails on its bad input, as it must"

.PHONY: check-xstate check-scan-engine check-scan-top check-slvt check-ir-split check-flat-timing check-own \
  check-xstate-bad check-scan-engine-bad check-slvt-bad check-ir-split-bad check-flat-timing-bad \
  check-flat-timing-rows check-eco-disturbance-bad check-own-bad check-own-eco

# four-state simulation of the RTL from unknown registers
# Assertions are off, because their disable conditions are themselves unknown in the first cycles. The
# testbench's runs check them from a defined reset.
xstate_run = mkdir -p $(2) && \
  { echo $(1)/me_pkg.sv; ls $(1)/*.sv | grep -v '/me_pkg.sv$$'; echo $(MACRO_MODELS) | tr ' ' '\n'; \
    echo '-v $(ICG_MODEL)'; echo tb/xstate_tb.sv; } > $(2)/files.f && \
  { poppy sim -f $(2)/files.f --top xstate_tb --seed 1 -nospecify --no-assert --threads $(CHECK_THREADS) \
    > $(2)/run.log 2>&1; status=$$?; grep -E '^(xstate|XSTATE)|^ERROR' $(2)/run.log | head -30; \
    [ $$status -eq 0 ] && grep -qx 'XSTATE PASS' $(2)/run.log; }

XSTATE_RTL ?= rtl
check-xstate:
	@$(call xstate_run,$(XSTATE_RTL),$(CHECKS_WORK)/xstate)

check-xstate-bad:
	@$(CHECK_PYTHON) checks/bad_input.py remove-reset rtl $(CHECKS_WORK)/xstate_bad/rtl merge.sv "out_valid <= 1'b0;"
	@$(call expect_failure,$(call xstate_run,$(CHECKS_WORK)/xstate_bad/rtl,$(CHECKS_WORK)/xstate_bad),\
	  $(CHECKS_WORK)/xstate_bad/check.log,result_valid is .*x)

# scan shift through every chain, the top with the engine's netlist inside
scan_run = $(CHECK_PYTHON) checks/scan_chains.py $(1) $(2) $(addprefix --cells ,$(CELL_MODELS)) \
  $(addprefix --macros ,$(MACRO_MODELS)) --limit $(3) --clocks clk,ring_clk --work $(4) \
  --simulator 'poppy sim --top scan_shift_tb -nospecify --threads $(CHECK_THREADS)'

check-scan-engine:
	@$(call scan_run,$(CHECK_ENGINE_NETLIST),,$(SCAN_LIMIT_ENGINE),$(CHECKS_WORK)/scan_engine)

check-scan-top:
	@$(call scan_run,$(CHECK_TOP_NETLIST),--block $(CHECK_ENGINE_NETLIST),$(SCAN_LIMIT_TOP),$(CHECKS_WORK)/scan_top)

check-scan-engine-bad:
	@mkdir -p $(CHECKS_WORK)/scan_bad
	@$(CHECK_PYTHON) checks/bad_input.py cut-link $(CHECK_ENGINE_NETLIST) $(CHECKS_WORK)/scan_bad/cut.v
	@$(call expect_failure,$(call scan_run,$(CHECKS_WORK)/scan_bad/cut.v,,$(SCAN_LIMIT_ENGINE),$(CHECKS_WORK)/scan_bad/cut),\
	  $(CHECKS_WORK)/scan_bad/cut.log,scan flops lie on no complete chain)
	@$(CHECK_PYTHON) checks/bad_input.py swap-inputs $(CHECK_ENGINE_NETLIST) $(CHECKS_WORK)/scan_bad/swap.v
	@$(call expect_failure,$(call scan_run,$(CHECKS_WORK)/scan_bad/swap.v,,$(SCAN_LIMIT_ENGINE),$(CHECKS_WORK)/scan_bad/swap),\
	  $(CHECKS_WORK)/scan_bad/swap.log,ends at scan_out|loops back|lie on no complete chain|arrived wrong)

# SLVT share of the whole block
check-slvt:
	@$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_TOP_NETLIST) --block $(CHECK_ENGINE_NETLIST) --limit $(SLVT_LIMIT_PCT)

check-slvt-bad:
	@mkdir -p $(CHECKS_WORK)/slvt_bad
	@$(CHECK_PYTHON) checks/bad_input.py rename-slvt $(CHECK_ENGINE_NETLIST) $(CHECKS_WORK)/slvt_bad/me_engine.v
	@$(call expect_failure,$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_TOP_NETLIST) \
	  --block $(CHECKS_WORK)/slvt_bad/me_engine.v --limit $(SLVT_LIMIT_PCT),$(CHECKS_WORK)/slvt_bad/check.log,SLVT share .* is over)

# static drop of each level against its share, and their sum
IR_ENGINE ?= me_engine
IR_TOP ?= me_top
IR_TOP_LIMITS ?= $(IR_TOP)
ir_run = $(CHECK_PYTHON) checks/ir_split.py --level $(IR_ENGINE) $(1) signoff/me_engine.limits.toml \
  --level $(IR_TOP) $(2) signoff/$(IR_TOP_LIMITS).limits.toml --total $(IR_TOTAL_LIMIT_PCT)

check-ir-split:
	@$(call ir_run,$(BUILD)/signoff/$(IR_ENGINE)/report.json,$(BUILD)/signoff/$(IR_TOP)/report.json)

check-ir-split-bad:
	@$(CHECK_PYTHON) checks/bad_input.py doctor-report me_engine $(BUILD)/signoff/me_engine/report.json \
	  $(CHECKS_WORK)/ir_bad/me_engine.json 0.9
	@$(CHECK_PYTHON) checks/bad_input.py doctor-report me_top $(BUILD)/signoff/me_top/report.json \
	  $(CHECKS_WORK)/ir_bad/me_top.json 1.2
	@$(call expect_failure,$(call ir_run,$(CHECKS_WORK)/ir_bad/me_engine.json,$(CHECKS_WORK)/ir_bad/me_top.json),\
	  $(CHECKS_WORK)/ir_bad/check.log,me_engine: drop .* is over its share)

# flat timing of the top with every engine inside it, on the netlists and parasitics that the sign-off command
# extracted, or the flow's own until it has run
signoff_or_flow = $(firstword $(wildcard $(BUILD)/signoff/$(1)/$(2)) $(BUILD)/$(1)/$(3))
FLAT_TOP_NETLIST ?= $(call signoff_or_flow,me_top,layout/final.v,6_final.v)
FLAT_TOP_SPEF ?= $(call signoff_or_flow,me_top,parasitics/SS.spef,6_final.spef)
FLAT_ENGINE_NETLIST ?= $(call signoff_or_flow,me_engine,layout/final.v,6_final.v)
FLAT_ENGINE_SPEF ?= $(call signoff_or_flow,me_engine,parasitics/SS.spef,6_final.spef)
FLAT_SDC ?= constraints/me_top_func.sdc
# A setup miss that cannot be met is listed in signoff/pending under the top's own key, as the project's other checks
# read it: the check then ends FLAT OPEN. Hold, insertion delay and skew are never listed, and a row under which setup
# is met fails.
FLAT_PENDING ?= signoff/pending
FLAT_PENDING_KEY ?= me_top_flat_setup

# The layout tool times netlists with OpenSTA's commands ten times faster than sta. Its own sign-off factors are
# held off, so that the derates of the constraints are the only margin. Arguments: the engine's parasitics, the
# scratch folder, and in place of FLAT_PENDING and FLAT_SDC another pending list and another SDC.
flat_run = mkdir -p $(2) && echo 'set_signoff_aim -off' > $(2)/timer.tcl && \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_NETLIST=$(FLAT_ENGINE_NETLIST) \
  FLAT_BLOCK_SPEF=$(1) FLAT_BLOCK=me_engine FLAT_TOP=me_top FLAT_SDC=$(or $(4),$(FLAT_SDC)) \
  FLAT_PENDING=$(or $(3),$(FLAT_PENDING)) FLAT_PENDING_KEY=$(FLAT_PENDING_KEY) \
  FLAT_LIBS='$(SS_LIBS) $(MACRO_LIBS)' FLAT_LATENCY_LIMIT=$(CLOCK_LATENCY_LIMIT_PS) FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) \
  FLAT_HOOK=$(2)/timer.tcl laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl \
  > $(2)/flat.log 2>&1; status=$$?; grep -E '^(flat|FLAT)' $(2)/flat.log; tail -1 $(2)/flat.log | grep -v '^FLAT'; \
  [ $$status -eq 0 ] && grep -Eqx 'FLAT (PASS|OPEN)' $(2)/flat.log

check-flat-timing:
	@$(call flat_run,$(FLAT_ENGINE_SPEF),$(CHECKS_WORK)/flat)

check-flat-timing-bad:
	@mkdir -p $(CHECKS_WORK)/flat_bad
	@$(CHECK_PYTHON) checks/bad_input.py slow-clock $(FLAT_ENGINE_SPEF) $(CHECKS_WORK)/flat_bad/me_engine.spef
	@$(call expect_failure,$(call flat_run,$(CHECKS_WORK)/flat_bad/me_engine.spef,$(CHECKS_WORK)/flat_bad),\
	  $(CHECKS_WORK)/flat_bad/check.log,(insertion delay|skew) .* over)

# the pending row of the flat check, on copies of the pending list: a setup miss that its row lists ends the check
# open and passes it; unlisted, or worse than its row names, it fails; a row under which setup is met fails. The base top's constraints with the core
# clock 100 ps shorter give a sure setup miss, and 186 ps longer a sure pass, whatever the layout's own slack.
FLAT_ROWS := $(CHECKS_WORK)/flat_rows
check-flat-timing-rows:
	@$(CHECK_PYTHON) checks/bad_input.py clock-period constraints $(FLAT_ROWS)/short me_top_func.sdc clk 614
	@$(CHECK_PYTHON) checks/bad_input.py clock-period constraints $(FLAT_ROWS)/long me_top_func.sdc clk 900
	@$(CHECK_PYTHON) checks/bad_input.py pending-row $(FLAT_PENDING) $(FLAT_ROWS)/listed.pending $(FLAT_PENDING_KEY) \
	  --reason 'setup at SS -714.0 ps at 1000000 ends at most, the short clock of check-flat-timing-rows'
	@$(CHECK_PYTHON) checks/bad_input.py pending-row $(FLAT_PENDING) $(FLAT_ROWS)/narrow.pending $(FLAT_PENDING_KEY) \
	  --reason 'setup at SS -1.0 ps at 1 ends, less than the short clock of check-flat-timing-rows misses'
	@$(CHECK_PYTHON) checks/bad_input.py pending-row $(FLAT_PENDING) $(FLAT_ROWS)/unlisted.pending $(FLAT_PENDING_KEY)
	@{ $(call flat_run,$(FLAT_ENGINE_SPEF),$(FLAT_ROWS)/listed,$(FLAT_ROWS)/listed.pending,$(FLAT_ROWS)/short/me_top_func.sdc); } \
	  > $(FLAT_ROWS)/listed.log 2>&1; status=$$?; cat $(FLAT_ROWS)/listed.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'FLAT OPEN' $(FLAT_ROWS)/listed/flat.log \
	    || ! grep -q '^flat: OPEN setup WNS -.* under $(FLAT_PENDING_KEY)' $(FLAT_ROWS)/listed/flat.log; then \
	    echo "$@: a setup miss that its row lists did not end the check open"; exit 1; fi; \
	  echo "$@: a listed setup miss ends the check open, as it must"
	@$(call expect_failure,$(call flat_run,$(FLAT_ENGINE_SPEF),$(FLAT_ROWS)/unlisted,$(FLAT_ROWS)/unlisted.pending,$(FLAT_ROWS)/short/me_top_func.sdc),\
	  $(FLAT_ROWS)/unlisted.log,setup WNS -.* lists no $(FLAT_PENDING_KEY))
	@$(call expect_failure,$(call flat_run,$(FLAT_ENGINE_SPEF),$(FLAT_ROWS)/worse,$(FLAT_ROWS)/narrow.pending,$(FLAT_ROWS)/short/me_top_func.sdc),\
	  $(FLAT_ROWS)/worse.log,setup WNS -.* worse than the row $(FLAT_PENDING_KEY) names)
	@$(call expect_failure,$(call flat_run,$(FLAT_ENGINE_SPEF),$(FLAT_ROWS)/met,$(FLAT_ROWS)/listed.pending,$(FLAT_ROWS)/long/me_top_func.sdc),\
	  $(FLAT_ROWS)/met.log,lists $(FLAT_PENDING_KEY). but setup WNS is .* nothing fails under the row)

# the ECO's disturbance, on a copy of its layout with one clock trunk buffer resized
check-eco-disturbance-bad: $(BUILD)/me_top_eco/6_final.odb
	@mkdir -p $(CHECKS_WORK)/eco_bad
	@sed -E 's/^( *- clk_trunk_centre_west )BUFx16f_/\1BUFx12f_/' $(ECO_DIR)/6_final.def > $(CHECKS_WORK)/eco_bad/6_final.def
	@if cmp -s $(ECO_DIR)/6_final.def $(CHECKS_WORK)/eco_bad/6_final.def; then \
	  echo "$@: the ECO layout has no clock trunk buffer to resize"; exit 1; fi
	@$(call expect_failure,$(call eco_disturbance_run,$(CHECKS_WORK)/eco_bad/6_final.def),\
	  $(CHECKS_WORK)/eco_bad/check.log,clock cells changed)

# every check runs, and any failure fails the whole
check-own:
	@status=0; \
	for step in check-xstate check-scan-engine check-scan-top check-slvt check-ir-split check-flat-timing; do \
	  $(MAKE) --no-print-directory $$step || { echo "check-own: $$step failed"; status=1; }; \
	done; \
	exit $$status

# the same checks on the ECO revision, whose RTL is the base's, so the four-state check is not repeated
check-own-eco:
	@status=0; \
	for step in check-scan-top check-slvt check-ir-split check-flat-timing; do \
	  $(MAKE) --no-print-directory $$step CHECK_TOP_NETLIST=$(BUILD)/me_top_eco/6_final.v IR_TOP=me_top_eco \
	    FLAT_SDC=constraints/me_top_eco_func.sdc FLAT_PENDING_KEY=me_top_eco_flat_setup FLAT_TOP_NETLIST=$(call signoff_or_flow,me_top_eco,layout/final.v,6_final.v) \
	    FLAT_TOP_SPEF=$(call signoff_or_flow,me_top_eco,parasitics/SS.spef,6_final.spef) CHECKS_WORK=$(CHECKS_WORK)/eco \
	    || { echo "check-own-eco: $$step failed"; status=1; }; \
	done; \
	exit $$status

check-own-bad:
	@status=0; \
	for step in check-xstate-bad check-scan-engine-bad check-slvt-bad check-ir-split-bad check-flat-timing-bad \
	  check-flat-timing-rows check-eco-disturbance-bad check-metal-bad; do \
	  $(MAKE) --no-print-directory $$step || { echo "check-own-bad: $$step failed"; status=1; }; \
	done; \
	exit $$status
