# ==============================================================================
# tools.mk    Synthesis, layout, simulation and equivalence tools
# ==============================================================================

THREADS      ?= 4

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SLVT_PRICE   ?= 0.5
SYNTH_MARGIN ?= 0.05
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
REFERENCE     = $(SYNTH) ref --top $(DESIGN_TOP) --threads $(THREADS) \
                $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
                $(addprefix -G ,$(RTL_PARAMS)) --remove-port scan_out
EQCHECK_RUN   = $(EQCHECK) --config

# ==============================================================================
# Versions
# ==============================================================================

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQCHECK) --version
