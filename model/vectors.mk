# ----------------------------------------------------------------------------
# vectors.mk  Reference model, vectors and golden signature
# ----------------------------------------------------------------------------

PYTHON      ?= python3
MODEL_BUILD := $(BUILD)/model
CASES       ?= tests/cases
GOLDEN_PKG  ?= rtl/top/vrf_bist_golden_pkg.sv

# ----------------------------------------------------------------------------
# Committed vectors and golden package
# ----------------------------------------------------------------------------

vectors:
	$(PYTHON) -B model/vrf_vectors.py --cases $(CASES) --golden $(GOLDEN_PKG)

vectors-check:
	rm -rf $(MODEL_BUILD)/check
	$(PYTHON) -B model/vrf_vectors.py \
	    --cases $(MODEL_BUILD)/check/cases \
	    --golden $(MODEL_BUILD)/check/vrf_bist_golden_pkg.sv \
	    --compare-cases $(CASES) \
	    --compare-golden $(GOLDEN_PKG)

# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -B model/run_tests.py

model-bist:
	$(PYTHON) -B model/vrf_bist.py --stuck-at

.PHONY: vectors vectors-check model-test model-bist
