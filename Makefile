# ==============================================================================
# Makefile    Build of poteau_qkv from RTL to sign-off
# ==============================================================================

DESIGN_TOP   := poteau_qkv
BUILD        := build
STAMPS       := $(BUILD)/stamps

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# ==============================================================================
# Design
# ==============================================================================

# $(call json_field,KEY ..): a field of design.json, lists joined by blanks
json_field = $(shell python3 -c 'import json, sys; value = json.load(open("design.json")); \
                 [value := (value or {}).get(key) for key in sys.argv[1:]]; \
                 print(" ".join(value) if isinstance(value, list) else value or "")' $(1))

ifneq ($(wildcard design.json),)
RTL_FILES    := $(call json_field,files)
BENCH_TOP    := $(call json_field,bench top)
BENCH_FILES  := $(call json_field,bench files)
else
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
endif
RTL_PARAMS   ?=

# ==============================================================================
# Kit
# ==============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours in order of preference: L (LVT), SL (SLVT), R (RVT)
CELL_VT      ?= L SL
CELL_FAMILY  := AO INVBUF OA SEQ SIMPLE
cell_libs     = $(foreach vt,$(CELL_VT),$(foreach family,$(CELL_FAMILY), \
                  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_*.lib*))))
CELL_LIBS    := $(strip $(call cell_libs,SS))
CELL_LIBS_FAST := $(strip $(call cell_libs,FF))
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(TECH_LEF) $(foreach vt,$(CELL_VT),$(wildcard $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_*.lef))

MACROS       := fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_64x21 fakeram7_256x32
MACRO_LIBS   := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS   := $(MACROS:%=$(LEF_DIR)/%.lef)

# Scan flops and clock gates are placed by the flow, never by mapping. The Q
# flops have no scan twin, and the platform bars the smallest drive strengths.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

SDC_FUNC     := constraints/func.sdc
SDC_SHIFT    := constraints/shift.sdc

export DESIGN_TOP RTL_FILES RTL_PARAMS PLATFORM_DIR CELL_LIBS CELL_LIBS_FAST CELL_LEFS \
       TECH_LEF MACRO_LIBS MACRO_LEFS DONT_USE SDC_FUNC SDC_SHIFT THREADS

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp lists the hashes of a stage's inputs and its settings. It is written
# only when that list changes, so a stage is redone when the content of its
# inputs changes and not when only their dates do.
define stamp_rule
$(STAMPS)/$(1): $(2) FORCE | $(STAMPS)
	@printf '%s\n' '$$(subst ','\'',$(3))' > $$@.new
	@sha256sum $(2) >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(STAMPS):
	@mkdir -p $@

FORCE:

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC     := $(SDC_FUNC)
SYNTH_SETTINGS = $(SYNTH_RUN) $(RTL_PARAMS) $(CELL_LIBS) $(MACRO_LIBS) $(CELL_LEFS) \
                 $(DONT_USE) $(SYNTH_EFFORT) $(SLVT_PRICE) $(SYNTH_MARGIN) $(shell $(SYNTH) --version)

export SYNTH_DIR SYNTH_SDC SYNTH_EFFORT SLVT_PRICE SYNTH_MARGIN

$(eval $(call stamp_rule,synth,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/area.txt

synth: $(SYNTH_NETLIST)

# Lint reads the testbench's models of the kit cells and macros as trusted.
LINT_MODELS  := $(wildcard tb/qkv_sram_log_pkg.sv tb/models/*.sv)

lint:
	$(SYNTH_LINT) $(RTL_FILES)

# ==============================================================================
# Equivalence
# ==============================================================================

NETLIST      ?= $(SYNTH_NETLIST)
EQ_DIR       := $(BUILD)/eq
REFERENCE_V  := $(EQ_DIR)/reference/$(DESIGN_TOP).v

$(eval $(call stamp_rule,reference,$(RTL_FILES) tools/tools.mk,$(REFERENCE) $(shell $(SYNTH) --version)))

$(REFERENCE_V): $(STAMPS)/reference
	@mkdir -p $(@D)
	$(REFERENCE) --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	    || { tail -30 $(@D)/reference.log; exit 1; }

eqcheck: $(REFERENCE_V) $(NETLIST)
	python3 $(EQCHECK_JOB) --work $(EQ_DIR)/job --top $(DESIGN_TOP) \
	    --reference $(REFERENCE_V) --findings $(EQ_DIR)/reference/findings.txt \
	    --netlist $(NETLIST) $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages) \
	    $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --clock clk --clock cfg_clk \
	    --constant scan_en=0 --remove-port scan_out --wall $(EQCHECK_WALL) --threads $(THREADS)
	cd $(EQ_DIR)/job && $(EQCHECK_RUN) job.yaml

# ==============================================================================
# Layout
# ==============================================================================

# Every file in flow/ that is not a stage script is a setting of every stage.
STAGES       := floorplan place cts route final
FLOW_SHARED   = $(filter-out $(STAGES:%=flow/%.tcl) flow/views.tcl,$(wildcard flow/*))
stage_db      = $(BUILD)/$(1)/$(DESIGN_TOP).odb

# $(call stage_rule,STAGE,INPUT)
define stage_rule
$$(eval $$(call stamp_rule,$(1),$(2) flow/$(1).tcl $$(FLOW_SHARED) $$(SDC_FUNC) $$(SDC_SHIFT),$$(PNR) $$(PNR_OPTS) $$(shell $$(PNR) --version)))

$(call stage_db,$(1)): $(STAMPS)/$(1)
	@mkdir -p $$(@D)
	@echo "$(1): $$(@D)/$(1).log"
	INPUT=$(2) OUTPUT=$$@ STAGE_DIR=$$(@D) \
	    $$(PNR) $$(PNR_OPTS) -log $$(@D)/$(1).log flow/$(1).tcl

$(1): $(call stage_db,$(1))
endef

$(eval $(call stage_rule,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage_rule,place,$(call stage_db,floorplan)))
$(eval $(call stage_rule,cts,$(call stage_db,place)))
$(eval $(call stage_rule,route,$(call stage_db,cts)))
$(eval $(call stage_rule,final,$(call stage_db,route)))

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEWS_DIR    := $(BUILD)/views

$(eval $(call stamp_rule,views,$(call stage_db,final) flow/views.tcl $(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT),$(PNR) $(PNR_OPTS)))

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(STAMPS)/views
	@mkdir -p $(@D)
	INPUT=$(call stage_db,final) OUTPUT=$@ STAGE_DIR=$(@D) \
	    $(PNR) $(PNR_OPTS) -log $(@D)/views.log flow/views.tcl

views: $(VIEWS_DIR)/$(DESIGN_TOP).gds

# ==============================================================================
# Sign-off
# ==============================================================================

signoff: views
	signoff run signoff/$(DESIGN_TOP).toml

# ==============================================================================
# Model and testbench
# ==============================================================================

model-test:
	python3 -m pytest -q tests/model

BENCH_DIR    := $(BUILD)/sim

# The sign-off command brings its own models of kit cells, so design.json
# leaves out the testbench's model of the clock gate cell.
BENCH_CELLS  := $(wildcard tb/models/ICG*.sv)

bench:
	@test -n "$(BENCH_TOP)" || { echo "bench: design.json names no testbench"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/[^A-Za-z0-9=]/_/g'); \
	    echo "bench $$plusargs: $(BENCH_DIR)/$$name.log"; \
	    $(call sim_run,$(BENCH_TOP),$(BENCH_CELLS) $(RTL_FILES) $(BENCH_FILES),$$plusargs) \
	        > $(BENCH_DIR)/$$name.log 2>&1 || { tail -20 $(BENCH_DIR)/$$name.log; exit 1; }; \
	    grep -q "^BENCH PASS" $(BENCH_DIR)/$$name.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log \
	        || { tail -20 $(BENCH_DIR)/$$name.log; exit 1; }; \
	done

# ==============================================================================
# Housekeeping
# ==============================================================================

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(EQ_DIR) $(STAGES:%=$(BUILD)/%) $(VIEWS_DIR) $(BENCH_DIR)

.PHONY: synth lint eqcheck $(STAGES) views signoff model-test bench versions clean FORCE
