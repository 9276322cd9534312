# POWER ESTIMATE
# Workload power of a placed or globally routed stage, from a gate-level run of the bench's workload and
# parasitics estimated in a layout session.
POWER_STAGE      ?= 9_global_route
POWER_BENCH_DIR  ?= build/bench/tb
POWER_PARASITICS ?= global_route
POWER_REFERENCE  ?=
POWER_WINDOW     ?= line
POWER_DIR         = $(PNR_DIR)/power_$(POWER_STAGE)$(if $(filter workload,$(POWER_WINDOW)),_workload)
POWER_SCOPE      := mld_slice_tb/dut
POWER_PERIOD_NS  ?= $(if $(filter 1100,$(GRADE)),0.909,0.8)

# The line-rate window (every output valid high) is the power of record, as in sign-off's configurations;
# POWER_WINDOW=workload gives the window from 20 ns to the workload's end.
POWER_WINDOW_FIGURE = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open("signoff/line_rate_window.toml", "rb"))["$(GRADE_CONFIG)"]["$(1)"])')
POWER_FROM_NS    = $(if $(filter workload,$(POWER_WINDOW)),20,$(call POWER_WINDOW_FIGURE,from_ns))
POWER_TO_NS      = $(if $(filter workload,$(POWER_WINDOW)),,$(call POWER_WINDOW_FIGURE,to_ns))
POWER_SDC        ?= constraints/$(if $(filter 1100,$(GRADE)),mld_slice_func.sdc,mld_slice_1250_func.sdc)
POWER_SIM_ARGS    = +verilator+seed+1 +test=workload500 +period_ns=$(POWER_PERIOD_NS)
VERILATOR        ?= verilator

POWER_BENCH := $(POWER_BENCH_DIR)/mld_model_pkg.sv $(POWER_BENCH_DIR)/mld_slice_tb.sv
POWER_CELLS := $(VERIFY)/cells/liberty_cells.v

.PHONY: power-estimate power-estimate-selftest power-estimate-session

# NETLIST AND MODELS
# The stage database is followed by its hash, not as a prerequisite, so that an estimate never runs the
# layout or synthesis steps that would make it. The netlist is written beside the estimate, not in
# $(VERIFY)/netlist, whose names would mix stages of different layout folders. The cell models must exist
# already, for the same reason.
$(POWER_DIR)/stage.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(PNR_DIR)/$(POWER_STAGE).odb || { echo "power estimate: no $(PNR_DIR)/$(POWER_STAGE).odb"; exit 1; }
	@test -f $(POWER_CELLS) || { echo "power estimate: no $(POWER_CELLS), make it first"; exit 1; }
	@sha256sum $(PNR_DIR)/$(POWER_STAGE).odb $(POWER_CELLS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/netlist.v: $(POWER_DIR)/stage.sha scripts/write_netlist.tcl
	$(call layout_stage,scripts/write_netlist.tcl,../power_$(POWER_STAGE)/netlist,\
	    NETLIST_DB=$(PNR_DIR)/$(POWER_STAGE).odb NETLIST_OUT=$@)

$(POWER_DIR)/own_cells.v: $(POWER_DIR)/netlist.v $(MACRO_MODEL)
	$(PYTHON) scripts/scan_chains.py models --netlist $< --models $(POWER_CELLS) $(MACRO_MODEL) --out $@

# GATE-LEVEL BENCH
# Names that begin with an underscore are traced too, since most of the netlist's nets and cells have them.
# The model is compiled without optimization, because the compile takes minutes and the run seconds.
$(POWER_DIR)/obj/bench: tests/power/saif_main.cpp $(POWER_DIR)/netlist.v $(POWER_DIR)/own_cells.v $(MACRO_MODEL) \
                        $(POWER_BENCH)
	rm -rf $(@D)
	$(VERILATOR) --cc --exe --build -j 4 --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-COMBDLY -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --Mdir $(@D) --prefix Vbench --top-module mld_slice_tb -o bench -I$(POWER_BENCH_DIR) \
	    tests/power/saif_main.cpp $(POWER_CELLS) $(POWER_DIR)/own_cells.v $(MACRO_MODEL) $(POWER_DIR)/netlist.v \
	    $(POWER_BENCH) > $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# ACTIVITY
# The first run closes its file at the window's start and prints the workload's end, where the second
# closes its own.
$(POWER_DIR)/activity.saif: $(POWER_DIR)/obj/bench scripts/power_estimate.py
	$< $(POWER_SIM_ARGS) +saif=$(@D)/start.saif +saif_to_ns=$(POWER_FROM_NS) > $(@D)/start.log 2>&1 \
	    || { tail -20 $(@D)/start.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/start.log
	end=$(if $(POWER_TO_NS),$(POWER_TO_NS),$$(sed -n 's/^FIGURE workload_end_ns //p' $(@D)/start.log)) && test -n "$$end" && \
	$< $(POWER_SIM_ARGS) +saif=$(@D)/end.saif +saif_to_ns=$$end > $(@D)/end.log 2>&1 \
	    || { tail -20 $(@D)/end.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/end.log
	grep -h '^FIGURE workload_end_ns\|^SAIF closed' $(@D)/end.log
	$(PYTHON) scripts/power_estimate.py window --start $(@D)/start.saif --end $(@D)/end.saif \
	    --scope TOP/$(POWER_SCOPE) --out $@
	rm $(@D)/start.saif $(@D)/end.saif

# LAYOUT SESSION
# SESSION_DIR and SESSION_SAIF name the session's folder and activity, so that the self-test can run it on
# damaged activity.
POWER_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SESSION_DIR  ?= $(POWER_DIR)
SESSION_SAIF ?= $(POWER_DIR)/activity.saif

power-estimate-session:
	mkdir -p $(SESSION_DIR)
	$(call layout_stage,flow/power_estimate.tcl,../$(patsubst $(PNR_DIR)/%,%,$(SESSION_DIR))/session,\
	    SDC_FILE=$(POWER_SDC) POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(SESSION_DIR) \
	    POWER_PARASITICS=$(POWER_PARASITICS) POWER_SCOPE=$(POWER_SCOPE) POWER_SAIF=$(SESSION_SAIF))
	grep -h '^power estimate: ' $(SESSION_DIR)/session.log

power-estimate: $(POWER_DIR)/activity.saif $(POWER_DIR)/netlist.v flow/power_estimate.tcl
	$(POWER_MAKE) power-estimate-session
	$(PYTHON) scripts/power_estimate.py summary --stage $(POWER_STAGE) --instances $(POWER_DIR)/instances.tsv \
	    --netlist $(POWER_DIR)/netlist.v $(if $(POWER_REFERENCE),--signoff $(POWER_REFERENCE)) \
	    --out $(POWER_DIR)/summary.txt

# SELF-TEST
# Activity with every second net left out, and activity without the clock gates' scopes, must each fail
# the session's annotation check.
power-estimate-selftest: $(POWER_DIR)/activity.saif $(POWER_DIR)/netlist.v flow/power_estimate.tcl
	for kind in half-nets clock-gates; do \
	    mkdir -p $(POWER_DIR)/selftest_$$kind && \
	    $(PYTHON) scripts/power_estimate.py damage --saif $(POWER_DIR)/activity.saif --scope $(POWER_SCOPE) \
	        --kind $$kind --netlist $(POWER_DIR)/netlist.v --out $(POWER_DIR)/selftest_$$kind/activity.saif || exit 1; \
	    if $(POWER_MAKE) -s power-estimate-session SESSION_DIR=$(POWER_DIR)/selftest_$$kind \
	        SESSION_SAIF=$(POWER_DIR)/selftest_$$kind/activity.saif > $(POWER_DIR)/selftest_$$kind/make.log 2>&1; \
	    then echo "power estimate self-test: $$kind passed the session"; exit 1; fi; \
	    grep -q '^power estimate: FAIL' $(POWER_DIR)/selftest_$$kind/session.log || \
	        { echo "power estimate self-test: $$kind failed for another reason"; tail -5 $(POWER_DIR)/selftest_$$kind/session.log; exit 1; }; \
	    grep -h '^power estimate: [0-9]' $(POWER_DIR)/selftest_$$kind/session.log; \
	done
	@echo "power estimate self-test: both damaged activity files failed"
