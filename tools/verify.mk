# Equivalence, scan shift and reset checks: the programs behind the verification targets.

POPPY   ?= poppy
EQCHECK ?= eqcheck

VERIFY         ?= build/verify
VERIFY_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
              SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIB  := $(ASAP7_NLDM)/fakeram_256x64.lib
MACRO_MODEL := tb/models/fakeram_256x64.sv

TOOL_VERSIONS += ; $(POPPY) --version; $(EQCHECK) --version

POPPY_RUN = $(POPPY) sim --seed 1 --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)

.PHONY: equiv equiv-selftest equiv-selftest-lane equiv-selftest-lane-product equiv-lane equiv-lane-selftest \
        scan-shift scan-shift-selftest reset-check reset-check-selftest ci-equiv ci-scan ci-reset

# NETLISTS
# Any stage database of the layout gives its netlist, 7_place.odb the placed one.
$(VERIFY)/netlist/%.v: $(PNR_DIR)/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYPNR) -exit scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; exit 1; }

PLACED_NETLIST := $(VERIFY)/netlist/7_place.v

# CELL MODELS
# Models without delays for both threshold flavours, since the kit's Verilog covers RVT alone. Clock gates
# and taps get none here, and scripts/scan_chains.py writes those for each netlist.
$(VERIFY)/cells/liberty_cells.v: $(CELL_LIBS) tools/verify.mk
	mkdir -p $(@D)
	$(GATESYN) models $(addprefix --lib ,$(CELL_LIBS)) -o $@ > $(@D)/models.log 2>&1 \
	    || { tail -20 $(@D)/models.log; exit 1; }

# SCAN SHIFT
# SCAN_NETLIST can name the routed netlist later, with the report of the stitching that it holds.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT  ?= $(PNR_DIR)/reports/scan_chains.rpt
SCAN_DIR     := $(VERIFY)/scan_shift
SCAN_BROKEN_CHAIN := 3

# $(call scan_shift,NETLIST,FOLDER): leaves the simulator's exit status in FOLDER/status
define scan_shift
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/scan_chains.py table --report $(SCAN_REPORT) --netlist $(1) --out $(2)/scan_chains.svh
	$(PYTHON) scripts/scan_chains.py models --netlist $(1) --models $(VERIFY)/cells/liberty_cells.v $(MACRO_MODEL) \
	    --out $(2)/own_cells.v
	$(POPPY_RUN) $(VERIFY)/cells/liberty_cells.v $(2)/own_cells.v $(MACRO_MODEL) $(1) \
	    tests/scan_shift/scan_shift_tb.sv +incdir+$(2) --top scan_shift_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/status
	grep -E '^chain [0-9]+ on|SCAN SHIFT' $(2)/sim.log || tail -20 $(2)/sim.log
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) $(VERIFY)/cells/liberty_cells.v
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	test "$$(cat $(SCAN_DIR)/status)" = 0
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/sim.log

# A copy of the netlist whose chain 3 skips its middle flop must fail on that chain alone.
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_REPORT) $(VERIFY)/cells/liberty_cells.v
	mkdir -p $(SCAN_DIR)_selftest_input
	$(PYTHON) scripts/scan_chains.py break --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	    --chain $(SCAN_BROKEN_CHAIN) --out $(SCAN_DIR)_selftest_input/broken.v
	$(call scan_shift,$(SCAN_DIR)_selftest_input/broken.v,$(SCAN_DIR)_selftest)
	test "$$(cat $(SCAN_DIR)_selftest/status)" = 1
	grep -q 'SCAN SHIFT FAIL: 1 of 9 chains failed, 9 finished' $(SCAN_DIR)_selftest/sim.log
	grep -Eq '^chain $(SCAN_BROKEN_CHAIN) on clk: .* [1-9][0-9]* scan_out and [1-9][0-9]* flop errors' \
	    $(SCAN_DIR)_selftest/sim.log
	@echo "scan shift self-test: the broken link on chain $(SCAN_BROKEN_CHAIN) was found"

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Scan is proved in functional mode only: scan_en is held at 0 and
# scan_out is taken off both designs. Taps and fill go from the netlist's copy beforehand, so that
# no_guess can refuse any other cell that the checker would drop.
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_DIR     := $(VERIFY)/equiv
EQUIV_FAULT   := tests/faults/netlist_and_to_or.sed

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIB),'$(lib)'))]

# $(call equiv_inputs,FOLDER): the reference and the job
define equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIB)) --remove-port scan_out \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: $(EQUIV_LIBERTY)" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: $(VERIFY_THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: report.json" \
	    "no_guess: true" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
endef

# $(call equiv_run,FOLDER): leaves the checker's exit status in FOLDER/status
define equiv_run
	cd "$$(readlink -f $(1))" && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; }
	grep -h 'Verdict:' $(1)/run.log || tail -20 $(1)/run.log
endef

equiv: $(EQUIV_NETLIST) $(RTL) $(CELL_LIBS) $(MACRO_LIB)
	$(call equiv_inputs,$(EQUIV_DIR))
	$(PYTHON) scripts/scan_chains.py drop-output --netlist $(EQUIV_NETLIST) --port scan_out --drop-unconnected \
	    --out $(EQUIV_DIR)/in/net.v
	$(call equiv_run,$(EQUIV_DIR))
	test "$$(cat $(EQUIV_DIR)/status)" = 0

# The AND2 before the controller's phase register made an OR2 must be found not equivalent (exit 1). No answer
# (2) is no detection.
EQUIV_PLANTED := u_ctrl.phase

equiv-selftest: $(EQUIV_NETLIST) $(RTL) $(CELL_LIBS) $(MACRO_LIB)
	$(call equiv_inputs,$(EQUIV_DIR)_selftest)
	$(PYTHON) scripts/scan_chains.py drop-output --netlist $(EQUIV_NETLIST) --port scan_out --drop-unconnected \
	    --out $(EQUIV_DIR)_selftest/intact.v
	$(PYTHON) scripts/scan_chains.py plant --netlist $(EQUIV_DIR)_selftest/intact.v --register $(EQUIV_PLANTED) \
	    --out $(EQUIV_DIR)_selftest/in/net.v
	! cmp -s $(EQUIV_DIR)_selftest/intact.v $(EQUIV_DIR)_selftest/in/net.v
	$(call equiv_run,$(EQUIV_DIR)_selftest)
	test "$$(cat $(EQUIV_DIR)_selftest/status)" = 1
	@echo "equivalence self-test: the changed gate before $(EQUIV_PLANTED) was found"

# The first AND2 of the netlist made an OR2, which in release 3.0 lies in a level-1 lane's minima. The checker
# ends without an answer (exit 2), because the lanes' registers load only valid data and stay unknown in its
# runs, so this self-test fails and stays out of CI as a listed miss. The check itself still fails there.
equiv-selftest-lane: $(EQUIV_NETLIST) $(RTL) $(CELL_LIBS) $(MACRO_LIB) $(EQUIV_FAULT)
	$(call equiv_inputs,$(EQUIV_DIR)_selftest_lane)
	$(PYTHON) scripts/scan_chains.py drop-output --netlist $(EQUIV_NETLIST) --port scan_out --drop-unconnected \
	    --out $(EQUIV_DIR)_selftest_lane/intact.v
	sed -f $(EQUIV_FAULT) $(EQUIV_DIR)_selftest_lane/intact.v > $(EQUIV_DIR)_selftest_lane/in/net.v
	! cmp -s $(EQUIV_DIR)_selftest_lane/intact.v $(EQUIV_DIR)_selftest_lane/in/net.v
	$(call equiv_run,$(EQUIV_DIR)_selftest_lane)
	test "$$(cat $(EQUIV_DIR)_selftest_lane/status)" = 1
	@echo "equivalence self-test: the changed gate in a lane was found"

# Bit 0 of lane 0's level-1 product is the one lane register that loads without a live parameter set, but the lanes
# reach a port only through registers that need one, and the golden's handshake for the set has no reset.
# The AND2 before it made an OR2 also ends with exit 2, so this self-test is a listed miss outside CI as well.
EQUIV_LANE_PLANTED := g_lane[0].u_level1.product[0]

equiv-selftest-lane-product: $(EQUIV_NETLIST) $(RTL) $(CELL_LIBS) $(MACRO_LIB)
	$(call equiv_inputs,$(EQUIV_DIR)_selftest_product)
	$(PYTHON) scripts/scan_chains.py drop-output --netlist $(EQUIV_NETLIST) --port scan_out --drop-unconnected \
	    --out $(EQUIV_DIR)_selftest_product/intact.v
	$(PYTHON) scripts/scan_chains.py plant --netlist $(EQUIV_DIR)_selftest_product/intact.v \
	    --register '$(EQUIV_LANE_PLANTED)' --out $(EQUIV_DIR)_selftest_product/in/net.v
	! cmp -s $(EQUIV_DIR)_selftest_product/intact.v $(EQUIV_DIR)_selftest_product/in/net.v
	$(call equiv_run,$(EQUIV_DIR)_selftest_product)
	test "$$(cat $(EQUIV_DIR)_selftest_product/status)" = 1
	@echo "equivalence self-test: the changed gate before $(EQUIV_LANE_PLANTED) was found"

# LANE EQUIVALENCE
# One lane is synthesized alone by the slice's script and settings. The slice's constraints name ports that a
# lane lacks, so the lane gets its clock alone, at the period that synthesis aims at.
LANE_EQUIV_TOP     := l3_lane
LANE_EQUIV_RTL     := rtl/clock_gate.sv rtl/$(LANE_EQUIV_TOP).sv
LANE_EQUIV_DIR     := $(VERIFY)/equiv_lane
LANE_EQUIV_PERIOD  := $(if $(filter 1250,$(SYNTH_GRADE)),800.0,909.0)
LANE_EQUIV_NETLIST ?= $(LANE_EQUIV_DIR)/synth/$(LANE_EQUIV_TOP).v

$(LANE_EQUIV_DIR)/synth/$(LANE_EQUIV_TOP).v: SYNTH_THREADS = $(VERIFY_THREADS)
$(LANE_EQUIV_DIR)/synth/$(LANE_EQUIV_TOP).v: $(LANE_EQUIV_RTL) tools/synth.tcl tools/tools.mk tools/verify.mk
	mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period $(LANE_EQUIV_PERIOD) [get_ports clk]' \
	    'set_case_analysis 0 [get_ports scan_en]' > $(@D)/$(LANE_EQUIV_TOP).sdc
	$(call synthesize,$(@D),$(@D)/$(LANE_EQUIV_TOP).sdc,$(LANE_EQUIV_TOP),$(LANE_EQUIV_RTL))

# $(call lane_equiv_inputs,FOLDER): the lane's reference and job, with one clock and no scan output
define lane_equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(LANE_EQUIV_TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIB)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(LANE_EQUIV_RTL) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(LANE_EQUIV_TOP)'" \
	    "verilog_design2_top: '$(LANE_EQUIV_TOP)'" \
	    "liberty_files: $(EQUIV_LIBERTY)" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "threads: $(VERIFY_THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: report.json" \
	    "no_guess: true" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
endef

equiv-lane: $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_RTL) $(CELL_LIBS) $(MACRO_LIB)
	$(call lane_equiv_inputs,$(LANE_EQUIV_DIR)/intact)
	cp $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_DIR)/intact/in/net.v
	$(call equiv_run,$(LANE_EQUIV_DIR)/intact)
	test "$$(cat $(LANE_EQUIV_DIR)/intact/status)" = 0
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(LANE_EQUIV_DIR)/intact/run.log

# The AND2 before the product's low bit made an OR2 must be found (exit 1). The slice's lane self-tests end with exit 2,
# but here the lane's inputs are free ports and not registers that load through the handshake without reset.
LANE_EQUIV_PLANTED := product[0]

equiv-lane-selftest: $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_RTL) $(CELL_LIBS) $(MACRO_LIB)
	$(call lane_equiv_inputs,$(LANE_EQUIV_DIR)/planted)
	$(PYTHON) scripts/scan_chains.py plant --netlist $(LANE_EQUIV_NETLIST) --register '$(LANE_EQUIV_PLANTED)' \
	    --out $(LANE_EQUIV_DIR)/planted/in/net.v
	! cmp -s $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_DIR)/planted/in/net.v
	$(call equiv_run,$(LANE_EQUIV_DIR)/planted)
	test "$$(cat $(LANE_EQUIV_DIR)/planted/status)" = 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LANE_EQUIV_DIR)/planted/run.log
	@echo "lane equivalence self-test: the changed gate before $(LANE_EQUIV_PLANTED) was found"

# RESET CHECK
RESET_DIR   := $(VERIFY)/reset_x
RESET_FILES ?= tests/reset_x/files.f
RESET_FAULT := tests/faults/level3_valid_reset.patch

reset-check: $(RTL) tests/reset_x/reset_x_tb.sv $(RESET_FILES)
	mkdir -p $(RESET_DIR)
	$(POPPY_RUN) -F $(RESET_FILES) --top reset_x_tb > $(RESET_DIR)/sim.log 2>&1 \
	    || { tail -20 $(RESET_DIR)/sim.log; exit 1; }
	grep '^RESET CHECK PASS' $(RESET_DIR)/sim.log

# The same bench on a patched copy of the RTL, with the file list pointed at the copy, must fail.
reset-check-selftest: $(RTL) tests/reset_x/reset_x_tb.sv tests/reset_x/files.f $(RESET_FAULT)
	rm -rf $(RESET_DIR)_selftest && mkdir -p $(RESET_DIR)_selftest
	cp -r rtl $(RESET_DIR)_selftest/rtl
	patch -s -d $(RESET_DIR)_selftest -p1 --no-backup-if-mismatch < $(RESET_FAULT)
	sed -e 's|^\.\./\.\./rtl/|rtl/|' -e 's|^\.\./\.\./|$(CURDIR)/|' tests/reset_x/files.f > $(RESET_DIR)_selftest/files.f
	$(POPPY_RUN) -F $(RESET_DIR)_selftest/files.f --top reset_x_tb > $(RESET_DIR)_selftest/sim.log 2>&1; \
	    test $$? = 1 || { tail -20 $(RESET_DIR)_selftest/sim.log; exit 1; }
	grep 'RESET CHECK FAIL' $(RESET_DIR)_selftest/sim.log
	@echo "reset check self-test: the unreset level-3 valid was found"

# SRAM MODEL TEST
# Four states are needed for the unknown output after a cycle without chip enable.
sram-model-test: tb/models/fakeram_256x64.sv tb/fakeram_model_tb.sv tb/fakeram.f
	mkdir -p $(VERIFY)/sram_model
	$(POPPY_RUN) -f tb/fakeram.f --top fakeram_model_tb > $(VERIFY)/sram_model/sim.log 2>&1 \
	    || { tail -20 $(VERIFY)/sram_model/sim.log; exit 1; }
	tail -1 $(VERIFY)/sram_model/sim.log | grep -x 'BENCH PASS'

sram-model-selftest: tb/models/fakeram_256x64.sv tb/fakeram_model_tb.sv tb/fakeram.f
	mkdir -p $(VERIFY)/sram_model
	$(POPPY_RUN) -f tb/fakeram.f --top fakeram_model_tb +inject=expect > $(VERIFY)/sram_model/selftest.log 2>&1; \
	    test $$? = 1 || { tail -20 $(VERIFY)/sram_model/selftest.log; exit 1; }
	@echo "SRAM model self-test: the wrong expectation was found"

# CI
ci-sram-model: sram-model-test sram-model-selftest
ci-equiv: equiv equiv-selftest equiv-lane equiv-lane-selftest
ci-scan: scan-shift scan-shift-selftest
ci-reset: reset-check reset-check-selftest
