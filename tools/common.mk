# tools and platform shared by both levels

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, standard cells first so that they set the units
VT_FLAVOURS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)
TT_LIBS := $(call corner_libs,TT)

MACRO_NAMES := fakeram_256x64 fakeram7_128x64
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the smallest sizes crowd pin access
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*

SYNTH_THREADS ?= 4
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_EFFORT ?= high
PNR_THREADS ?= 6
EQUIV_THREADS ?= 4

export PLATFORM_DIR LIB_DIR LEF_DIR TECH_LEF CELL_LEFS MACRO_LEFS

# synthesis, shared by both levels: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC and SYNTH_OUT come from the level's rules
synth_run = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_BOXES='$(5)' \
  SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS) $(6)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(7)' \
  SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
  $(SYNTH_TOOL) --run-record $(4)/synth.record.json tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }

# place and route sessions: one script, with its settings in the environment
pnr_run = PNR_THREADS=$(PNR_THREADS) $(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# parasitics of a routed level by OpenROAD's extractor, as sign-off extracts them (flow/top/extract.tcl)
EXTRACT_TOOL := openroad
extract_run = EXT_LEFS='$(1)' EXT_DEF=$(2) EXT_SPEF=$(3).new $(EXTRACT_TOOL) -no_init -exit flow/top/extract.tcl \
  > $(3).log 2>&1 && mv $(3).new $(3) || { tail -20 $(3).log; exit 1; }

# what a synthesis or layout stage's stamp covers besides its own files
SYNTH_INPUTS := tools/synth.tcl
SYNTH_SETTINGS := $(SYNTH_TOOL) $(notdir $(SS_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT)
PNR_HOOKS := tools/pnr_setup.tcl tools/pnr_repair.tcl
PNR_INPUTS := $(PNR_HOOKS)
PNR_SETTINGS := $(PNR_TOOL) $(notdir $(SS_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(DONT_USE) $(PNR_THREADS)
