# ============================================================================
# handoff.mk: hand-off views of both levels
# ============================================================================

HANDOFF_DIR     = build/handoff
HANDOFF_THREADS = 4
HANDOFF_MODES   = func shift
VIEWS_DIR       = views

# The manifest names the run that made the layouts; make handoff RUN=NAME.
RUN            ?=

# Commit of the checkout, marked when tracked files differ from it
handoff_commit = $$(git rev-parse --short=12 HEAD)$$(git diff --quiet HEAD -- . 2>/dev/null || echo -modified)

# ----------------------------------------------------------------------------
# Constraints of each mode, written on the final layout
# ----------------------------------------------------------------------------

# $(1) level, $(2) mode
define handoff_sdc_rules
build/$(1)/9_final_$(2)_sdc.sha256: build/$(1)/9_final.odb build/$(1)/9_final_slow.lib flow/handoff_sdc.tcl constraints/$(1)_$(2).sdc FORCE
	$$(call content_stamp,build/$(1)/9_final.odb build/$(1)/9_final_slow.spef flow/handoff_sdc.tcl $(call layout_files,$(1)) $(SDC_HELPER_DIR)/sdc.tcl,$(LAYOUT_STAMP) $(call layout_env,$(1),handoff) $(2))

build/$(1)/9_final_$(2).sdc: build/$(1)/9_final_$(2)_sdc.sha256
	@echo "$(2) constraints of $(1)"
	@$(call layout_env,$(1),handoff) NUM_CORES=$(HANDOFF_THREADS) \
	    IN_DB=build/$(1)/9_final.odb IN_SPEF=build/$(1)/9_final_slow.spef \
	    SDC_MODE=constraints/$(1)_$(2).sdc OUT_SDC=$$@ \
	    $$(call LAYOUT_RUN,build/$(1)/logs/9_final_$(2)_sdc.log,flow/handoff_sdc.tcl,$(HANDOFF_THREADS)) > /dev/null \
	    || { tail -n 40 build/$(1)/logs/9_final_$(2)_sdc.log; rm -f $$@; exit 1; }
	@test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Views as committed and handed off
# ----------------------------------------------------------------------------

# The writer's first line names the program that wrote the file; the copies leave it out.
strip_writer = sed '1{/generated-by/d}' $(1) > $(2)

define view_copy_rules
build/$(1)/views/$(1).lef: build/$(1)/9_final.lef
	@mkdir -p $$(@D)
	@$$(call strip_writer,$$<,$$@)

$(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib: build/$(1)/9_final_$(corner).lib
	@mkdir -p $$(@D)
	@$$(call strip_writer,$$<,$$@)
)
VIEW_COPIES_$(1) = build/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib)

# Sign-off holds the committed views equal to these copies.
signoff-$(1): $$(VIEW_COPIES_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call view_copy_rules,$(level))))

# ----------------------------------------------------------------------------
# Hand-off folder and manifest
# ----------------------------------------------------------------------------

# Final file of a level, and its name in the hand-off folder
handoff_files = build/$(1)/9_final.gds:$(1).gds \
                build/$(1)/views/$(1).lef:$(1).lef \
                build/$(1)/9_final.v:$(1).v \
                $(foreach corner,$(VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib:$(1)_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),build/$(1)/9_final_$(corner).spef:$(1)_$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),build/$(1)/9_final_$(mode).sdc:$(1)_$(mode).sdc)

HANDOFF_PAIRS   = $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
HANDOFF_SOURCES = $(foreach pair,$(HANDOFF_PAIRS),$(firstword $(subst :, ,$(pair))))

# A level's netlist comes with its final stage, and its parasitics of a corner with that corner's view.
$(foreach level,$(LEVELS),$(eval build/$(level)/9_final.v: build/$(level)/9_final.odb ; @test -s $$@))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
    $(eval build/$(level)/9_final_$(corner).spef: build/$(level)/9_final_$(corner).lib ; @test -s $$@)))

.PHONY: run-name handoff
run-name:
	@test -n "$(RUN)" || { echo "name the run that made the layouts: make $(MAKECMDGOALS) RUN=NAME"; exit 1; }

handoff: run-name $(HANDOFF_SOURCES)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for pair in $(HANDOFF_PAIRS); do \
	    cp $${pair%%:*} $(HANDOFF_DIR)/$${pair##*:}; \
	done
	@commit=$(handoff_commit); \
	{ printf '# Belluno-FEC hand-off views of run %s, checkout %s\n' '$(RUN)' "$$commit"; \
	  printf '%-28s %10s  %-64s  %-20s  %s\n' file bytes sha256 run commit; \
	  for pair in $(HANDOFF_PAIRS); do \
	      file=$${pair##*:}; \
	      printf '%-28s %10d  %-64s  %-20s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	          $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1) '$(RUN)' "$$commit"; \
	  done; } > $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# LEF and Liberty of both levels, copied into the repository from the last build
.PHONY: views-commit
views-commit: $(foreach level,$(LEVELS),$(VIEW_COPIES_$(level)))
	@for level in $(LEVELS); do \
	    mkdir -p $(VIEWS_DIR)/$$level; \
	    cp build/$$level/views/* $(VIEWS_DIR)/$$level/; \
	    ls $(VIEWS_DIR)/$$level/*.lef $(VIEWS_DIR)/$$level/*.lib; \
	done

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------

VIEW_CHECK_BAD = tests/cases/bad_view.tcl

.PHONY: view-check view-check-bad
view-check: layout
	@mkdir -p $(OWN_CHECK_DIR)
	CHECK_DIR=$(OWN_CHECK_DIR) CHECK_THREADS=$(HANDOFF_THREADS) nice sta -no_splash -exit scripts/view_check.tcl

# Deliberately altered copies of the partition's slow view must fail the check: one with an input's
# setup 20 ps larger, one without an output pin.
VIEW_CHECK_BAD_DIR = $(OWN_CHECK_DIR)/view_check_bad

view-check-bad: layout
	@rm -rf $(VIEW_CHECK_BAD_DIR)
	@for fault in setup drop; do \
	    mkdir -p $(VIEW_CHECK_BAD_DIR)/$$fault; \
	    tclsh $(VIEW_CHECK_BAD) build/$(PARTITION)/9_final_slow.lib $(VIEW_CHECK_BAD_DIR)/$$fault/$(PARTITION)_slow.lib $$fault; \
	    if CHECK_DIR=$(VIEW_CHECK_BAD_DIR)/$$fault CHECK_THREADS=$(HANDOFF_THREADS) \
	            VIEW_CHECK_LEVELS=$(PARTITION) VIEW_CHECK_CORNERS=slow \
	            PARTITION_VIEW_SLOW=$(VIEW_CHECK_BAD_DIR)/$$fault/$(PARTITION)_slow.lib \
	            nice sta -no_splash -exit scripts/view_check.tcl > $(VIEW_CHECK_BAD_DIR)/$$fault.log 2>&1; then \
	        cat $(VIEW_CHECK_BAD_DIR)/$$fault.log; echo "view with fault $$fault: passed the check"; exit 1; \
	    fi; \
	    case $$fault in \
	        setup) expected='SS setup rx_data[5]: view slack -20' ;; \
	        drop)  expected='late syndrome[17]: flat' ;; \
	    esac; \
	    grep -F "$$expected" $(VIEW_CHECK_BAD_DIR)/$$fault.log \
	        || { echo "view with fault $$fault: failed the check, but not on the fault"; exit 1; }; \
	    echo "view with fault $$fault: failed the check on the fault, as it must"; \
	done

# ----------------------------------------------------------------------------
# Boundary report of the partition copies
# ----------------------------------------------------------------------------

BOUNDARY_REPORT = doc/generated/boundary_report.rst
BOUNDARY_RUN    = CHECK_DIR=$(OWN_CHECK_DIR) CHECK_THREADS=$(HANDOFF_THREADS) nice sta -no_splash -exit scripts/boundary_report.tcl

# The committed report names its run; the own check of make signoff writes its copy into the check folder.
.PHONY: boundary-report boundary-check boundary-check-bad
boundary-report: run-name layout
	@mkdir -p $(OWN_CHECK_DIR)
	RUN='$(RUN)' BOUNDARY_REPORT=$(BOUNDARY_REPORT) $(BOUNDARY_RUN)

boundary-check: layout
	@mkdir -p $(OWN_CHECK_DIR)
	RUN='$(or $(RUN),this build)' BOUNDARY_REPORT=$(OWN_CHECK_DIR)/boundary_report.rst $(BOUNDARY_RUN)

# Two altered copies of the partition constraints must fail the report: one whose receive budget is
# 200 ps smaller, which the top then takes more of (timed in functional mode at SS alone), and one with
# a budget line that the report cannot read.
BOUNDARY_BAD_DIR = $(OWN_CHECK_DIR)/boundary_bad

boundary-check-bad: layout
	@rm -rf $(BOUNDARY_BAD_DIR)
	@mkdir -p $(BOUNDARY_BAD_DIR)
	@sdc=constraints/$(PARTITION)_func.sdc; \
	budget=$$(sed -n 's/^set_input_delay *{\*}\$$outside -max \([0-9]*\) \$$receive_inputs$$/\1/p' $$sdc); \
	test -n "$$budget" || { echo "no receive budget found in $$sdc"; exit 1; }; \
	smaller=$$((budget - 200)); \
	sed "s/-max $$budget \$$receive_inputs/-max $$smaller \$$receive_inputs/" $$sdc > $(BOUNDARY_BAD_DIR)/budget.sdc; \
	{ cat $$sdc; echo 'set_input_delay 5 [get_ports rx_valid]'; } > $(BOUNDARY_BAD_DIR)/unread.sdc; \
	for fault in budget unread; do \
	    case $$fault in \
	        budget) expected="of a $$smaller ps budget at SS" ;; \
	        unread) expected='unparsed budget line: set_input_delay 5' ;; \
	    esac; \
	    if RUN=$$fault PARTITION_SDC_FUNC=$(BOUNDARY_BAD_DIR)/$$fault.sdc BOUNDARY_MODES=func BOUNDARY_CORNERS=slow \
	            CHECK_DIR=$(BOUNDARY_BAD_DIR)/$$fault BOUNDARY_REPORT=$(BOUNDARY_BAD_DIR)/$$fault.rst CHECK_THREADS=$(HANDOFF_THREADS) \
	            nice sta -no_splash -exit scripts/boundary_report.tcl > $(BOUNDARY_BAD_DIR)/$$fault.log 2>&1; then \
	        cat $(BOUNDARY_BAD_DIR)/$$fault.log; echo "constraints with fault $$fault: passed the report"; exit 1; \
	    fi; \
	    grep -F "$$expected" $(BOUNDARY_BAD_DIR)/$$fault.log \
	        || { tail -n 20 $(BOUNDARY_BAD_DIR)/$$fault.log; echo "constraints with fault $$fault: failed the report, but not on the fault"; exit 1; }; \
	    echo "constraints with fault $$fault: failed the report on the fault, as it must"; \
	done

# ----------------------------------------------------------------------------
# Buffers and delay cells of the partition's layout by port group
# ----------------------------------------------------------------------------

.PHONY: port-cells
port-cells: build/$(PARTITION)/9_final.odb
	@IN_DB=$< PARTITION_SDC=constraints/$(PARTITION)_func.sdc \
	    $(LAYOUT_COMMAND) -threads 2 scripts/port_cells.tcl 2>&1 | grep -E '^(group|PORT CELLS)'
