# timing of the routed levels with the layout tool's term for switching neighbours, as an analysis beside sign-off

CROSSTALK_THREADS ?= 4

# classes: name, pattern of the path's start, pattern of its end (an empty pattern matches nothing)
CROSSTALK_ENGINE_CLASSES := \
  inputs {^[^/]+$$} {} \
  outputs {} {^[^/]+$$} \
  clock_gates {} {/ENA$$}
CROSSTALK_TOP_CLASSES := \
  fill_broadcast {^u_fill_bcast\.(bus|east_context)\[} {^u_fill_bcast\.(bus|east_context)\[|^u_engine[0-9]+/fill_} \
  batches {^(batch_column|broadcast_column|gen_credit)\[|^u_engine[0-9]+/credit_return} \
    {^(batch_column|broadcast_column|gen_credit)\[|^u_engine[0-9]+/(batch|pred|release)_} \
  results {^u_merge\.|^u_engine[0-9]+/ret_} {^u_merge\.|^result_} \
  ring {^ring_in_|^u_ring_(ctrl|reset)\.} {^ring_out_|^u_ring_(ctrl|reset)\.} \
  engine_inputs {} {^u_engine[0-9]+/} \
  engine_outputs {^u_engine[0-9]+/} {} \
  resets {^(rst_n|ring_rst_n)$$} {/(RESETN|SETN)$$} \
  clock_gates {} {/ENA$$}

every_third = $(if $(1),$(firstword $(1)) $(call every_third,$(wordlist 4,$(words $(1)),$(1))))

# one level: layout, constraints, parasitics, libraries of both corners, classes, report
crosstalk_run = CROSSTALK_DB=$(1)/6_final.odb CROSSTALK_SDC=$(2) CROSSTALK_SPEF=$(3) LIBS='$(4)' FAST_LIBS='$(5)' \
  CROSSTALK_CLASSES='$(6)' CROSSTALK_REPORT=$(7) CROSSTALK_HOOK=$(8) \
  $(call pnr_run,tools/crosstalk.tcl,$(basename $(7)).log)

# Every class of the level and the rest must have both checks in each table, and the clock and coupling tables
# must stand.
crosstalk_complete = for class in $(call every_third,$(2)) rest; do \
    for check in setup_ss hold_ff; do \
      for table in end worst; do \
        grep -Eq "^$$table +$$class +$$check " $(1) \
          || { echo "crosstalk: $(1) lacks $$table $$class $$check"; exit 1; }; \
      done; \
    done; \
  done; \
  grep -Eq '^clock +clk +ss +term ' $(1) || { echo "crosstalk: $(1) lacks the clock arrival table"; exit 1; }; \
  grep -Eq '^coupling +clock_nets ' $(1) || { echo "crosstalk: $(1) lacks the coupling table"; exit 1; }

crosstalk_engine = $(call crosstalk_run,$(ENGINE_DIR),$(ENGINE_SDC),$(ENGINE_DIR)/crosstalk.spef,\
  $(SS_LIBS) $(MACRO_LIBS),$(FF_LIBS) $(MACRO_LIBS),$(CROSSTALK_ENGINE_CLASSES),$(1),$(2))
crosstalk_top = $(call crosstalk_run,$(TOP_DIR),$(TOP_SDC),$(TOP_DIR)/6_final.spef,$(SS_LIBS) $(ENGINE_LIB_SS),\
  $(FF_LIBS) $(ENGINE_LIB_FF),$(CROSSTALK_TOP_CLASSES),$(1),$(2))

.PHONY: crosstalk crosstalk-bad

crosstalk crosstalk-bad: PNR_THREADS = $(CROSSTALK_THREADS)

# The engine's own final parasitics come from the layout tool's extractor, which keeps no couplings, so the engine is
# extracted again as sign-off extracts it. The top's final parasitics are already that extraction.
crosstalk:
	@for file in $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.def $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
	  $(ENGINE_LIB_SS) $(ENGINE_LIB_FF); do \
	  test -s $$file || { echo "crosstalk: $$file is missing, so the levels are not routed"; exit 1; }; \
	done
	@echo "extraction of $(ENGINE) with its couplings"
	@$(call extract_run,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(ENGINE_DIR)/6_final.def,$(ENGINE_DIR)/crosstalk.spef)
	@echo "crosstalk analysis of $(ENGINE)"
	@$(call crosstalk_engine,$(ENGINE_DIR)/crosstalk.rpt,)
	@$(call crosstalk_complete,$(ENGINE_DIR)/crosstalk.rpt,$(CROSSTALK_ENGINE_CLASSES))
	@echo "crosstalk analysis of $(TOP)"
	@$(call crosstalk_top,$(TOP_DIR)/crosstalk.rpt,)
	@$(call crosstalk_complete,$(TOP_DIR)/crosstalk.rpt,$(CROSSTALK_TOP_CLASSES))
	@grep -E '^(end|worst) ' $(ENGINE_DIR)/crosstalk.rpt $(TOP_DIR)/crosstalk.rpt

# the analysis on the top with its clock report emptied, and the engine's report with one row taken out; both must
# fail
CROSSTALK_BAD = $(CHECKS_WORK)/crosstalk_bad

crosstalk-bad:
	@test -s $(ENGINE_DIR)/crosstalk.rpt || { echo "$@: run make crosstalk first"; exit 1; }
	@mkdir -p $(CROSSTALK_BAD)
	@echo 'proc report_clock_latency {args} {}' > $(CROSSTALK_BAD)/hook.tcl
	@$(call expect_failure,($(call crosstalk_top,$(CROSSTALK_BAD)/top.rpt,$(CROSSTALK_BAD)/hook.tcl)),\
	  $(CROSSTALK_BAD)/top_check.log,clock latency of clk at ss unparsed)
	@grep -Ev '^end +outputs +hold_ff ' $(ENGINE_DIR)/crosstalk.rpt > $(CROSSTALK_BAD)/engine.rpt
	@$(call expect_failure,($(call crosstalk_complete,$(CROSSTALK_BAD)/engine.rpt,$(CROSSTALK_ENGINE_CLASSES))),\
	  $(CROSSTALK_BAD)/engine_check.log,lacks end outputs hold_ff)
