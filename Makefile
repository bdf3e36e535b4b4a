# sussex_dmc build through placement, with the CI checks (tools in tools/flow.mk)

PROJECT_ROOT := $(CURDIR)
THREADS ?= 8
# RQ_DEPTH defaults to the top level's own value
RQ_DEPTH ?= $(shell sed -n 's/^ *parameter int RQ_DEPTH = \([0-9]*\).*/\1/p' rtl/sussex_dmc.sv)
SIGNOFF_DIR ?= /opt/signoff
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The own checks' estimates read the cut resistances from the technology LEF
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SDC = constraints/sussex_dmc.sdc
RTL_FILES = rtl/dmc_pkg.sv $(filter-out rtl/dmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include flow/config.mk

SYNTH_DIR = build/synth/rq$(RQ_DEPTH)
NETLIST = $(SYNTH_DIR)/sussex_dmc.v
WORK = build/flow
KEYS = $(WORK)/keys
RESULTS = $(WORK)/results/ihp-sg13g2/sussex_dmc/base
REPORTS = $(WORK)/reports/ihp-sg13g2/sussex_dmc/base

include tools/flow.mk
-include model/model.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(PROJECT_ROOT)/$(WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(THREADS) $(ORFS_TOOL) \
  SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(NETLIST)

.PHONY: all synth floorplan place ci-flow early check-floorplan place-report clean-flow FORCE
all: place

# Stage keys
# A stage runs again only when the content of its inputs changes. Each key is a hash of
# them and of the key before it, and its file is rewritten only when the hash moves.
config_section = awk -v name="$(1)" 'previous == "" && /^\# / { inside = ($$0 == "\# " name) } inside; { previous = $$0 }' flow/config.mk
define write_key
	@mkdir -p $(dir $@)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage key $(notdir $@) changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(SDC) $(SYNTH_TOOL_FILES)
FLOORPLAN_INPUTS = flow/parasitics.tcl flow/outline.tcl flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/pin_order.txt \
  flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl tools/flow.mk
GLOBAL_INPUTS = flow/scan_stitch.tcl flow/place_padding.tcl flow/place_post.tcl flow/spares.tcl flow/spares_fix.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_spacing.tcl flow/spare_flops.tcl tools/estimate_rules.tcl

$(KEYS)/synth_rq$(RQ_DEPTH).key: FORCE
	$(call write_key,echo $(RQ_DEPTH); cat $(SYNTH_INPUTS); $(call config_section,Synthesis))

$(KEYS)/floorplan.key: $(NETLIST) FORCE
	$(call write_key,cat $(NETLIST) $(SDC) $(FLOORPLAN_INPUTS); \
	  for name in Design "SRAM views" Corners Floorplan Pins "Scan flops" Macros "Power grid"; do \
	    $(call config_section,$$name); done)

$(KEYS)/global.key: $(KEYS)/floorplan.key FORCE
	$(call write_key,cat $< $(GLOBAL_INPUTS); \
	  for name in Placement "Spare cells" "Scan chains"; do $(call config_section,$$name); done)

$(KEYS)/cts.key: $(KEYS)/global.key FORCE
	$(call write_key,cat $< $(CTS_INPUTS); \
	  for name in "Clock tree" "Timing repair"; do $(call config_section,$$name); done)

ROUTE_INPUTS = flow/fastroute.tcl flow/signal_trees.tcl flow/grt_post.tcl flow/tree_nets.tcl flow/spare_flops.tcl

$(KEYS)/route.key: $(KEYS)/cts.key FORCE
	$(call write_key,cat $< $(ROUTE_INPUTS); \
	  for name in "Signal trees" Routing; do $(call config_section,$$name); done)

# Spare cells after each stage
# Up to the legalizer the spares stand where the spare script put them (spares_plan.tsv),
# from then on where it fixed them (spares.tsv). A missing, moved or resized spare stops
# the flow.
SPARE_CHECKS = $(WORK)/spare_checks
check_spares = @mkdir -p $(SPARE_CHECKS); LAYOUT_DB=$(1) SPARE_LIST=$(2) SPARE_STAGE=$(3) CHECK_CASE=$(4) \
  $(PNR_RUN) flow/check_spares.tcl > $(SPARE_CHECKS)/$(notdir $(basename $(1)))$(5).log 2>&1 || \
  { grep '^Spares:' $(SPARE_CHECKS)/$(notdir $(basename $(1)))$(5).log || tail -5 $(SPARE_CHECKS)/$(notdir $(basename $(1)))$(5).log; exit 1; }; \
  grep '^Spares:' $(SPARE_CHECKS)/$(notdir $(basename $(1)))$(5).log
spares_planned = $(call check_spares,$(RESULTS)/$(1).odb,$(RESULTS)/spares_plan.tsv,plan)
spares_fixed = $(call check_spares,$(RESULTS)/$(1).odb,$(RESULTS)/spares.tsv,fixed)

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(KEYS)/synth_rq$(RQ_DEPTH).key
	@test -n "$(filter %/sussex_dmc.sv,$(RTL_FILES))" || { echo "no RTL top (sussex_dmc.sv) among $(RTL_FILES)"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(RQ_DEPTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@awk '/cells$$/ {print "Synthesis: " $$1 " cells, " $$2 " um2"}' $(SYNTH_DIR)/cells.txt

# Floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	rm -f $(RESULTS)/[1-6]_* $(REPORTS)/[1-6]_*
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

# Placement
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/global.key $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_* $(REPORTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call spares_planned,3_3_place_gp)

place: $(WORK)/sussex_dmc_placed.def place-report

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call spares_planned,3_4_place_resized)
	$(call spares_fixed,3_place)

$(WORK)/sussex_dmc_placed.def: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl

place-report: $(RESULTS)/3_place.odb
	LAYOUT_DB=$< REPORT_DIR=$(WORK)/place_report $(PNR_RUN) flow/report_timing.tcl

# Clock tree and repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/4_* $(REPORTS)/5_* $(REPORTS)/6_*
	$(ORFS) do-4_1_cts do-4_cts
	$(call spares_fixed,4_cts)

# Routing, fill and the final views
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(KEYS)/route.key $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/5_* $(REPORTS)/6_* $(REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	$(call spares_fixed,5_1_grt)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call spares_fixed,5_route)

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(call spares_fixed,6_final)

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Routes from the driver
# The extraction can leave a net in two parts where its route begins at a T-junction on a
# load pin, although every shape is there and sign-off's LVS passes, and the router writes
# the same route again. The DEF that sign-off reads therefore has each net that the
# extraction of the router's DEF splits written again from its driver outward, with the
# same segments, vias and patches, and the shapes of every net are compared.
ROUTE_ROOTS = EXTRACTION_LEFS="$(EXTRACTION_LEFS)" THREADS=$(THREADS) bash scripts/route_roots.sh
ROUTE_ROOTS_INPUTS = scripts/route_roots.sh scripts/route_roots.py flow/extract_corners.tcl
ROOTS_DIR = $(WORK)/roots

$(WORK)/sussex_dmc_routed.def: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl

$(WORK)/sussex_dmc_final.def: $(WORK)/sussex_dmc_routed.def $(ROUTE_ROOTS_INPUTS)
	$(ROUTE_ROOTS) $< $@ $(ROOTS_DIR)/base

$(WORK)/sussex_dmc.gds: $(RESULTS)/6_final.gds
	cp $< $@

layout: $(WORK)/sussex_dmc_final.def $(WORK)/sussex_dmc.gds
	$(MAKE) --no-print-directory routed-report
.PHONY: cts route final gds layout

# Routed timing at each corner, on the flow's own extraction with sign-off's rules and
# capacitance scaling (max at the slow corner, min at the fast one), in func and capture
ROUTED = $(WORK)/routed
# The place-and-route tool's own extraction read setup up to 75 ps worse than sign-off's
# on release 1.1's layout, where sign-off's extraction timed in the same sessions agreed
# within 10 ps (run 026). The extraction therefore runs in OpenROAD, as sign-off's does,
# on the layout's DEF.
EXTRACTION_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
$(ROUTED)/slow.spef: $(WORK)/sussex_dmc_final.def flow/extract_corners.tcl scripts/route_roots.py
	mkdir -p $(ROUTED)
	LAYOUT_DEF=$< EXTRACTION_LEFS="$(EXTRACTION_LEFS)" EXTRACTION_DIR=$(ROUTED) openroad -exit -no_init -no_splash -threads $(THREADS) \
	  flow/extract_corners.tcl > $(ROUTED)/extract.log 2>&1 || { tail -20 $(ROUTED)/extract.log; exit 1; }
	python3 scripts/route_roots.py split $@ --none || { rm -f $@; exit 1; }

ROUTED_TIMING = LAYOUT_DB=$(RESULTS)/6_final.odb SDC_FILE=$(SDC) $(PNR_RUN) flow/report_routed.tcl
routed-report: $(ROUTED)/slow.spef flow/report_routed.tcl
	for mode in func capture; do for corner in slow fast; do \
	  SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner ROUTED_SPEF=$(ROUTED)/$$corner.spef ROUTED_REPORT=$(ROUTED)/$${mode}_$$corner.txt \
	    $(ROUTED_TIMING) > $(ROUTED)/report_$${mode}_$$corner.log 2>&1 || { tail -20 $(ROUTED)/report_$${mode}_$$corner.log; exit 1; }; \
	  grep '^Routed:' $(ROUTED)/report_$${mode}_$$corner.log; done; done

# The flow's routed slack against a sign-off run of the same layout (SIGNOFF_TIMING, its
# timing folder) on sign-off's worst setup endpoints at the slow corner and worst hold
# endpoints at the fast one, which must agree within CORRELATION_LIMIT. CORRELATION_SPEF
# names another extraction folder for the flow's side (sign-off's own, to part the
# extraction from the timing).
SIGNOFF_TIMING ?= build/signoff/sussex_dmc/timing
CORRELATION_COUNT = 100
CORRELATION_LIMIT = 0.03
CORRELATION_DIR ?= $(ROUTED)/correlation
correlation_spef = $(if $(CORRELATION_SPEF),$(CORRELATION_SPEF)/$(2).spef,$(ROUTED)/$(1).spef)
correlation: $(ROUTED)/slow.spef flow/report_routed.tcl
	@test -f $(SIGNOFF_TIMING)/../layout/final.def || { echo "correlation: no sign-off layout beside $(SIGNOFF_TIMING)"; exit 1; }
	@grep -v "^#" $(WORK)/sussex_dmc_final.def | cmp -s - $(SIGNOFF_TIMING)/../layout/final.def || \
	  { echo "correlation: the sign-off run in $(SIGNOFF_TIMING) is not of the layout $(WORK)/sussex_dmc_final.def"; exit 1; }
	rm -rf $(CORRELATION_DIR); mkdir -p $(CORRELATION_DIR)
	@status=0; for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do corner=$${pair%%:*}; name=$${pair#*:}; \
	  SIGNOFF_MODE=func ROUTED_CORNER=$$corner ROUTED_SPEF=$(call correlation_spef,$$corner,$$name) \
	    ROUTED_REPORT=$(CORRELATION_DIR)/$$corner.txt SIGNOFF_TIMING=$(SIGNOFF_TIMING) SIGNOFF_CORNER=$$name \
	    CORRELATION_COUNT=$(CORRELATION_COUNT) CORRELATION_LIMIT=$(CORRELATION_LIMIT) \
	    CORRELATION_TABLE=$(CORRELATION_DIR)/gaps.tsv $(ROUTED_TIMING) > $(CORRELATION_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(Routed|Correlation|Error)' $(CORRELATION_DIR)/$$corner.log || tail -20 $(CORRELATION_DIR)/$$corner.log; \
	done; exit $$status
.PHONY: routed-report correlation

# CI: the flow through global placement, its checks and the early sign-off. The
# equivalence of its last netlist with the RTL is a target of tools/flow.mk.
ci-flow: $(WORK)/ci_checks.ok

$(WORK)/sussex_dmc_gp.def: $(RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$< DEF=$@ $(PNR_RUN) flow/write_def.tcl

$(WORK)/ci_checks.ok: $(RESULTS)/3_3_place_gp.odb $(WORK)/sussex_dmc_gp.def flow/check_ci.tcl
	rm -f $@
	LAYOUT_DB=$< CHECK_DIR=$(WORK)/ci_checks $(PNR_RUN) flow/check_ci.tcl
	touch $@

early: $(WORK)/sussex_dmc_gp.def
	signoff run signoff/sussex_dmc.toml --early $<

# CHECK_LAYOUT=3_place holds the legalized placement, and CHECK_CASE sources a file of
# edits into the layout first (tests/cases).
CHECK_LAYOUT ?= 3_3_place_gp
CHECK_PARASITICS = $(if $(filter 5_% 6_%,$(CHECK_LAYOUT)),PARASITICS=extract)
check-floorplan: $(RESULTS)/$(CHECK_LAYOUT).odb
	status=0; \
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan CHECK_CASE=$(CHECK_CASE) \
	  $(PNR_RUN) flow/check_floorplan.tcl || status=1; \
	LAYOUT_DB=$< CHECK_STAGE=placement CHECK_CASE=$(CHECK_CASE) \
	  $(PNR_RUN) flow/check_floorplan.tcl || status=1; \
	exit $$status

# Own checks of the clock trees and the hold repair (CHECK_CASE as for check-floorplan)
# SPEF_DIR names the parasitics folder of a sign-off run on the same layout.
check-clocks: $(RESULTS)/$(CHECK_LAYOUT).odb
	LAYOUT_DB=$< SDC_FILE=$(SDC) CHECK_CASE=$(CHECK_CASE) CLOCK_TREE_BUILT=1 $(CHECK_PARASITICS) \
	  SPEF_DIR=$(SPEF_DIR) SPEF_CORNERS="slow slow_1p08V_125C fast fast_1p32V_m40C" \
	  $(PNR_RUN) flow/check_clocks.tcl

check-hold-buffers: $(RESULTS)/$(CHECK_LAYOUT).odb
	LAYOUT_DB=$< CHECK_CASE=$(CHECK_CASE) $(PNR_RUN) flow/check_hold_buffers.tcl
.PHONY: check-clocks check-hold-buffers

# Spares of every saved stage, and the bad edits of tests/cases on the final layout
SPARE_STAGES = 3_3_place_gp:plan 3_4_place_resized:plan 3_place:fixed 4_cts:fixed 5_1_grt:fixed 5_route:fixed 6_final:fixed
check-spares:
	@mkdir -p $(SPARE_CHECKS); for pair in $(SPARE_STAGES); do stage=$${pair%%:*}; kind=$${pair#*:}; \
	  list=$$([ $$kind = plan ] && echo spares_plan.tsv || echo spares.tsv); \
	  LAYOUT_DB=$(RESULTS)/$$stage.odb SPARE_LIST=$(RESULTS)/$$list SPARE_STAGE=$$kind \
	    $(PNR_RUN) flow/check_spares.tcl > $(SPARE_CHECKS)/$$stage.log 2>&1; result=$$?; \
	  grep '^Spares:' $(SPARE_CHECKS)/$$stage.log || tail -3 $(SPARE_CHECKS)/$$stage.log; \
	  [ $$result -eq 0 ] || exit 1; done

spares-cases:
	@mkdir -p $(SPARE_CHECKS); status=0; \
	for case in tests/cases/spares_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  $(call check_case,$$case,env LAYOUT_DB=$(RESULTS)/6_final.odb SPARE_LIST=$(RESULTS)/spares.tsv SPARE_STAGE=fixed CHECK_CASE=$$case $(PNR_RUN) flow/check_spares.tcl,$(SPARE_CHECKS)/$$name.log); \
	done; exit $$status
.PHONY: check-spares spares-cases

# Supply sources for sign-off's drop analysis, at each crossing of the chip's TopMetal2
# straps with the block's TopMetal1 straps of the same net
CHIP_TM2_WIDTH = 10
CHIP_TM2_PITCH = 100
CHIP_TM2_OFFSET = 25
POWER_SOURCES = signoff/sussex_dmc.sources.toml
power-sources: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< SOURCES_FILE=$(POWER_SOURCES) CHIP_TM2_WIDTH=$(CHIP_TM2_WIDTH) \
	  CHIP_TM2_PITCH=$(CHIP_TM2_PITCH) CHIP_TM2_OFFSET=$(CHIP_TM2_OFFSET) $(PNR_RUN) flow/power_sources.tcl

# Current density of the grid in a sign-off run's drop analysis (IR_DIR), and the bad
# reports of tests/cases, each of which must fail with the text its "Fails with:" line gives
IR_DIR ?= build/signoff/sussex_dmc/ir
CURRENT_DENSITY = python3 scripts/check_current_density.py $(TECH_LEF)
check-current-density:
	$(CURRENT_DENSITY) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv

current-density-cases:
	@mkdir -p build/current_density_cases; status=0; \
	for case in tests/cases/current_density_*.csv; do \
	  name=$$(basename $$case .csv); \
	  grep -v '^#' $$case > build/current_density_cases/$$name.csv; \
	  $(call check_case,$$case,$(CURRENT_DENSITY) build/current_density_cases/$$name.csv,build/current_density_cases/$$name.log); \
	done; exit $$status
.PHONY: power-sources check-current-density current-density-cases

# Sign-off's power table of a run (POWER_DIR) broken down by class, unit and register
# group, each flop's class from its clock traced upstream in the layout that sign-off
# measured (BREAKDOWN_DEF). The bad inputs of tests/cases are power tables (.tsv), run
# without activity or layout since the table is read first, activity files (.tcl), run
# with a one-row table, and tiny layouts (.def), run with a table of their own components.
POWER_DIR ?= build/signoff/sussex_dmc
BREAKDOWN_DEF ?= $(POWER_DIR)/layout/final.def
POWER_BREAKDOWN = python3 scripts/power_breakdown.py
BREAKDOWN_CASES = build/power_breakdown_cases
power-breakdown:
	@mkdir -p build/power_breakdown
	@$(POWER_BREAKDOWN) --instances $(POWER_DIR)/power/instances.tsv --activity $(POWER_DIR)/activity/activity.tcl \
	  --def $(BREAKDOWN_DEF) --out build/power_breakdown/instances.tsv > build/power_breakdown/breakdown.txt; \
	  status=$$?; cat build/power_breakdown/breakdown.txt; exit $$status

power-breakdown-cases:
	@mkdir -p $(BREAKDOWN_CASES); status=0; \
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_csr.core_config[0]$$_DFF_PP1_\tsg13g2_sdfrbpq_1\t0\t0\t0\t0\n' \
	  > $(BREAKDOWN_CASES)/table.tsv; \
	echo 'set "::so::activity(clk)" {2.73973e+08 0.5}' > $(BREAKDOWN_CASES)/activity.tcl; \
	for case in tests/cases/power_breakdown_*; do \
	  name=$$(basename $$case); \
	  grep -v '^#' $$case > $(BREAKDOWN_CASES)/$$name; \
	  case $$name in \
	    *.tsv) inputs="--instances $(BREAKDOWN_CASES)/$$name --activity /dev/null --def /dev/null" ;; \
	    *.tcl) inputs="--instances $(BREAKDOWN_CASES)/table.tsv --activity $(BREAKDOWN_CASES)/$$name --def /dev/null" ;; \
	    *.def) awk 'BEGIN { OFS = "\t"; print "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w" } \
	          /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { gsub(/\\/, "", $$2); print $$2, $$3, 0, 0, 0, 0 } \
	          /^COMPONENTS/ { inside = 1 }' $(BREAKDOWN_CASES)/$$name > $(BREAKDOWN_CASES)/$$name.tsv; \
	      inputs="--instances $(BREAKDOWN_CASES)/$$name.tsv --activity $(BREAKDOWN_CASES)/activity.tcl --def $(BREAKDOWN_CASES)/$$name" ;; \
	    *) echo "$$case: no input of that kind"; status=1; continue ;; \
	  esac; \
	  $(call check_case,$$case,$(POWER_BREAKDOWN) $$inputs,$(BREAKDOWN_CASES)/$$name.log); \
	done; exit $$status
.PHONY: power-breakdown power-breakdown-cases

# Coupling share (coupling over total capacitance) of the clock, core reset and scan_en
# trees and of the worst setup paths, from the extraction, layout netlist and func setup
# report of a sign-off run (COUPLING_DIR) at the slow corner. The bad inputs of tests/cases
# each stand in for one input of the small design in tests/coupling_share, or name the
# input that is left out (.missing). The small design itself must pass.
COUPLING_DIR ?= build/signoff/sussex_dmc
COUPLING_OUT ?= build/coupling
COUPLING_SHARE = python3 scripts/coupling_share.py
COUPLING_CASES = build/coupling_share_cases
COUPLING_SMALL = --spef tests/coupling_share/small.spef --netlist tests/coupling_share/small.v \
  --report tests/coupling_share/small.rpt
coupling-share:
	@mkdir -p $(COUPLING_OUT)
	@$(COUPLING_SHARE) --signoff $(COUPLING_DIR) > $(COUPLING_OUT)/coupling_share.txt; \
	  status=$$?; cat $(COUPLING_OUT)/coupling_share.txt; exit $$status

coupling-share-cases:
	@mkdir -p $(COUPLING_CASES); status=0; \
	if $(COUPLING_SHARE) $(COUPLING_SMALL) > $(COUPLING_CASES)/small.log 2>&1; then \
	  echo "tests/coupling_share: the small design passes"; \
	else echo "tests/coupling_share: the small design fails (see $(COUPLING_CASES)/small.log)"; status=1; fi; \
	for case in tests/cases/coupling_share_*; do \
	  name=$$(basename $$case); \
	  grep -v '^#' $$case > $(COUPLING_CASES)/$$name; \
	  case $$name in \
	    *.spef) inputs="$(COUPLING_SMALL) --spef $(COUPLING_CASES)/$$name" ;; \
	    *.v) inputs="$(COUPLING_SMALL) --netlist $(COUPLING_CASES)/$$name" ;; \
	    *.rpt) inputs="$(COUPLING_SMALL) --report $(COUPLING_CASES)/$$name" ;; \
	    *.missing) inputs="$(COUPLING_SMALL) --$$(cat $(COUPLING_CASES)/$$name) $(COUPLING_CASES)/absent/$$name" ;; \
	    *) echo "$$case: no input of that kind"; status=1; continue ;; \
	  esac; \
	  $(call check_case,$$case,$(COUPLING_SHARE) $$inputs,$(COUPLING_CASES)/$$name.log); \
	done; exit $$status
.PHONY: coupling-share coupling-share-cases

# Own check of the scan_en and reset trees on the routed layout, on sign-off's extraction
# (SPEF_DIR). The bad inputs of tests/cases add cells that have no wires, so they are
# checked on placement estimates.
TREES_LAYOUT = $(if $(filter command line,$(origin CHECK_LAYOUT)),$(CHECK_LAYOUT),6_final)
CHECK_TREES = LAYOUT_DB=$(RESULTS)/$(TREES_LAYOUT).odb SDC_FILE=$(SDC) SIGNOFF_MODE=func \
  CLOCK_TREE_BUILT=1 SPEF_CORNERS="slow slow_1p08V_125C" $(PNR_RUN) flow/check_trees.tcl
check-trees: $(RESULTS)/$(TREES_LAYOUT).odb
	SPEF_DIR=$(SPEF_DIR) CHECK_CASE=$(CHECK_CASE) $(CHECK_TREES)

check-trees-cases: $(RESULTS)/$(TREES_LAYOUT).odb
	@mkdir -p $(WORK)/tree_cases; status=0; \
	for case in tests/cases/trees_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  $(call check_case,$$case,PARASITICS=placement CHECK_CASE=$$case $(CHECK_TREES),$(WORK)/tree_cases/$$name.log); \
	done; exit $$status
.PHONY: check-trees check-trees-cases

# Hold at the SRAM inputs and the paths between the clocks, a report on sign-off's
# extraction (SPEF_DIR) in one mode (MODE, func by default)
report-paths: $(RESULTS)/6_final.odb
	LAYOUT_DB=$< SDC_FILE=$(SDC) SIGNOFF_MODE=$(or $(MODE),func) CLOCK_TREE_BUILT=1 \
	  SPEF_DIR=$(SPEF_DIR) SPEF_CORNERS="slow slow_1p08V_125C fast fast_1p32V_m40C" \
	  SRAM_PINS="*u_macro/*" $(PNR_RUN) flow/report_paths.tcl
.PHONY: report-paths

# Sign-off's list of the registers that its RTL check left to random cycles, from its run
# on the base layout (RANDOM_POINTS_RUN), must equal the committed copy, of which the routed
# base's equivalence makes compare points. The bad lists of tests/cases stand in for the
# run's own and must each fail with the text of their "Fails with:" line.
RANDOM_POINTS_RUN ?= build/signoff/sussex_dmc
RANDOM_POINTS = python3 scripts/check_random_points.py signoff/random_points.txt
random-points:
	@test -f $(RANDOM_POINTS_RUN)/layout/final.def || { echo "random points: FAIL, no sign-off layout in $(RANDOM_POINTS_RUN)"; exit 1; }
	@cmp -s $(WORK)/sussex_dmc_final.def $(RANDOM_POINTS_RUN)/layout/final.def || \
	  { echo "random points: FAIL, the sign-off run in $(RANDOM_POINTS_RUN) is not of the layout $(WORK)/sussex_dmc_final.def"; exit 1; }
	@$(RANDOM_POINTS) $(RANDOM_POINTS_RUN)/rtl/points.txt

random-points-cases:
	@mkdir -p build/random_points_cases; status=0; \
	for case in tests/cases/random_points_*.txt; do \
	  name=$$(basename $$case .txt); \
	  grep -v '^#' $$case > build/random_points_cases/$$name.txt; \
	  $(call check_case,$$case,$(RANDOM_POINTS) build/random_points_cases/$$name.txt,build/random_points_cases/$$name.log); \
	done; exit $$status
.PHONY: random-points random-points-cases

# The routed base's equivalence (tools/flow.mk) makes compare points of the committed list,
# so it runs only once that list is sign-off's. The prerequisite stands here because
# tools/flow.mk is an input of every stage key.
base-equivalence: random-points

# Bad inputs of the route rewrite (tests/cases): extractions for the search for nets in
# parts, layouts for the rewrite, and rewritten layouts that the shapes check compares with
# the small design of tests/roots. That design, net10782 of the spare-cell base with its
# driver and loads, must come out of the extraction in two parts and whole once rewritten.
ROOTS = python3 scripts/route_roots.py
ROOTS_CASES = build/roots_cases
ROOTS_LEFS = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
roots-cases:
	@rm -rf $(ROOTS_CASES); mkdir -p $(ROOTS_CASES); status=0; \
	if EXTRACTION_LEFS="$(ROOTS_LEFS)" THREADS=1 bash scripts/route_roots.sh tests/roots/small.def $(ROOTS_CASES)/small.def \
	    $(ROOTS_CASES)/small > $(ROOTS_CASES)/small.log 2>&1 && grep -q '^Split: net10782' $(ROOTS_CASES)/small.log && \
	  LAYOUT_DEF=$(ROOTS_CASES)/small.def EXTRACTION_LEFS="$(ROOTS_LEFS)" EXTRACTION_DIR=$(ROOTS_CASES)/small_whole \
	    openroad -exit -no_init -no_splash -threads 1 flow/extract_corners.tcl >> $(ROOTS_CASES)/small.log 2>&1 && \
	  $(ROOTS) split $(ROOTS_CASES)/small_whole/slow.spef --none >> $(ROOTS_CASES)/small.log 2>&1; then \
	  echo "tests/roots: net10782 comes out in parts, and whole once rewritten"; \
	else echo "tests/roots: the small design fails (see $(ROOTS_CASES)/small.log)"; status=1; fi; \
	for case in tests/cases/roots_*; do \
	  name=$$(basename $$case); \
	  grep -v '^#' $$case > $(ROOTS_CASES)/$$name; \
	  case $$name in \
	    roots_spef_*.spef) command="$(ROOTS) split $(ROOTS_CASES)/$$name --none" ;; \
	    roots_spef_*.missing) command="$(ROOTS) split $(ROOTS_CASES)/absent/$$name --none" ;; \
	    roots_def_*.def) command="$(ROOTS) rewrite $(ROOTS_CASES)/$$name --lef $(ROOTS_LEFS) --all --out $(ROOTS_CASES)/$$name.out" ;; \
	    roots_shapes_*.def) command="$(ROOTS) shapes tests/roots/small.def $(ROOTS_CASES)/$$name --lef $(ROOTS_LEFS)" ;; \
	    *) echo "$$case: no input of that kind"; status=1; continue ;; \
	  esac; \
	  $(call check_case,$$case,$$command,$(ROOTS_CASES)/$$name.log); \
	done; exit $$status
.PHONY: roots-cases

# Proof of the R output queue's pointer range in dmc_return (formal/), and its bad RTL of
# tests/cases, a patch applied to a copy of the RTL
PROVE_QUEUE = bash formal/prove_queue.sh
prove-queue:
	$(PROVE_QUEUE) build/formal/return_queue

prove-queue-cases:
	@mkdir -p build/formal; status=0; \
	for case in tests/cases/queue_*.patch; do \
	  name=$$(basename $$case .patch); \
	  $(call check_case,$$case,QUEUE_CASE=$$case $(PROVE_QUEUE) build/formal/$$name,build/formal/$$name.log); \
	done; exit $$status
.PHONY: prove-queue prove-queue-cases

# Registers that read the link of the control reset into clk (u_csr.link_ready), which
# that reset clears at any instant, against the committed list, and the bad RTL of
# tests/cases, each a patch applied to a copy of rtl/
RESET_CROSSINGS = python3 scripts/reset_crossings.py --list scripts/reset_crossings.tsv \
  --synchronizer u_csr.u_control_reset_core \
  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
reset-crossings:
	$(RESET_CROSSINGS) --out build/reset_crossings/rtl

reset-crossings-cases:
	@mkdir -p build/reset_crossings; status=0; \
	for case in tests/cases/reset_crossings_*.patch; do \
	  name=$$(basename $$case .patch); copy=build/reset_crossings/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -p1 -d $$copy --batch --fuzz=0 --no-backup-if-mismatch < $$case > $$copy/patch.log 2>&1; then \
	    echo "$$case: does not apply to rtl/"; status=1; continue; fi; \
	  $(call check_case,$$case,$(RESET_CROSSINGS) --root $$copy --out $$copy/run,$$copy/check.log); \
	done; exit $$status
.PHONY: reset-crossings reset-crossings-cases

clean-flow:
	rm -rf $(WORK)

FORCE:

# Hand-off views of the routed level: GDS, LEF, Liberty and SPEF at each corner, netlist,
# resolved constraints of each mode and pin order. The views are timed on the SPEF of the
# sign-off run on the same layout, which are handed over as they are, and that run's copy
# of the layout must match the layout's DEF. Each resolved SDC is then read back in a
# plain STA session, which must find the clocks and port budgets of its mode.
# $(call handoff_views,results,DEF,constraints,SPEF folder,output folder)
HANDOFF = build/handoff
HANDOFF_CORNERS = slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C
HANDOFF_MODES = func shift capture
SPEF_SIGNOFF ?= build/signoff/sussex_dmc/parasitics
define handoff_views
	@for file in $(1)/6_final.odb $(1)/6_final.gds $(2) \
	  $(foreach name,$(filter-out slow typ fast,$(HANDOFF_CORNERS)),$(4)/$(name).spef); do \
	  test -f $$file || { echo "handoff: no $$file"; exit 1; }; done
	@grep -v "^#" $(2) | cmp -s - $(4)/../layout/final.def || \
	  { echo "handoff: the extraction in $(4) is not of the layout $(2)"; exit 1; }
	rm -rf $(5)
	mkdir -p $(5)
	set -- $(HANDOFF_CORNERS); while [ $$# -gt 0 ]; do \
	  LAYOUT_DB=$(1)/6_final.odb SDC_FILE=$(3) SPEF_DIR=$(4) VIEW_CORNER=$$1 VIEW_DIR=$(5) \
	    VIEW_REMOVE_CELLS="$(FILL_CELLS)" $(PNR_RUN) flow/write_views.tcl > $(5)/views_$$1.log 2>&1 || \
	    { tail -20 $(5)/views_$$1.log; exit 1; }; \
	  cp $(4)/$$2.spef $(5)/sussex_dmc_$$1.spef; shift 2; done
	for mode in $(HANDOFF_MODES); do \
	  LAYOUT_DB=$(1)/6_final.odb SDC_FILE=$(3) SPEF_DIR=$(4) SIGNOFF_MODE=$$mode \
	    RESOLVED_SDC=$(5)/sussex_dmc_$$mode.sdc $(PNR_RUN) flow/resolve_sdc.tcl > $(5)/resolve_$$mode.log 2>&1 || \
	    { tail -20 $(5)/resolve_$$mode.log; exit 1; }; \
	  grep '^Resolve:' $(5)/resolve_$$mode.log; \
	done
	cp $(1)/6_final.gds $(5)/sussex_dmc.gds
	cp flow/pin_order.txt $(5)/
	status=0; for mode in $(HANDOFF_MODES); do \
	  ( $(call read_back,$(5),$$mode,$(5)/sussex_dmc_$$mode.sdc,$(5)/read_back_$$mode.log) ) || status=1; \
	done; exit $$status
	ls -l $(5)
endef

# Read-back in a fresh session on the kit's slow Liberty, the handed-over netlist and slow SPEF
# $(call read_back,hand-off folder,mode,SDC,log)
READ_BACK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
read_back = CHECK_LIBS="$(READ_BACK_LIBS)" CHECK_NETLIST=$(1)/sussex_dmc.v CHECK_SPEF=$(1)/sussex_dmc_slow.spef \
  CHECK_MODE=$(2) CHECK_SDC=$(3) CHECK_LOG=$(4) sta -no_init -no_splash -exit flow/check_handoff_sdc.tcl > $(4) 2>&1; \
  result=$$?; grep '^Read-back:' $(4); exit $$result

handoff: $(RESULTS)/6_final.gds $(WORK)/sussex_dmc_final.def
	$(call handoff_views,$(RESULTS),$(WORK)/sussex_dmc_final.def,$(SDC),$(SPEF_SIGNOFF),$(HANDOFF)/base)

# Read-back of the base's func SDC with the bad inputs of tests/cases, each a sed script
# that must make the check fail with the text of its "Fails with:" line
handoff-cases:
	@test -f $(HANDOFF)/base/sussex_dmc_func.sdc || { echo "handoff-cases: no $(HANDOFF)/base/sussex_dmc_func.sdc (make handoff)"; exit 1; }
	@mkdir -p build/handoff_cases; status=0; \
	for case in tests/cases/handoff_sdc_*.sed; do \
	  name=$$(basename $$case .sed); \
	  sed -f $$case $(HANDOFF)/base/sussex_dmc_func.sdc > build/handoff_cases/$$name.sdc; \
	  $(call check_case,$$case,( $(call read_back,$(HANDOFF)/base,func,build/handoff_cases/$$name.sdc,build/handoff_cases/$$name.check.log) ),build/handoff_cases/$$name.log); \
	done; exit $$status
.PHONY: handoff handoff-cases

# Read-back of the other views of a hand-off folder. Each Liberty view is timed as one
# instance in a plain STA session and compared with flat timing of the handed-over netlist
# and SPEF at its corner, each session with one corner loaded. Every output and every
# input group must match within 10 ps, and each group's setup and hold difference is
# printed with its cause. The LEF is compared with the layout's outline and pins, and the
# GDS must be the file that sign-off read.
# $(call check_views,hand-off folder,layout database,sign-off GDS,work folder)
VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
view_session = CHECK_SIDE=$(1) VIEW_CORNER=$(2) CHECK_LIBS="$$libs" CHECK_NETLIST=$(3)/sussex_dmc.v \
  CHECK_SPEF=$(3)/sussex_dmc_$(2).spef CHECK_VIEW=$(4) CHECK_FIGURES=$(5)/flat_$(2).txt \
  sta -no_init -no_splash -exit flow/check_views.tcl
define check_views
	@test -f $(1)/sussex_dmc.v || { echo "check-views: no $(1)/sussex_dmc.v (make handoff)"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)
	status=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(VIEW_LIBS_slow)" ;; typ) libs="$(VIEW_LIBS_typ)" ;; fast) libs="$(VIEW_LIBS_fast)" ;; esac; \
	  $(call view_session,flat,$$corner,$(1),,$(4)) > $(4)/flat_$$corner.log 2>&1 || \
	    { tail -5 $(4)/flat_$$corner.log; status=1; continue; }; \
	  $(call view_session,view,$$corner,$(1),$(1)/sussex_dmc_$$corner.lib,$(4)) > $(4)/view_$$corner.log 2>&1 || status=1; \
	  grep '^Views:' $(4)/view_$$corner.log || tail -5 $(4)/view_$$corner.log; \
	done; \
	LAYOUT_DB=$(2) CHECK_LEF=$(1)/sussex_dmc.lef $(PNR_RUN) flow/check_lef.tcl > $(4)/lef.log 2>&1 || status=1; \
	grep '^Views:' $(4)/lef.log || tail -5 $(4)/lef.log; \
	if cmp -s $(1)/sussex_dmc.gds $(3); then echo "Views: GDS is the file that sign-off read ($(3))"; \
	else echo "Views: FAIL $(1)/sussex_dmc.gds is not $(3)"; status=1; fi; \
	exit $$status
endef
check-views:
	$(call check_views,$(HANDOFF)/base,$(RESULTS)/6_final.odb,$(WORK)/sussex_dmc.gds,build/views/base)

# Bad views from tests/cases, each a sed script run in the base's hand-off folder on one
# view (named by the case: views_fast_*, views_lef_*), which must fail with its "Fails
# with:" text.
# The flat figures of the base's own read-back are reused.
views-cases:
	@test -f build/views/base/flat_fast.txt || { echo "views-cases: no flat figures (make check-views)"; exit 1; }
	@mkdir -p build/views_cases; status=0; \
	for case in tests/cases/views_*.sed; do \
	  name=$$(basename $$case .sed); \
	  case $$name in \
	    views_fast_*) ( cd $(HANDOFF)/base && sed -f $(CURDIR)/$$case sussex_dmc_fast.lib ) > build/views_cases/$$name.lib; \
	      $(call check_case,$$case,$(call view_session,view,fast,$(HANDOFF)/base,build/views_cases/$$name.lib,build/views/base),build/views_cases/$$name.log) ;; \
	    views_lef_*) ( cd $(HANDOFF)/base && sed -f $(CURDIR)/$$case sussex_dmc.lef ) > build/views_cases/$$name.lef; \
	      $(call check_case,$$case,LAYOUT_DB=$(RESULTS)/6_final.odb CHECK_LEF=build/views_cases/$$name.lef $(PNR_RUN) flow/check_lef.tcl,build/views_cases/$$name.log) ;; \
	    *) echo "$$case: no view of that name"; status=1 ;; \
	  esac; \
	done; exit $$status
.PHONY: check-views views-cases

# Bench logs of a sign-off run (BENCH_DIR) against those of release 1.0, which the RTL
# changes of release 1.1 must keep line for line, cycle counts included
BENCH_DIR ?= build/signoff/sussex_dmc/bench
BENCH_LOGS = python3 scripts/bench_logs.py compare --name 'run.{}.log' --skip '- '
bench-logs:
	$(BENCH_LOGS) $(BENCH_DIR) runs/bench_1.0/verilator

# Each bad case is a sed script on a copy of the reference logs, which then stand in for
# the run's logs and must fail with the text of the case's "Fails with:" line
bench-logs-cases:
	@mkdir -p build/bench_logs_cases; status=0; \
	for case in tests/cases/bench_logs_*.sed; do \
	  name=$$(basename $$case .sed); \
	  rm -rf build/bench_logs_cases/$$name; mkdir -p build/bench_logs_cases/$$name; \
	  for log in runs/bench_1.0/verilator/*.log; do \
	    sed -f $$case $$log > build/bench_logs_cases/$$name/run.$$(basename $$log); done; \
	  $(call check_case,$$case,$(BENCH_LOGS) build/bench_logs_cases/$$name runs/bench_1.0/verilator,build/bench_logs_cases/$$name.log); \
	done; exit $$status
.PHONY: bench-logs bench-logs-cases

# Bench logs of the metal revisions (eco/design.json) in a sign-off run of that design
# (REVISION_BENCH_DIR) against release 1.3's, and the bad cases of those logs, as above
REVISION_DESIGN = eco/design.json
REVISION_BENCH_DIR ?= build/signoff/revision/bench
REVISION_BENCH_LOGS = $(BENCH_LOGS) --design $(REVISION_DESIGN)
revision-bench-logs:
	$(REVISION_BENCH_LOGS) $(REVISION_BENCH_DIR) runs/bench_1.3/verilator

revision-bench-logs-cases:
	@mkdir -p build/bench_logs_cases; status=0; \
	for case in tests/cases/revision_bench_logs_*.sed; do \
	  name=$$(basename $$case .sed); \
	  rm -rf build/bench_logs_cases/$$name; mkdir -p build/bench_logs_cases/$$name; \
	  for log in runs/bench_1.3/verilator/*.log; do \
	    sed -f $$case $$log > build/bench_logs_cases/$$name/run.$$(basename $$log); done; \
	  $(call check_case,$$case,$(REVISION_BENCH_LOGS) build/bench_logs_cases/$$name runs/bench_1.3/verilator,build/bench_logs_cases/$$name.log); \
	done; exit $$status
.PHONY: revision-bench-logs revision-bench-logs-cases

# Sign-off: the level rebuilt to GDS, the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Every landing: sign-off of sources and bench, the flow through global placement with its
# checks, equivalence, the early sign-off and the floorplan targets
.PHONY: ci
ci:
	bash scripts/ci.sh

# Layout picture of the placed design, for the README
PICTURE ?= runs/sussex_dmc_placed.png
picture: $(WORK)/sussex_dmc_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  DEF=$< PICTURE=$(abspath $(PICTURE)) PICTURE_RESOLUTION=3 openroad -exit -no_init flow/picture.tcl
.PHONY: picture

# Layout picture of the routed design
picture-final: $(WORK)/sussex_dmc_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(ADDITIONAL_LEFS)" \
	  DEF=$< PICTURE=$(abspath runs/sussex_dmc_routed.png) PICTURE_RESOLUTION=3 openroad -exit -no_init flow/picture.tcl
.PHONY: picture-final

# Any own script on a saved layout, with the flow's settings in its environment
# (make layout-script SCRIPT=file.tcl LAYOUT=3_place)
LAYOUT ?= 3_place
layout-script:
	LAYOUT_DB=$(RESULTS)/$(LAYOUT).odb SDC_FILE=$(SDC) $(PNR_RUN) $(SCRIPT)
.PHONY: layout-script

# B-stepping ECO on the routed base (make eco)
include flow/eco.mk

# Metal revisions A1 and B1 (make revision, make revision-synth)
include flow/revision.mk

# Metal-only revisions A1 and B1 on the routed layouts (make revision-a1, make revision-b1)
include flow/metal.mk
