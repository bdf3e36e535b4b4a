# B-stepping ECO on the routed base and its own checks

# ECO settings
# Where the base fails, repair keeps 5% of each slew limit and 20 ps of hold slack in hand,
# for the nets that it changes, which are timed on estimates until they are routed and
# extracted again. Hold repair runs where the worst hold slack is under that margin.
export ECO_SLEW_MARGIN = 5
export ECO_HOLD_MARGIN = 0.02
ECO_HOLD_BUFFER_SHARE = 8.0
ECO_SDC = constraints/sussex_dmc_eco.sdc
ECO_VARIANT = eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/sussex_dmc/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/sussex_dmc/$(ECO_VARIANT)
ECO_LOGS = $(WORK)/logs/ihp-sg13g2/sussex_dmc/$(ECO_VARIANT)
ECO_CORNERS = slow slow_1p08V_125C fast fast_1p32V_m40C
ECO_INPUTS = flow/eco.mk flow/eco.tcl flow/eco_corner.tcl flow/eco_check.tcl flow/parasitics.tcl flow/fastroute.tcl \
  scripts/spef_without_nets.py $(ECO_SDC) $(SDC)

# Sign-off's extraction of the base layout
# The ECO times the base on the SPEF that a sign-off run of signoff/sussex_dmc.toml wrote
# for it (make eco-extraction). It must be of this very layout, which the run's own copy
# of the DEF shows.
ECO_BASE_SIGNOFF ?= build/signoff/sussex_dmc
ECO_SPEF_DIR ?= $(ECO_BASE_SIGNOFF)/parasitics
ECO_SPEF_FILES = $(foreach name,$(filter-out slow fast,$(ECO_CORNERS)),$(ECO_SPEF_DIR)/$(name).spef)
ECO_SPEF_LAYOUT = $(ECO_SPEF_DIR)/../layout/final.def

.PHONY: eco eco-inputs eco-extraction eco-cases
eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

eco-inputs: $(WORK)/sussex_dmc_final.def
	@for spef in $(ECO_SPEF_FILES); do \
	  test -f $$spef || { echo "eco: no sign-off extraction $$spef (make eco-extraction writes it)"; exit 1; }; \
	done
	@cmp -s $(ECO_SPEF_LAYOUT) $< || { echo "eco: the extraction in $(ECO_SPEF_DIR) is not of the base layout $<"; exit 1; }
	@echo "eco: extraction in $(ECO_SPEF_DIR) is of the base layout $<"

eco-extraction: $(WORK)/sussex_dmc_final.def
	signoff run signoff/sussex_dmc.toml --only parasitics -j $(THREADS) --out $(ECO_BASE_SIGNOFF)

# The ECO reruns when the content of its inputs changes: its scripts and settings, the
# base layout and the extraction it reads.
$(KEYS)/eco.key: $(WORK)/sussex_dmc_final.def FORCE
	$(call write_key,cat $(ECO_INPUTS) $<; cat $(ECO_SPEF_FILES) 2>/dev/null | sha256sum)

# Each corner is timed in a session of its own, as sign-off times it: transition repair at
# the slow corner, hold repair at the fast one, transition repair at the slow corner again
# for the nets that the hold buffers lengthened, then setup and transition checked at the
# slow corner and hold at the fast one. Each session reads sign-off's extraction without
# the nets that the rounds before it changed.
ECO_RUN = SDC_FILE=$(ECO_SDC) ECO_REPORTS=$(ECO_REPORTS) $(PNR_RUN)
ECO_SPEF_WITHOUT = python3 scripts/spef_without_nets.py
$(ECO_RESULTS)/6_1_fill.odb: $(KEYS)/eco.key $(RESULTS)/6_final.odb | eco-inputs
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_CORNER=slow LAYOUT_DB=$(RESULTS)/6_final.odb ECO_SPEF=$(ECO_SPEF_DIR)/slow_1p08V_125C.spef \
	  ECO_DB=$(ECO_RESULTS)/eco_slow.odb ECO_NETS=$(ECO_RESULTS)/eco_slow.nets \
	  $(ECO_RUN) flow/eco.tcl > $(ECO_LOGS)/eco_slow.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_slow.log; exit 1; }
	$(ECO_SPEF_WITHOUT) $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef $(ECO_RESULTS)/eco_slow.nets $(ECO_RESULTS)/fast.spef
	ECO_CORNER=fast LAYOUT_DB=$(ECO_RESULTS)/eco_slow.odb ECO_SPEF=$(ECO_RESULTS)/fast.spef \
	  ECO_DB=$(ECO_RESULTS)/eco_fast.odb ECO_NETS=$(ECO_RESULTS)/eco_fast.nets \
	  $(ECO_RUN) flow/eco.tcl > $(ECO_LOGS)/eco_fast.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_fast.log; exit 1; }
	sort -u $(ECO_RESULTS)/eco_slow.nets $(ECO_RESULTS)/eco_fast.nets > $(ECO_RESULTS)/eco_first.nets
	$(ECO_SPEF_WITHOUT) $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_RESULTS)/eco_first.nets $(ECO_RESULTS)/slow.spef
	ECO_CORNER=slow LAYOUT_DB=$(ECO_RESULTS)/eco_fast.odb ECO_SPEF=$(ECO_RESULTS)/slow.spef \
	  ECO_DB=$(ECO_RESULTS)/6_1_fill.odb.new ECO_NETS=$(ECO_RESULTS)/eco_slow_again.nets \
	  $(ECO_RUN) flow/eco.tcl > $(ECO_LOGS)/eco_slow_again.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_slow_again.log; exit 1; }
	sort -u $(ECO_RESULTS)/eco_first.nets $(ECO_RESULTS)/eco_slow_again.nets > $(ECO_RESULTS)/eco.nets
	$(ECO_SPEF_WITHOUT) $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_RESULTS)/eco.nets $(ECO_RESULTS)/slow.spef
	$(ECO_SPEF_WITHOUT) $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef $(ECO_RESULTS)/eco.nets $(ECO_RESULTS)/fast.spef
	ECO_CORNER=fast LAYOUT_DB=$(ECO_RESULTS)/6_1_fill.odb.new ECO_SPEF=$(ECO_RESULTS)/fast.spef \
	  $(ECO_RUN) flow/eco_check.tcl > $(ECO_LOGS)/eco_check_fast.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_check_fast.log; exit 1; }
	ECO_CORNER=slow LAYOUT_DB=$(ECO_RESULTS)/6_1_fill.odb.new ECO_SPEF=$(ECO_RESULTS)/slow.spef \
	  ECO_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc \
	  $(ECO_RUN) flow/eco_check.tcl > $(ECO_LOGS)/eco_check.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_check.log; exit 1; }
	@grep -h '^ECO:' $(ECO_LOGS)/eco_slow.log $(ECO_LOGS)/eco_fast.log $(ECO_LOGS)/eco_slow_again.log \
	  $(ECO_LOGS)/eco_check_fast.log $(ECO_LOGS)/eco_check.log
	rm -f $(ECO_RESULTS)/fast.spef $(ECO_RESULTS)/slow.spef
	mv $@.new $@

# Final views of the ECO, as the base flow writes its own
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(call check_spares,$@,$(RESULTS)/spares.tsv,fixed,,_$(ECO_VARIANT))

# The DEF that sign-off reads, with routes from the driver as the base's
$(ECO_RESULTS)/6_routed.def: $(ECO_RESULTS)/6_final.odb
	LAYOUT_DB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_routed.def $(ROUTE_ROOTS_INPUTS)
	$(ROUTE_ROOTS) $< $@ $(ROOTS_DIR)/$(ECO_VARIANT)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# Bad inputs of the ECO's own checks (tests/cases): an extraction of another layout must
# stop the ECO, too many hold buffers must fail the ECO's share, and a list of changed nets
# that the extraction lacks must stop the copy of the extraction without them
eco-cases: $(WORK)/sussex_dmc_final.def
	@status=0; \
	for case in tests/cases/eco_spef_*.txt; do \
	  name=$$(basename $$case .txt); mkdir -p build/eco_cases; \
	  grep -v '^#' $$case > build/eco_cases/$$name.txt; \
	  $(call check_case,$$case,$(ECO_SPEF_WITHOUT) tests/coupling_share/small.spef build/eco_cases/$$name.txt build/eco_cases/$$name.spef,build/eco_cases/$$name.log); \
	done; \
	for case in tests/cases/eco_*.tcl; do \
	  name=$$(basename $$case .tcl); mkdir -p build/eco_cases; \
	  $(call check_case,$$case,$(MAKE) --no-print-directory eco-check-hold-buffers CHECK_CASE=$$case,build/eco_cases/$$name.log); \
	done; \
	for case in tests/cases/eco_*.def; do \
	  name=$$(basename $$case .def); \
	  rm -rf build/eco_cases/$$name; \
	  mkdir -p build/eco_cases/$$name/layout build/eco_cases/$$name/parasitics; \
	  cp $$case build/eco_cases/$$name/layout/final.def; \
	  for spef in $(abspath $(ECO_SPEF_FILES)); do ln -s $$spef build/eco_cases/$$name/parasitics/; done; \
	  $(call check_case,$$case,$(MAKE) --no-print-directory eco-inputs ECO_SPEF_DIR=build/eco_cases/$$name/parasitics,build/eco_cases/$$name.log); \
	done; exit $$status

# Own checks on the ECO layout (ECO_LAYOUT), or with ECO_LAYOUT=$(RESULTS)/6_final.odb on
# the base against the ECO's limits. ECO_CHECK_SPEF names sign-off's extraction of the same
# layout, by default that of the ECO's sign-off run.
ECO_LAYOUT ?= $(ECO_RESULTS)/6_final.odb
ECO_SIGNOFF ?= build/signoff/sussex_dmc_eco
ECO_CHECK_SPEF ?= $(ECO_SIGNOFF)/parasitics
ECO_SIGNOFF_ONLY ?=
.PHONY: eco-signoff eco-check-hold-buffers eco-check-clocks eco-check-trees eco-report-paths eco-scan-shift eco-reset-x eco-equivalence

eco-signoff: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	signoff run signoff/sussex_dmc_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF) $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY))

eco-check-hold-buffers:
	LAYOUT_DB=$(ECO_LAYOUT) CHECK_CASE=$(CHECK_CASE) CHECK_HOLD_BUFFER_SHARE=$(ECO_HOLD_BUFFER_SHARE) \
	  $(PNR_RUN) flow/check_hold_buffers.tcl

eco-check-clocks:
	@test -d $(ECO_CHECK_SPEF) || { echo "eco: no sign-off extraction in $(ECO_CHECK_SPEF)"; exit 1; }
	LAYOUT_DB=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) CHECK_CASE=$(CHECK_CASE) CLOCK_TREE_BUILT=1 \
	  SPEF_DIR=$(ECO_CHECK_SPEF) SPEF_CORNERS="$(ECO_CORNERS)" $(PNR_RUN) flow/check_clocks.tcl

# The scan_en and reset trees against the same budgets as the base, since ECO repairs may
# add or resize cells on them
eco-check-trees:
	@test -d $(ECO_CHECK_SPEF) || { echo "eco: no sign-off extraction in $(ECO_CHECK_SPEF)"; exit 1; }
	LAYOUT_DB=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 \
	  SPEF_DIR=$(ECO_CHECK_SPEF) SPEF_CORNERS="slow slow_1p08V_125C" $(PNR_RUN) flow/check_trees.tcl

eco-report-paths:
	@test -d $(ECO_CHECK_SPEF) || { echo "eco: no sign-off extraction in $(ECO_CHECK_SPEF)"; exit 1; }
	LAYOUT_DB=$(ECO_LAYOUT) SDC_FILE=$(ECO_SDC) SIGNOFF_MODE=$(or $(MODE),func) CLOCK_TREE_BUILT=1 \
	  SPEF_DIR=$(ECO_CHECK_SPEF) SPEF_CORNERS="$(ECO_CORNERS)" \
	  SRAM_PINS="*u_macro/*" $(PNR_RUN) flow/report_paths.tcl

eco-scan-shift:
	$(SCAN_RUN) $(ECO_LAYOUT) $(CHECK_DIR)/scan_$(ECO_VARIANT)

eco-reset-x:
	RESET_X_LAYOUT=$(ECO_LAYOUT) $(RESET_X_RUN) $(CHECK_DIR)/reset_x_$(ECO_VARIANT)

eco-equivalence:
	EQUIV_STRICT=1 $(EQUIV_RUN) $(ECO_LAYOUT) build/equivalence_$(ECO_VARIANT) $(RQ_DEPTH) $(SYNTH_DIR)/stages

# Hand-off views of the ECO layout, as make handoff writes those of the base, on the SPEF of
# the ECO's own sign-off run (ECO_SIGNOFF)
ECO_HANDOFF_SPEF ?= $(ECO_CHECK_SPEF)
.PHONY: handoff-eco
handoff-eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	$(call handoff_views,$(ECO_RESULTS),$(ECO_RESULTS)/6_final.def,$(ECO_SDC),$(ECO_HANDOFF_SPEF),$(HANDOFF)/eco)

# Read-back of the ECO's Liberty, LEF and GDS views, as make check-views does for the base
.PHONY: check-views-eco
check-views-eco:
	$(call check_views,$(HANDOFF)/eco,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.gds,build/views/eco)
