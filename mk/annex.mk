# ============================================================================
# annex.mk: decap capacitance and the annex's contents
# ============================================================================

# ----------------------------------------------------------------------------
# Decap capacitance
# ----------------------------------------------------------------------------
# Every decap master that the fill step may place, in each threshold flavour
DECAP_SIZES    = 1 2 4 6 10
DECAP_CELLS    = $(foreach vt,R L SL,$(foreach size,$(DECAP_SIZES),DECAPx$(size)_ASAP7_75t_$(vt)))
DECAP_TABLE    = doc/generated/decap_capacitance.csv

.PHONY: decap-capacitance
decap-capacitance:
	python3 scripts/decap_capacitance.py --out $(DECAP_TABLE) --work build/decap $(DECAP_CELLS)

# ----------------------------------------------------------------------------
# Annex report
# ----------------------------------------------------------------------------
# RUN names the layout run whose final DEFs are read; the report carries it.
ANNEX_REPORT   = doc/generated/annex.rst

.PHONY: annex-report
annex-report:
	@test -n "$(RUN)" || { echo "annex-report: give the layout's run, RUN=name"; exit 1; }
	openroad -python -no_splash -exit scripts/annex_report.py \
	    --run $(RUN) --decap-table $(DECAP_TABLE) --out $(ANNEX_REPORT) \
	    --top-def build/$(TOP)/9_final.def --partition-def build/$(PARTITION)/9_final.def \
	    --partition-lef $(PARTITION_LEF) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
