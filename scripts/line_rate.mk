# LINE-RATE POWER
# Power and IR drop of a layout over a window of the workload run in which every level's output valid is high
# in every cycle, e.g. make line-rate-power NAME=mld_slice FLOW=build/flow.
# The windows are kept in signoff/line_rate_window.toml alone, one table for each sign-off configuration, and
# make line-rate-window writes that file from RTL runs. The line-rate configurations are generated from it, so
# no window figure is typed by hand.
NAME := mld_slice
FLOW := build/flow

LINE_RATE_DIR     := build/line_rate
LINE_RATE_WINDOW  := signoff/line_rate_window.toml
LINE_RATE_PERIODS := mld_slice=0.909 mld_slice_1250=0.8
LINE_RATE_BENCH   := build/bench
LINE_RATE_GROUPS  := power,ir          # ir alone runs the power analysis but reports no power figure
LINE_RATE_OUT      = build/signoff/line_$(NAME)_$(subst /,_,$(patsubst build/%,%,$(FLOW)))
LINE_RATE_CHECK    = $(PYTHON) scripts/line_rate_check.py
LINE_RATE_FIGURES  = $(PYTHON) -c 'import sys, tomllib; table = tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]]; \
    print(table["from_ns"], table["to_ns"])'

.PHONY: line-rate-window line-rate-power line-rate-check line-rate-check-selftest

# WINDOWS
# The simulator is sign-off's own for activity, so that the RTL runs see the same timeline as its
# gate-level run.
line-rate-window: $(LINE_RATE_BENCH)/design.json scripts/line_rate_window.py
	$(PYTHON) scripts/line_rate_window.py --design $(LINE_RATE_BENCH)/design.json \
	    --cell-models $(LINE_RATE_BENCH)/tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
	    $(addprefix --config ,$(LINE_RATE_PERIODS)) --margin-cycles 4 --workdir $(LINE_RATE_DIR)/window \
	    --out $(LINE_RATE_WINDOW)

# CONFIGURATIONS
# Only the [power] window differs from the release's configuration. Any other difference stops the rule.
$(LINE_RATE_DIR)/%_line.toml: signoff/%.toml $(LINE_RATE_WINDOW)
	mkdir -p $(@D)
	set -e; \
	window=$$($(LINE_RATE_FIGURES) $(LINE_RATE_WINDOW) $*); \
	set -- $$window; \
	sed -E '/^\[power\]$$/,/^\[/ s/^from_ns = .*/from_ns = '"$$1"'/; /^\[power\]$$/,/^\[/ s/^to_ns = .*/to_ns = '"$$2"'/' \
	    $< > $@.new; \
	diff --unchanged-line-format= --old-line-format='< %L' --new-line-format='> %L' $< $@.new > $@.diff || true; \
	cat $@.diff; \
	test $$(wc -l < $@.diff) -eq 4; \
	if grep -Ev '^[<>] (from|to)_ns = ' $@.diff; then exit 1; fi; \
	grep -qx "> from_ns = $$1" $@.diff; \
	grep -qx "> to_ns = $$2" $@.diff
	signoff validate $@.new
	mv $@.new $@

# POWER AND IR
# A sign-off run of its own for each configuration and layout, then the check that its activity has every
# valid high throughout, and the figures.
line-rate-power: $(LINE_RATE_DIR)/$(NAME)_line.toml
	mkdir -p $(dir $(LINE_RATE_OUT))
	signoff run $< --only $(LINE_RATE_GROUPS) -j 4 -D flow=$(FLOW) --out $(LINE_RATE_OUT) \
	    > $(LINE_RATE_OUT).log 2>&1; status=$$?; tail -20 $(LINE_RATE_OUT).log; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(LINE_RATE_OUT).log
	! grep -Eq '^(FAIL|OPEN) ' $(LINE_RATE_OUT).log
	$(LINE_RATE_CHECK) --run $(LINE_RATE_OUT) --config $< --figures

line-rate-check: $(LINE_RATE_DIR)/$(NAME)_line.toml
	$(LINE_RATE_CHECK) --run $(LINE_RATE_OUT) --config $< --figures

# The release's own run, whose window holds the workload's start and drain, must fail the check.
LINE_RATE_RELEASE_RUN ?= $(SIGNOFF_DIR)

line-rate-check-selftest: $(LINE_RATE_DIR)/$(NAME)_line.toml
	$(LINE_RATE_CHECK) --selftest --run $(LINE_RATE_OUT) --config $< --release-run $(LINE_RATE_RELEASE_RUN) \
	    --release-config signoff/$(NAME).toml --workdir $(LINE_RATE_DIR)/selftest
