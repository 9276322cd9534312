# Formal proofs of the mutants that the bench leaves alive and of the two clock crossings, and their self-tests.

SBY ?= sby

FORMAL          := build/formal
FORMAL_SOURCES  := tests/formal
FORMAL_BUDGET_S ?= 330
FORMAL_JOBS     ?= 2

# MUTANTS
# Runs of each mutant as sby file and task, numbered as in release 5.0's draw. A mutant passes only if every
# one of its runs does.
# Mutant 7 is the change that release 3.0's draw numbered 8.
# Mutant 94 is proved in three parts (control part with the scale registers, one level-1 lane, one level-2
# lane). Its proof on the whole slice, mutant94.sby, does not finish within its budget; it stays in as
# formal-mutant94-whole, a listed miss, and out of formal-mutants.
# Release 3.0's mutant 109 (the stage-2 data gate open at every transfer) is not in release 5.0's draw, and
# the bench kills the mutant that takes its number there, so it has no proof here.
FORMAL_MUTANTS := 7 92 94

FORMAL_PROVE_7       := mutant7:prove
FORMAL_PROVE_92      := mutant92:prove
FORMAL_PROVE_94      := mutant94_control:prove mutant94_lane:level1 mutant94_lane:level2
FORMAL_SELFTEST_7    := mutant7:selftest
FORMAL_SELFTEST_92   := mutant92:selftest
FORMAL_SELFTEST_94   := mutant94_control:selftest mutant94_lane:level1_selftest mutant94_lane:level2_selftest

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
ci-formal: formal-status formal-status-selftest formal-mutants formal-mutants-selftest lane-equivalence-ci lane-equivalence-selftest

# LANE EQUIVALENCE
# Levels 2 and 3 of these sources against release 4.0's lanes and bias table, with every input free and held
# for one symbol: the flip-flops become wires, so each pair of lanes reads as its combinational function.
# The SAT prover takes one case at a time: each scale with the sample, the priors and both decided bits
# free, and below a scale of 64 at level 2 each scale and sample, because there the priors decide most
# comparisons and one case with the sample free takes minutes. A run with the scale free had not ended after
# 15 minutes. CI proves level 3 whole and level 2 from a scale of 128 up. The self-tests plant a change in
# a copy of each new lane, and each proof must then fail with a counterexample.
LANE_EQUIVALENCE := $(FORMAL)/lanes
RELEASE_4_0_RTL  := 08f03831e686c7e2f1f9b942d2935b466c151e2a
LANE_BUDGET_S    ?= 1200
LANE_JOBS        ?= 8
LANE_MODULES     := rtl/l2_lane.sv rtl/l3_lane.sv rtl/pair_builder.sv rtl/difference_builder.sv rtl/clock_gate.sv
LANE_LEVEL2_FROM ?= 0

.PHONY: lane-equivalence lane-equivalence-ci lane-equivalence-selftest

$(LANE_EQUIVALENCE)/release4.sv:
	mkdir -p $(@D)
	set -e; for module in l2_lane l3_lane bias_builder; do \
	    git show $(RELEASE_4_0_RTL):rtl/$$module.sv | sed -E "s/^module $$module\b/module $${module}_release4/"; \
	done > $@.new
	mv $@.new $@

# Cases as the prover's -set arguments, one a line
lane_cases_level3 = for scale in $$(seq 0 255); do echo "-set scale 8'd$$scale"; done
lane_cases_level2 = for scale in $$(seq $(1) 255); do \
    if [ $$scale -lt 64 ]; then for sample in $$(seq 0 63); do echo "-set scale 8'd$$scale -set sample 6'd$$sample"; done; \
    else echo "-set scale 8'd$$scale"; fi; done

lane_cases_small = for scale in $$(seq 1 7); do for sample in $$(seq 0 63); do \
    echo "-set scale 8'd$$scale -set sample 6'd$$sample"; done; done

# $(call lane_proof,NAME,SOURCES,OUTPUT,CASES): OUTPUT = 0 proved in every case, the cases dealt out over
# LANE_JOBS scripts, logged as NAME_PART.log with the prover's exit status beside each, and the number of
# cases in NAME.cases.
define lane_proof
	rm -f $(LANE_EQUIVALENCE)/$(1)_* $(LANE_EQUIVALENCE)/$(1).cases
	{ $(4); } > $(LANE_EQUIVALENCE)/$(1).cases
	for part in $$(seq 0 $$(($(LANE_JOBS) - 1))); do \
	    { printf '%s\n' 'read_slang $(2) $(LANE_EQUIVALENCE)/release4.sv tests/formal/lane_equivalence.sv tests/formal/icg_box.v --top lane_equivalence' \
	        'proc' 'flatten' 'opt -nodffe -nosdff' 'memory' 'opt -nodffe -nosdff' \
	        'techmap -map tests/formal/flop_wires.v' 'opt' 'check -assert'; \
	      awk -v part=$$part -v jobs=$(LANE_JOBS) '(NR - 1) % jobs == part { print "sat " $$0 " -prove $(3) 0 -verify" }' \
	          $(LANE_EQUIVALENCE)/$(1).cases; \
	    } > $(LANE_EQUIVALENCE)/$(1)_$$part.ys; \
	done
	seq 0 $$(($(LANE_JOBS) - 1)) | xargs -P $(LANE_JOBS) -I{} sh -c \
	    'timeout $(LANE_BUDGET_S) yosys -q -l $(LANE_EQUIVALENCE)/$(1)_{}.log -s $(LANE_EQUIVALENCE)/$(1)_{}.ys > /dev/null 2>&1; echo $$? > $(LANE_EQUIVALENCE)/$(1)_{}.status' || true
endef

# $(call lane_verdict,NAME,TEXT): one line, which passes only if every case was proved and every part ended well
define lane_verdict
	@cases=$$(wc -l < $(LANE_EQUIVALENCE)/$(1).cases); \
	proved=$$(cat $(LANE_EQUIVALENCE)/$(1)_*.log 2>/dev/null | grep -c 'no model found: SUCCESS'); \
	statuses=$$(cat $(LANE_EQUIVALENCE)/$(1)_*.status 2>/dev/null | sort -u | tr '\n' ' '); \
	if [ "$$cases" -gt 0 ] && [ "$$proved" = "$$cases" ] && [ "$$statuses" = "0 " ]; then \
	    echo "PASS  $(1): $(2), $$proved of $$cases cases proved"; \
	else echo "FAIL  $(1): $$proved of $$cases cases proved (exit statuses $$statuses), see $(LANE_EQUIVALENCE)/$(1)_*.log"; exit 1; fi
endef

lane-equivalence: $(LANE_EQUIVALENCE)/release4.sv
	$(call lane_proof,level3,$(LANE_MODULES),level3_mismatch,$(lane_cases_level3))
	$(call lane_proof,level2,$(LANE_MODULES),level2_mismatch,$(call lane_cases_level2,$(LANE_LEVEL2_FROM)))
	$(call lane_verdict,level3,level-3 lanes equal release 4.0's for every scale$(comma) prior set$(comma) sample and decided bits)
	$(call lane_verdict,level2,level-2 lanes equal release 4.0's for every scale from $(LANE_LEVEL2_FROM)$(comma) prior set$(comma) sample and decided bit)

lane-equivalence-ci:
	$(MAKE) --no-print-directory lane-equivalence LANE_LEVEL2_FROM=128

# Plants: the level-2 multiple kept at 2P where the chosen points are 12 apart, and the level-3 sum one
# less. A counterexample in any case is enough. The points of a level-2 pair lie 12 apart only for scales of
# 7 and less, so the level-2 self-test takes each scale from 1 to 7 with each sample, and level 3 every scale.
$(LANE_EQUIVALENCE)/planted/%.sv: rtl/%.sv tests/formal/lane_plants.sed
	mkdir -p $(@D)
	sed -f tests/formal/lane_plants.sed $< > $@
	! cmp -s $< $@

lane-equivalence-selftest: $(LANE_EQUIVALENCE)/release4.sv $(LANE_EQUIVALENCE)/planted/l2_lane.sv $(LANE_EQUIVALENCE)/planted/l3_lane.sv
	$(call lane_proof,level2_planted,$(LANE_EQUIVALENCE)/planted/l2_lane.sv $(filter-out rtl/l2_lane.sv,$(LANE_MODULES)),level2_mismatch,$(lane_cases_small))
	$(call lane_proof,level3_planted,$(LANE_EQUIVALENCE)/planted/l3_lane.sv $(filter-out rtl/l3_lane.sv,$(LANE_MODULES)),level3_mismatch,$(lane_cases_level3))
	@failed=0; for level in level2 level3; do \
	    found=$$(cat $(LANE_EQUIVALENCE)/$${level}_planted_*.log 2>/dev/null | grep -c 'model found: FAIL'); \
	    if [ "$$found" -gt 0 ]; then \
	        echo "PASS  $$level lanes with a planted change: $$found counterexamples, as there must be"; \
	    else echo "FAIL  $$level lanes with a planted change: no counterexample, see $(LANE_EQUIVALENCE)/$${level}_planted_*.log"; failed=1; fi; \
	done; exit $$failed
