# ----------------------------------------------------------------------------
# Makefile  Build, test and flow entry points
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := all
SHELL         := /bin/bash
BUILD         ?= build

include model/vectors.mk
include model/murphi/murphi.mk
include tb/bench.mk
include flow/vrf_bank/bank.mk
include flow/vrf_top/top.mk
include tb/netlist.mk
include scripts/power.mk
include scripts/analysis.mk

# ----------------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------------

all: bank-handoff top-handoff

.PHONY: all

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS and hand-off views, the sign-off command on each level,
# then the project's own checks on the final netlists. Every step runs even
# when an earlier one fails, and the summary counts them.
SIGNOFF_JOBS  ?= 8
SIGNOFF_STEPS := signoff-build signoff-bank signoff-top netsim netsim-saif power-ir analysis bank-clocks top-clocks

signoff-build: bank-handoff top-handoff

signoff-bank: bank-handoff
	signoff run signoff/vrf_bank.toml -j $(SIGNOFF_JOBS)

signoff-top: top-handoff
	signoff run signoff/vrf_top.toml -j $(SIGNOFF_JOBS)

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "SIGNOFF STEP $$step: passed"; \
	    else failed=$$((failed+1)); echo "SIGNOFF STEP $$step: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-build signoff-bank signoff-top

# Each own check on a bad input, where it must fail
selftest: netsim-selftest power-bad-inputs analysis-bad bank-clocks-fail top-bumps-fail

.PHONY: selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS := ci-model ci-lock-bench ci-bank-place ci-top-early
CI_JOBS   ?= 8

ci-model: vectors-check model-test

ci-lock-bench:
	signoff run signoff/vrf_top.toml  --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/ci/top-bench
	signoff run signoff/vrf_bank.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(BUILD)/ci/bank-bench

ci-bank-place: bank-ci

# The top is synthesized against views of the placed bank, so that CI does
# not route the bank.
ci-top-early: bank-abstract-placed
	$(MAKE) --no-print-directory top-synth TOP_BANK_VIEWS=
	signoff run signoff/vrf_top.toml --early $(BUILD)/vrf_top/results/1_synth.v --out $(BUILD)/ci/top-early

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); echo "CI $$check: passed"; \
	    else failed=$$((failed+1)); echo "CI $$check: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-model ci-lock-bench ci-bank-place ci-top-early
