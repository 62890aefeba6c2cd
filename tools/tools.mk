# ==============================================================================
# tools.mk    Synthesis, layout, simulation and equivalence tools
# ==============================================================================

THREADS      ?= 8

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SLVT_PRICE   ?= 0.5
SYNTH_MARGIN ?= 0.05
SINK_LIMIT   ?=
SYNTH_RUN     = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)
SYNTH_LINT    = $(SYNTH) lint --rules chip --top $(DESIGN_TOP) $(addprefix --ours ,$(LINT_MODELS))

# ==============================================================================
# Layout
# ==============================================================================

PNR          := laypnr
PNR_OPTS     := -exit -no_init -no_splash -threads $(THREADS)

# ==============================================================================
# Simulation
# ==============================================================================

SIM          := poppy
SEED         ?= 1
# $(call sim_run,TOP,FILES,PLUSARGS)
sim_run       = $(SIM) sim --seed $(SEED) --top $(1) $(2) $(3)

# Scan and reset checks: threads capped, and netlists with the kit's cell
# models as libraries and without their specify blocks
SIM_LIMITS    = --threads $(THREADS) --build-threads $(THREADS)
# $(call sim_rtl,TOP,FILES,PLUSARGS)
sim_rtl       = $(SIM) sim --seed $(SEED) $(SIM_LIMITS) --top $(1) $(2) $(3)
# $(call sim_gates,TOP,CELL_MODELS,FILES,PLUSARGS)
sim_gates     = $(SIM) sim --seed $(SEED) $(SIM_LIMITS) -nospecify --top $(1) $(addprefix -v ,$(2)) $(3) $(4)

# ==============================================================================
# Equivalence
# ==============================================================================

EQCHECK      := eqcheck
EQCHECK_JOB  := tools/eqcheck_job.py
EQCHECK_WALL ?= 3600

# $(call reference_run,OUTPUT,FOLDER): reference netlist of the RTL, with its
# findings and log in FOLDER
reference_run = $(SYNTH) ref --top $(DESIGN_TOP) --threads $(THREADS) \
                $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
                $(addprefix -G ,$(RTL_PARAMS)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
                --findings $(2)/findings.txt -o $(1) $(RTL_FILES) > $(2)/reference.log 2>&1 \
                || { tail -30 $(2)/reference.log; exit 1; }

# $(call equivalence_run,NETLIST,REFERENCE,FOLDER): job folder, then the proof
equivalence_run = python3 $(EQCHECK_JOB) --work $(3)/job --top $(DESIGN_TOP) \
                  --reference $(2) --findings $(dir $(2))findings.txt \
                  --netlist $(1) $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages) \
                  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix --clock ,$(EQUIVALENCE_CLOCKS)) \
                  $(addprefix --constant ,$(EQUIVALENCE_CONSTANTS)) \
                  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
                  --wall $(EQCHECK_WALL) --threads $(THREADS) \
                  && cd $(3)/job && $(EQCHECK) --config job.yaml

# Settings that name the tools, for the stamps
REFERENCE_TOOL = $(SYNTH) ref $(shell $(SYNTH) --version)

# ==============================================================================
# Versions
# ==============================================================================

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQCHECK) --version
