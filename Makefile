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

# ----------------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------------

all: bank-place top-place

.PHONY: all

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

ci-top-early: top-synth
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
