# Mask list of a metal-only change

# The base is the routed 1.3 layout. The changed GDS has no default, so that a
# mask list is never made against the wrong layout.
ECO2_MASK_BEFORE ?= $(SPARE_RESULTS)/6_final.gds
ECO2_MASK_AFTER ?=
ECO2_MASK_REPORT ?= $(BUILD)/eco2/masks.rpt
ECO2_MASK_THREADS ?= 4
ECO2_MASK_ARGS ?=
ECO2_MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco2-masks-check

eco2-masks-check:
	@test -n "$(ECO2_MASK_AFTER)" || { echo "eco2-masks-check: set ECO2_MASK_AFTER to the changed GDS"; exit 1; }
	$(ECO2_MASK_PYTHON) eco2/masks.py $(ECO2_MASK_BEFORE) $(ECO2_MASK_AFTER) \
	  --report $(ECO2_MASK_REPORT) --threads $(ECO2_MASK_THREADS) $(ECO2_MASK_ARGS)
