# LINE-RATE POWER
# The release configurations count power and IR drop over a window of the workload run in which every level's
# output valid is high in every cycle. make line-rate-window writes the windows from RTL runs into
# signoff/line_rate_window.toml, one table for each configuration, and make line-rate-window-check holds each
# configuration's [power] window to its table. The power of the whole workload comes from a
# configuration generated from the release's, e.g. make workload-power NAME=mld_slice FLOW=build/flow.
NAME := mld_slice
FLOW := build/flow

LINE_RATE_DIR     := build/line_rate
LINE_RATE_WINDOW  := signoff/line_rate_window.toml
LINE_RATE_PERIODS := mld_slice=0.909 mld_slice_1250=0.8 mld_slice_compact=0.909 mld_slice_compact_1250=0.8
LINE_RATE_BENCH   := build/bench
LINE_RATE_CONFIGS := $(foreach entry,$(LINE_RATE_PERIODS),signoff/$(firstword $(subst =, ,$(entry))).toml)
LINE_RATE_CHECK    = $(PYTHON) scripts/line_rate_check.py
LINE_RATE_CONFIG   = $(PYTHON) scripts/line_rate_config.py --table $(LINE_RATE_WINDOW)

WORKLOAD_DIR     := build/workload_power
WORKLOAD_SOURCE  := signoff
WORKLOAD_SIGNOFF := build/signoff
WORKLOAD_FROM_NS := 20
WORKLOAD_TO_NS   := "workload_end_ns"
# ir alone runs the power analysis but reports no power figure.
WORKLOAD_GROUPS  := power,ir

# $(call workload_out,NAME,FLOW): the run folder of one configuration's workload power on one layout
workload_out = $(WORKLOAD_SIGNOFF)/workload_$(1)_$(subst /,_,$(patsubst build/%,%,$(2)))
WORKLOAD_OUT = $(call workload_out,$(NAME),$(FLOW))

.PHONY: line-rate-window line-rate-window-check line-rate-window-check-selftest line-rate-check \
        line-rate-check-selftest workload-power window-symbols window-symbols-selftest

# WINDOWS
# The simulator is sign-off's own for activity, so that the RTL runs see the same timeline as its
# gate-level run. Once the tables change, each configuration's from_ns and to_ns must be copied from its
# table, or line-rate-window-check fails.
line-rate-window: $(LINE_RATE_BENCH)/design.json scripts/line_rate_window.py
	$(PYTHON) scripts/line_rate_window.py --design $(LINE_RATE_BENCH)/design.json \
	    --cell-models $(LINE_RATE_BENCH)/tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
	    $(addprefix --config ,$(LINE_RATE_PERIODS)) --margin-cycles 4 --workdir $(LINE_RATE_DIR)/window \
	    --out $(LINE_RATE_WINDOW)

line-rate-window-check: $(LINE_RATE_WINDOW) $(LINE_RATE_CONFIGS) scripts/line_rate_config.py
	$(LINE_RATE_CONFIG) $(LINE_RATE_CONFIGS)

# Copies of the configurations with the window's end a cycle late, at the workload's end, or without a
# window must each fail.
line-rate-window-check-selftest: $(LINE_RATE_WINDOW) $(LINE_RATE_CONFIGS) scripts/line_rate_config.py
	$(LINE_RATE_CONFIG) --selftest --workdir $(LINE_RATE_DIR)/window_selftest $(LINE_RATE_CONFIGS)

# SYMBOLS OF THE WINDOWS
# The core cycle at which traffic starts follows the ring's clock, so each period's window can hold other
# samples and parameter sets. The report compares the two tables' windows in one RTL run each.
WINDOW_SYMBOLS_DIR     := build/window_symbols
# The compact outline's windows are those of the same periods, so the two grades are compared once.
WINDOW_SYMBOLS_CONFIGS := mld_slice mld_slice_1250
WINDOW_SYMBOLS = $(PYTHON) scripts/window_symbols.py --design $(LINE_RATE_BENCH)/design.json \
    --cell-models $(LINE_RATE_BENCH)/tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
    $(addprefix --config ,$(WINDOW_SYMBOLS_CONFIGS)) --margin-cycles 4

window-symbols: $(LINE_RATE_BENCH)/design.json $(LINE_RATE_WINDOW) scripts/window_symbols.py \
                scripts/line_rate_window.py
	rm -f $(WINDOW_SYMBOLS_DIR)/report.txt
	$(WINDOW_SYMBOLS) --table $(LINE_RATE_WINDOW) --workdir $(WINDOW_SYMBOLS_DIR) \
	    --out $(WINDOW_SYMBOLS_DIR)/report.txt
	grep -q '^RESULT: ' $(WINDOW_SYMBOLS_DIR)/report.txt

# The first table's window moved 5000 ns later, past the workload's end, must fail on the bench that
# window-symbols built.
window-symbols-selftest: $(LINE_RATE_WINDOW) scripts/window_symbols.py
	test -x $(WINDOW_SYMBOLS_DIR)/obj/bench
	mkdir -p $(WINDOW_SYMBOLS_DIR)/selftest
	rm -f $(WINDOW_SYMBOLS_DIR)/selftest/report.txt
	awk '/^\[/ { table = $$0 } table == "[$(firstword $(WINDOW_SYMBOLS_CONFIGS))]" && /^(from|to)_ns = / \
	    { $$3 = sprintf("%.3f", $$3 + 5000) } { print }' $(LINE_RATE_WINDOW) > $(WINDOW_SYMBOLS_DIR)/selftest/late.toml
	! diff -q $(LINE_RATE_WINDOW) $(WINDOW_SYMBOLS_DIR)/selftest/late.toml
	$(WINDOW_SYMBOLS) --table $(WINDOW_SYMBOLS_DIR)/selftest/late.toml --bench-binary $(WINDOW_SYMBOLS_DIR)/obj/bench \
	    --workdir $(WINDOW_SYMBOLS_DIR)/selftest --out $(WINDOW_SYMBOLS_DIR)/selftest/report.txt \
	    > $(WINDOW_SYMBOLS_DIR)/selftest/late.log 2>&1; test $$? -eq 1
	cat $(WINDOW_SYMBOLS_DIR)/selftest/late.log
	grep -q '^window symbols: FAIL: .* is outside the run' $(WINDOW_SYMBOLS_DIR)/selftest/late.log
	test ! -e $(WINDOW_SYMBOLS_DIR)/selftest/report.txt

# LINE RATE OF A SIGN-OFF RUN
# The activity of one grade's sign-off run must have every valid high throughout its window.
line-rate-check:
	$(LINE_RATE_CHECK) --run $(SIGNOFF_DIR) --config signoff/$(GRADE_CONFIG).toml --figures

# The workload run of the same configuration and layout, whose window holds the workload's start and drain,
# must fail the check.
line-rate-check-selftest: $(WORKLOAD_DIR)/$(GRADE_CONFIG)_workload.toml
	$(LINE_RATE_CHECK) --selftest --run $(SIGNOFF_DIR) --config signoff/$(GRADE_CONFIG).toml \
	    --workload-run $(call workload_out,$(GRADE_CONFIG),$(FLOW)) --workload-config $< \
	    --workdir $(LINE_RATE_DIR)/selftest_$(GRADE_CONFIG)

# WORKLOAD CONFIGURATIONS
# Only the [power] window differs from the release's configuration. Any other difference stops the rule.
$(WORKLOAD_DIR)/%_workload.toml: $(WORKLOAD_SOURCE)/%.toml
	mkdir -p $(@D)
	sed -E -e '/^\[power\]$$/,/^\[/ s/^from_ns = .*/from_ns = $(WORKLOAD_FROM_NS)/' \
	    -e '/^\[power\]$$/,/^\[/ s/^to_ns = .*/to_ns = $(WORKLOAD_TO_NS)/' $< > $@.new
	diff --unchanged-line-format= --old-line-format='< %L' --new-line-format='> %L' $< $@.new > $@.diff; \
	    test $$? -eq 1
	cat $@.diff
	test $$(wc -l < $@.diff) -eq 4
	! grep -Ev '^[<>] (from|to)_ns = ' $@.diff
	grep -qx '> from_ns = $(WORKLOAD_FROM_NS)' $@.diff
	grep -qx '> to_ns = $(WORKLOAD_TO_NS)' $@.diff
	signoff validate $@.new
	mv $@.new $@

# WORKLOAD POWER
# A sign-off run of its own for each configuration and layout, then its window against the configuration's,
# and the figures.
workload-power: $(WORKLOAD_DIR)/$(NAME)_workload.toml
	mkdir -p $(dir $(WORKLOAD_OUT))
	signoff run $< --only $(WORKLOAD_GROUPS) -j 4 -D flow=$(FLOW) --out $(WORKLOAD_OUT) \
	    > $(WORKLOAD_OUT).log 2>&1; status=$$?; tail -20 $(WORKLOAD_OUT).log; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(WORKLOAD_OUT).log
	! grep -Eq '^(FAIL|OPEN) ' $(WORKLOAD_OUT).log
	$(LINE_RATE_CHECK) --workload --run $(WORKLOAD_OUT) --config $< --figures
