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
include scripts/bist_enable.mk
include scripts/hold.mk
include tests/formal/formal.mk
include scripts/handoff.mk
include scripts/handoff_views.mk
include scripts/handoff_sdc.mk

# ----------------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------------

# The hand-off reports use both levels' views, so they follow them.
all: bank-handoff top-handoff
	$(MAKE) --no-print-directory handoff

.PHONY: all

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS and hand-off views, the sign-off command on each level,
# then the project's own checks on the final netlists, and last the hand-off
# folder with its reports and manifest. Every step runs even when an earlier
# one fails, and the summary counts them. Once the bank is handed off, its
# sign-off and clock report run beside the top's flow, with
# SIGNOFF_BANK_JOBS threads (the top's flow takes TOP_CORES), and the top's
# sign-off runs beside the own checks, which take a thread or two each. The
# top's sign-off starts once the bank's has ended, since it reads its verdict.
# Flat timing and the final checks are steps of their own, so that a timing
# miss does not keep the size and floorplan checks from running.
SIGNOFF_JOBS      ?= 8
SIGNOFF_BANK_JOBS ?= 3
SIGNOFF_LOG       := $(BUILD)/signoff-steps.txt

signoff-build: bank-handoff top-handoff

signoff-bank: bank-handoff
	signoff run signoff/vrf_bank.toml -j $(SIGNOFF_JOBS)

signoff-top: top-handoff
	signoff run signoff/vrf_top.toml -j $(SIGNOFF_JOBS)

# The same runs without their build prerequisites, for the steps below
signoff-bank-run:
	signoff run signoff/vrf_bank.toml -j $(SIGNOFF_JOBS)

signoff-top-run:
	signoff run signoff/vrf_top.toml -j $(SIGNOFF_JOBS)

signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_LOG); \
	step() { \
	  if $(MAKE) --no-print-directory "$$@"; then echo "SIGNOFF STEP $$1: passed" | tee -a $(SIGNOFF_LOG); \
	  else echo "SIGNOFF STEP $$1: FAILED" | tee -a $(SIGNOFF_LOG); fi; \
	}; \
	date -u "+SIGNOFF START %F %T UTC"; \
	step bank-handoff; \
	{ step signoff-bank-run SIGNOFF_JOBS=$(SIGNOFF_BANK_JOBS); step bank-clocks; } & bank=$$!; \
	step top-handoff; \
	wait $$bank; \
	step signoff-top-run & \
	for each in netsim netsim-saif power-ir flat-timing final-checks view-arcs "handoff-sdc-check -j6" top-clocks handoff; do step $$each; done; \
	wait; \
	date -u "+SIGNOFF END %F %T UTC"; \
	passed=$$(grep -c ': passed$$' $(SIGNOFF_LOG)); failed=$$(grep -c ': FAILED$$' $(SIGNOFF_LOG)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq 14

.PHONY: signoff signoff-build signoff-bank signoff-top signoff-bank-run signoff-top-run

# Each own check on a bad input, where it must fail
selftest: netsim-selftest power-bad-inputs analysis-bad view-arcs-bad bank-clocks-fail top-bumps-fail views-bad formal-restore-bad top-lef-bad handoff-bad handoff-sdc-bad \
  bank-scan-order-bad hold-count-bad hold-budget-bad bist-enable-bad top-keepout-bad top-pin-side-bad top-bumps-stale

.PHONY: selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS := ci-model ci-lock-bench ci-bank-place ci-top-early ci-top-floorplan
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
	$(MAKE) --no-print-directory bist-enable-early TOP_BANK_VIEWS=

# The top is floorplanned and placed on the same views, and held to its
# floorplan targets and the committed bump list. The views that
# ci-top-early wrote are used when they exist, so that one run does not
# write them twice.
ci-top-floorplan: $(if $(wildcard $(BUILD)/vrf_bank/abstract/vrf_bank.lef),,bank-abstract-placed)
	$(MAKE) --no-print-directory top-floorplan-check TOP_BANK_VIEWS=

ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); echo "CI $$check: passed"; \
	    else failed=$$((failed+1)); echo "CI $$check: FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-model ci-lock-bench ci-bank-place ci-top-early ci-top-floorplan
