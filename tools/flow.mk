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

# Estimates that foretell extraction, which OpenROAD's estimates cannot; the clock
# balance and its trace source this hook.
export ESTIMATE_RULES_HOOK = $(PROJECT_ROOT)/tools/estimate_rules.tcl

# Equivalence
# tools/eqcheck.sh takes the netlist, the run folder and RQ_DEPTH.
EQUIV_RUN = PNR_RUN="$(PNR_RUN)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) bash tools/eqcheck.sh

# The last netlist of ci-flow (global placement, scan stitched) against the RTL
.PHONY: equivalence
equivalence: $(WORK)/ci_checks.ok
	$(EQUIV_RUN) $(RESULTS)/3_3_place_gp.odb build/equivalence $(RQ_DEPTH) $(SYNTH_DIR)/stages

# The routed base against the RTL. The registers that sign-off's own RTL check leaves to
# random cycles are made outputs of both designs, so that each is a compare point of its
# own, and the report must show every point compared and proved.
EQUIV_POINTS = signoff/random_points.txt
BASE_EQUIV_RUN = EQUIV_STRICT=1 EQUIV_POINTS=$(EQUIV_POINTS) $(EQUIV_RUN)
.PHONY: base-equivalence base-equivalence-cases
base-equivalence:
	$(BASE_EQUIV_RUN) $(RESULTS)/6_final.odb build/equivalence_base $(RQ_DEPTH) $(SYNTH_DIR)/stages

# Bad layouts of tests/cases, each edited in memory before its netlist is written
base-equivalence-cases:
	@mkdir -p build/equivalence_cases; status=0; \
	for case in tests/cases/equivalence_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  $(call check_case,$$case,LAYOUT_EDIT=$$case $(BASE_EQUIV_RUN) $(RESULTS)/6_final.odb build/equivalence_cases/$$name $(RQ_DEPTH) $(SYNTH_DIR)/stages,build/equivalence_cases/$$name.log); \
	done; exit $$status

# Simulation
# Every bench run of design.json in the four-state simulator
.PHONY: sim
sim:
	THREADS=$(THREADS) bash tools/sim.sh build/sim

# The simulator's logs of make sim against release 1.0's, without its own messages and
# compile warnings
sim-logs:
	python3 scripts/bench_logs.py compare --skip 'poppy: ' --skip 'tb/' build/sim runs/bench_1.0/simulator
.PHONY: sim-logs

# Every bench run of the metal revisions' patched copy, and its logs against release 1.3's
REVISION_SIM = build/revision_sim
.PHONY: revision-sim revision-sim-logs
revision-sim: revision
	DESIGN=$(REVISION_DESIGN) THREADS=$(THREADS) bash tools/sim.sh $(REVISION_SIM)

revision-sim-logs:
	python3 scripts/bench_logs.py compare --design $(REVISION_DESIGN) --skip 'poppy: ' --skip '$(REVISION)/' \
	  $(REVISION_SIM) runs/bench_1.3/simulator

# Bad RTL of the revision (tests/cases/revision_bench_*.patch), each applied to a copy of
# the patched RTL, must fail the ecc_address run with its "Fails with:" text
REVISION_BENCH_CASES = build/revision_bench_cases
REVISION_BENCH_CASE_RUN = +test=ecc_address +seed=11
.PHONY: revision-bench-cases
revision-bench-cases: revision
	@mkdir -p $(REVISION_BENCH_CASES); status=0; \
	for case in tests/cases/revision_bench_*.patch; do \
	  name=$$(basename $$case .patch); copy=$(REVISION_BENCH_CASES)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(REVISION)/rtl $(REVISION)/tb $$copy/; \
	  if ! patch -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < $$case > $$copy/patch.log 2>&1; then \
	    echo "$$case: does not apply to $(REVISION)"; status=1; continue; fi; \
	  sed 's|$(REVISION)/|'$$copy'/|g' $(REVISION_DESIGN) | \
	    python3 -c "import json, sys; d = json.load(sys.stdin); d['bench']['plusargs'] = ['$(REVISION_BENCH_CASE_RUN)']; print(json.dumps(d))" \
	    > $$copy/design.json; \
	  $(call check_case,$$case,DESIGN=$$copy/design.json THREADS=$(THREADS) bash tools/sim.sh $$copy/sim,$$copy/check.log); \
	done; exit $$status

# Bad RTL of the ECC address hold (tests/cases/revision_bench_*.patch), each applied to a
# copy of rtl/ and tb/, must fail the ecc_address run with its "Fails with:" text
BENCH_CASES = build/bench_cases
BENCH_CASE_RUN = +test=ecc_address +seed=11
.PHONY: ecc-address-cases
ecc-address-cases:
	@mkdir -p $(BENCH_CASES); status=0; \
	for case in tests/cases/revision_bench_*.patch; do \
	  name=$$(basename $$case .patch); copy=$(BENCH_CASES)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	  if ! patch -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < $$case > $$copy/patch.log 2>&1; then \
	    echo "$$case: does not apply to rtl/"; status=1; continue; fi; \
	  python3 -c "import json, sys; d = json.load(open('design.json')); \
	    d['files'] = ['$$copy/' + f for f in d['files']]; d['bench']['files'] = ['$$copy/' + f for f in d['bench']['files']]; \
	    d['bench']['inc'] = ['$$copy/' + f for f in d['bench']['inc']]; d['bench']['plusargs'] = ['$(BENCH_CASE_RUN)']; \
	    print(json.dumps(d))" > $$copy/design.json; \
	  $(call check_case,$$case,DESIGN=$$copy/design.json THREADS=$(THREADS) bash tools/sim.sh $$copy/sim,$$copy/check.log); \
	done; exit $$status

# The critical_passed_over, critical_held_stream, critical_full_queue and critical_passed_writes runs at RQ_DEPTH 6,
# which the sign-off bench cannot set, on a copy of rtl/ and tb/ whose rtl/sussex_dmc.sv sets RQ_DEPTH to 6. The
# bench sees no design parameter, so the tests that need the depth take it from +rq_depth.
SIM_DEPTH = build/sim_depth
SIM_DEPTH_RUNS = +test=critical_passed_over +seed=12,+test=critical_held_stream +seed=13,+test=critical_full_queue +seed=14 +rq_depth=6,+test=critical_passed_writes +seed=15 +rq_depth=6
.PHONY: sim-depth
sim-depth:
	@rm -rf $(SIM_DEPTH); mkdir -p $(SIM_DEPTH); cp -r rtl tb $(SIM_DEPTH)/
	@sed -i 's/^\(  parameter int RQ_DEPTH = \)2$$/\16/w $(SIM_DEPTH)/depth.txt' $(SIM_DEPTH)/rtl/sussex_dmc.sv
	@if [ ! -s $(SIM_DEPTH)/depth.txt ]; then echo "sim-depth: no line 'parameter int RQ_DEPTH = 2' in rtl/sussex_dmc.sv"; exit 1; fi
	@python3 -c "import json; d = json.load(open('design.json')); \
	  d['files'] = ['$(SIM_DEPTH)/' + f for f in d['files']]; d['bench']['files'] = ['$(SIM_DEPTH)/' + f for f in d['bench']['files']]; \
	  d['bench']['inc'] = ['$(SIM_DEPTH)/' + f for f in d['bench']['inc']]; d['bench']['plusargs'] = '$(SIM_DEPTH_RUNS)'.split(','); \
	  print(json.dumps(d, indent=2))" > $(SIM_DEPTH)/design.json
	DESIGN=$(SIM_DEPTH)/design.json THREADS=$(THREADS) bash tools/sim.sh $(SIM_DEPTH)/sim

# Own simulations
# Scan shift through every chain of a saved layout (LAYOUT, 6_final unless given), and
# the four-state reset check of the RTL or, with NETLIST_LAYOUT, of a layout's netlist.
# The *-cases targets pass only when every bad input of tests/cases fails its check with
# the text its "Fails with:" line gives.
CHECK_DIR = build/poppy_checks
CHECK_THREADS = 4
CHECK_PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
SCAN_LAYOUT = $(if $(filter command line,$(origin LAYOUT)),$(LAYOUT),6_final)
SCAN_RUN = PNR_RUN="$(CHECK_PNR_RUN)" SIM_EXE=$(SIM_EXE) THREADS=$(CHECK_THREADS) bash tools/scan_shift.sh
RESET_X_RUN = PNR_RUN="$(CHECK_PNR_RUN)" SIM_EXE=$(SIM_EXE) THREADS=$(CHECK_THREADS) bash tools/reset_x.sh
check_case = expect=$$(sed -n 's/^\#* *Fails with: //p' $(1)); \
  if [ -z "$$expect" ]; then echo "$(1): no Fails with: line"; status=1; \
  elif $(2) > $(3) 2>&1; then echo "$(1): the check passed on a bad input"; status=1; \
  elif grep -qF -- "$$expect" $(3); then echo "$(1): fails as it must ($$expect)"; \
  else echo "$(1): fails, but not with '$$expect' (see $(3))"; status=1; fi
.PHONY: scan-shift scan-shift-cases reset-x reset-x-case

scan-shift:
	$(SCAN_RUN) $(RESULTS)/$(SCAN_LAYOUT).odb $(CHECK_DIR)/scan_$(SCAN_LAYOUT)

scan-shift-cases:
	@mkdir -p $(CHECK_DIR); status=0; \
	for case in tests/cases/scan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  $(call check_case,$$case,LAYOUT_EDIT=$$case $(SCAN_RUN) $(RESULTS)/$(SCAN_LAYOUT).odb $(CHECK_DIR)/$$name,$(CHECK_DIR)/$$name.log); \
	done; exit $$status

reset-x:
	RESET_X_LAYOUT=$(if $(NETLIST_LAYOUT),$(RESULTS)/$(NETLIST_LAYOUT).odb) $(RESET_X_RUN) \
	  $(CHECK_DIR)/reset_x_$(if $(NETLIST_LAYOUT),$(NETLIST_LAYOUT),rtl)

reset-x-case:
	@mkdir -p $(CHECK_DIR); status=0; \
	for case in tests/cases/reset_x_*.patch; do \
	  name=$$(basename $$case .patch); \
	  $(call check_case,$$case,RESET_X_CASE=$$case $(RESET_X_RUN) $(CHECK_DIR)/$$name,$(CHECK_DIR)/$$name.log); \
	done; exit $$status
