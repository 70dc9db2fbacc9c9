# ============================================================================
# Makefile: Belluno-FEC from RTL to sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

include tools/tools.mk

# build/ may be a link to a cache folder that does not exist yet.
BUILD_ROOT   := $(shell mkdir -p "$$(readlink -f build)" && echo build)

# ============================================================================
# Design and kit
# ============================================================================
PARTITION      = lane_partition
TOP            = belluno_fec
LEVELS         = $(PARTITION) $(TOP)

RTL_FILE_LIST  = rtl/files.f
RTL_SOURCES   := $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(RTL_FILE_LIST) 2>/dev/null)
SDC_HELPER_DIR = /opt/signoff

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR        = $(PLATFORM_DIR)/lef

# Liberty by corner: cells of the given threshold flavours, then the SRAM (typical view only).
# Synthesis maps to LVT and RVT; the layout's timing repair may also swap a cell to its SLVT twin,
# which has the same footprint, within the specification's 25% of cells.
SYNTH_VT_FLAVOURS  = LVT RVT
LAYOUT_VT_FLAVOURS = LVT RVT SLVT
cell_libs      = $(foreach vt,$(2),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SRAM_LIB       = $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF         = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF       = $(LEF_DIR)/fakeregfile_64x64.lef
SC_GDS         = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LYT        = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Partition views used at the top
PARTITION_VIEW = build/$(PARTITION)/9_final
PARTITION_LEF  = $(PARTITION_VIEW).lef
PARTITION_CLOCK = $(PARTITION_VIEW)_slow_clock.txt
PARTITION_CLOCKS = $(PARTITION_CLOCK) $(PARTITION_VIEW)_fast_clock.txt
PARTITION_GDS  = $(PARTITION_VIEW).gds
partition_lib  = $(PARTITION_VIEW)_$(1).lib

LIB_SLOW_$(PARTITION)     = $(call cell_libs,SS,$(LAYOUT_VT_FLAVOURS)) $(SRAM_LIB)
LIB_TYPICAL_$(PARTITION)  = $(call cell_libs,TT,$(LAYOUT_VT_FLAVOURS)) $(SRAM_LIB)
LIB_FAST_$(PARTITION)     = $(call cell_libs,FF,$(LAYOUT_VT_FLAVOURS)) $(SRAM_LIB)
MACRO_LEF_$(PARTITION)    = $(SRAM_LEF)
MACRO_GDS_$(PARTITION)    =
VIEWS_$(PARTITION)        =

LIB_SLOW_$(TOP)           = $(LIB_SLOW_$(PARTITION)) $(call partition_lib,slow)
LIB_TYPICAL_$(TOP)        = $(LIB_TYPICAL_$(PARTITION)) $(call partition_lib,typical)
LIB_FAST_$(TOP)           = $(LIB_FAST_$(PARTITION)) $(call partition_lib,fast)
MACRO_LEF_$(TOP)          = $(SRAM_LEF) $(PARTITION_LEF)
MACRO_GDS_$(TOP)          = $(PARTITION_GDS)
VIEWS_$(TOP)              = $(PARTITION_LEF) $(PARTITION_CLOCKS) $(foreach corner,slow typical fast,$(call partition_lib,$(corner))) \
                            $(PARTITION_BUDGETS)

# The top's layout holds its paths to the partition copies to the budgets of these constraints.
PARTITION_BUDGETS        ?= constraints/$(PARTITION)_func.sdc

# ============================================================================
# Synthesis settings
# ============================================================================
# No scan twin: DFFHQx4, DFFLQx4. Scan flip-flops come from the swap after the
# floorplan, and clock gates only from the RTL's wrapper. DFFASRHQNx1 stays
# usable because the reset synchronizers, which are on no chain, need its
# asynchronous clear; the synthesis summary counts it.
# Delay cells (HB) serve hold repair alone: the layout bars them everywhere
# else and lifts the bar only around its hold repair, since a delay cell that
# setup repair takes for a rebuffer stays on the late path.
# The full and half adder (FAx1, HAxp5) are barred in synthesis: their sum
# output, an inverted three-input XOR of 50 to 65 ps at SS, was taken for the
# XOR trees of the syndrome sums. Adders are built from plain gates instead.
HOLD_CELLS     = HB*
SYNTH_DONT_USE = DFFHQx4_* DFFLQx4_* SDF* ICG* FAx1_* HAxp5_* $(HOLD_CELLS)
DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* ICG* $(HOLD_CELLS)

# The partition is synthesized alone, the top with the partition as a black box.
# PARTITION_MODEL=view gives the box the partition's slow timing view, once the
# partition's layout has written it; the default times it by estimate alone.
PARTITION_MODEL ?= box
SYNTH_BLACKBOXES_$(PARTITION) =
SYNTH_BLACKBOXES_$(TOP)       = $(PARTITION)
SYNTH_VIEWS_$(PARTITION)      =
SYNTH_VIEWS_$(TOP)            = $(if $(filter view,$(PARTITION_MODEL)),$(call partition_lib,slow))

# ============================================================================
# Layout stages
# ============================================================================
# Each stage reads the database of the one before and writes N_STAGE.odb and
# N_STAGE.def; a stage is run again only when the content of its inputs changes.
LAYOUT_STAGES  = floorplan scan pdn global_place detail_place cts route eco final
VIEW_CORNERS   = slow typical fast
FLOW_SHARED    = $(sort $(wildcard flow/lib/*))

number_floorplan    = 2
number_scan         = 3
number_pdn          = 4
number_global_place = 5_1
number_detail_place = 5_2
number_cts          = 6
number_route        = 7
number_eco          = 8
number_final        = 9

# Every layout stage runs on the same thread count, in every context (CI too),
# and the count is part of each stage's stamp: some steps (global placement,
# routing) give results that depend on it.
LAYOUT_THREADS = 8

base          = $(number_$(1))_$(1)
upto          = $(if $(filter $(1),$(firstword $(2))),$(firstword $(2)),$(firstword $(2)) $(call upto,$(1),$(wordlist 2,99,$(2))))
before        = $(word $(words $(call upto,$(1),$(LAYOUT_STAGES))),x $(LAYOUT_STAGES))

# Stage input: the synthesized netlist for the floorplan, else a database
stage_input   = $(if $(filter floorplan,$(2)),build/$(1)/1_synth.v,build/$(1)/$(call base,$(call before,$(2))).odb)

# Settings that may be given on make's command line
LAYOUT_OVERRIDES = PLACE_DENSITY FLOW_SEED

# Environment of every layout script
layout_env = DESIGN=$(1) \
             PLATFORM_DIR=$(PLATFORM_DIR) \
             RESULTS_DIR=build/$(1) \
             REPORTS_DIR=build/$(1)/reports \
             LOG_DIR=build/$(1)/logs \
             SYNTH_NETLIST=build/$(1)/1_synth.v \
             SDC_FUNC=constraints/$(1)_func.sdc \
             SDC_SHIFT=constraints/$(1)_shift.sdc \
             PARTITION_CLOCK=$(PARTITION_CLOCK) \
             PARTITION_CLOCKS="$(PARTITION_CLOCKS)" \
             $(if $(filter $(TOP),$(1)),PARTITION_SDC_FUNC=$(PARTITION_BUDGETS)) \
             TECH_LEF="$(TECH_LEF)" \
             SC_LEF="$(SC_LEF)" \
             MACRO_LEF="$(strip $(MACRO_LEF_$(1)))" \
             LIB_SLOW="$(strip $(LIB_SLOW_$(1)))" \
             LIB_TYPICAL="$(strip $(LIB_TYPICAL_$(1)))" \
             LIB_FAST="$(strip $(LIB_FAST_$(1)))" \
             DONT_USE_CELLS="$(DONT_USE_CELLS)" \
             HOLD_CELLS="$(HOLD_CELLS)" \
             LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
             NUM_CORES=$(LAYOUT_THREADS) \
             $(foreach name,$(LAYOUT_OVERRIDES),$(if $($(name)),$(name)=$($(name))))

# Files a layout stage of a level reads beside its script and input
layout_files = $(FLOW_SHARED) $(LAYOUT_HOOKS) $(sort $(wildcard flow/$(1)/*)) \
               constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(VIEWS_$(1))

# ============================================================================
# Content stamps
# ============================================================================
# $(1) files, $(2) settings. The stamp is rewritten only when its content
# changes, so its date moves only then.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(1)); printf '%s\n' '$(subst ','"'"',$(strip $(2)))'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed inputs: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
synth_env = DESIGN=$(1) \
            RESULTS_DIR=build/$(1) \
            REPORTS_DIR=build/$(1)/reports \
            RTL_FILE_LIST=$(RTL_FILE_LIST) \
            SDC_FUNC=constraints/$(1)_func.sdc \
            SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
            SYNTH_LIBS="$(strip $(call cell_libs,SS,$(SYNTH_VT_FLAVOURS)) $(SYNTH_VIEWS_$(1)) $(SRAM_LIB))" \
            SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
            DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
            SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))"

define synth_rules
build/$(1)/1_synth.sha256: tools/synth.tcl $(RTL_FILE_LIST) $(RTL_SOURCES) constraints/$(1)_func.sdc $(SYNTH_VIEWS_$(1)) FORCE
	$$(call content_stamp,tools/synth.tcl $(RTL_FILE_LIST) $(RTL_SOURCES) constraints/$(1)_func.sdc $(SDC_HELPER_DIR)/sdc.tcl $(SYNTH_VIEWS_$(1)),$(SYNTH_STAMP) $(call synth_env,$(1)))

build/$(1)/1_synth.v: build/$(1)/1_synth.sha256
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@rm -rf build/$(1)/1_synth_stages
	@echo "synthesis of $(1)"
	@start=$$$$(date +%s); \
	$(call synth_env,$(1)) $(SYNTH_RUN) > build/$(1)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 build/$(1)/logs/1_synth.log; exit 1; }; \
	echo "seconds            $$$$(( $$$$(date +%s) - start ))" >> build/$(1)/reports/1_synth_summary.txt
	@$$(call synth_notes,build/$(1)/logs/1_synth.log,build/$(1)/reports/1_synth_summary.txt)
	@test -s $$@
	@cat build/$(1)/reports/1_synth_summary.txt

.PHONY: $(1)-synth
$(1)-synth: build/$(1)/1_synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(addsuffix -synth,$(LEVELS))

# ============================================================================
# Layout
# ============================================================================
# $(1) level, $(2) stage
define stage_rules
build/$(1)/$(call base,$(2)).sha256: $(call stage_input,$(1),$(2)) flow/$(2).tcl $(call layout_files,$(1)) FORCE
	$$(call content_stamp,$(call stage_input,$(1),$(2)) flow/$(2).tcl $(call layout_files,$(1)),$(LAYOUT_STAMP) $(call layout_env,$(1),$(2)))

build/$(1)/$(call base,$(2)).odb: build/$(1)/$(call base,$(2)).sha256
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@echo "$(2) of $(1)"
	@$(call layout_env,$(1),$(2)) \
	    IN_DB=$(filter %.odb,$(call stage_input,$(1),$(2))) \
	    OUT_DB=$$@ \
	    OUT_DEF=build/$(1)/$(call base,$(2)).def \
	    OUT_NETLIST=build/$(1)/$(call base,$(2)).v \
	    $$(call LAYOUT_RUN,build/$(1)/logs/$(call base,$(2)).log,flow/$(2).tcl,$(LAYOUT_THREADS)) > /dev/null \
	    || { tail -n 40 build/$(1)/logs/$(call base,$(2)).log; rm -f $$@; exit 1; }
	@test -s $$@ && test -s build/$(1)/$(call base,$(2)).def

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(call base,$(2)).odb
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Timing views of a finished level, one session for each corner
define view_rules
build/$(1)/9_views.sha256: build/$(1)/9_final.odb flow/views.tcl $(call layout_files,$(1)) FORCE
	$$(call content_stamp,build/$(1)/9_final.odb flow/views.tcl $(call layout_files,$(1)),$(LAYOUT_STAMP) $(call layout_env,$(1),views) $(VIEW_CORNERS))

$(foreach corner,$(VIEW_CORNERS),build/$(1)/9_final_$(corner).lib) &: build/$(1)/9_views.sha256
	@for corner in $(VIEW_CORNERS); do \
	    case $$$$corner in \
	        slow) libraries="$(strip $(LIB_SLOW_$(1)))" ;; \
	        fast) libraries="$(strip $(LIB_FAST_$(1)))" ;; \
	        *)    libraries="$(strip $(LIB_TYPICAL_$(1)))" ;; \
	    esac; \
	    echo "$$$$corner view of $(1)"; \
	    $(call layout_env,$(1),views) \
	        IN_DB=build/$(1)/9_final.odb CORNER=$$$$corner LIB="$$$$libraries" \
	        OUT_LIB=build/$(1)/9_final_$$$$corner.lib \
	        $$(call LAYOUT_RUN,build/$(1)/logs/9_views_$$$$corner.log,flow/views.tcl,$(LAYOUT_THREADS)) > /dev/null \
	        || { tail -n 40 build/$(1)/logs/9_views_$$$$corner.log; rm -f build/$(1)/9_final_*.lib; exit 1; }; \
	    test -s build/$(1)/9_final_$$$$corner.lib || { rm -f build/$(1)/9_final_*.lib; exit 1; }; \
	done

.PHONY: $(1)-views
$(1)-views: $(foreach corner,$(VIEW_CORNERS),build/$(1)/9_final_$(corner).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# GDS of a finished level, merged from its DEF and the cells' GDS
# The kit's SRAM has no GDS, so its cells stay empty, as in the stock flow.
GDS_ALLOW_EMPTY = fakeregfile_.*

define gds_rules
build/$(1)/9_final_gds.sha256: build/$(1)/9_final.odb scripts/merge_gds.py $(MACRO_GDS_$(1)) FORCE
	$$(call content_stamp,build/$(1)/9_final.def scripts/merge_gds.py $(MACRO_GDS_$(1)) $(MACRO_LEF_$(1)),$(KIT_LYT) $(TECH_LEF) $(SC_LEF) $(SC_GDS) $(GDS_ALLOW_EMPTY))

build/$(1)/9_final.gds: build/$(1)/9_final_gds.sha256
	@echo "GDS of $(1)"
	@klayout -zz -r scripts/merge_gds.py -rd design=$(1) -rd in_def=build/$(1)/9_final.def -rd out_gds=$$@ \
	    -rd lyt=$(KIT_LYT) -rd tech_lef=$(TECH_LEF) -rd lefs="$(strip $(SC_LEF) $(MACRO_LEF_$(1)))" \
	    -rd gds="$(strip $(MACRO_GDS_$(1)) $(SC_GDS))" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' > build/$(1)/logs/9_final_gds.log 2>&1 \
	    || { tail -n 5 build/$(1)/logs/9_final_gds.log; rm -f $$@; exit 1; }
	@tail -n 1 build/$(1)/logs/9_final_gds.log

.PHONY: $(1)-gds
$(1)-gds: build/$(1)/9_final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# The top's layout needs the partition's views.
$(PARTITION_LEF): build/$(PARTITION)/9_final.odb ; @test -s $@
$(foreach corner,slow fast,$(eval $(PARTITION_VIEW)_$(corner)_clock.txt: $(call partition_lib,$(corner)) ; @test -s $$@))

.PHONY: all layout
all: layout
layout: $(addsuffix -views,$(LEVELS)) $(addsuffix -gds,$(LEVELS))

# ============================================================================
# Checks
# ============================================================================
# Global placement report: four counts, each present, numeric and zero
PLACE_CHECKS   = unconstrained_endpoints unmatched_constraints illegal_macros unconnected_supplies

define place_check_rules
.PHONY: $(1)-place-checks
$(1)-place-checks: build/$(1)/5_1_global_place.odb
	@awk -v expected="$(PLACE_CHECKS)" ' \
	    BEGIN { count = split(expected, names, " "); status = 0 } \
	    NF == 0 { next } \
	    NF != 2 || $$$$2 !~ /^[0-9]+$$$$/ { print "unparsed line: " $$$$0; status = 1; next } \
	    { seen[$$$$1] = 1; print; if ($$$$2 > 0) status = 1 } \
	    END { for (i = 1; i <= count; i++) if (!(names[i] in seen)) { print "missing: " names[i]; status = 1 } \
	          if (NR == 0) print "empty report"; exit status }' build/$(1)/reports/global_place_checks.txt
endef
$(foreach level,$(LEVELS),$(eval $(call place_check_rules,$(level))))

.PHONY: place-checks
place-checks: $(PARTITION)-place-checks

# Floorplan and scan targets of the placed partition
TARGET_CHECK   = flow/check/floorplan_check.tcl

.PHONY: check-targets
check-targets: build/$(PARTITION)/5_1_global_place.odb $(TARGET_CHECK)
	@mkdir -p build/ci
	@$(call layout_env,$(PARTITION),floorplan) IN_DB=$< \
	    $(call LAYOUT_RUN,build/ci/check_targets.log,$(TARGET_CHECK),$(LAYOUT_THREADS)) \
	    || { tail -n 40 build/ci/check_targets.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------
# Scan outputs are rewired by the layout flow and are left out on both sides;
# scan_en is held at 0.
EQUIV_REMOVED  = scan_out
EQUIV_CLOCKS   = clk ring_clk
EQUIV_HOLD     = scan_en=0

# $(1) level, $(2) name, $(3) netlist
define equivalence_rules
build/ci/equivalence_$(1)_$(2).sha256: $(3) build/$(1)/1_synth.v $(RTL_FILE_LIST) $(RTL_SOURCES) $(EQUIV_FILES) FORCE
	$$(call content_stamp,$(3) build/$(1)/1_synth.v $(RTL_FILE_LIST) $(RTL_SOURCES) $(EQUIV_FILES),$(EQUIV_STAMP) $(EQUIV_REMOVED) $(EQUIV_CLOCKS) $(EQUIV_HOLD))

build/ci/equivalence_$(1)_$(2).pass: build/ci/equivalence_$(1)_$(2).sha256
	@echo "equivalence of $(3) with the RTL"
	@rm -f $$@
	@$$(call equivalence_check,$(1),$(3),build/ci/equivalence_$(1)_$(2),$(call cell_libs,SS,$(LAYOUT_VT_FLAVOURS)) $(SRAM_LIB),$(SYNTH_BLACKBOXES_$(1)),build/$(1)/1_synth_stages,$(EQUIV_REMOVED),$(EQUIV_CLOCKS),$(EQUIV_HOLD))
	@touch $$@

.PHONY: equivalence-$(1)-$(2)
equivalence-$(1)-$(2): build/ci/equivalence_$(1)_$(2).pass
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level),synth,build/$(level)/1_synth.v)))
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level),place,build/$(level)/5_1_global_place.v)))

# Netlist of the placement stage, written with its database
$(foreach level,$(LEVELS),$(eval build/$(level)/5_1_global_place.v: build/$(level)/5_1_global_place.odb ; @test -s $$@))

# ----------------------------------------------------------------------------
# Equivalence with release 1.3's RTL
# ----------------------------------------------------------------------------
# Each level's synthesized netlist is proved equal to the RTL of release 1.3,
# read from its commit, with this tree's register crossing in place of its
# own, the one unit changed since. RELEASE13_SYNTH_LEVEL names the folder that
# holds a level's netlist and synthesis stages.
RELEASE13_COMMIT = be68026
RELEASE13_DIR    = build/eq_release13
RELEASE13_RTL    = $(RELEASE13_DIR)/release_1.3
RELEASE13_BAD    = $(RELEASE13_DIR)/release_1.3_altered_id
$(foreach level,$(LEVELS),$(eval RELEASE13_SYNTH_$(level) ?= build/$(level)))

# $(1) folder: release 1.3's rtl/ with this tree's register crossing, and a
# source list that points into it
define release13_sources
rm -rf $(1)
mkdir -p $(1)
git archive $(RELEASE13_COMMIT) rtl/ | tar -x -C $(1)
cp rtl/register_crossing.sv $(1)/rtl/register_crossing.sv
awk 'NF { print "$(1)/" $$1 }' $(1)/rtl/files.f > $(1)/files.f
endef

$(RELEASE13_RTL)/files.f: FORCE
	@$(call release13_sources,$(@D))

# The altered copy differs from release 1.3 in the ID register's value alone.
$(RELEASE13_BAD)/files.f: FORCE
	@$(call release13_sources,$(@D))
	@sed -i "s/16'hFEC4;/16'hFEC5;/" $(@D)/rtl/spine_registers.sv
	@grep -q "ID_VALUE *= 16'hFEC5;" $(@D)/rtl/spine_registers.sv

# The reference is read from the list given as RTL_FILE_LIST, which is set for
# these targets alone (private keeps it from the synthesis they depend on).
# $(1) level, $(2) name, $(3) folder of the sources
define release13_rules
.PHONY: eq-release13-$(2)
eq-release13-$(2): private RTL_FILE_LIST = $(3)/files.f
eq-release13-$(2): $(RELEASE13_SYNTH_$(1))/1_synth.v $(3)/files.f
	@echo "equivalence of $$< with the RTL in $(3)"
	@$$(call equivalence_check,$(1),$$<,$(RELEASE13_DIR)/$(2),$(call cell_libs,SS,$(LAYOUT_VT_FLAVOURS)) $(SRAM_LIB),$(SYNTH_BLACKBOXES_$(1)),$(RELEASE13_SYNTH_$(1))/1_synth_stages,$(EQUIV_REMOVED),$(EQUIV_CLOCKS),$(EQUIV_HOLD))
endef
$(foreach level,$(LEVELS),$(eval $(call release13_rules,$(level),$(level),$(RELEASE13_RTL))))
$(eval $(call release13_rules,$(TOP),altered_id,$(RELEASE13_BAD)))

.PHONY: eq-release13 eq-release13-bad
eq-release13: $(addprefix eq-release13-,$(LEVELS))

# The top against the altered copy must fail with a difference, not for want of an answer.
EQUIV_VERDICT    = tclsh tools/equivalence_verdict.tcl

eq-release13-bad: $(RELEASE13_SYNTH_$(TOP))/1_synth.v
	@mkdir -p $(RELEASE13_DIR)
	@if $(MAKE) --no-print-directory eq-release13-altered_id > $(RELEASE13_DIR)/altered_id.log 2>&1; then \
	    cat $(RELEASE13_DIR)/altered_id.log; echo "altered ID: passed the check"; exit 1; \
	fi
	@$(EQUIV_VERDICT) $(RELEASE13_DIR)/altered_id difference \
	    || { tail -n 30 $(RELEASE13_DIR)/altered_id.log; echo "altered ID: failed the check, but not on a difference"; exit 1; }
	@echo "altered ID: failed the check on a difference, as it must"

.PHONY: clean-eq-release13
clean-eq-release13:
	rm -rf $(RELEASE13_DIR)
clean: clean-eq-release13

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
SIGNOFF        = signoff
# make signoff SIGNOFF_OPTIONS=--record writes the figures to runs/signoff.csv
SIGNOFF_OPTIONS ?=
EARLY_INPUT_$(PARTITION) = build/$(PARTITION)/5_1_global_place.def
EARLY_INPUT_$(TOP)       = build/$(TOP)/1_synth.v

define signoff_rules
.PHONY: bench-$(1) early-$(1) signoff-$(1)
bench-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants

early-$(1): $(EARLY_INPUT_$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $(EARLY_INPUT_$(1))

signoff-$(1): $(1)-final $(1)-gds
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_OPTIONS)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

$(EARLY_INPUT_$(PARTITION)): build/$(PARTITION)/5_1_global_place.odb ; @test -s $@

# ============================================================================
# Own checks
# ============================================================================
# Targets that the sign-off command does not measure, on the final layouts.
OWN_CHECK_DIR = build/checks

# Run name that generated reports cite, such as make clock-report RUN=pd9
RUN          ?=

.PHONY: flat-timing clock-report targets scan-shift x-check own-checks
flat-timing: layout
	@mkdir -p $(OWN_CHECK_DIR)
	CHECK_DIR=$(OWN_CHECK_DIR) nice sta -no_splash -exit scripts/flat_timing.tcl

clock-report: layout
	@mkdir -p $(OWN_CHECK_DIR)
	CHECK_DIR=$(OWN_CHECK_DIR) CLOCK_REPORT=$(OWN_CHECK_DIR)/clock_report.rst RUN_NAME=$(RUN) \
	    nice sta -no_splash -exit scripts/clock_report.tcl

targets: layout
	@mkdir -p $(OWN_CHECK_DIR)
	CHECK_DIR=$(OWN_CHECK_DIR) nice openroad -no_splash -threads 4 -exit scripts/targets.tcl

scan-shift: layout
	tests/scan/scan_shift.sh $(PARTITION)
	tests/scan/scan_shift.sh $(TOP)

x-check:
	tools/x_check.sh

# The reference model's own tests, and the vector sets against the generator that wrote them
.PHONY: model-tests
model-tests:
	python3 tests/model/test_model.py
	python3 tests/cases/gen_vectors.py --check

# Register crossing handshake at real clock periods, under minimum and long resets.
# CROSSING_OPTIONS passes options to the runner, such as --rtl FILE or --out DIR.
CROSSING_OPTIONS ?=

.PHONY: crossing-tests
crossing-tests:
	CROSSING_SIM='$(CROSSING_SIM)' tests/crossing/run.sh $(CROSSING_OPTIONS)

# The top's pins against release 1.3's: names, directions, layers, edges and order along each edge, so
# that the chip's routing to the block keeps its order; positions follow the outline.
PIN_REFERENCE     = tests/cases/belluno_fec_pins_release_1.3.txt
PIN_LEF           = build/$(TOP)/views/$(TOP).lef
PIN_CHECK         = python3 scripts/pin_check.py --macro $(TOP) --reference $(PIN_REFERENCE)
PIN_CHECK_BAD_DIR = $(OWN_CHECK_DIR)/pin_check_bad

.PHONY: pin-check pin-check-bad
pin-check: $(PIN_LEF)
	$(PIN_CHECK) --lef $<

# Two altered copies of the abstract must fail on the altered pin: rx_data[0] moved 0.5 um east, past
# its neighbour, and scan_en moved from the west edge to the east edge.
pin-check-bad: $(PIN_LEF)
	@rm -rf $(PIN_CHECK_BAD_DIR)
	@mkdir -p $(PIN_CHECK_BAD_DIR)
	@awk '/^  PIN rx_data\[0\]$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 0.5; $$4 += 0.5; moved = 0 } { print }' \
	    $< > $(PIN_CHECK_BAD_DIR)/order.lef
	@awk '$$1 == "SIZE" { width = $$2 } /^  PIN scan_en$$/ { moved = 1 } \
	    moved && $$1 == "RECT" { $$2 = width - 0.07; $$4 = width; moved = 0 } { print }' \
	    $< > $(PIN_CHECK_BAD_DIR)/edge.lef
	@for fault in order edge; do \
	    case $$fault in \
	        order) expected='pin rx_data[0]: out of order on the south edge' ;; \
	        edge)  expected='pin scan_en: on the east edge, expected on the west edge' ;; \
	    esac; \
	    if $(PIN_CHECK) --lef $(PIN_CHECK_BAD_DIR)/$$fault.lef > $(PIN_CHECK_BAD_DIR)/$$fault.log 2>&1; then \
	        cat $(PIN_CHECK_BAD_DIR)/$$fault.log; echo "pin fault $$fault: passed the check"; exit 1; \
	    fi; \
	    grep -F "$$expected" $(PIN_CHECK_BAD_DIR)/$$fault.log \
	        || { cat $(PIN_CHECK_BAD_DIR)/$$fault.log; echo "pin fault $$fault: failed the check, but not on the pin"; exit 1; }; \
	    echo "pin fault $$fault: failed the check on the pin, as it must"; \
	done

# Pictures of the routed levels with their spare cells and SRAM clock gates, committed as
# doc/layout.png (top, in the README) and doc/layout_partition.png
PICTURE_$(TOP)       = doc/layout.png
PICTURE_$(PARTITION) = doc/layout_partition.png
PICTURE_WIDTH_$(TOP)       = 1600
PICTURE_WIDTH_$(PARTITION) = 600

# The partition's picture lists its SRAM clock gates, and the top's marks them in every copy.
SRAM_GATE_PLACES = build/$(PARTITION)/reports/sram_gates.txt

.PHONY: picture
picture: layout
	@for level in $(LEVELS); do \
	    case $$level in \
	        $(TOP)) image=$(PICTURE_$(TOP)); width=$(PICTURE_WIDTH_$(TOP)); lefs="$(MACRO_LEF_$(TOP))"; \
	                gates="SRAM_GATE_MARKS=$(SRAM_GATE_PLACES)" ;; \
	        *)      image=$(PICTURE_$(PARTITION)); width=$(PICTURE_WIDTH_$(PARTITION)); lefs="$(MACRO_LEF_$(PARTITION))"; \
	                gates="SRAM_GATE_LIST=$(SRAM_GATE_PLACES)" ;; \
	    esac; \
	    env $$gates QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" MACRO_LEF="$$lefs" \
	        IN_DEF=build/$$level/9_final.def OUT_IMAGE=$$image IMAGE_WIDTH=$$width \
	        openroad -no_splash -gui -exit flow/picture.tcl > build/$$level/logs/picture.log 2>&1 \
	        || { tail -n 20 build/$$level/logs/picture.log; exit 1; }; \
	    test -s $$image || { echo "no picture written: $$image"; exit 1; }; \
	    echo "picture of $$level: $$image"; \
	done

# Every check runs, and the target fails if one of them failed.
own-checks:
	@failed=0; \
	for check in flat-timing clock-report targets pin-check pin-check-bad scan-shift x-check view-check \
	             boundary-check boundary-check-bad; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0

# Whole sign-off: the partition first, then the top and the own checks
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-$(PARTITION) || failed=1; \
	$(MAKE) --no-print-directory signoff-$(TOP) || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	test $$failed -eq 0

# Hand-off views, their check against flat timing and the boundary report
include mk/handoff.mk

# ============================================================================
# Continuous integration
# ============================================================================
# Steps run in this order; each failure is counted, and the run goes on so
# that one report shows every step.
CI_STEPS = tools model-tests crossing-tests \
           bench-$(PARTITION) bench-$(TOP) \
           $(PARTITION)-global_place place-checks equivalence-$(PARTITION)-place \
           $(TOP)-synth early-$(PARTITION) early-$(TOP) \
           check-targets x-check

.PHONY: ci
ci:
	@mkdir -p build/ci
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	        result=pass; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); tail -n 30 build/ci/$$step.log; \
	    fi; \
	    printf '%-32s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - begin )); \
	done; \
	printf '%-32s %11d s\n' total $$(( $$(date +%s) - start )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: tools
tools:
	@$(tool_check)

# ============================================================================
# Housekeeping
# ============================================================================
define clean_rules
.PHONY: clean-$(1)
clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call clean_rules,$(level))))

.PHONY: clean
clean: $(addprefix clean-,$(LEVELS))
	rm -rf build/ci
include mk/annex.mk
