# POWER BUDGET
# Power by group, unit, clock-tree level, clock gate, register and long net of one sign-off run and the layout
# that it signed, as reStructuredText. Run from the top folder as `make -f scripts/power.mk power-budget`, or
# include it; override the variables on the command line for another release, e.g. release 2.0:
#   make -f scripts/power.mk power-budget SIGNOFF_DIR=build/signoff/full SIGNED_DIR=build/flow/final \
#       BUDGET_OUT=build/records/power_budget_2.0.rst

PYTHON      ?= python3
SIGNOFF_DIR ?= build/signoff/eco22
SIGNED_DIR  ?= build/eco22/final
BUDGET_OUT  ?= build/records/power_budget.rst
BUDGET_WORK ?= build/budget_work

GRADE_LIMITS ?= signoff/mld_slice.limits.toml
POWER_BUDGET = $(PYTHON) scripts/power_budget.py --signoff $(SIGNOFF_DIR) --signed $(SIGNED_DIR) --limits $(GRADE_LIMITS) \
    --workdir $(BUDGET_WORK)

.PHONY: power-budget power-budget-selftest

power-budget:
	@mkdir -p $(dir $(BUDGET_OUT)) $(BUDGET_WORK)
	$(POWER_BUDGET) --out $(BUDGET_OUT)

# Runs the script on damaged copies of the run (links to its files, a real copy of the one damaged) in
# $(BUDGET_WORK); each must fail for its own reason, and the clean copy must pass.
power-budget-selftest:
	@mkdir -p $(BUDGET_WORK)
	$(POWER_BUDGET) --selftest
