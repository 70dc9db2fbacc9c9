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

# ----------------------------------------------------------------------------
# ECO on the released routed database
# ----------------------------------------------------------------------------
ECO_START     = build/$(TOP)/9_final
ECO_DB        = $(ECO_DIR)/10_eco
eco_layout_env = $(subst REPORTS_DIR=build/$(TOP)/reports,REPORTS_DIR=$(ECO_DIR)/reports,$(subst LOG_DIR=build/$(TOP)/logs,LOG_DIR=$(ECO_DIR)/logs,$(call layout_env,$(TOP),eco))) \
                 IN_DB=$(ECO_START).odb IN_SPEF=$(ECO_START).spef \
                 OUT_DB=$(ECO_DB).odb OUT_DEF=$(ECO_DB).def OUT_NETLIST=$(ECO_DB).v

$(ECO_DB).sha256: $(ECO_START).odb flow/eco_poison_all.tcl $(call layout_files,$(TOP)) FORCE
	$(call content_stamp,$(ECO_START).odb $(ECO_START).spef flow/eco_poison_all.tcl $(call layout_files,$(TOP)),$(LAYOUT_STAMP) $(eco_layout_env))

$(ECO_DB).odb: $(ECO_DB).sha256
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@echo "forced-poison ECO of $(TOP)"
	@$(eco_layout_env) $(call LAYOUT_RUN,$(ECO_DIR)/logs/10_eco.log,flow/eco_poison_all.tcl,$(LAYOUT_THREADS)) > /dev/null \
	    || { tail -n 40 $(ECO_DIR)/logs/10_eco.log; rm -f $@; exit 1; }
	@test -s $@ && test -s $(ECO_DB).def
	@cat $(ECO_DIR)/reports/poison_all_timing.txt

.PHONY: eco-layout
eco-layout: $(ECO_DB).odb

$(ECO_DB)_gds.sha256: $(ECO_DB).odb scripts/merge_gds.py $(MACRO_GDS_$(TOP)) FORCE
	$(call content_stamp,$(ECO_DB).def scripts/merge_gds.py $(MACRO_GDS_$(TOP)) $(MACRO_LEF_$(TOP)),$(KIT_LYT) $(TECH_LEF) $(SC_LEF) $(SC_GDS) $(GDS_ALLOW_EMPTY))

$(ECO_DB).gds: $(ECO_DB)_gds.sha256
	@echo "GDS of $(TOP) with the forced-poison ECO"
	@klayout -zz -r scripts/merge_gds.py -rd design=$(TOP) -rd in_def=$(ECO_DB).def -rd out_gds=$@ \
	    -rd lyt=$(KIT_LYT) -rd tech_lef=$(TECH_LEF) -rd lefs="$(strip $(SC_LEF) $(MACRO_LEF_$(TOP)))" \
	    -rd gds="$(strip $(MACRO_GDS_$(TOP)) $(SC_GDS))" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/logs/10_eco_gds.log 2>&1 \
	    || { tail -n 5 $(ECO_DIR)/logs/10_eco_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/10_eco_gds.log

.PHONY: eco-gds
eco-gds: $(ECO_DB).gds

# ----------------------------------------------------------------------------
# Timing views, one session for each corner
# ----------------------------------------------------------------------------
ECO_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO_DB)_$(corner).lib)

$(ECO_DIR)/views.sha256: $(ECO_DB).odb flow/views.tcl $(call layout_files,$(TOP)) FORCE
	$(call content_stamp,$(ECO_DB).odb flow/views.tcl $(call layout_files,$(TOP)),$(LAYOUT_STAMP) $(eco_layout_env) $(VIEW_CORNERS))

$(ECO_VIEWS) &: $(ECO_DIR)/views.sha256
	@for corner in $(VIEW_CORNERS); do \
	    case $$corner in \
	        slow) libraries="$(strip $(LIB_SLOW_$(TOP)))" ;; \
	        fast) libraries="$(strip $(LIB_FAST_$(TOP)))" ;; \
	        *)    libraries="$(strip $(LIB_TYPICAL_$(TOP)))" ;; \
	    esac; \
	    echo "$$corner view of $(TOP) with the forced-poison ECO"; \
	    $(eco_layout_env) IN_DB=$(ECO_DB).odb CORNER=$$corner LIB="$$libraries" OUT_LIB=$(ECO_DB)_$$corner.lib \
	        $(call LAYOUT_RUN,$(ECO_DIR)/logs/10_views_$$corner.log,flow/views.tcl,$(LAYOUT_THREADS)) > /dev/null \
	        || { tail -n 40 $(ECO_DIR)/logs/10_views_$$corner.log; rm -f $(ECO_DB)_*.lib; exit 1; }; \
	    test -s $(ECO_DB)_$$corner.lib || { rm -f $(ECO_DB)_*.lib; exit 1; }; \
	done

$(ECO_DB).lef $(ECO_DB).v $(ECO_DB).spef: $(ECO_DB).odb ; @test -s $@
$(foreach corner,$(VIEW_CORNERS),$(eval $(ECO_DB)_$(corner).spef: $(ECO_DB)_$(corner).lib ; @test -s $$@))

# Copies as committed, without the writer's header line
ECO_VIEW_COPIES = $(ECO_DIR)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/$(TOP)_$(corner).lib)

$(ECO_DIR)/views/$(TOP).lef: $(ECO_DB).lef
	@mkdir -p $(@D)
	@$(call strip_writer,$<,$@)

$(foreach corner,$(VIEW_CORNERS),$(eval $(ECO_DIR)/views/$(TOP)_$(corner).lib: $(ECO_DB)_$(corner).lib ; @mkdir -p $$(@D) && $$(call strip_writer,$$<,$$@)))

.PHONY: eco-views
eco-views: $(ECO_VIEW_COPIES)

# ----------------------------------------------------------------------------
# Constraints of each mode and hand-off
# ----------------------------------------------------------------------------
define eco_sdc_rules
$(ECO_DB)_$(1)_sdc.sha256: $(ECO_DB).odb $(ECO_DB)_slow.lib flow/handoff_sdc.tcl constraints/$(TOP)_$(1).sdc FORCE
	$$(call content_stamp,$(ECO_DB).odb $(ECO_DB)_slow.spef flow/handoff_sdc.tcl $(call layout_files,$(TOP)) $(SDC_HELPER_DIR)/sdc.tcl,$(LAYOUT_STAMP) $(eco_layout_env) $(1))

$(ECO_DB)_$(1).sdc: $(ECO_DB)_$(1)_sdc.sha256
	@echo "$(1) constraints of $(TOP) with the forced-poison ECO"
	@$(eco_layout_env) NUM_CORES=$(HANDOFF_THREADS) IN_DB=$(ECO_DB).odb IN_SPEF=$(ECO_DB)_slow.spef \
	    SDC_MODE=constraints/$(TOP)_$(1).sdc OUT_SDC=$$@ \
	    $$(call LAYOUT_RUN,$(ECO_DIR)/logs/10_eco_$(1)_sdc.log,flow/handoff_sdc.tcl,$(HANDOFF_THREADS)) > /dev/null \
	    || { tail -n 40 $(ECO_DIR)/logs/10_eco_$(1)_sdc.log; rm -f $$@; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call eco_sdc_rules,$(mode))))

ECO_HANDOFF_DIR   = $(HANDOFF_DIR)/release_1.1
ECO_HANDOFF_PAIRS = $(ECO_DB).gds:$(TOP).gds \
                    $(ECO_DIR)/views/$(TOP).lef:$(TOP).lef \
                    $(ECO_DB).v:$(TOP).v \
                    $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/$(TOP)_$(corner).lib:$(TOP)_$(corner).lib) \
                    $(foreach corner,$(VIEW_CORNERS),$(ECO_DB)_$(corner).spef:$(TOP)_$(corner).spef) \
                    $(foreach mode,$(HANDOFF_MODES),$(ECO_DB)_$(mode).sdc:$(TOP)_$(mode).sdc)

.PHONY: handoff-eco
handoff-eco: run-name $(foreach pair,$(ECO_HANDOFF_PAIRS),$(firstword $(subst :, ,$(pair))))
	@rm -rf $(ECO_HANDOFF_DIR)
	@mkdir -p $(ECO_HANDOFF_DIR)
	@for pair in $(ECO_HANDOFF_PAIRS); do \
	    cp $${pair%%:*} $(ECO_HANDOFF_DIR)/$${pair##*:}; \
	done
	@commit=$(handoff_commit); \
	{ printf '# Belluno-FEC release 1.1 top level (forced-poison ECO) of run %s, checkout %s\n' '$(RUN)' "$$commit"; \
	  printf '%-28s %10s  %-64s  %-20s  %s\n' file bytes sha256 run commit; \
	  for pair in $(ECO_HANDOFF_PAIRS); do \
	      file=$${pair##*:}; \
	      printf '%-28s %10d  %-64s  %-20s  %s\n' $$file $$(stat -c %s $(ECO_HANDOFF_DIR)/$$file) \
	          $$(sha256sum $(ECO_HANDOFF_DIR)/$$file | cut -d' ' -f1) '$(RUN)' "$$commit"; \
	  done; } > $(ECO_HANDOFF_DIR)/MANIFEST.txt
	@cat $(ECO_HANDOFF_DIR)/MANIFEST.txt

.PHONY: eco-views-commit
eco-views-commit: $(ECO_VIEW_COPIES)
	@mkdir -p $(VIEWS_DIR)/$(TOP)_$(ECO)
	@cp $(ECO_VIEW_COPIES) $(VIEWS_DIR)/$(TOP)_$(ECO)/
	@ls $(VIEWS_DIR)/$(TOP)_$(ECO)/*

# ----------------------------------------------------------------------------
# Sign-off and own checks of the change
# ----------------------------------------------------------------------------
ECO_CHECK_DIR = $(OWN_CHECK_DIR)/$(ECO)
ECO_CHECK_ENV = CHECK_DIR=$(ECO_CHECK_DIR) TOP_NETLIST=$(ECO_DB).v TOP_SPEF=$(ECO_DB).spef TOP_DEF=$(ECO_DB).def

.PHONY: eco-layout-all bench-eco signoff-eco eco-checks
eco-layout-all: $(ECO_DB).gds $(ECO_VIEW_COPIES) $(ECO_DIR)/1_synth.v

bench-eco: eco-sources
	$(SIGNOFF) run signoff/$(TOP)_$(ECO).toml --only lock,design,bench

signoff-eco: eco-layout-all layout
	$(SIGNOFF) run signoff/$(TOP)_$(ECO).toml $(SIGNOFF_OPTIONS)

eco-checks: eco-layout-all layout
	@mkdir -p $(ECO_CHECK_DIR)
	@failed=0; \
	$(ECO_CHECK_ENV) nice sta -no_splash -exit scripts/flat_timing.tcl || { echo "own check failed: flat timing"; failed=1; }; \
	$(ECO_CHECK_ENV) CLOCK_REPORT=$(ECO_CHECK_DIR)/clock_report.rst RUN_NAME=$(RUN) CLOCK_REPORT_TARGET="make eco-checks" \
	    nice sta -no_splash -exit scripts/clock_report.tcl || { echo "own check failed: clock report"; failed=1; }; \
	$(ECO_CHECK_ENV) nice openroad -no_splash -threads 4 -exit scripts/targets.tcl || { echo "own check failed: targets"; failed=1; }; \
	SCAN_SIM_DIR=$(ECO_DIR)/scan_sim tests/scan/scan_shift.sh $(TOP) $(ECO_DB).v || { echo "own check failed: scan shift"; failed=1; }; \
	X_CHECK_SOURCES=$(ECO_SOURCES) tools/x_check.sh || { echo "own check failed: four-state reset"; failed=1; }; \
	$(ECO_CHECK_ENV) CHECK_THREADS=$(HANDOFF_THREADS) VIEW_CHECK_LEVELS=$(TOP) \
	    TOP_VIEW_SLOW=$(ECO_DB)_slow.lib TOP_VIEW_TYPICAL=$(ECO_DB)_typical.lib TOP_VIEW_FAST=$(ECO_DB)_fast.lib \
	    nice sta -no_splash -exit scripts/view_check.tcl || { echo "own check failed: view check"; failed=1; }; \
	test $$failed -eq 0

# Picture of the changed top level, with the spare cells it takes
PICTURE_ECO = doc/layout_release_1.1.png

.PHONY: picture-eco
picture-eco: $(ECO_DB).odb
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" MACRO_LEF="$(MACRO_LEF_$(TOP))" \
	    IN_DEF=$(ECO_DB).def OUT_IMAGE=$(PICTURE_ECO) IMAGE_WIDTH=$(PICTURE_WIDTH_$(TOP)) \
	    openroad -no_splash -gui -exit flow/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/picture.log; exit 1; }
	@test -s $(PICTURE_ECO) || { echo "no picture written: $(PICTURE_ECO)"; exit 1; }
	@echo "picture of $(TOP) with the change: $(PICTURE_ECO)"

# The spine's middle, where the change takes its spare cells
PICTURE_ECO_DETAIL      = doc/layout_release_1.1_spine.png
PICTURE_ECO_DETAIL_AREA = 60 40 130 190

.PHONY: picture-eco-detail
picture-eco: picture-eco-detail
picture-eco-detail: $(ECO_DB).odb
	@QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" MACRO_LEF="$(MACRO_LEF_$(TOP))" \
	    IN_DEF=$(ECO_DB).def OUT_IMAGE=$(PICTURE_ECO_DETAIL) IMAGE_WIDTH=700 PICTURE_AREA="$(PICTURE_ECO_DETAIL_AREA)" \
	    openroad -no_splash -gui -exit flow/picture.tcl > $(ECO_DIR)/logs/picture_detail.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/picture_detail.log; exit 1; }
	@test -s $(PICTURE_ECO_DETAIL) || { echo "no picture written: $(PICTURE_ECO_DETAIL)"; exit 1; }
	@echo "picture of the spine with the change: $(PICTURE_ECO_DETAIL)"
