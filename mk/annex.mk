# ============================================================================
# annex.mk: decap capacitance and the annex's contents
# ============================================================================

# ----------------------------------------------------------------------------
# Decap capacitance
# ----------------------------------------------------------------------------
# Every decap master that the fill step may place, in both threshold flavours
DECAP_SIZES    = 1 2 4 6 10
DECAP_CELLS    = $(foreach vt,R L,$(foreach size,$(DECAP_SIZES),DECAPx$(size)_ASAP7_75t_$(vt)))
DECAP_TABLE    = doc/generated/decap_capacitance.csv

.PHONY: decap-capacitance
decap-capacitance:
	python3 scripts/decap_capacitance.py --out $(DECAP_TABLE) --work build/decap $(DECAP_CELLS)
