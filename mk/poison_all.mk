# ============================================================================
# poison_all.mk: release 1.1 forced-poison ECO of the top level
# ============================================================================

ECO          = poison_all
ECO_DIR      = build/$(TOP)_$(ECO)
ECO_SOURCES  = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPIED   = rtl tb model tests/model tests/cases

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The released sources stay as they are; the patches apply to a copy.
$(ECO_DIR)/src.sha256: $(ECO_PATCHES) $(RTL_SOURCES) FORCE
	$(call content_stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO))

$(ECO_SOURCES)/.patched: $(ECO_DIR)/src.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/$(ECO)"; exit 1; }
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r --parents $(ECO_COPIED) $(ECO_SOURCES)/
	@for file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$file \
	        || { echo "patch failed: $$file"; exit 1; }; \
	done
	@touch $@
	@echo "patched sources: $(ECO_SOURCES)"

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/.patched

# ----------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ----------------------------------------------------------------------------
# The frozen synthesis script and settings of the top level, on the patched copy. Its netlist is the
# reference that the spare cells are mapped from, and the sign-off's synthesized netlist.
ECO_FILE_LIST = $(ECO_SOURCES)/files.f
eco_synth_env = $(subst RESULTS_DIR=build/$(TOP),RESULTS_DIR=$(ECO_DIR),$(subst REPORTS_DIR=build/$(TOP)/reports,REPORTS_DIR=$(ECO_DIR)/reports,$(subst RTL_FILE_LIST=$(RTL_FILE_LIST),RTL_FILE_LIST=$(ECO_FILE_LIST),$(call synth_env,$(TOP)))))

$(ECO_FILE_LIST): $(ECO_SOURCES)/.patched $(RTL_FILE_LIST)
	@sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^ *$$/d' -e 's:^ *:$(ECO_SOURCES)/:' $(RTL_FILE_LIST) > $@

$(ECO_DIR)/1_synth.sha256: tools/synth.tcl $(ECO_FILE_LIST) $(ECO_SOURCES)/.patched constraints/$(TOP)_func.sdc FORCE
	$(call content_stamp,tools/synth.tcl $(ECO_FILE_LIST) $(shell sed -e 's://.*$$::' $(RTL_FILE_LIST) 2>/dev/null | sed -e '/^ *$$/d' -e 's:^ *:$(ECO_SOURCES)/:') constraints/$(TOP)_func.sdc $(SDC_HELPER_DIR)/sdc.tcl,$(SYNTH_STAMP) $(eco_synth_env))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.sha256
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@rm -rf $(ECO_DIR)/1_synth_stages
	@echo "synthesis of the patched $(TOP)"
	@$(eco_synth_env) $(SYNTH_RUN) > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@test -s $@
	@cat $(ECO_DIR)/reports/1_synth_summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v
