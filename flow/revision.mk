# Metal revisions A1 and B1: the patched RTL and testbench, and their synthesis

# Patched copy
# rtl/ and tb/ stay as released. The revision's RTL and testbench are patches in eco/,
# applied to a copy under build/revision, and the copy is made again only when the
# content of the sources or patches changes.
REVISION = build/revision
REVISION_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
REVISION_RTL_FILES := $(patsubst rtl/%,$(REVISION)/rtl/%,$(RTL_FILES))
REVISION_SYNTH_DIR = build/synth_revision/rq$(RQ_DEPTH)
REVISION_NETLIST = $(REVISION_SYNTH_DIR)/sussex_dmc.v

.PHONY: revision revision-synth
revision: $(REVISION)/patched

$(KEYS)/revision.key: FORCE
	$(call write_key,echo $(REVISION_PATCHES); cat $(sort $(wildcard rtl/* tb/*)) $(REVISION_PATCHES))

$(REVISION)/patched: $(KEYS)/revision.key
	rm -rf $(REVISION)
	mkdir -p $(REVISION)
	cp -r rtl tb $(REVISION)/
	@for patch in $(REVISION_PATCHES); do \
	  patch -p1 -d $(REVISION) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(REVISION)/$$(basename $$patch .patch).log 2>&1 || \
	    { cat $(REVISION)/$$(basename $$patch .patch).log; echo "revision: $$patch does not apply"; exit 1; }; \
	  echo "revision: applied $$patch"; \
	done
	touch $@

# Synthesis of the patched RTL, with the base's script and settings
revision-synth: $(REVISION_NETLIST)

$(KEYS)/synth_revision_rq$(RQ_DEPTH).key: $(REVISION)/patched FORCE
	$(call write_key,echo $(RQ_DEPTH); cat $(REVISION_RTL_FILES) $(SDC) $(SYNTH_TOOL_FILES); $(call config_section,Synthesis))

$(REVISION_NETLIST): RTL_FILES = $(REVISION_RTL_FILES)
$(REVISION_NETLIST): $(KEYS)/synth_revision_rq$(RQ_DEPTH).key
	rm -rf $(REVISION_SYNTH_DIR)
	mkdir -p $(REVISION_SYNTH_DIR)
	$(SYNTH_RUN) $(REVISION_SYNTH_DIR) $(RQ_DEPTH) > $(REVISION_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(REVISION_SYNTH_DIR)/synth.log; exit 1; }
	@awk '/cells$$/ {print "Synthesis: " $$1 " cells, " $$2 " um2"}' $(REVISION_SYNTH_DIR)/cells.txt

# Edit list of the metal-only change
# The routed layout (A for A1, B for B1) is written as a netlist, and the edits that make
# it the patched synthesis are built from the base's spare list. The script checks the
# edited layout against the patched netlist by random simulation before it writes them.
SPARES ?= $(RESULTS)/spares.tsv
REVISION_BASE_NETLIST ?= $(NETLIST)
REVISION_EDITS_DIR = build/revision_edits
REVISION_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
REVISION_A1_NETLIST ?= $(REVISION_EDITS_DIR)/a1/layout.v
REVISION_A1_DEF ?= $(WORK)/sussex_dmc_final.def
REVISION_B1_NETLIST ?= $(REVISION_EDITS_DIR)/b1/layout.v
REVISION_B1_DEF ?= $(ECO_RESULTS)/6_final.def
METAL_EDITS = python3 scripts/metal_edits.py --base $(REVISION_BASE_NETLIST) --liberty $(REVISION_LIBS)

$(REVISION_EDITS_DIR)/a1/layout.v: $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	LAYOUT_DB=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(dir $@)/layout.log 2>&1 || { tail -20 $(dir $@)/layout.log; exit 1; }

$(REVISION_EDITS_DIR)/b1/layout.v: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	LAYOUT_DB=$< NETLIST=$@ $(PNR_RUN) flow/write_netlist.tcl > $(dir $@)/layout.log 2>&1 || { tail -20 $(dir $@)/layout.log; exit 1; }

# $(call metal_edits,stepping,layout netlist,DEF)
metal_edits = mkdir -p $(REVISION_EDITS_DIR)/$(1) && $(METAL_EDITS) --patched $(REVISION_NETLIST) --layout $(2) --def $(3) \
  --spares $(SPARES) --edits $(REVISION_EDITS_DIR)/$(1)/edits.tsv --report $(REVISION_EDITS_DIR)/$(1)/report.txt \
  --exclude $(REVISION_EDITS_DIR)/$(1)/shut_in.txt

.PHONY: revision-edits revision-edits-a1 revision-edits-b1 revision-edits-cases
revision-edits: revision-edits-a1 revision-edits-b1

revision-edits-a1: $(REVISION_NETLIST) $(REVISION_A1_NETLIST)
	$(call metal_edits,a1,$(REVISION_A1_NETLIST),$(REVISION_A1_DEF))

revision-edits-b1: $(REVISION_NETLIST) $(REVISION_B1_NETLIST)
	$(call metal_edits,b1,$(REVISION_B1_NETLIST),$(REVISION_B1_DEF))

# Bad inputs of tests/cases, each a sed script on one input of A1's edits (named by the
# case: metal_edits_spares_*, metal_edits_patched_*, metal_edits_layout_*) or on A1's edit
# list, which is then only checked (metal_edits_list_*). Each must fail with its "Fails
# with:" text.
REVISION_CASES = build/revision_edits_cases
revision-edits-cases: $(REVISION_NETLIST) $(REVISION_A1_NETLIST)
	@test -f $(REVISION_EDITS_DIR)/a1/edits.tsv || { echo "revision-edits-cases: no A1 edit list (make revision-edits-a1)"; exit 1; }
	@mkdir -p $(REVISION_CASES); status=0; \
	for case in tests/cases/metal_edits_*.sed; do \
	  name=$$(basename $$case .sed); \
	  spares=$(SPARES); patched=$(REVISION_NETLIST); layout=$(REVISION_A1_NETLIST); \
	  output="--edits $(REVISION_CASES)/$$name.tsv"; \
	  case $$name in \
	    metal_edits_list_*) output="--check $(REVISION_CASES)/$$name.tsv"; \
	      sed -f $$case $(REVISION_EDITS_DIR)/a1/edits.tsv > $(REVISION_CASES)/$$name.tsv ;; \
	    metal_edits_spares_*) spares=$(REVISION_CASES)/$$name.tsv; sed -f $$case $(SPARES) > $$spares ;; \
	    metal_edits_patched_*) patched=$(REVISION_CASES)/$$name.v; sed -f $$case $(REVISION_NETLIST) > $$patched ;; \
	    metal_edits_layout_*) layout=$(REVISION_CASES)/$$name.v; sed -f $$case $(REVISION_A1_NETLIST) > $$layout ;; \
	    *) echo "$$case: no input of that name"; status=1; continue ;; \
	  esac; \
	  $(call check_case,$$case,$(METAL_EDITS) --patched $$patched --layout $$layout --def $(REVISION_A1_DEF) --spares $$spares \
	    $$output --report $(REVISION_CASES)/$$name.txt,$(REVISION_CASES)/$$name.log); \
	done; exit $$status
