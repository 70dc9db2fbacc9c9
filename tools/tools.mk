# ============================================================================
# tools.mk: tool commands for the Makefile
# ============================================================================
# The Makefile names no tool: it uses the variables and recipes below.

# ----------------------------------------------------------------------------
# Tools and versions
# ----------------------------------------------------------------------------
TOOL_PROGRAMS     = gatesyn laypnr eqcheck poppy
SYNTH_VERSION    := $(shell gatesyn --version 2>/dev/null | head -n 1)
LAYOUT_VERSION   := $(shell laypnr -version 2>/dev/null | head -n 1)
EQUIV_VERSION    := $(shell eqcheck --version 2>/dev/null | head -n 1)
SIM_VERSION      := $(shell poppy --version 2>/dev/null | head -n 1)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The thread count does not change the netlist, so it stays out of the stamp.
SYNTH_THREADS     = 8
SYNTH_EFFORT      = high
SYNTH_COMMAND     = gatesyn tools/synth.tcl
SYNTH_RUN         = TMPDIR=/tmp SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) nice -n 10 $(SYNTH_COMMAND)
SYNTH_STAMP       = $(SYNTH_VERSION) $(SYNTH_COMMAND) effort $(SYNTH_EFFORT)

# Synthesis notes that go into the summary: cells, area and estimated slack.
SYNTH_NOTES       = FLOW-040 FLOW-041 FLOW-042

# $(1) log, $(2) summary
define synth_notes
grep -h -E '\[($(subst $(space),|,$(SYNTH_NOTES)))\]' $(1) | sed 's/^/note               /' >> $(2) || true
endef
space            := $(subst ,, )

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
LAYOUT_COMMAND    = laypnr -exit -no_init -no_splash
LAYOUT_STAMP      = $(LAYOUT_VERSION) $(LAYOUT_COMMAND)

# Options of the layout tool that the flow scripts take from a hooks file
LAYOUT_HOOKS      = tools/layout_hooks.tcl

# $(1) log, $(2) script, $(3) threads
LAYOUT_RUN        = nice -n 10 $(LAYOUT_COMMAND) -threads $(3) -log $(1) $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its working folder, so
# it runs in the real path of the folder, with its inputs one folder below.
EQUIV_THREADS     = 2
EQUIV_WALL_S      = 1800
EQUIV_STAMP       = $(EQUIV_VERSION) $(SYNTH_VERSION)
EQUIV_FILES       = tools/tools.mk tools/eqcheck/job.tcl tools/eqcheck/remove_ports.tcl

# $(1) level, $(2) netlist, $(3) folder, $(4) liberty files, $(5) black boxes,
# $(6) synthesis stages, $(7) removed outputs, $(8) clocks, $(9) constants
define equivalence_check
rm -rf $(3)
mkdir -p $(3)/in
gatesyn ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
    $(foreach port,$(7),--remove-port $(port)) --threads $(EQUIV_THREADS) \
    --findings $(3)/in/findings.txt -o $(3)/in/ref.v -f $(RTL_FILE_LIST) > $(3)/ref.log 2>&1
tclsh tools/eqcheck/remove_ports.tcl $(2) $(3)/in/net.v $(1) $(7)
cp -r $(6) $(3)/in/stages
tclsh tools/eqcheck/job.tcl $(3)/job.yaml top=$(1) libraries="$(4)" clocks="$(8)" constants="$(9)" \
    hints=in/stages wall=$(EQUIV_WALL_S) threads=$(EQUIV_THREADS)
cd "$$(readlink -f $(3))" && nice -n 10 eqcheck --config job.yaml > eqcheck.out 2>&1 \
    || { tail -n 30 eqcheck.out; exit 1; }
grep -h 'Verdict' $(3)/eqcheck.out
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Register crossing run, given the source list, the seed and the plusargs as
# arguments. Every flop of the harness starts from a random two-state value
# drawn from the seed.
CROSSING_SIM      = nice -n 10 poppy sim --timescale 1ns/1ps --threads 1 -f "$$1" --top register_crossing_tb \
                    --two-state=random:$$2 --two-state-module register_crossing_harness --seed $$2 +seed=$$2 "$${@:3}"

# ----------------------------------------------------------------------------
# Tool check
# ----------------------------------------------------------------------------
define tool_check
for program in $(TOOL_PROGRAMS); do \
    command -v $$program > /dev/null || { echo "missing tool: $$program"; exit 1; }; \
done
@echo "synthesis    $(SYNTH_VERSION)"
@echo "layout       $(LAYOUT_VERSION)"
@echo "equivalence  $(EQUIV_VERSION)"
@echo "simulation   $(SIM_VERSION)"
endef
