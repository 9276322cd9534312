# Formal proofs of the mutants that the bench leaves alive, and their self-tests.

SBY ?= sby

FORMAL          := build/formal
FORMAL_SOURCES  := tests/formal
FORMAL_MUTANTS  := 8 91 94 109
FORMAL_BUDGET_S ?= 330

.PHONY: formal-mutants formal-mutants-selftest

# $(call formal_runs,TASK): runs TASK of every mutant's proof at once, one solver each, and keeps the wall time
# of each run beside its log. Every .sby file holds its own time-out, and the outer one only backs it up.
define formal_runs
	mkdir -p $(FORMAL)
	for mutant in $(FORMAL_MUTANTS); do \
	  ( start=$$(date +%s); \
	    cd $(FORMAL_SOURCES) && timeout $(FORMAL_BUDGET_S) $(SBY) -f -d $(abspath $(FORMAL))/mutant$$mutant-$(1) \
	        mutant$$mutant.sby $(1) > $(abspath $(FORMAL))/mutant$$mutant-$(1).log 2>&1; \
	    echo $$(( $$(date +%s) - start )) > $(abspath $(FORMAL))/mutant$$mutant-$(1).seconds ) & \
	done; wait
endef

# A run counts only by the status file that sby writes at its end, so a crash or a time-out is a failure.
formal-mutants:
	$(call formal_runs,prove)
	@failed=0; for mutant in $(FORMAL_MUTANTS); do \
	  status=$$(cut -d' ' -f1 $(FORMAL)/mutant$$mutant-prove/status 2>/dev/null); \
	  seconds=$$(cat $(FORMAL)/mutant$$mutant-prove.seconds); \
	  if [ "$$status" = PASS ]; then echo "PASS  mutant $$mutant: proved in $$seconds s"; \
	  else echo "FAIL  mutant $$mutant: $${status:-no status} after $$seconds s, see $(FORMAL)/mutant$$mutant-prove.log"; \
	    failed=1; fi; \
	done; exit $$failed

# Each self-test must end in FAIL with a counterexample.
formal-mutants-selftest:
	$(call formal_runs,selftest)
	@failed=0; for mutant in $(FORMAL_MUTANTS); do \
	  status=$$(cut -d' ' -f1 $(FORMAL)/mutant$$mutant-selftest/status 2>/dev/null); \
	  seconds=$$(cat $(FORMAL)/mutant$$mutant-selftest.seconds); \
	  check=$$(grep -m1 -o 'failed assertion .*' $(FORMAL)/mutant$$mutant-selftest.log); \
	  if [ "$$status" = FAIL ] && [ -n "$$check" ]; then \
	    echo "PASS  mutant $$mutant self-test: FAIL as it must, after $$seconds s ($$check)"; \
	  else echo "FAIL  mutant $$mutant self-test: $${status:-no status} after $$seconds s, where FAIL was due"; \
	    failed=1; fi; \
	done; exit $$failed
