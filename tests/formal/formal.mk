# ----------------------------------------------------------------------------
# formal.mk  Formal proofs of the RTL
# ----------------------------------------------------------------------------

FORMAL_BUILD   := $(BUILD)/formal
FORMAL_TOOLS   := sby yosys yosys-smtbmc yices-smt2
FORMAL_LIMIT_S ?= 600
RESTORE_SBY    := tests/formal/restore_lookup.sby

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Only the status line that sby prints on a decided run is read. A missing
# tool, a time-out, an error or an undecided induction ends the run with its
# last status and a failure.
define formal_run
	@mkdir -p $(FORMAL_BUILD)
	@for tool in $(FORMAL_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "formal $(1): missing tool $$tool"; echo "FORMAL RESTORE FAIL"; exit 1; }; \
	done
	@echo "formal $(1): sby $(RESTORE_SBY) $(1)"
	@start=$$(date +%s); \
	timeout $(FORMAL_LIMIT_S) sby -f -d $(FORMAL_BUILD)/restore_$(1) $(RESTORE_SBY) $(1) > $(FORMAL_BUILD)/restore_$(1).log 2>&1; \
	code=$$?; \
	echo "$$code" > $(FORMAL_BUILD)/restore_$(1).code; \
	[ $$code -eq 124 ] && echo "formal $(1): time-out after $(FORMAL_LIMIT_S) s"; \
	grep -e 'summary: ' -e 'DONE (' $(FORMAL_BUILD)/restore_$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'; \
	echo "formal $(1): exit $$code after $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Restore lookup
# ----------------------------------------------------------------------------
# The proof holds only with the cover run, which shows that the assumptions
# still let a restore reach a level above 0.
formal-restore:
	$(call formal_run,proof)
	$(call formal_run,reach)
	@proof=$(FORMAL_BUILD)/restore_proof; reach=$(FORMAL_BUILD)/restore_reach; \
	if [ "$$(cat $$proof.code)" = 0 ] && grep -q 'DONE (PASS, rc=0)' $$proof.log \
	   && grep -q 'successful proof by k-induction' $$proof.log \
	   && [ "$$(cat $$reach.code)" = 0 ] && grep -q 'DONE (PASS, rc=0)' $$reach.log \
	   && grep -q 'reached cover statement restore_lookup.restore_reached' $$reach.log; then \
	  echo "FORMAL RESTORE PASS"; \
	else \
	  echo "FORMAL RESTORE FAIL"; exit 1; \
	fi

# Without the rule that no request reaches a busy bank, the lookup must fail
# on a counterexample from reset.
formal-restore-bad:
	$(call formal_run,bad)
	@bad=$(FORMAL_BUILD)/restore_bad; \
	if grep -q 'DONE (FAIL, rc=2)' $$bad.log && grep -q 'returned FAIL for basecase' $$bad.log \
	   && grep -q 'failed assertion restore_lookup.lookup_sram[01] .* step [0-9]' $$bad.log; then \
	  echo "bad input formal-restore: failed as expected"; \
	else \
	  echo "bad input formal-restore: did not fail on the lookup"; exit 1; \
	fi

.PHONY: formal-restore formal-restore-bad
