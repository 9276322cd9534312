# Formal proofs of the mutants that the bench leaves alive and of the two clock crossings, and their self-tests.

SBY ?= sby

FORMAL          := build/formal
FORMAL_SOURCES  := tests/formal
FORMAL_BUDGET_S ?= 330
FORMAL_JOBS     ?= 2

# MUTANTS
# Runs of each mutant as sby file and task, numbered as in release 3.0's draw. A mutant passes only if every
# one of its runs does.
# Mutant 94 is proved in three parts (control part with the scale registers, one level-1 lane, one level-2
# lane). Its proof on the whole slice, mutant94.sby, does not finish within its budget; it stays in as
# formal-mutant94-whole, a listed miss, and out of formal-mutants.
# Mutant 109 opens the data gate of stage 2 at every transfer. It is proved on the stage-2 part once for each
# level-3 lane, because the part with all eight lanes does not finish its induction within the budget. The
# transport registers load only a valid half, so the LLRs agree even while their valid is low (task
# llr_probe proves it), and the self-test compares stage 2's output data instead.
FORMAL_MUTANTS := 8 92 94 109

FORMAL_PROVE_8       := mutant8:prove
FORMAL_PROVE_92      := mutant92:prove
FORMAL_PROVE_94      := mutant94_control:prove mutant94_lane:level1 mutant94_lane:level2
FORMAL_PROVE_109     := $(foreach lane,0 1 2 3 4 5 6 7,mutant109:lane$(lane))
FORMAL_SELFTEST_8    := mutant8:selftest
FORMAL_SELFTEST_92   := mutant92:selftest
FORMAL_SELFTEST_94   := mutant94_control:selftest mutant94_lane:level1_selftest mutant94_lane:level2_selftest
FORMAL_SELFTEST_109  := mutant109:selftest

.PHONY: formal-mutants formal-mutants-selftest formal-mutant94-whole

# One run, named FILE-TASK in FORMAL, with its wall time beside its log. The outer time-out is the budget
# of a run, and some .sby files allow more. The run's old results are removed first, so that a run that
# cannot start or is stopped leaves no status behind.
formal_run = run=$$1; file=$${run%%:*}; name=$$file-$${run\#*:}; \
  rm -rf $(abspath $(FORMAL))/$$name $(abspath $(FORMAL))/$$name.log $(abspath $(FORMAL))/$$name.seconds; \
  start=$$(date +%s); \
  cd $(FORMAL_SOURCES) && timeout $(FORMAL_BUDGET_S) $(SBY) -f -d $(abspath $(FORMAL))/$$name $$file.sby \
  $${run\#*:} > $(abspath $(FORMAL))/$$name.log 2>&1; \
  echo $$(( $$(date +%s) - start )) > $(abspath $(FORMAL))/$$name.seconds

# $(call formal_runs,RUNS): the runs, at most FORMAL_JOBS at once. A proof runs its base case and its
# induction as two solvers, so two runs at once keep to four threads.
define formal_runs
	mkdir -p $(FORMAL)
	printf '%s\n' $(1) | xargs -r -P $(FORMAL_JOBS) -n 1 sh -c '$(formal_run)' formal
endef

# $(call formal_verdict,SUBJECT,RUNS,STATUS,PASS_TEXT,FAIL_TEXT): one line for the subject, which passes
# only if it has runs and every one ended in STATUS. A run counts only by the status file that sby writes
# at its end, so a crash or a time-out fails. A self-test must also name the assertion that its
# counterexample breaks.
define formal_verdict
  passed=""; missed=""; \
  for run in $(2); do \
    name=$$(echo $$run | tr : -); \
    status=$$(cut -d' ' -f1 $(FORMAL)/$$name/status 2>/dev/null); \
    seconds=$$(cat $(FORMAL)/$$name.seconds 2>/dev/null); \
    check=$$(grep -m1 -o 'failed assertion .*' $(FORMAL)/$$name.log 2>/dev/null); \
    if [ "$$status" = $(3) ] && { [ $(3) = PASS ] || [ -n "$$check" ]; }; then \
      passed="$${passed:+$$passed, }$$name $$seconds s$${check:+, $$check}"; \
    else missed="$$missed, $$name $${status:-no status} after $${seconds:-?} s, see $(FORMAL)/$$name.log"; fi; \
  done; \
  if [ -z "$(strip $(2))" ]; then echo "FAIL  $(1): no run is named"; failed=1; \
  elif [ -z "$$missed" ]; then echo "PASS  $(1): $(4) ($$passed)"; \
  else echo "FAIL  $(1): $(5)$$missed"; failed=1; fi;
endef

formal-mutants:
	$(call formal_runs,$(foreach mutant,$(FORMAL_MUTANTS),$(FORMAL_PROVE_$(mutant))))
	@failed=0; $(foreach mutant,$(FORMAL_MUTANTS),$(call formal_verdict,mutant $(mutant),$(FORMAL_PROVE_$(mutant)),PASS,proved,not proved)) exit $$failed

# Each self-test must end in FAIL with a counterexample.
formal-mutants-selftest:
	$(call formal_runs,$(foreach mutant,$(FORMAL_MUTANTS),$(FORMAL_SELFTEST_$(mutant))))
	@failed=0; $(foreach mutant,$(FORMAL_MUTANTS),$(call formal_verdict,mutant $(mutant) self-test,$(FORMAL_SELFTEST_$(mutant)),FAIL,FAIL as it must,FAIL was due)) exit $$failed

# The two-slice miter of mutant 94, which does not finish within its budget (run r13).
formal-mutant94-whole:
	$(call formal_runs,mutant94:prove)
	@failed=0; $(call formal_verdict,mutant 94 on the whole slice,mutant94:prove,PASS,proved,not proved) exit $$failed

# CLOCK CROSSINGS
# Both proofs run on two free clocks that may stop, with synchronizers that may take a change one edge late,
# from a random power-up state. The shadow handshake must copy only a set that the ring holds still, deliver
# or refuse every set and return to idle. An error at the clk edge that raises a status request must be
# marked again, not merged into that request, and nothing of the power-up state may show in fs_close.
# Each crossing gets one verdict line, and a crossing with no run named fails.
FORMAL_CROSSINGS := ring_crossing status_crossing

FORMAL_STATUS := ring_crossing:prove ring_crossing:idle ring_crossing:cover status_crossing:prove status_crossing:cover

# Self-tests of the handshake: release 2.1's handshake with the whole property, with the stable copy alone
# and with the core reset alone after power-up (finding H4), a ring that writes the shadow while the
# acknowledge is up, one round of the power-up reset, and the two handshakes that take a known value from
# the resets. Self-tests of the status crossing: a controller that loses an error at a sending edge,
# release 2.0's ring, and one round of the power-up reset. The older releases are made by the sed files
# beside the proofs, on the copy of rtl/ that sby takes into the run folder.
FORMAL_STATUS_SELFTEST := ring_crossing:release21 ring_crossing:release21_copy ring_crossing:release21_core \
    ring_crossing:unstable ring_crossing:powerup ring_crossing:both_reset ring_crossing:ack_forced \
    status_crossing:selftest status_crossing:release20 status_crossing:powerup

.PHONY: formal-status formal-status-selftest ci-formal

formal-status:
	$(call formal_runs,$(FORMAL_STATUS))
	@failed=0; $(foreach crossing,$(FORMAL_CROSSINGS),$(call formal_verdict,$(subst _, ,$(crossing)),$(filter $(crossing):%,$(FORMAL_STATUS)),PASS,proved and reached,not proved or not reached)) exit $$failed

formal-status-selftest:
	$(call formal_runs,$(FORMAL_STATUS_SELFTEST))
	@failed=0; $(foreach crossing,$(FORMAL_CROSSINGS),$(call formal_verdict,$(subst _, ,$(crossing)) self-test,$(filter $(crossing):%,$(FORMAL_STATUS_SELFTEST)),FAIL,FAIL as it must,FAIL was due)) exit $$failed

# CI
ci-formal: formal-status formal-status-selftest formal-mutants formal-mutants-selftest
