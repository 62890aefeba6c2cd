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

FLOW_HOME    ?= /opt/orfs/flow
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

# Core clock period in ps, which the functional constraints take as input,
# the settings file of another layout of the block (a speed grade, or
# release 1.3 with spare cells), and that layout's own stage scripts, none of
# which release 1.0's layout stages read
CLOCK_PERIOD ?= 709
LAYOUT_SETTINGS ?=
LAYOUT_SCRIPTS  ?=
# The checks read settings files as text; a layout whose settings file
# sources another names both here, the sourced one first.
CHECK_SETTINGS  ?= $(LAYOUT_SETTINGS)

export FLOW_HOME DESIGN_TOP RTL_FILES RTL_PARAMS PLATFORM_DIR CELL_LIBS CELL_LIBS_FAST CELL_LEFS \
       TECH_LEF MACRO_LIBS MACRO_LEFS DONT_USE SDC_FUNC SDC_SHIFT THREADS CLOCK_PERIOD LAYOUT_SETTINGS

# Arrival window of cfg_clk against clk in ps, early and late, which the
# functional constraints take where a layout sets it (release 1.6 on)
CFG_CLK_EARLY ?=
CFG_CLK_LATE  ?=
CFG_CLK_WINDOW = $(if $(CFG_CLK_LATE),cfg_clk $(CFG_CLK_EARLY) $(CFG_CLK_LATE))
ifneq ($(CFG_CLK_WINDOW),)
export CFG_CLK_EARLY CFG_CLK_LATE
endif

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp lists the hashes of a stage's inputs and its settings. It is written
# only when that list changes, so a stage is redone when the content of its
# inputs changes and not when only their dates do. Each make writes its own
# temporary list, since two layouts built side by side share some stamps.
define stamp_rule
$(STAMPS)/$(1): $(2) FORCE | $(STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX); \
	printf '%s\n' '$$(subst ','\'',$(3))' > $$$$new; \
	sha256sum $(2) >> $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1): inputs changed"; fi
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
SYNTH_SETTINGS = $(SYNTH_RUN) $(CLOCK_PERIOD) $(CFG_CLK_WINDOW) $(RTL_PARAMS) $(CELL_LIBS) $(MACRO_LIBS) $(CELL_LEFS) \
                 $(DONT_USE) $(SYNTH_EFFORT) $(SLVT_PRICE) $(SYNTH_MARGIN) $(SINK_LIMIT) $(SINK_REGISTERS) \
                 $(shell $(SYNTH) --version)

# Registers of the broadcast, freeze and stall networks, by RTL name
SINK_REGISTERS := *root_act* *act_byte_group* *act_byte_lane* *root_first* *root_last* *first_group* \
                  *last_group* *first_lane* *first_product* *last_lane_stage* *last_product_stage* \
                  *root_valid* *valid_group* *valid_lane* *valid_product*

export SYNTH_DIR SYNTH_SDC SYNTH_EFFORT SLVT_PRICE SYNTH_MARGIN SINK_LIMIT SINK_REGISTERS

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

# Both clocks are listed, the scan enable is held off, and the scan outputs,
# which the RTL ties low, are left out of the proof.
EQUIVALENCE_CLOCKS        := clk cfg_clk
EQUIVALENCE_CONSTANTS     := scan_en=0
EQUIVALENCE_REMOVED_PORTS := scan_out

$(eval $(call stamp_rule,reference,$(RTL_FILES) tools/tools.mk,$(REFERENCE_TOOL) $(RTL_PARAMS) $(CELL_LIBS) $(MACRO_LIBS) $(EQUIVALENCE_REMOVED_PORTS)))

$(REFERENCE_V): $(STAMPS)/reference
	@mkdir -p $(@D)
	$(call reference_run,$@,$(@D))

equivalence: $(REFERENCE_V) $(NETLIST)
	$(call equivalence_run,$(NETLIST),$(REFERENCE_V),$(EQ_DIR))

# ==============================================================================
# Layout
# ==============================================================================

# Every file in flow/ that is not a stage script is a setting of every stage,
# but for the scripts that only read a finished layout and the settings and
# scripts of the other layouts, which count only in their own layout.
STAGES       := floorplan place cts route eco final
LAYOUT_READERS := flow/gds.py flow/views.tcl flow/liberty_derate.py flow/picture.tcl flow/palette.py
VARIANT_FILES := $(wildcard flow/grade_*.tcl flow/spares*.tcl)
FLOW_SHARED   = $(filter-out $(STAGES:%=flow/%.tcl) $(LAYOUT_READERS) $(VARIANT_FILES),$(wildcard flow/*)) \
                $(LAYOUT_SETTINGS) $(LAYOUT_SCRIPTS)
stage_db      = $(BUILD)/$(1)/$(DESIGN_TOP).odb

# $(call stage_rule,STAGE,INPUT)
define stage_rule
$$(eval $$(call stamp_rule,$(1),$(2) flow/$(1).tcl $$(FLOW_SHARED) $$(SDC_FUNC) $$(SDC_SHIFT),$$(PNR) $$(PNR_OPTS) $$(CLOCK_PERIOD) $$(CFG_CLK_WINDOW) $$(shell $$(PNR) --version)))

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
$(eval $(call stage_rule,eco,$(call stage_db,route)))

# An ECO build gives the final stage its own routed database.
FINAL_INPUT  ?= $(call stage_db,eco)
$(eval $(call stage_rule,final,$(FINAL_INPUT)))

# ==============================================================================
# Layout checks
# ==============================================================================

LAYOUT_LEFS  := $(CELL_LEFS) $(MACRO_LEFS)
PLACED_DEF   := $(BUILD)/place/$(DESIGN_TOP).def
# The routed design is the one that the ECO stage hands to the final stage.
ROUTED_DB    ?= $(call stage_db,eco)
ROUTED_DEF   ?= $(BUILD)/eco/$(DESIGN_TOP).def
FLOORPLAN_RPT := $(BUILD)/floorplan/floorplan.rpt
BAD_CASES    := tests/cases/layout

# A grade also keeps the macro placement of release 1.0.
MACROS_OF    ?=

# $(call layout_checks,DEF)
define layout_checks
	python3 checks/floorplan_check.py --def $(1) --lef $(LAYOUT_LEFS) \
	    --settings flow/settings.tcl $(CHECK_SETTINGS) --floorplan-report $(FLOORPLAN_RPT) \
	    $(if $(MACROS_OF),--macros-of $(MACROS_OF))
	CHECK_DEF=$(1) openroad -no_init -exit checks/fanout_check.tcl
	CHECK_DEF=$(1) openroad -no_init -exit checks/vt_share.tcl
endef

check-placed: $(call stage_db,place)
	$(call layout_checks,$(PLACED_DEF))

check-routed: $(ROUTED_DB)
	$(call layout_checks,$(ROUTED_DEF))

# Each check must fail on its bad input.
check-bad-inputs: $(call stage_db,place)
	@if python3 checks/floorplan_check.py --def $(PLACED_DEF) --lef $(LAYOUT_LEFS) \
	    --settings flow/settings.tcl $(BAD_CASES)/settings_high_layers.tcl \
	    --floorplan-report $(FLOORPLAN_RPT); then echo "floorplan_check passed a bad input"; exit 1; fi
	@if python3 checks/floorplan_check.py --def $(PLACED_DEF) --lef $(LAYOUT_LEFS) \
	    --settings flow/settings.tcl --floorplan-report $(FLOORPLAN_RPT) \
	    --macros-of $(BAD_CASES)/macros_moved.def; then echo "floorplan_check passed a moved macro"; exit 1; fi
	@mkdir -p $(BUILD)/faults
	@$(call expect_failure,$(BUILD)/faults/fanout_over.log,FAIL freeze: first_product_high.* drives 50 sinks, \
	    CHECK_DEF=$(BAD_CASES)/fanout_over.def openroad -no_init -exit checks/fanout_check.tcl)
	@$(call expect_failure,$(BUILD)/faults/fanout_missing.log,FAIL stall: no register matches valid_product, \
	    CHECK_DEF=$(BAD_CASES)/fanout_missing.def openroad -no_init -exit checks/fanout_check.tcl)
	@if CHECK_DEF=$(BAD_CASES)/vt_heavy.def openroad -no_init -exit checks/vt_share.tcl; \
	    then echo "vt_share passed a bad input"; exit 1; fi
	@echo "check-bad-inputs: every check failed its bad input"

# ==============================================================================
# Final layout and GDS
# ==============================================================================

FINAL_DIR    := $(BUILD)/final
FINAL_DEF    := $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS    := $(FINAL_DIR)/$(DESIGN_TOP).gds
CELL_GDS     := $(foreach vt,$(CELL_VT),$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_*.gds))
KLAYOUT      := klayout

$(eval $(call stamp_rule,gds,$(call stage_db,final) flow/gds.py,$(CELL_GDS) $(MACROS) $(shell $(KLAYOUT) -v)))

# The macros have no layout in the kit and stay empty cells.
$(FINAL_GDS): $(STAMPS)/gds
	@echo "gds: $(FINAL_DIR)/gds.log"
	@INPUT=$(FINAL_DEF) OUTPUT=$@ CELL_GDS="$(CELL_GDS)" MACROS="$(MACROS)" \
	    $(KLAYOUT) -b -r flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

final: $(FINAL_GDS)

# ==============================================================================
# Hand-off views
# ==============================================================================

VIEWS_DIR    := $(BUILD)/views
VIEW_MODES   := func shift
VIEW_CORNERS := slow typical fast
VIEW_FILES   := $(VIEWS_DIR)/$(DESIGN_TOP).lef \
                $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN_TOP).%.sdc) \
                $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_TOP).%.lib)

$(eval $(call stamp_rule,views,$(call stage_db,final) flow/views.tcl flow/liberty_derate.py $(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT),$(PNR) $(PNR_OPTS) $(CLOCK_PERIOD) $(CFG_CLK_WINDOW) $(shell $(PNR) --version)))

# Every view is written in a session of its own.
# $(call view_run,VIEW)
define view_run
	@mkdir -p $(VIEWS_DIR)
	@echo "views $(1): $(VIEWS_DIR)/$(1).log"
	VIEW=$(1) INPUT=$(call stage_db,final) STAGE_DIR=$(VIEWS_DIR) \
	    $(PNR) $(PNR_OPTS) -log $(VIEWS_DIR)/$(1).log flow/views.tcl
endef

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(STAMPS)/views
	$(call view_run,abstract)

$(VIEWS_DIR)/$(DESIGN_TOP).%.sdc: $(STAMPS)/views
	$(call view_run,$*)

# The model writer leaves the derates out of the clock-to-output arcs, so
# each corner's arcs are scaled by the ratio measured in its session.
$(VIEWS_DIR)/$(DESIGN_TOP).%.lib: $(STAMPS)/views
	$(call view_run,$*)
	python3 flow/liberty_derate.py --liberty $(VIEWS_DIR)/$*.written.lib --arrivals $(VIEWS_DIR)/$*.arrivals --output $@

# The reference model ships as a zip archive that Python imports from
# PYTHONPATH, so the parent's testbench needs no installer.
MODEL_PACKAGE := $(VIEWS_DIR)/poteau_model.zip
MODEL_SOURCES := $(sort $(wildcard model/poteau_model/*.py))

$(eval $(call stamp_rule,model_package,$(MODEL_SOURCES),python3))

$(MODEL_PACKAGE): $(STAMPS)/model_package
	@mkdir -p $(VIEWS_DIR)
	python3 -c 'import sys, os, zipfile; \
	    archive = zipfile.ZipFile(sys.argv[1], "w", zipfile.ZIP_DEFLATED); \
	    [archive.write(name, "poteau_model/" + os.path.basename(name)) for name in sys.argv[2:]]; \
	    archive.close()' $@ $(MODEL_SOURCES)
	PYTHONPATH=$@ python3 -c 'import poteau_model'

views: $(VIEW_FILES) $(MODEL_PACKAGE)

# ==============================================================================
# Hand-off check
# ==============================================================================

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_CASES     := tests/cases/handoff
HANDOFF_CORNERS   := slow fast
HANDOFF_GROUPS    := wgt_ act_ qry_ m_axi_ s_axil_
# Model slack less flat slack, in ps
HANDOFF_OPTIMISM  := 1
HANDOFF_PESSIMISM := 15

# The routed database needs the layout tool. The parent sessions use plain
# OpenROAD, as a parent flow would.
# $(call handoff_timing,VIEW,CORNER)
define handoff_timing
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff $(1) $(2): $(HANDOFF_DIR)/$(1).$(2).log"
	@HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	    $(if $(filter flat,$(1)),$(PNR) $(PNR_OPTS),openroad -no_init -exit) checks/handoff_timing.tcl \
	    > $(HANDOFF_DIR)/$(1).$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1).$(2).log; exit 1; }
endef

HANDOFF_BOUNDS = --groups $(HANDOFF_GROUPS) --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM)

# $(call handoff_place,STANDIN_LEF)
handoff_place = VIEWS_DIR=$(VIEWS_DIR) STANDIN_LEF=$(1) openroad -no_init -exit checks/handoff_place.tcl

# $(call gds_notch,GDS)
gds_notch     = DESIGN_TOP=$(DESIGN_TOP) GDS=$(1) DEF=$(FINAL_DEF) $(KLAYOUT) -b -r checks/gds_notch.py

.PRECIOUS: $(HANDOFF_DIR)/flat.%.rpt $(HANDOFF_DIR)/model.%.rpt

$(HANDOFF_DIR)/flat.%.rpt: $(call stage_db,final) checks/handoff_timing.tcl
	$(call handoff_timing,flat,$*)

$(HANDOFF_DIR)/model.%.rpt: $(HANDOFF_DIR)/flat.%.rpt $(VIEW_FILES) checks/handoff_timing.tcl
	$(call handoff_timing,model,$*)

handoff: $(FINAL_GDS) $(VIEW_FILES) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/model.%.rpt)
	@echo "handoff gds: $(HANDOFF_DIR)/gds_notch.log"
	@$(call gds_notch,$(FINAL_GDS)) > $(HANDOFF_DIR)/gds_notch.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/gds_notch.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/gds_notch.log
	@echo "handoff place: $(HANDOFF_DIR)/place.log"
	@$(call handoff_place,$(HANDOFF_CASES)/dma_standin.lef) > $(HANDOFF_DIR)/place.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/place.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/place.log
	python3 checks/handoff_compare.py $(HANDOFF_BOUNDS) --output $(HANDOFF_DIR)/handoff.rpt \
	    $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(HANDOFF_DIR)/flat.$(corner).rpt $(HANDOFF_DIR)/model.$(corner).rpt)

# Each part must fail on its bad input: a stand-in 2 um too wide and tall, a
# GDS with a 1 um M1 box in the middle of the notch, a model report with one
# group's setup slack moved by 20 ps, reports without the s_axil_ outputs,
# and the reports of release 1.0, whose model was optimistic.
HANDOFF_FAULTS  := $(HANDOFF_DIR)/faults
HANDOFF_RELEASE := $(HANDOFF_CASES)/release_1.0

handoff-fails: $(FINAL_GDS) $(VIEW_FILES) $(HANDOFF_DIR)/flat.slow.rpt
	@mkdir -p $(HANDOFF_FAULTS)
	@$(call expect_failure,$(HANDOFF_FAULTS)/place_wide.log,FAIL .* overlaps, \
	    $(call handoff_place,$(HANDOFF_CASES)/dma_standin_wide.lef))
	DESIGN_TOP=$(DESIGN_TOP) GDS=$(FINAL_GDS) LAYER=19/0 BOX="180 110 181 111" \
	    OUTPUT=$(HANDOFF_FAULTS)/notch_shape.gds $(KLAYOUT) -b -r checks/gds_add_shape.py
	@$(call expect_failure,$(HANDOFF_FAULTS)/gds_notch.log,FAIL 1 shapes, \
	    $(call gds_notch,$(HANDOFF_FAULTS)/notch_shape.gds))
	awk '$$1 == "group" && $$2 == "qry_" && $$3 == "output" { $$6 = sprintf("%.2f", $$6 + 20) } 1' \
	    $(HANDOFF_DIR)/flat.slow.rpt > $(HANDOFF_FAULTS)/model_moved.slow.rpt
	@$(call expect_failure,$(HANDOFF_FAULTS)/compare.log,qry_ output setup is 20.00 ps optimistic, \
	    python3 checks/handoff_compare.py $(HANDOFF_BOUNDS) --output $(HANDOFF_FAULTS)/handoff.rpt \
	        --pair slow $(HANDOFF_DIR)/flat.slow.rpt $(HANDOFF_FAULTS)/model_moved.slow.rpt)
	awk '!($$1 == "group" && $$2 == "s_axil_" && $$3 == "output")' \
	    $(HANDOFF_DIR)/flat.slow.rpt > $(HANDOFF_FAULTS)/group_missing.slow.rpt
	@$(call expect_failure,$(HANDOFF_FAULTS)/compare_missing.log,no s_axil_ output group, \
	    python3 checks/handoff_compare.py $(HANDOFF_BOUNDS) --output $(HANDOFF_FAULTS)/handoff_missing.rpt \
	        --pair slow $(HANDOFF_FAULTS)/group_missing.slow.rpt $(HANDOFF_FAULTS)/group_missing.slow.rpt)
	@$(call expect_failure,$(HANDOFF_FAULTS)/compare_release.log,m_axi_ output setup is 23.08 ps optimistic, \
	    python3 checks/handoff_compare.py $(HANDOFF_BOUNDS) --output $(HANDOFF_FAULTS)/handoff_release.rpt \
	        $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(HANDOFF_RELEASE).flat.$(corner).rpt $(HANDOFF_RELEASE).model.$(corner).rpt))
	@echo "handoff-fails: every part failed its bad input"

clean: clean-handoff

clean-handoff:
	rm -rf $(HANDOFF_DIR)

.PHONY: handoff handoff-fails clean-handoff

# ==============================================================================
# Pictures
# ==============================================================================

# OpenROAD draws the layout from its DEF, and KLayout then reduces the
# picture to a palette, which takes a routed layout to about a sixth.
# $(call picture_run,DEF,PNG)
define picture_run
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	    openroad -no_init -exit flow/picture.tcl
	PICTURE_PNG=$(2) $(KLAYOUT) -b -r flow/palette.py
endef

picture: $(call stage_db,place)
	$(call picture_run,$(PLACED_DEF),$(BUILD)/place/$(DESIGN_TOP).png)

picture-routed: $(ROUTED_DB)
	$(call picture_run,$(ROUTED_DEF),$(BUILD)/eco/$(DESIGN_TOP).png)

.PHONY: check-placed check-routed check-bad-inputs picture picture-routed

# ==============================================================================
# Spare cells
# ==============================================================================

# Count, reach, area share, tie and scan connections and free tracks of the
# spare groups on the routed design, and the global route's overflow
SPARE_REPORT  ?= $(BUILD)/eco/spare_check.rpt
ROUTE_LOG     ?= $(BUILD)/route/route.log

# $(call spare_check,DEF,REPORT)
SPARE_CHECK_OPTS ?=
spare_check   = python3 checks/spare_check.py --def $(1) --lef $(LAYOUT_LEFS) \
                    --settings flow/settings.tcl $(CHECK_SETTINGS) --route-log $(ROUTE_LOG) --report $(2) \
                    $(SPARE_CHECK_OPTS)

spare-check: $(ROUTED_DB)
	$(call spare_check,$(ROUTED_DEF),$(SPARE_REPORT))

# The check must fail on the routed layout with one group removed: the grid
# group at the northwest corner, whose row sites no other group reaches.
SPARE_DROPPED ?= spare_clk_01

spare-check-fails: $(ROUTED_DB)
	@mkdir -p $(FAULT_DIR)
	python3 checks/def_drop_group.py --def $(ROUTED_DEF) --group $(SPARE_DROPPED) \
	    --output $(FAULT_DIR)/spare_dropped.def
	@$(call expect_failure,$(FAULT_DIR)/spare_dropped.log,FAIL .*reach, \
	    $(call spare_check,$(FAULT_DIR)/spare_dropped.def,$(FAULT_DIR)/spare_dropped.rpt))

# Routed layout with the spare cells marked
spare-picture: $(ROUTED_DB)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$2 ~ /^spare_/ { print "inserted", $$2 }' $(ROUTED_DEF) > $(BUILD)/eco/spare_cells.lst
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_CHANGES=$(BUILD)/eco/spare_cells.lst \
	    PICTURE_MACRO_LEFS="$(MACRO_LEFS)" PICTURE_PNG=$(BUILD)/eco/$(DESIGN_TOP).png \
	    $(KLAYOUT) -b -r eco/picture.py

.PHONY: spare-check spare-check-fails spare-picture

# ==============================================================================
# Sign-off
# ==============================================================================

# After a change that moves the main figures, SIGNOFF_OPTS=--record writes
# them to runs/signoff.csv, which is then committed with the run record.
SIGNOFF_OPTS ?=

# The sign-off command, then the project's own checks of what it does not
# measure: floorplan and scan targets, fanout and threshold share on the
# placed and routed design, scan shift and four-state reset simulations, the
# hand-off views in a parent, and the hold buffer count by path class.
SIGNOFF_VIEWS := final views eco1 grade-views spares-views eco2 eco2-synth lowpower-views corereset-views

signoff: $(SIGNOFF_VIEWS)
	status=0; \
	signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	$(MAKE) --no-print-directory check-placed check-routed clock-tree scan-sim reset-x-sim handoff \
	    hold-buffers || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	$(MAKE) --no-print-directory grade-checks grade-classes || status=1; \
	signoff run $(SPARES_CONFIG) -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	signoff run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks eco2-equivalence || status=1; \
	signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	signoff run $(LP_R14_CONFIG) -j $(THREADS) --only equiv --out $(LP_R14_OUT) || status=1; \
	$(MAKE) --no-print-directory lowpower-checks lowpower-equivalence || status=1; \
	signoff run $(CR_CONFIG) -j $(THREADS) $(SIGNOFF_OPTS) || status=1; \
	$(MAKE) --no-print-directory corereset-checks corereset-equivalence || status=1; \
	exit $$status

# Each configuration's views from an empty build folder: a step that reads a
# patched source copy must come after the copy, which a dry run of make
# shows. It must fail on release 1.4's Makefile, whose ECO 2 views read the
# copy without asking for it.
MAKE_ORDER_BAD := 0e8c154

make-order:
	@mkdir -p $(BUILD)/make_order
	python3 checks/make_order.py --report $(BUILD)/make_order/make_order.rpt --threads $(THREADS) $(SIGNOFF_VIEWS)

make-order-fails:
	@mkdir -p $(BUILD)/make_order
	git show $(MAKE_ORDER_BAD):Makefile > $(BUILD)/make_order/Makefile.bad
	@$(call expect_failure,$(BUILD)/make_order/bad.log,reads .*/eco2/src before it is made, \
	    python3 checks/make_order.py --makefile $(BUILD)/make_order/Makefile.bad \
	        --report $(BUILD)/make_order/bad.rpt --threads $(THREADS) \
	        final views eco1 grade-views spares-views eco2 eco2-synth)

.PHONY: make-order make-order-fails

# Insertion delay and skew of each tree, over every register and SRAM clock
# pin, at the slow corner with the final parasitics
clock-tree: $(FINAL_GDS)
	INPUT=$(call stage_db,final) STAGE_DIR=$(FINAL_DIR) \
	    $(PNR) $(PNR_OPTS) -log $(FINAL_DIR)/clock_tree.log checks/clock_tree.tcl
	@head -3 $(FINAL_DIR)/clock_tree.rpt

.PHONY: clock-tree

# Hold buffers of the final layout by path class, with their workload power
# when a sign-off run has left its power table
POWER_TABLE  ?= $(BUILD)/signoff/$(DESIGN_TOP)/power/instances.tsv

hold-buffers: $(call stage_db,final)
	INPUT=$(call stage_db,final) STAGE_DIR=$(FINAL_DIR) POWER_TABLE=$(wildcard $(POWER_TABLE)) \
	    $(PNR) $(PNR_OPTS) -log $(FINAL_DIR)/hold_buffers.log checks/hold_buffers.tcl

.PHONY: hold-buffers

# Worst FF hold of each group of input ports in the ECO stage's view of the
# final database, with the constraints read ahead of the extraction
# (sdc_first) and after it (sdc_last)
port-hold: $(call stage_db,final)
	for order in 0 1; do \
	    label=$$([ $$order = 1 ] && echo sdc_last || echo sdc_first); \
	    INPUT=$(call stage_db,final) STAGE_DIR=$(FINAL_DIR) EXTRACT_BEFORE_SDC=$$order PORT_HOLD_LABEL=$$label \
	        $(PNR) $(PNR_OPTS) -log $(FINAL_DIR)/port_hold.$$label.log checks/port_hold.tcl; \
	done
	@cat $(FINAL_DIR)/port_hold.sdc_first.rpt; tail -n +2 $(FINAL_DIR)/port_hold.sdc_last.rpt

.PHONY: port-hold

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

.PHONY: synth lint equivalence $(STAGES) views signoff model-test bench versions clean FORCE

# ==============================================================================
# Scan shift and reset simulations
# ==============================================================================

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
GATE_CELLS     := $(BUILD)/gates/kit_cells.v
MACRO_MODELS   := tb/qkv_sram_log_pkg.sv $(MACROS:%=tb/models/%.sv)

SCAN_DIR       := $(BUILD)/scan
SCAN_CHAINS    := 8
SCAN_REPORT    := $(BUILD)/place/scan_chains.rpt
SCAN_BENCH     := tests/scan/scan_shift_tb.sv
RESET_DIR      := $(BUILD)/reset
RESET_BENCH    := tests/reset/reset_x_tb.sv

# $(call sim_check,LOG,WORD,COMMAND): COMMAND exits 0 and LOG has WORD PASS, no WORD FAIL
sim_check = { $(3); } > $(1) 2>&1 && grep -q '^$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1) \
                || { tail -20 $(1); echo "$(1): failed"; exit 1; }; grep '^$(2) PASS' $(1)

# $(call expect_failure,LOG,TEXT,COMMAND): COMMAND fails and LOG has TEXT
expect_failure = if { $(3); } > $(1) 2>&1; then tail -5 $(1); echo "$(1): passed a bad input"; exit 1; fi; \
                 grep -q '$(2)' $(1) || { tail -20 $(1); echo "$(1): failed without '$(2)'"; exit 1; }; \
                 echo "$(1): failed as expected"

# The kit models RVT cells only, so the netlists' L and SL cells are wrappers.
$(GATE_CELLS): checks/cell_models.py $(CELL_MODELS)
	@mkdir -p $(@D)
	python3 checks/cell_models.py --models $(CELL_MODEL_DIR) --output $@

# The chains are simulated in the hand-off netlist of the final stage.
SCAN_NETLIST   := $(BUILD)/final/$(DESIGN_TOP).v

$(SCAN_NETLIST): $(call stage_db,final)
	@test -f $@ || { echo "$@: the final stage wrote no netlist"; exit 1; }

scan_trace = python3 checks/scan_shift.py --models $(CELL_MODEL_DIR) --chains $(SCAN_CHAINS) \
                 --report $(SCAN_REPORT) --netlist $(1) --plusargs $(2)
scan_sim   = $(call sim_gates,scan_shift_tb,$(CELL_MODELS) $(GATE_CELLS),$(MACRO_MODELS) $(1) $(SCAN_BENCH),$$(cat $(2)))

scan-sim: $(SCAN_NETLIST) $(GATE_CELLS)
	@mkdir -p $(SCAN_DIR)
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args)
	@echo "scan-sim: $(SCAN_DIR)/scan_shift.log"
	@$(call sim_check,$(SCAN_DIR)/scan_shift.log,SCAN,$(call scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args))

reset-x-sim: $(SYNTH_NETLIST) $(GATE_CELLS)
	@mkdir -p $(RESET_DIR)
	@echo "reset-x-sim: $(RESET_DIR)/rtl.log"
	@$(call sim_check,$(RESET_DIR)/rtl.log,RESET-X,$(call sim_rtl,reset_x_tb,$(BENCH_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(RESET_BENCH)))
	@echo "reset-x-sim: $(RESET_DIR)/synth.log"
	@$(call sim_check,$(RESET_DIR)/synth.log,RESET-X,$(call sim_gates,reset_x_tb,$(CELL_MODELS) $(GATE_CELLS),$(MACRO_MODELS) $(SYNTH_NETLIST) $(RESET_BENCH)))

# Each check is seen to fail: on a missing netlist, on a chain cut in its
# middle, on a chain that traces but holds one flop out of shift, and on a
# control output left floating.
FAULT_DIR      := $(BUILD)/faults

scan-sim-faults: $(SCAN_NETLIST) $(GATE_CELLS)
	@mkdir -p $(FAULT_DIR)
	@$(call expect_failure,$(FAULT_DIR)/scan_missing.log,FAIL missing, \
	    $(call scan_trace,$(FAULT_DIR)/missing.v,$(FAULT_DIR)/missing.args))
	python3 checks/netlist_break.py --fault scan-in --chain 3 --models $(CELL_MODEL_DIR) \
	    --netlist $(SCAN_NETLIST) --output $(FAULT_DIR)/scan_in.v
	@$(call expect_failure,$(FAULT_DIR)/scan_in.log,chain 3 after .* reaches nothing, \
	    $(call scan_trace,$(FAULT_DIR)/scan_in.v,$(FAULT_DIR)/scan_in.args))
	python3 checks/netlist_break.py --fault scan-enable --chain 3 --models $(CELL_MODEL_DIR) \
	    --netlist $(SCAN_NETLIST) --output $(FAULT_DIR)/scan_enable.v
	$(call scan_trace,$(FAULT_DIR)/scan_enable.v,$(FAULT_DIR)/scan_enable.args)
	@$(call expect_failure,$(FAULT_DIR)/scan_enable.log,SCAN FAIL chain 3 , \
	    $(call scan_sim,$(FAULT_DIR)/scan_enable.v,$(FAULT_DIR)/scan_enable.args))

reset-x-sim-faults: $(SYNTH_NETLIST) $(GATE_CELLS)
	python3 checks/netlist_break.py --fault float-port --port s_axil_bvalid \
	    --netlist $(SYNTH_NETLIST) --output $(FAULT_DIR)/float_port.v
	@$(call expect_failure,$(FAULT_DIR)/float_port.log,RESET-X FAIL after both resets .* s_axil_bvalid, \
	    $(call sim_gates,reset_x_tb,$(CELL_MODELS) $(GATE_CELLS),$(MACRO_MODELS) $(FAULT_DIR)/float_port.v $(RESET_BENCH)))

clean: clean-sim-checks

clean-sim-checks:
	rm -rf $(SCAN_DIR) $(RESET_DIR) $(FAULT_DIR) $(GATE_CELLS)

.PHONY: scan-sim reset-x-sim scan-sim-faults reset-x-sim-faults clean-sim-checks

# ==============================================================================
# Integration
# ==============================================================================

# The test command of the README: model, function, layout through detailed
# routing, early sign-off, own checks and equivalence.
test:
	THREADS=$(THREADS) checks/ci_steps.sh

.PHONY: test

# ==============================================================================
# ECO 1: saturation status
# ==============================================================================

# Release 1.0 stays as it is. The ECO patches a copy of the sources, and its
# script brings the patched register cones into release 1.0's final
# database. Everything of the ECO is built below $(ECO_BUILD).
ECO_NAME      := eco1
ECO_BUILD     := $(BUILD)/$(ECO_NAME)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := eco/sat_status_rtl.patch eco/sat_status_bench.patch
ECO_COPIED    := rtl tb model tests design.json
ECO_SOURCES   := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | sort) design.json
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN    := $(ECO_BUILD)/design.json
ECO_SYNTH     := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_PATCH_TCL := $(ECO_BUILD)/patch.tcl
ECO_DIR       := $(ECO_BUILD)/patch
ECO_DB        := $(ECO_DIR)/$(DESIGN_TOP).odb
ECO_CONFIG    := signoff/$(DESIGN_TOP)_$(ECO_NAME).toml

# The ECO's own targets run in a second make on its build folder.
ECO_MAKE       = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
                 FINAL_INPUT=$(ECO_DB) ROUTED_DB=$(ECO_DB) ROUTED_DEF=$(ECO_DIR)/$(DESIGN_TOP).def \
                 FLOORPLAN_RPT=$(FLOORPLAN_RPT) SCAN_REPORT=$(ECO_DIR)/scan_chains.rpt \
                 MODEL_SOURCES="$$(ls $(ECO_SRC)/model/poteau_model/*.py | tr '\n' ' ')" \
                 POWER_TABLE=$(BUILD)/signoff/$(DESIGN_TOP)_$(ECO_NAME)/power/instances.tsv

$(eval $(call stamp_rule,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) eco/design_json.py,patch -p1))

$(ECO_DESIGN): $(STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch_file; \
	done
	python3 eco/design_json.py --source $(ECO_SRC)/design.json --folder $(ECO_SRC) --output $@

eco1-src: $(ECO_DESIGN)

$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	@$(ECO_MAKE) synth

$(eval $(call stamp_rule,eco_patch,$(SYNTH_NETLIST) $(ECO_SYNTH) eco/cone_patch.py $(CELL_LEFS) $(MACRO_LEFS),python3))

$(ECO_PATCH_TCL): $(STAMPS)/eco_patch
	python3 eco/cone_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --prefix eco_sat --tcl $@ --report $(ECO_BUILD)/patch.rpt

$(eval $(call stamp_rule,eco_layout,$(call stage_db,final) $(ECO_PATCH_TCL) eco/functional_eco.tcl \
    $(FLOW_SHARED) $(SDC_FUNC) $(SDC_SHIFT),$(PNR) $(PNR_OPTS) $(shell $(PNR) --version)))

$(ECO_DB): $(STAMPS)/eco_layout
	@mkdir -p $(@D)
	@echo "eco layout: $(@D)/functional_eco.log"
	INPUT=$(call stage_db,final) OUTPUT=$@ STAGE_DIR=$(@D) ECO_PATCH=$(ECO_PATCH_TCL) \
	    $(PNR) $(PNR_OPTS) -log $(@D)/functional_eco.log eco/functional_eco.tcl

# Through routing, as CI runs it, and then fill, GDS and views
eco1-route: $(ECO_DB)

eco1: $(ECO_DB)
	@$(ECO_MAKE) final views

# The project's own checks on the ECO's layout. The floorplan report is
# release 1.0's, which the ECO keeps, and the chain report is the ECO's own.
eco1-checks: eco1
	@$(ECO_MAKE) check-routed clock-tree scan-sim reset-x-sim handoff hold-buffers

eco1-equivalence: $(ECO_DB)
	@$(ECO_MAKE) equivalence NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v

# Routed ECO layout with its new cells marked
eco1-picture: $(ECO_DB)
	PICTURE_DEF=$(ECO_DIR)/$(DESIGN_TOP).def PICTURE_CHANGES=$(ECO_DIR)/eco_changes.rpt \
	    PICTURE_MACRO_LEFS="$(MACRO_LEFS)" PICTURE_PNG=$(ECO_DIR)/$(DESIGN_TOP).png \
	    $(KLAYOUT) -b -r eco/picture.py

.PHONY: eco1-src eco1-route eco1 eco1-checks eco1-equivalence eco1-picture

# ==============================================================================
# Speed grade 1.5 GHz
# ==============================================================================

# The grade is release 1.1's function, the patched copy of ECO 1, laid out
# anew from synthesis at 666 ps in a build folder of its own. Its layout
# settings stand in GRADE_SETTINGS, which every stage reads after the
# release's, and its synthesis holds the broadcast, freeze and stall
# registers to fewer sinks. Outline, pins and macro placement are release
# 1.0's.
GRADE_NAME     := 1p5ghz
GRADE_BUILD    := $(BUILD)/$(GRADE_NAME)
GRADE_PERIOD   := 666
GRADE_SETTINGS := flow/grade_$(GRADE_NAME).tcl
GRADE_DESIGN   := $(GRADE_BUILD)/design.json
GRADE_CONFIG   := signoff/$(DESIGN_TOP)_$(GRADE_NAME).toml
# The specification's 48 sinks less the scan input that layout adds
GRADE_SYNTH    := SINK_LIMIT=47

GRADE_MAKE      = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(ECO_RTL)" \
                  CLOCK_PERIOD=$(GRADE_PERIOD) LAYOUT_SETTINGS=$(GRADE_SETTINGS) $(GRADE_SYNTH) \
                  MACROS_OF=$(FINAL_DEF) \
                  MODEL_SOURCES="$$(ls $(ECO_SRC)/model/poteau_model/*.py | tr '\n' ' ')" \
                  POWER_TABLE=$(BUILD)/signoff/$(DESIGN_TOP)_$(GRADE_NAME)/power/instances.tsv

# The testbench takes the grade's clocks from the design description.
$(eval $(call stamp_rule,grade_design,$(ECO_DESIGN) eco/design_json.py,$(GRADE_PERIOD)))

$(GRADE_DESIGN): $(STAMPS)/grade_design
	@mkdir -p $(@D)
	python3 eco/design_json.py --source $(ECO_SRC)/design.json --folder $(ECO_SRC) \
	    --period-ns $$(python3 -c 'print($(GRADE_PERIOD) / 1000)') --output $@

grade-src: $(GRADE_DESIGN)

grade-synth: $(GRADE_DESIGN)
	@$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN)
	@$(GRADE_MAKE) place

# Through the ECO stage, as CI runs it
grade-route: $(GRADE_DESIGN)
	@$(GRADE_MAKE) eco

grade-final: $(GRADE_DESIGN)
	@$(GRADE_MAKE) final

grade-views: $(GRADE_DESIGN)
	@$(GRADE_MAKE) final views

# The macros are held to release 1.0's final layout.
grade-layout-checks: grade-route $(call stage_db,final)
	@$(GRADE_MAKE) check-placed check-routed

grade-checks: grade-views $(call stage_db,final)
	@$(GRADE_MAKE) check-placed check-routed clock-tree scan-sim reset-x-sim handoff hold-buffers

# Setup slack and SLVT share by endpoint class: release 1.1's final layout
# timed at the grade's period, and the grade's own
grade-measure: eco1
	@mkdir -p $(GRADE_BUILD)/measure
	INPUT=$(ECO_BUILD)/final/$(DESIGN_TOP).odb STAGE_DIR=$(GRADE_BUILD)/measure CLOCK_PERIOD=$(GRADE_PERIOD) \
	    $(PNR) $(PNR_OPTS) -log $(GRADE_BUILD)/measure/endpoint_classes.log checks/endpoint_classes.tcl
	@head -22 $(GRADE_BUILD)/measure/endpoint_classes.rpt

grade-classes: grade-final
	INPUT=$(GRADE_BUILD)/final/$(DESIGN_TOP).odb STAGE_DIR=$(GRADE_BUILD)/final CLOCK_PERIOD=$(GRADE_PERIOD) \
	    LAYOUT_SETTINGS=$(GRADE_SETTINGS) \
	    $(PNR) $(PNR_OPTS) -log $(GRADE_BUILD)/final/endpoint_classes.log checks/endpoint_classes.tcl
	@head -22 $(GRADE_BUILD)/final/endpoint_classes.rpt

grade-port-hold: grade-final
	@$(GRADE_MAKE) port-hold

grade-equivalence: grade-final
	@$(GRADE_MAKE) equivalence NETLIST=$(GRADE_BUILD)/final/$(DESIGN_TOP).v

grade-picture: grade-route
	@$(GRADE_MAKE) picture-routed

.PHONY: grade-src grade-synth grade-place grade-route grade-final grade-views grade-layout-checks \
        grade-checks grade-measure grade-classes grade-port-hold grade-equivalence grade-picture

# ==============================================================================
# Release 1.3: spare cells
# ==============================================================================

# Release 1.3 is release 1.1's function, the patched copy of ECO 1, laid out
# anew from synthesis at 709 ps in a build folder of its own, with the spare
# stage turned on. Its layout settings stand in SPARES_SETTINGS, read after
# the release's, and its spare stage is a flow script of its own that the
# placement stage runs after the first global placement. Outline, pins and
# macro placement are release 1.0's.
SPARES_NAME     := spares
SPARES_BUILD    := $(BUILD)/$(SPARES_NAME)
SPARES_SETTINGS := flow/spares.tcl
SPARES_SCRIPTS  := flow/spare_cells.tcl
SPARES_CONFIG   := signoff/$(DESIGN_TOP)_$(SPARES_NAME).toml
# The specification's 48 sinks less the scan input that layout adds
SPARES_SYNTH    := SINK_LIMIT=47

SPARES_MAKE      = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) RTL_FILES="$(ECO_RTL)" \
                   CLOCK_PERIOD=709 LAYOUT_SETTINGS=$(SPARES_SETTINGS) LAYOUT_SCRIPTS="$(SPARES_SCRIPTS)" \
                   $(SPARES_SYNTH) MACROS_OF=$(FINAL_DEF) \
                   MODEL_SOURCES="$$(ls $(ECO_SRC)/model/poteau_model/*.py | tr '\n' ' ')" \
                   POWER_TABLE=$(BUILD)/signoff/$(DESIGN_TOP)_$(SPARES_NAME)/power/instances.tsv

spares-synth: $(ECO_DESIGN)
	@$(SPARES_MAKE) synth

spares-place: $(ECO_DESIGN)
	@$(SPARES_MAKE) place

# Through the ECO stage, as CI runs it
spares-route: $(ECO_DESIGN)
	@$(SPARES_MAKE) eco

spares-final: $(ECO_DESIGN)
	@$(SPARES_MAKE) final

spares-views: $(ECO_DESIGN)
	@$(SPARES_MAKE) final views

# The macros are held to release 1.0's final layout.
spares-layout-checks: spares-route $(call stage_db,final)
	@$(SPARES_MAKE) check-placed check-routed spare-check

spares-checks: spares-views $(call stage_db,final)
	@$(SPARES_MAKE) check-placed check-routed spare-check clock-tree scan-sim reset-x-sim handoff \
	    hold-buffers

spares-port-hold: spares-final
	@$(SPARES_MAKE) port-hold

spares-equivalence: spares-final
	@$(SPARES_MAKE) equivalence NETLIST=$(SPARES_BUILD)/final/$(DESIGN_TOP).v

spares-check-fails: spares-route
	@$(SPARES_MAKE) spare-check-fails

spares-picture: spares-route
	@$(SPARES_MAKE) spare-picture

.PHONY: spares-synth spares-place spares-route spares-final spares-views spares-layout-checks \
        spares-checks spares-check-fails spares-port-hold spares-equivalence spares-picture

# ==============================================================================
# ECO 2 and release 1.4: the dropped-write status, in metal alone
# ==============================================================================

# Releases 1.0 to 1.3 stay as they are. ECO 2 patches a copy of ECO 1's
# patched copy, and its metal-only stage changes the wiring of release 1.3's
# final database onto its spare cells. Everything of ECO 2 is built below
# $(ECO2_BUILD).
ECO2_NAME     := eco2
ECO2_BUILD    := $(BUILD)/$(ECO2_NAME)
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_PATCHES  := $(wildcard eco/cfg_drop_rtl.patch eco/cfg_drop_bench.patch)
ECO2_RTL      := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_DESIGN   := $(ECO2_BUILD)/design.json
ECO2_CONFIG   := signoff/$(DESIGN_TOP)_$(ECO2_NAME).toml

$(eval $(call stamp_rule,eco2_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) eco/design_json.py,patch -p1))

$(ECO2_DESIGN): $(STAMPS)/eco2_src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_COPIED) $(ECO2_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch_file; \
	done
	python3 eco/design_json.py --source $(ECO2_SRC)/design.json --folder $(ECO2_SRC) --output $@

eco2-src: $(ECO2_DESIGN)

# The start is release 1.3's final layout, whose settings every later stage
# of the ECO reads too.
ECO2_START    := $(SPARES_BUILD)/final/$(DESIGN_TOP)
ECO2_SYNTH    := $(ECO2_BUILD)/synth/$(DESIGN_TOP).v
ECO2_PATCH_TCL := $(ECO2_BUILD)/patch.tcl
ECO2_DIR      := $(ECO2_BUILD)/patch
ECO2_DB       := $(ECO2_DIR)/$(DESIGN_TOP).odb
ECO2_CHANGED  := $(ECO2_DIR)/changed_nets.txt
ECO2_LIBS     := $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
                     $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*))

ECO2_MAKE      = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)" \
                 CLOCK_PERIOD=709 LAYOUT_SETTINGS=$(SPARES_SETTINGS) $(SPARES_SYNTH) MACROS_OF=$(FINAL_DEF) \
                 FINAL_INPUT=$(ECO2_DB) ROUTED_DB=$(ECO2_DB) ROUTED_DEF=$(ECO2_DIR)/$(DESIGN_TOP).def \
                 FLOORPLAN_RPT=$(SPARES_BUILD)/floorplan/floorplan.rpt \
                 SCAN_REPORT=$(SPARES_BUILD)/place/scan_chains.rpt \
                 RESET_BENCH=$(ECO2_SRC)/tests/reset/reset_x_tb.sv \
                 SPARE_REPORT=$(ECO2_DIR)/spare_check.rpt ROUTE_LOG=$(ECO2_DIR)/route.log \
                 SPARE_CHECK_OPTS=--after-change \
                 MODEL_SOURCES="$$(ls $(ECO2_SRC)/model/poteau_model/*.py | tr '\n' ' ')" \
                 POWER_TABLE=$(BUILD)/signoff/$(DESIGN_TOP)_$(ECO2_NAME)/power/instances.tsv

# The patched copy synthesized alone, as the equivalence reference
$(ECO2_SYNTH): $(ECO2_DESIGN) FORCE
	@$(ECO2_MAKE) synth

eco2-synth: $(ECO2_SYNTH)

# Connection changes onto the spare cells, from release 1.3's netlist
$(eval $(call stamp_rule,eco2_patch,$(ECO2_START).v $(ECO2_START).def eco/spare_patch.py eco/net_functions.py \
    eco/cone_patch.py checks/def_reader.py,$(ECO2_LIBS) $(CELL_LEFS) $(MACRO_LEFS)))

$(ECO2_PATCH_TCL): $(STAMPS)/eco2_patch
	@mkdir -p $(@D)
	python3 eco/spare_patch.py --netlist $(ECO2_START).v --def $(ECO2_START).def \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(ECO2_LIBS) --tcl $@ --report $(ECO2_BUILD)/patch.rpt

# The changes on a copy of the final database, the changed nets routed in a
# scratch session with every other net held, their wiring spliced back, and
# the DEF comparison and the timing of both modes as the stage's gate
eco2_run = ECO_PHASE=$(1) STAGE_DIR=$(ECO2_DIR) $(2) $(PNR) $(PNR_OPTS) -log $(ECO2_DIR)/$(1).log eco/metal_eco.tcl \
               > /dev/null || { tail -20 $(ECO2_DIR)/$(1).log; exit 1; }

$(eval $(call stamp_rule,eco2_layout,$(ECO2_START).odb $(ECO2_START).def $(ECO2_PATCH_TCL) eco/metal_eco.tcl \
    eco/def_splice.py eco/extract_rcx.tcl checks/def_compare.py $(FLOW_SHARED) $(SPARES_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT), \
    $(PNR) $(PNR_OPTS) $(shell $(PNR) --version)))

$(ECO2_DB): $(STAMPS)/eco2_layout
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "eco2 layout: $(@D)"
	@$(call eco2_run,patch,INPUT=$(ECO2_START).odb ECO_PATCH=$(ECO2_PATCH_TCL) LAYOUT_SETTINGS=$(SPARES_SETTINGS))
	@$(call eco2_run,route,INPUT=$(@D)/patched.def LAYOUT_SETTINGS=$(SPARES_SETTINGS))
	python3 eco/def_splice.py --patched $(@D)/patched.def --routed $(@D)/routed.def \
	    --nets $(ECO2_CHANGED) --output $(@D)/spliced.def
	@$(call eco2_run,database,INPUT=$(@D)/spliced.def OUTPUT=$@ LAYOUT_SETTINGS=$(SPARES_SETTINGS))
	python3 checks/def_compare.py --start $(ECO2_START).def --final $(@D)/$(DESIGN_TOP).def \
	    --changed $(ECO2_CHANGED) --report $(@D)/def_compare.rpt
	EXTRACT_DEF=$(@D)/$(DESIGN_TOP).def EXTRACT_SPEF=$(@D)/$(DESIGN_TOP).spef \
	    openroad -no_init -exit eco/extract_rcx.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	@for mode in func shift; do \
	    $(call eco2_run,timing,ECO_MODE=$$mode ECO_CHANGED=$(ECO2_CHANGED) SDC_FUNC=constraints/$$mode.sdc \
	        ECO_SPEF=$(@D)/$(DESIGN_TOP).spef \
	        INPUT=$@ LAYOUT_SETTINGS=$(SPARES_SETTINGS)); \
	    head -3 $(@D)/timing.$$mode.rpt; \
	done
	@$(call eco2_run,gate,INPUT=$@ LAYOUT_SETTINGS=$(SPARES_SETTINGS))
	@cat $(@D)/gate.rpt

# Through routing and the gate, as CI runs it
eco2-route: $(ECO2_DB)

eco2: $(ECO2_DB) $(ECO2_DESIGN)
	@$(ECO2_MAKE) final views

eco2-layout-checks: eco2-route
	@$(ECO2_MAKE) check-routed spare-check

# The DEF comparison must fail with one changed net left off its list.
eco2-compare-fails: eco2-route
	@mkdir -p $(ECO2_BUILD)/faults
	tail -n +2 $(ECO2_CHANGED) > $(ECO2_BUILD)/faults/changed_short.txt
	@$(call expect_failure,$(ECO2_BUILD)/faults/def_compare.log,FAIL net .* is not on the change list, \
	    python3 checks/def_compare.py --start $(ECO2_START).def --final $(ECO2_DIR)/$(DESIGN_TOP).def \
	        --changed $(ECO2_BUILD)/faults/changed_short.txt --report $(ECO2_BUILD)/faults/def_compare.rpt)

eco2-checks: eco2
	@$(ECO2_MAKE) check-routed spare-check clock-tree scan-sim reset-x-sim handoff hold-buffers

# The equivalence step finds no relation between the registers of the ECO's
# netlist and the patched RTL, with release 1.3's synthesis hints, the
# patched copy's or none. The proof therefore takes two legs: the patched
# RTL against its own synthesis, and that netlist against the ECO's routed
# netlist in a sequential proof of the open tools, from a common all-zero
# start, with both clocks free.
ECO2_MITER    := $(ECO2_BUILD)/miter
PROOF_WALL    := 2400

# A bounded search of 8 frames first, which finds a difference quickly,
# then the proof.
# $(call netlist_proof,GOLD,GATE,FOLDER)
netlist_proof = rm -f $(3)/search.log $(3)/proof.log; \
                python3 eco/netlist_miter.py --gold $(1) --gate $(2) --lef $(MACRO_LEFS) \
                    --liberty $(ECO2_LIBS) --folder $(3) \
                && (cd $(3) && yosys -q -l miter.log miter.ys > /dev/null) \
                && timeout $(PROOF_WALL) yosys-abc -c "read_aiger $(3)/miter.aig; bmc3 -F 8" > $(3)/search.log 2>&1 \
                && tail -1 $(3)/search.log && ! grep -q "was asserted" $(3)/search.log \
                && timeout $(PROOF_WALL) yosys-abc -c "read_aiger $(3)/miter.aig; dprove -v" > $(3)/proof.log 2>&1 \
                && tail -2 $(3)/proof.log && grep -q "^Networks are equivalent" $(3)/proof.log

eco2-equivalence: $(ECO2_DB) $(ECO2_SYNTH)
	@$(ECO2_MAKE) equivalence NETLIST=$(ECO2_SYNTH)
	@echo "eco2-equivalence: $(ECO2_MITER)/proof.log"
	@$(call netlist_proof,$(ECO2_SYNTH),$(ECO2_DIR)/$(DESIGN_TOP).v,$(ECO2_MITER))

# The second leg must fail on release 1.3's netlist, which lacks the change.
eco2-equivalence-fails: $(ECO2_SYNTH)
	@mkdir -p $(ECO2_BUILD)/faults
	@$(call expect_failure,$(ECO2_BUILD)/faults/miter.log,was asserted in frame, \
	    $(call netlist_proof,$(ECO2_SYNTH),$(ECO2_START).v,$(ECO2_BUILD)/faults/miter))

.PHONY: eco2-src eco2-synth eco2-route eco2 eco2-layout-checks eco2-compare-fails eco2-checks eco2-equivalence eco2-equivalence-fails

# Routed layout with the used spares and the changed nets' new wiring marked
eco2-picture: $(ECO2_DB)
	awk '/^  spare_/ && $$2 ~ /_ASAP7_/ { print "inserted", $$1 }' $(ECO2_BUILD)/patch.rpt > $(ECO2_DIR)/picture.lst
	sed -e 's/^/wire /' $(ECO2_CHANGED) | grep -v '_low$$' >> $(ECO2_DIR)/picture.lst
	PICTURE_DEF=$(ECO2_DIR)/$(DESIGN_TOP).def PICTURE_CHANGES=$(ECO2_DIR)/picture.lst \
	    PICTURE_MACRO_LEFS="$(MACRO_LEFS)" PICTURE_PNG=$(ECO2_DIR)/$(DESIGN_TOP).png \
	    $(KLAYOUT) -b -r eco/picture.py

.PHONY: eco2-picture

# ==============================================================================
# Release 1.5: clock gating of the SRAMs and idle registers
# ==============================================================================

# Release 1.5 is release 1.4's function, ECO 2's patched copy, with the
# clock-gating patch on top, laid out anew from synthesis at 709 ps in a
# build folder of its own as release 1.3 was: its outline, pins, macro
# placement and spare grid. Its settings file reads release 1.3's first.
LP_NAME       := lowpower
LP_BUILD      := $(BUILD)/$(LP_NAME)
LP_SRC        := $(LP_BUILD)/src
LP_PATCHES    := eco/clock_gating_rtl.patch
LP_RTL        := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_DESIGN     := $(LP_BUILD)/design.json
LP_SETTINGS   := flow/spares_lowpower.tcl
LP_CONFIG     := signoff/$(DESIGN_TOP)_$(LP_NAME).toml
LP_R14_CONFIG := signoff/$(DESIGN_TOP)_$(LP_NAME)_r14.toml
LP_FINAL      := $(LP_BUILD)/final/$(DESIGN_TOP)
LP_R14_OUT    := $(BUILD)/signoff/$(DESIGN_TOP)_$(LP_NAME)_r14

$(eval $(call stamp_rule,lp_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) eco/design_json.py,patch -p1))

$(LP_DESIGN): $(STAMPS)/lp_src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch_file; \
	done
	python3 eco/design_json.py --source $(LP_SRC)/design.json --folder $(LP_SRC) --output $@

lowpower-src: $(LP_DESIGN)

LP_MAKE        = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL)" \
                 CLOCK_PERIOD=709 LAYOUT_SETTINGS=$(LP_SETTINGS) \
                 LAYOUT_SCRIPTS="$(SPARES_SETTINGS) $(SPARES_SCRIPTS)" \
                 CHECK_SETTINGS="$(SPARES_SETTINGS) $(LP_SETTINGS)" \
                 $(SPARES_SYNTH) MACROS_OF=$(SPARES_BUILD)/final/$(DESIGN_TOP).def \
                 RESET_BENCH=$(LP_SRC)/tests/reset/reset_x_tb.sv \
                 MODEL_SOURCES="$$(ls $(LP_SRC)/model/poteau_model/*.py | tr '\n' ' ')" \
                 POWER_TABLE=$(BUILD)/signoff/$(DESIGN_TOP)_$(LP_NAME)/power/instances.tsv

lowpower-synth: $(LP_DESIGN)
	@$(LP_MAKE) synth

lowpower-place: $(LP_DESIGN)
	@$(LP_MAKE) place

# Through the ECO stage, as CI runs it
lowpower-route: $(LP_DESIGN)
	@$(LP_MAKE) eco

lowpower-final: $(LP_DESIGN)
	@$(LP_MAKE) final

lowpower-views: $(LP_DESIGN)
	@$(LP_MAKE) final views

# The macros are held to release 1.3's final layout.
lowpower-layout-checks: lowpower-route
	@$(LP_MAKE) check-placed check-routed spare-check

# Each SRAM's clock gate is enabled by the net on the SRAM's ce_in, one gate
# to an SRAM, and every spare register is on an ungated branch
gate_enable_check = python3 checks/gate_enable_check.py --netlist $(1) --report $(2) --spares

lowpower-enable-check: lowpower-final
	$(call gate_enable_check,$(LP_FINAL).v,$(LP_BUILD)/final/gate_enable.rpt)

# The check must fail on a netlist in which one gate's enable is another net,
# and on one in which a spare register is clocked by a gate.
lowpower-enable-check-fails: lowpower-final
	@mkdir -p $(LP_BUILD)/faults
	python3 checks/netlist_break.py --netlist $(LP_FINAL).v --fault gate-enable \
	    --output $(LP_BUILD)/faults/gate_enable.v
	@$(call expect_failure,$(LP_BUILD)/faults/gate_enable.log,FAIL .*enable, \
	    $(call gate_enable_check,$(LP_BUILD)/faults/gate_enable.v,$(LP_BUILD)/faults/gate_enable.rpt))
	python3 checks/netlist_break.py --netlist $(LP_FINAL).v --fault spare-gated \
	    --output $(LP_BUILD)/faults/spare_gated.v
	@$(call expect_failure,$(LP_BUILD)/faults/spare_gated.log,FAIL spare register .* takes its clock from, \
	    $(call gate_enable_check,$(LP_BUILD)/faults/spare_gated.v,$(LP_BUILD)/faults/spare_gated.rpt))

# Input ports in the same-cycle cone of each clock gate's enable, a report;
# on a netlist with one SRAM gate's enable on wgt_valid it must name the port.
gate_enable_ports = python3 checks/gate_enable_ports.py --netlist $(1) --models $(CELL_MODEL_DIR) --report $(2)

lowpower-enable-ports: lowpower-final
	$(call gate_enable_ports,$(LP_FINAL).v,$(LP_BUILD)/final/gate_enable_ports.rpt)
	@mkdir -p $(LP_BUILD)/faults
	python3 checks/netlist_break.py --netlist $(LP_FINAL).v --fault gate-port --port wgt_valid \
	    --output $(LP_BUILD)/faults/gate_port.v
	$(call gate_enable_ports,$(LP_BUILD)/faults/gate_port.v,$(LP_BUILD)/faults/gate_enable_ports.rpt)
	grep -q "u_macro_clock_gate.u_cell .*wgt_valid" $(LP_BUILD)/faults/gate_enable_ports.rpt \
	    || { echo "gate_enable_ports: the enable on wgt_valid was not found"; exit 1; }

# The four-state reset test on release 1.5's final netlist, with every clock
# gate's output and enable sampled after each rising clk edge from the first
# release of reset on; and on a copy with one SRAM gate's enable unknown,
# which it must reject.
LP_GATED_DIR  := $(LP_BUILD)/reset_gated
lp_gated_sim   = python3 checks/gated_clock_monitor.py --netlist $(1) --output $(2)/gated_clock_x_tb.sv \
                 && $(call sim_gates,gated_clock_x_tb,$(CELL_MODELS) $(LP_BUILD)/gates/kit_cells.v, \
                    $(MACRO_MODELS) $(1) $(LP_SRC)/tests/reset/reset_x_tb.sv $(2)/gated_clock_x_tb.sv)

lowpower-gated-x: lowpower-final
	@$(LP_MAKE) $(LP_BUILD)/gates/kit_cells.v
	@mkdir -p $(LP_GATED_DIR) $(LP_GATED_DIR)/fault
	@$(call sim_check,$(LP_GATED_DIR)/final.log,GATED-X,$(call lp_gated_sim,$(LP_FINAL).v,$(LP_GATED_DIR)))
	python3 checks/netlist_break.py --netlist $(LP_FINAL).v --fault gate-unknown \
	    --output $(LP_GATED_DIR)/fault/$(DESIGN_TOP).v
	@$(call expect_failure,$(LP_GATED_DIR)/fault/sim.log,GATED-X FAIL, \
	    ( $(call sim_check,$(LP_GATED_DIR)/fault/final.log,GATED-X, \
	        $(call lp_gated_sim,$(LP_GATED_DIR)/fault/$(DESIGN_TOP).v,$(LP_GATED_DIR)/fault)) ))

lowpower-checks: lowpower-views
	@$(LP_MAKE) check-placed check-routed spare-check clock-tree scan-sim reset-x-sim handoff hold-buffers
	@$(MAKE) --no-print-directory lowpower-enable-check lowpower-enable-check-fails lowpower-enable-ports \
	    lowpower-gated-x

lowpower-port-hold: lowpower-final
	@$(LP_MAKE) port-hold

# The project's equivalence step: the final netlist against the patched RTL
lowpower-equivalence: lowpower-final
	@$(LP_MAKE) equivalence NETLIST=$(LP_FINAL).v

# Clock arrival and slew at each SRAM's clock pin, at SS, TT and FF, one
# corner a session, in release 1.4's final layout (make eco2 builds it) and in
# release 1.5's
# $(call sram_clocks,FINAL_BASE,FOLDER)
sram_clocks = mkdir -p $(2); \
              for corner in SS:slow TT:typical FF:fast; do \
                  CHECK_DEF=$(1).def CHECK_SPEF=$(1).$${corner\#*:}.spef CHECK_CORNER=$${corner%:*} \
                  CHECK_REPORT=$(2)/sram_clocks.$${corner%:*}.rpt \
                  openroad -no_init -exit checks/sram_clocks.tcl > $(2)/sram_clocks.$${corner%:*}.log 2>&1 \
                  || { tail -20 $(2)/sram_clocks.$${corner%:*}.log; exit 1; }; \
              done

lowpower-sram-clocks: lowpower-final
	@$(call sram_clocks,$(ECO2_BUILD)/final/$(DESIGN_TOP),$(LP_BUILD)/clocks/release14)
	@$(call sram_clocks,$(LP_FINAL),$(LP_BUILD)/clocks/release15)
	python3 checks/sram_clock_table.py --before $(LP_BUILD)/clocks/release14 --after $(LP_BUILD)/clocks/release15 \
	    --output $(LP_BUILD)/clocks/sram_clocks.rst

# Routed layout with the SRAM clock gates and the pair offsets' gate marked
lowpower-picture: lowpower-route
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$3 ~ /^ICG/ && ($$2 ~ /u_macro_clock_gate/ || $$2 ~ /u_pair_gate/) { print "inserted", $$2 }' \
	    $(LP_BUILD)/eco/$(DESIGN_TOP).def > $(LP_BUILD)/eco/clock_gates.lst
	PICTURE_DEF=$(LP_BUILD)/eco/$(DESIGN_TOP).def PICTURE_CHANGES=$(LP_BUILD)/eco/clock_gates.lst \
	    PICTURE_MACRO_LEFS="$(MACRO_LEFS)" PICTURE_PNG=$(LP_BUILD)/eco/$(DESIGN_TOP).png \
	    $(KLAYOUT) -b -r eco/picture.py

.PHONY: lowpower-src lowpower-synth lowpower-place lowpower-route lowpower-final lowpower-views \
        lowpower-layout-checks lowpower-enable-check lowpower-enable-check-fails lowpower-enable-ports \
        lowpower-gated-x lowpower-checks \
        lowpower-port-hold lowpower-equivalence lowpower-sram-clocks lowpower-picture

# ==============================================================================
# Release 1.6: writes at a core reset and the cfg_clk arrival window
# ==============================================================================

# Release 1.6 is release 1.5's patched copy with the core-reset patch on top,
# laid out anew from synthesis with release 1.5's settings in a build folder
# of its own. Its functional constraints take the cfg_clk arrival window.
CR_NAME       := corereset
CR_BUILD      := $(BUILD)/$(CR_NAME)
CR_SRC        := $(CR_BUILD)/src
CR_PATCHES    := eco/core_reset_rtl.patch eco/core_reset_bench.patch
CR_RTL        := $(addprefix $(CR_SRC)/,$(RTL_FILES))
CR_DESIGN     := $(CR_BUILD)/design.json
CR_CONFIG     := signoff/$(DESIGN_TOP)_$(CR_NAME).toml
CR_FINAL      := $(CR_BUILD)/final/$(DESIGN_TOP)
CR_EARLY      := 20
CR_LATE       := 70

$(eval $(call stamp_rule,cr_src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(CR_PATCHES) \
    eco/design_json.py,patch -p1))

$(CR_DESIGN): $(STAMPS)/cr_src
	rm -rf $(CR_SRC)
	mkdir -p $(CR_SRC)
	cp -r $(ECO_COPIED) $(CR_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) $(CR_PATCHES); do \
	    patch -d $(CR_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch_file; \
	done
	python3 eco/design_json.py --source $(CR_SRC)/design.json --folder $(CR_SRC) --output $@

corereset-src: $(CR_DESIGN)

CR_MAKE        = $(MAKE) --no-print-directory BUILD=$(CR_BUILD) RTL_FILES="$(CR_RTL)" \
                 CLOCK_PERIOD=709 CFG_CLK_EARLY=$(CR_EARLY) CFG_CLK_LATE=$(CR_LATE) \
                 LAYOUT_SETTINGS=$(LP_SETTINGS) \
                 LAYOUT_SCRIPTS="$(SPARES_SETTINGS) $(SPARES_SCRIPTS)" \
                 CHECK_SETTINGS="$(SPARES_SETTINGS) $(LP_SETTINGS)" \
                 $(SPARES_SYNTH) MACROS_OF=$(SPARES_BUILD)/final/$(DESIGN_TOP).def \
                 RESET_BENCH=$(CR_SRC)/tests/reset/reset_x_tb.sv \
                 MODEL_SOURCES="$$(ls $(CR_SRC)/model/poteau_model/*.py | tr '\n' ' ')" \
                 POWER_TABLE=$(BUILD)/signoff/$(DESIGN_TOP)_$(CR_NAME)/power/instances.tsv

corereset-synth: $(CR_DESIGN)
	@$(CR_MAKE) synth

corereset-place: $(CR_DESIGN)
	@$(CR_MAKE) place

# Through the ECO stage, as CI runs it
corereset-route: $(CR_DESIGN)
	@$(CR_MAKE) eco

corereset-final: $(CR_DESIGN)
	@$(CR_MAKE) final

corereset-views: $(CR_DESIGN)
	@$(CR_MAKE) final views

# The macros are held to release 1.3's final layout.
corereset-layout-checks: corereset-route
	@$(CR_MAKE) check-placed check-routed spare-check

corereset-enable-check: corereset-final
	$(call gate_enable_check,$(CR_FINAL).v,$(CR_BUILD)/final/gate_enable.rpt)

corereset-enable-ports: corereset-final
	$(call gate_enable_ports,$(CR_FINAL).v,$(CR_BUILD)/final/gate_enable_ports.rpt)

# The four-state reset test with every clock gate watched, as for release 1.5
CR_GATED_DIR  := $(CR_BUILD)/reset_gated

corereset-gated-x: corereset-final
	@$(CR_MAKE) $(CR_BUILD)/gates/kit_cells.v
	@mkdir -p $(CR_GATED_DIR)
	@$(call sim_check,$(CR_GATED_DIR)/final.log,GATED-X, \
	    python3 checks/gated_clock_monitor.py --netlist $(CR_FINAL).v --output $(CR_GATED_DIR)/gated_clock_x_tb.sv \
	    && $(call sim_gates,gated_clock_x_tb,$(CELL_MODELS) $(CR_BUILD)/gates/kit_cells.v, \
	       $(MACRO_MODELS) $(CR_FINAL).v $(CR_SRC)/tests/reset/reset_x_tb.sv $(CR_GATED_DIR)/gated_clock_x_tb.sv))

# Worst setup and hold of the paths between clk and cfg_clk at SS and FF, a
# report for the run record
corereset-clock-pairs: corereset-final
	@mkdir -p $(CR_BUILD)/clocks
	for corner in SS:slow FF:fast; do \
	    CHECK_DEF=$(CR_FINAL).def CHECK_SPEF=$(CR_FINAL).$${corner#*:}.spef CHECK_CORNER=$${corner%:*} \
	    CHECK_REPORT=$(CR_BUILD)/clocks/clock_pairs.$${corner%:*}.rpt \
	    CLOCK_PERIOD=709 CFG_CLK_EARLY=$(CR_EARLY) CFG_CLK_LATE=$(CR_LATE) \
	    openroad -no_init -exit checks/clock_pair_slack.tcl > $(CR_BUILD)/clocks/clock_pairs.$${corner%:*}.log 2>&1 \
	    || { tail -20 $(CR_BUILD)/clocks/clock_pairs.$${corner%:*}.log; exit 1; }; \
	    cat $(CR_BUILD)/clocks/clock_pairs.$${corner%:*}.rpt; \
	done

corereset-checks: corereset-views
	@$(CR_MAKE) check-placed check-routed spare-check clock-tree scan-sim reset-x-sim handoff hold-buffers
	@$(MAKE) --no-print-directory corereset-enable-check corereset-enable-ports corereset-gated-x \
	    corereset-clock-pairs

corereset-port-hold: corereset-final
	@$(CR_MAKE) port-hold

# The project's equivalence step: the final netlist against the patched RTL
corereset-equivalence: corereset-final
	@$(CR_MAKE) equivalence NETLIST=$(CR_FINAL).v

corereset-sram-clocks: corereset-final
	@$(call sram_clocks,$(CR_FINAL),$(CR_BUILD)/clocks/release16)

# Routed layout with the SRAM clock gates and the registers of the applied
# toggle marked
corereset-picture: corereset-route
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && (($$3 ~ /^ICG/ && $$2 ~ /u_macro_clock_gate/) || $$2 ~ /made_seen|tab_made_tgl/) \
	    { print "inserted", $$2 }' $(CR_BUILD)/eco/$(DESIGN_TOP).def > $(CR_BUILD)/eco/marked.lst
	PICTURE_DEF=$(CR_BUILD)/eco/$(DESIGN_TOP).def PICTURE_CHANGES=$(CR_BUILD)/eco/marked.lst \
	    PICTURE_MACRO_LEFS="$(MACRO_LEFS)" PICTURE_PNG=$(CR_BUILD)/eco/$(DESIGN_TOP).png \
	    $(KLAYOUT) -b -r eco/picture.py

.PHONY: corereset-src corereset-synth corereset-place corereset-route corereset-final corereset-views \
        corereset-layout-checks corereset-enable-check corereset-enable-ports corereset-gated-x \
        corereset-clock-pairs corereset-checks corereset-port-hold corereset-equivalence \
        corereset-sram-clocks corereset-picture
