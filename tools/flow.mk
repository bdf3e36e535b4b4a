# Tools of the sussex_dmc flow, with their commands and options

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Synthesis
# tools/synth.tcl takes the output folder and RQ_DEPTH as words, the rest from here.
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" \
  SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) SDC_FILE=$(SDC) \
  $(SYNTH_EXE) tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl tools/flow.mk

# Place and route
# The flow runs under the place-and-route tool in OpenROAD's place; own scripts run in it
# as OpenROAD scripts.
ORFS_TOOL = OPENROAD_EXE=$(PNR_EXE)
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Equivalence
# tools/eqcheck.sh takes the netlist, the run folder and RQ_DEPTH.
EQUIV_RUN = PNR_RUN="$(PNR_RUN)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) bash tools/eqcheck.sh

# The last netlist of ci-flow (global placement, scan stitched) against the RTL
.PHONY: equivalence
equivalence: $(WORK)/ci_checks.ok
	$(EQUIV_RUN) $(RESULTS)/3_3_place_gp.odb build/equivalence $(RQ_DEPTH) $(SYNTH_DIR)/stages

# Simulation
# Every bench run of design.json in the four-state simulator
.PHONY: sim
sim:
	THREADS=$(THREADS) bash tools/sim.sh build/sim
