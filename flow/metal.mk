# Metal-only revisions A1 and B1 on the routed A and B layouts

# Base layouts
# METAL_BASE names the build folder that holds A and B, by default this one. Their DEF and
# GDS must match the sums in eco/base.sha256 (make metal-sums writes them).
METAL_BASE ?= build
METAL_SUMS = eco/base.sha256
METAL_A_ODB = $(METAL_BASE)/flow/results/ihp-sg13g2/sussex_dmc/base/6_final.odb
METAL_A_DEF = $(METAL_BASE)/flow/sussex_dmc_final.def
METAL_A_GDS = $(METAL_BASE)/flow/sussex_dmc.gds
METAL_B_ODB = $(METAL_BASE)/flow/results/ihp-sg13g2/sussex_dmc/eco/6_final.odb
METAL_B_DEF = $(METAL_BASE)/flow/results/ihp-sg13g2/sussex_dmc/eco/6_final.def
METAL_B_GDS = $(METAL_BASE)/flow/results/ihp-sg13g2/sussex_dmc/eco/6_final.gds
# The splice holds untouched nets to the router's DEF of each base, which the DEF writer of
# the revision repeats byte for byte; the DEFs that sign-off reads have their split nets
# written again from the driver on top of that, the revisions' as well.
METAL_A_ROUTED_DEF = $(METAL_BASE)/flow/sussex_dmc_routed.def
METAL_B_ROUTED_DEF = $(METAL_BASE)/flow/results/ihp-sg13g2/sussex_dmc/eco/6_routed.def
LAYOUT_SUMS = python3 scripts/layout_sums.py

# Edit lists
# One line an edit, tab-separated: net_create NAME, disconnect INST PIN, connect INST PIN NET.
# The lists come from the patched RTL's synthesis and its mapping onto the spare cells.
REVISION_EDITS_A1 ?= $(REVISION_EDITS_DIR)/a1/edits.tsv
REVISION_EDITS_B1 ?= $(REVISION_EDITS_DIR)/b1/edits.tsv

# Limits of the new paths, as the steppings' own
# Hold before routing keeps 20 ps in hand, since a trial's estimate read 5 ps more hold than
# its routed extraction (run 029). The routed layout is held to 0.
METAL_SETUP_MARGIN = 0.4
METAL_HOLD_MARGIN = 0.02
METAL_ECC_REGISTERS = u_return.ecc_address*
METAL_LEFS = $(EXTRACTION_LEFS)
METAL_INPUTS = flow/metal.mk flow/metal_edits.tcl flow/metal_database.tcl flow/metal_mend.tcl flow/metal_scratch.tcl flow/metal_route.tcl flow/metal_timing.tcl \
  flow/extract_corners.tcl flow/fastroute.tcl flow/parasitics.tcl scripts/metal_splice.py scripts/spef_drop_nets.py
# Spare cells of the base, and the delay cells among them that mend hold misses
METAL_SPARES ?= $(METAL_BASE)/flow/results/ihp-sg13g2/sussex_dmc/base/spares.tsv
METAL_SPARE_DELAYS ?= spare_*_delay_*
METAL_TIME = /usr/bin/time -f "%C: %e s, %M KB"

.PHONY: metal-sums metal-check-sums metal-cases
metal-sums:
	$(LAYOUT_SUMS) write $(METAL_SUMS) a_def=$(METAL_A_DEF) a_gds=$(METAL_A_GDS) b_def=$(METAL_B_DEF) b_gds=$(METAL_B_GDS)

metal-check-sums:
	$(LAYOUT_SUMS) check $(METAL_SUMS) a_def=$(METAL_A_DEF) a_gds=$(METAL_A_GDS) b_def=$(METAL_B_DEF) b_gds=$(METAL_B_GDS)

# $(call metal_revision,name,stepping,base odb,base DEF,base GDS,edit list,constraints,transition limit)
# Each step writes into build/flow/metal/NAME, and the revision's layout goes to the flow
# variant NAME, whose final views and GDS merge run as for the base.
define metal_revision
$(1)_DIR = $$(WORK)/metal/$(1)
$(1)_RESULTS = $$(WORK)/results/ihp-sg13g2/sussex_dmc/$(1)
$(1)_TIMING = LAYOUT_DB=$$($(1)_DIR)/patched.odb SDC_FILE=$(7) METAL_TOUCHED=$$($(1)_DIR)/touched.txt \
  METAL_SETUP_MARGIN=$$(METAL_SETUP_MARGIN) METAL_TRANSITION_LIMIT=$(8) METAL_ECC_REGISTERS="$$(METAL_ECC_REGISTERS)"

.PHONY: revision-$(1) revision-$(1)-timing
revision-$(1): $$($(1)_RESULTS)/6_final.gds revision-$(1)-timing

# The revision reruns when its base or its edit list changes, by name or content.
$$(KEYS)/metal_$(1).key: FORCE
	$$(call write_key,echo $(3) $(4) $(5) $(6); cat $(6))

# Base sums
$$($(1)_DIR)/base.ok: $$(KEYS)/metal_$(1).key $(4) $(5) $$(METAL_SUMS)
	mkdir -p $$($(1)_DIR)
	$$(LAYOUT_SUMS) check $$(METAL_SUMS) $(2)_def=$(4) $(2)_gds=$(5)
	touch $$@

# Base extraction, for the nets that the edits leave alone
$$($(1)_DIR)/base/slow.spef: $$($(1)_DIR)/base.ok flow/extract_corners.tcl
	mkdir -p $$($(1)_DIR)/base
	$$(METAL_TIME) env LAYOUT_DEF=$(4) EXTRACTION_LEFS="$$(EXTRACTION_LEFS)" EXTRACTION_DIR=$$($(1)_DIR)/base \
	  openroad -exit -no_init -no_splash -threads $$(THREADS) flow/extract_corners.tcl > $$($(1)_DIR)/base/extract.log 2>&1 || \
	  { tail -20 $$($(1)_DIR)/base/extract.log; exit 1; }
	tail -1 $$($(1)_DIR)/base/extract.log

# Edits
# Hold mends from an earlier estimate (hold_mends.tsv) are applied after the list, and
# dropped once the base or the list has changed since.
$$($(1)_DIR)/patched.def: $$($(1)_DIR)/base.ok $(6) $$(wildcard $$($(1)_DIR)/hold_mends.tsv) $$(METAL_INPUTS)
	mends=$$($(1)_DIR)/hold_mends.tsv; if [ -f $$$$mends ] && [ $$(KEYS)/metal_$(1).key -nt $$$$mends ]; then rm $$$$mends; fi; \
	$$(METAL_TIME) env LAYOUT_DB=$(3) METAL_EDITS="$(6) $$$$(ls $$$$mends 2>/dev/null)" METAL_TOUCHED=$$($(1)_DIR)/touched.txt \
	  METAL_REMOVED=$$($(1)_DIR)/removed.txt METAL_DB=$$($(1)_DIR)/patched.odb METAL_DEF=$$@.new \
	  $$(PNR_RUN) flow/metal_edits.tcl > $$($(1)_DIR)/edits.log 2>&1 || { tail -20 $$($(1)_DIR)/edits.log; exit 1; }
	grep -h '^Metal:' $$($(1)_DIR)/edits.log; tail -1 $$($(1)_DIR)/edits.log
	mv $$@.new $$@

# Estimated timing of the touched nets before routing
$$($(1)_DIR)/estimate.ok: $$($(1)_DIR)/patched.def $$($(1)_DIR)/base/slow.spef
	rm -f $$@
	cat $$($(1)_DIR)/touched.txt $$($(1)_DIR)/removed.txt > $$($(1)_DIR)/changed.txt
	status=0; for corner in slow fast; do \
	  python3 scripts/spef_drop_nets.py $$($(1)_DIR)/base/$$$$corner.spef $$($(1)_DIR)/changed.txt $$($(1)_DIR)/estimate_$$$$corner.spef || exit 1; \
	  $$(METAL_TIME) env $$($(1)_TIMING) METAL_CORNER=$$$$corner METAL_ESTIMATE=1 METAL_HOLD_MARGIN=$$(METAL_HOLD_MARGIN) METAL_SPEF=$$($(1)_DIR)/estimate_$$$$corner.spef \
	    METAL_REPORT=$$($(1)_DIR)/estimate_$$$$corner.txt METAL_HOLD_MISSES=$$($(1)_DIR)/hold_misses.txt \
	    $$(PNR_RUN) flow/metal_timing.tcl > $$($(1)_DIR)/estimate_$$$$corner.log 2>&1 || status=1; \
	  grep -h '^Metal:' $$($(1)_DIR)/estimate_$$$$corner.log || tail -20 $$($(1)_DIR)/estimate_$$$$corner.log; \
	  tail -1 $$($(1)_DIR)/estimate_$$$$corner.log; \
	done; \
	if [ -s $$($(1)_DIR)/hold_misses.txt ]; then \
	  if [ -f $$($(1)_DIR)/hold_mends.tsv ]; then echo "$(1): hold misses remain after the mends in $$($(1)_DIR)/hold_mends.tsv"; exit 1; fi; \
	  env LAYOUT_DB=$$($(1)_DIR)/patched.odb METAL_SPARES=$$(METAL_SPARES) METAL_SPARE_DELAYS="$$(METAL_SPARE_DELAYS)" METAL_HOLD_MISSES=$$($(1)_DIR)/hold_misses.txt \
	    METAL_MENDS=$$($(1)_DIR)/hold_mends.tsv.new $$(PNR_RUN) flow/metal_mend.tcl > $$($(1)_DIR)/mend.log 2>&1 || \
	    { tail -20 $$($(1)_DIR)/mend.log; exit 1; }; \
	  grep -h '^Mend:' $$($(1)_DIR)/mend.log; mv $$($(1)_DIR)/hold_mends.tsv.new $$($(1)_DIR)/hold_mends.tsv; \
	  echo "$(1): hold mends written to $$($(1)_DIR)/hold_mends.tsv, which the next make revision-$(1) applies"; fi; \
	exit $$$$status
	touch $$@

# Scratch layout and routing of the touched nets
$$($(1)_DIR)/scratch_routed.def: $$($(1)_DIR)/estimate.ok
	$$(METAL_TIME) env METAL_LEFS="$$(METAL_LEFS)" METAL_DEF=$$($(1)_DIR)/patched.def METAL_TOUCHED=$$($(1)_DIR)/touched.txt \
	  SCRATCH_DEF=$$($(1)_DIR)/scratch.def $$(PNR_RUN) flow/metal_scratch.tcl > $$($(1)_DIR)/scratch.log 2>&1 || \
	  { tail -20 $$($(1)_DIR)/scratch.log; exit 1; }
	grep -h '^Scratch:' $$($(1)_DIR)/scratch.log; tail -1 $$($(1)_DIR)/scratch.log
	$$(METAL_TIME) env METAL_LEFS="$$(METAL_LEFS)" SCRATCH_DEF=$$($(1)_DIR)/scratch.def ROUTE_DRC=$$($(1)_DIR)/route_drc.rpt \
	  ROUTE_ANTENNAS=$$($(1)_DIR)/antennas.log ROUTED_DEF=$$@.new $$(PNR_RUN) flow/metal_route.tcl > $$($(1)_DIR)/route.log 2>&1 || \
	  { grep -h '^Route:' $$($(1)_DIR)/route.log; tail -20 $$($(1)_DIR)/route.log; \
	    grep -o 'No access point for spare_[^/ ]*' $$($(1)_DIR)/route.log | sed 's/.* //' | sort -u >> $$(REVISION_EDITS_DIR)/$(1)/shut_in.txt; \
	    test -s $$(REVISION_EDITS_DIR)/$(1)/shut_in.txt && \
	      echo "$(1): spares shut in by held wires written to $$(REVISION_EDITS_DIR)/$(1)/shut_in.txt, which the next make revision-edits leaves out"; \
	    exit 1; }
	grep -h '^Route:' $$($(1)_DIR)/route.log; tail -1 $$($(1)_DIR)/route.log
	mv $$@.new $$@

# Splice and the revision's database
$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_DIR)/scratch_routed.def
	$$(METAL_TIME) python3 scripts/metal_splice.py --start $(9) --patched $$($(1)_DIR)/patched.def \
	  --routed $$($(1)_DIR)/scratch_routed.def --touched $$($(1)_DIR)/touched.txt --out $$($(1)_DIR)/spliced.def
	rm -rf $$($(1)_RESULTS) $$(WORK)/reports/ihp-sg13g2/sussex_dmc/$(1) $$(WORK)/logs/ihp-sg13g2/sussex_dmc/$(1)
	mkdir -p $$($(1)_RESULTS) $$(WORK)/reports/ihp-sg13g2/sussex_dmc/$(1) $$(WORK)/logs/ihp-sg13g2/sussex_dmc/$(1)
	cp $(basename $(3)).sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$(METAL_TIME) env METAL_LEFS="$$(METAL_LEFS)" METAL_DEF=$$($(1)_DIR)/spliced.def METAL_DB=$$@.new \
	  $$(PNR_RUN) flow/metal_database.tcl > $$($(1)_DIR)/database.log 2>&1 || { tail -20 $$($(1)_DIR)/database.log; exit 1; }
	tail -1 $$($(1)_DIR)/database.log
	mv $$@.new $$@

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc
	$$(METAL_TIME) $$(ORFS) FLOW_VARIANT=$(1) do-6_report
	$$(call check_spares,$$@,$$(RESULTS)/spares.tsv,fixed,,_$(1))

# The DEF that sign-off reads, with routes from the driver as the base's
$$($(1)_RESULTS)/6_routed.def: $$($(1)_RESULTS)/6_final.odb
	LAYOUT_DB=$$< DEF=$$@ $$(PNR_RUN) flow/write_def.tcl

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_routed.def $$(ROUTE_ROOTS_INPUTS)
	$$(ROUTE_ROOTS) $$< $$@ $$(ROOTS_DIR)/$(1)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(METAL_TIME) $$(ORFS) FLOW_VARIANT=$(1) do-gds

# Routed timing of the new paths, on the flow's extraction with sign-off's rules
revision-$(1)-timing: $$($(1)_RESULTS)/6_final.def
	mkdir -p $$($(1)_DIR)/routed
	$$(METAL_TIME) env LAYOUT_DEF=$$< EXTRACTION_LEFS="$$(EXTRACTION_LEFS)" EXTRACTION_DIR=$$($(1)_DIR)/routed \
	  openroad -exit -no_init -no_splash -threads $$(THREADS) flow/extract_corners.tcl > $$($(1)_DIR)/routed/extract.log 2>&1 || \
	  { tail -20 $$($(1)_DIR)/routed/extract.log; exit 1; }
	status=0; for corner in slow fast; do \
	  $$(METAL_TIME) env $$($(1)_TIMING) LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb METAL_CORNER=$$$$corner METAL_HOLD_MARGIN=0 \
	    METAL_SPEF=$$($(1)_DIR)/routed/$$$$corner.spef METAL_REPORT=$$($(1)_DIR)/routed/paths_$$$$corner.txt \
	    METAL_HOLD_MISSES=$$($(1)_DIR)/routed/hold_misses.txt \
	    $$(PNR_RUN) flow/metal_timing.tcl > $$($(1)_DIR)/routed/paths_$$$$corner.log 2>&1 || status=1; \
	  grep -h '^Metal:' $$($(1)_DIR)/routed/paths_$$$$corner.log || tail -20 $$($(1)_DIR)/routed/paths_$$$$corner.log; \
	  SIGNOFF_MODE=func ROUTED_CORNER=$$$$corner ROUTED_SPEF=$$($(1)_DIR)/routed/$$$$corner.spef \
	    ROUTED_REPORT=$$($(1)_DIR)/routed/func_$$$$corner.txt LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb SDC_FILE=$(7) \
	    $$(PNR_RUN) flow/report_routed.tcl > $$($(1)_DIR)/routed/func_$$$$corner.log 2>&1 || { tail -20 $$($(1)_DIR)/routed/func_$$$$corner.log; exit 1; }; \
	  grep -h '^Routed:' $$($(1)_DIR)/routed/func_$$$$corner.log; \
	done; exit $$$$status
endef

$(eval $(call metal_revision,a1,a,$(METAL_A_ODB),$(METAL_A_DEF),$(METAL_A_GDS),$(REVISION_EDITS_A1),constraints/sussex_dmc.sdc,1.0,$(METAL_A_ROUTED_DEF)))
$(eval $(call metal_revision,b1,b,$(METAL_B_ODB),$(METAL_B_DEF),$(METAL_B_GDS),$(REVISION_EDITS_B1),constraints/sussex_dmc_eco.sdc,0.75,$(METAL_B_ROUTED_DEF)))

# Bad inputs of the revision's own checks (tests/cases), each of which must fail with the
# text of its "Fails with:" line. A sum case is a sed script on a copy of A's DEF, on which
# the sum check of A1's first step must fail. It runs that check alone, since remaking the
# step itself with another DEF would change A1's stage key and rebuild A1. A splice case edits A1's patched DEF, an edit case is an edit
# list for A, and a timing case sets variables of A1's estimate at the slow corner, so
# those need a run of make revision-a1 first.
METAL_CASES = build/metal_cases
metal-cases:
	@mkdir -p $(METAL_CASES); status=0; \
	for case in tests/cases/metal_*; do \
	  name=$$(basename $$case); \
	  case $$name in \
	    metal_sums_*.sed) sed -f $$case $(METAL_A_DEF) > $(METAL_CASES)/$$name.def; \
	      $(call check_case,$$case,$(LAYOUT_SUMS) check $(METAL_SUMS) a_def=$(METAL_CASES)/$$name.def a_gds=$(METAL_A_GDS),$(METAL_CASES)/$$name.log) ;; \
	    metal_splice_*.sed) sed -f $$case $(a1_DIR)/patched.def > $(METAL_CASES)/$$name.def; \
	      $(call check_case,$$case,python3 scripts/metal_splice.py --start $(METAL_A_ROUTED_DEF) --patched $(METAL_CASES)/$$name.def \
	        --routed $(a1_DIR)/scratch_routed.def --touched $(a1_DIR)/touched.txt --out $(METAL_CASES)/$$name.out.def,$(METAL_CASES)/$$name.log) ;; \
	    metal_edits_*.tsv) \
	      $(call check_case,$$case,env LAYOUT_DB=$(METAL_A_ODB) METAL_EDITS=$$case METAL_TOUCHED=$(METAL_CASES)/$$name.touched \
	        METAL_REMOVED=$(METAL_CASES)/$$name.removed METAL_DB=$(METAL_CASES)/$$name.odb METAL_DEF=$(METAL_CASES)/$$name.def \
	        $(PNR_RUN) flow/metal_edits.tcl,$(METAL_CASES)/$$name.log) ;; \
	    metal_edits_*.sed) continue ;; \
	    metal_timing_*.env) \
	      $(call check_case,$$case,env $(a1_TIMING) LAYOUT_DB=$(a1_RESULTS)/6_final.odb METAL_CORNER=slow METAL_HOLD_MARGIN=0 METAL_SPEF=$(a1_DIR)/routed/slow.spef \
	        METAL_REPORT=$(METAL_CASES)/$$name.txt METAL_HOLD_MISSES=$(METAL_CASES)/$$name.misses $$(grep -v '^#' $$case) \
	        $(PNR_RUN) flow/metal_timing.tcl,$(METAL_CASES)/$$name.log) ;; \
	    *) echo "$$case: no input of that kind"; status=1 ;; \
	  esac; \
	done; exit $$status

# Own checks of a revision, on its sign-off run (signoff/sussex_dmc_STEPPING.toml, whose
# output goes to build/signoff/sussex_dmc_STEPPING)
# $(call revision_checks,stepping,base results,constraints)
define revision_checks
.PHONY: revision-$(1)-signoff revision-$(1)-checks revision-$(1)-layers revision-$(1)-clocks revision-$(1)-trees
.PHONY: revision-$(1)-report-paths revision-$(1)-coupling revision-$(1)-scan-shift revision-$(1)-reset-x
$(1)_SIGNOFF = build/signoff/sussex_dmc_$(1)
revision-$(1)-signoff: $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds
	signoff run signoff/sussex_dmc_$(1).toml -j $$(THREADS) --out $$($(1)_SIGNOFF)

# Layers of the revision's GDS against its base's: only metal and via layers may differ
revision-$(1)-layers: $$($(1)_RESULTS)/6_final.gds
	python3 scripts/gds_layers.py $(2) $$< --allowed $$(METAL_LAYERS)

revision-$(1)-clocks:
	LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb SDC_FILE=$(3) CLOCK_TREE_BUILT=1 SPEF_DIR=$$($(1)_SIGNOFF)/parasitics \
	  SPEF_CORNERS="slow slow_1p08V_125C fast fast_1p32V_m40C" $$(PNR_RUN) flow/check_clocks.tcl

revision-$(1)-trees:
	LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb SDC_FILE=$(3) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 \
	  SPEF_DIR=$$($(1)_SIGNOFF)/parasitics SPEF_CORNERS="slow slow_1p08V_125C" $$(PNR_RUN) flow/check_trees.tcl

revision-$(1)-report-paths:
	LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb SDC_FILE=$(3) SIGNOFF_MODE=func CLOCK_TREE_BUILT=1 \
	  SPEF_DIR=$$($(1)_SIGNOFF)/parasitics SPEF_CORNERS="slow slow_1p08V_125C fast fast_1p32V_m40C" \
	  SRAM_PINS="*u_macro/*" $$(PNR_RUN) flow/report_paths.tcl

revision-$(1)-coupling:
	@mkdir -p build/coupling/$(1)
	@$$(COUPLING_SHARE) --signoff $$($(1)_SIGNOFF) > build/coupling/$(1)/coupling_share.txt; \
	  status=$$$$?; cat build/coupling/$(1)/coupling_share.txt; exit $$$$status

revision-$(1)-scan-shift:
	$$(SCAN_RUN) $$($(1)_RESULTS)/6_final.odb $$(CHECK_DIR)/scan_$(1)

revision-$(1)-reset-x:
	RESET_X_LAYOUT=$$($(1)_RESULTS)/6_final.odb $$(RESET_X_RUN) $$(CHECK_DIR)/reset_x_$(1)
endef

# Metal and via layers of the kit's layer map (drawing and pin purposes)
METAL_LAYERS = 8/0 8/2 19/0 10/0 10/2 29/0 30/0 30/2 49/0 50/0 50/2 66/0 67/0 67/2 125/0 126/0 126/2 133/0 134/0 134/2

$(eval $(call revision_checks,a1,$(METAL_A_GDS),constraints/sussex_dmc.sdc))
$(eval $(call revision_checks,b1,$(METAL_B_GDS),constraints/sussex_dmc_eco.sdc))

# A revision's layout against the patched RTL, every compare point
.PHONY: revision-a1-equivalence revision-b1-equivalence
revision-a1-equivalence revision-b1-equivalence: RTL_FILES = $(REVISION_RTL_FILES)
revision-a1-equivalence revision-b1-equivalence: revision-%-equivalence: $(REVISION)/patched
	EQUIV_STRICT=1 $(EQUIV_RUN) $(WORK)/results/ihp-sg13g2/sussex_dmc/$*/6_final.odb build/equivalence_$* $(RQ_DEPTH) \
	  $(REVISION_SYNTH_DIR)/stages

# The per-layer comparison on small pairs of tests/gds_layers: a new Metal2 wire must pass
# as a metal difference, and each case of tests/cases must fail with its text
GDS_LAYERS_CASES = build/gds_layers_cases
gds-layers-cases:
	@mkdir -p $(GDS_LAYERS_CASES); status=0; \
	python3 tests/gds_layers/make_pair.py $(GDS_LAYERS_CASES)/base.gds $(GDS_LAYERS_CASES)/metal.gds metal; \
	if python3 scripts/gds_layers.py $(GDS_LAYERS_CASES)/base.gds $(GDS_LAYERS_CASES)/metal.gds --allowed $(METAL_LAYERS) \
	    > $(GDS_LAYERS_CASES)/metal.log 2>&1 && grep -q '10/0 differs' $(GDS_LAYERS_CASES)/metal.log; then \
	  echo "tests/gds_layers: a new Metal2 wire passes as a metal difference"; \
	else echo "tests/gds_layers: the metal pair does not pass (see $(GDS_LAYERS_CASES)/metal.log)"; status=1; fi; \
	for case in tests/cases/gds_layers_*.txt; do \
	  name=$$(basename $$case .txt); kind=$$(grep -v '^#' $$case); \
	  python3 tests/gds_layers/make_pair.py $(GDS_LAYERS_CASES)/base.gds $(GDS_LAYERS_CASES)/$$name.gds $$kind; \
	  $(call check_case,$$case,python3 scripts/gds_layers.py $(GDS_LAYERS_CASES)/base.gds $(GDS_LAYERS_CASES)/$$name.gds --allowed $(METAL_LAYERS),$(GDS_LAYERS_CASES)/$$name.log); \
	done; exit $$status
.PHONY: gds-layers-cases
