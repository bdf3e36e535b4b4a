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
