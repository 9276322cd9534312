# RELEASE 1.1: CLEARABLE STATUS
# The patch set applies to a copy of the frozen RTL, bench and constraints under build/eco/src. The
# patched RTL is synthesized to derive and prove the edit, and eco/layout.tcl makes the edit on the
# routed database of release 1.0.
ECO           := build/eco
ECO_SRC       := $(ECO)/src
ECO_PATCHES   := eco/rtl.patch eco/constraints.patch eco/tb.patch eco/formal.patch
ECO_SOURCES   := $(RTL) $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.sv)) $(sort $(wildcard constraints/*.sdc)) \
                 $(sort $(wildcard tests/formal/*)) design.json
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SDC       := $(ECO_SRC)/constraints/mld_slice.sdc
ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_PNR       := $(ECO)/pnr
ECO_FINAL     := $(ECO)/final
ECO_SIGNOFF   := build/signoff/eco
ECO_SIGNOFF_LOG := build/signoff/eco.log

.PHONY: eco-src eco-synth eco-compare eco-layout eco-gds eco-signoff-run eco-equiv eco-scan eco-reset-check \
        eco-after eco-bench eco-lef-check eco-formal-mutants eco-formal-mutants-selftest eco-power-compare ci-eco

$(eval $(call stamp_rule,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,))
$(eval $(call stamp_rule,eco_synth,$(ECO_RTL) $(ECO_SDC) tools/synth.tcl tools/tools.mk,$(LANES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
ECO_LAYOUT_INPUTS := $(FINAL_DIR)/$(DESIGN).def $(ECO_NETLIST) eco/layout.tcl flow/load.tcl flow/config.tcl flow/checks.tcl \
    flow/extract.tcl $(PNR_DIR)/reports/scan_chains.rpt $(LAYOUT_OPTIONS)
$(eval $(call stamp_rule,eco_layout,$(ECO_LAYOUT_INPUTS),))

# PATCHED SOURCES
# The copy's design.json names the copy's files, which sign-off reads from the project's root.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb constraints design.json $(ECO_SRC)/
	cp -r tests/formal $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|constraints)/#"$(ECO_SRC)/\1/#' $@
	sed -e 's|^\.\./\.\./rtl/|$(CURDIR)/$(ECO_SRC)/rtl/|' -e 's|^\.\./\.\./tb/|$(CURDIR)/$(ECO_SRC)/tb/|' \
	    -e 's|^\.\./\.\./|$(CURDIR)/|' tests/reset_x/files.f > $(ECO_SRC)/reset_x.f

$(ECO_RTL) $(ECO_SDC): $(ECO_SRC)/design.json
	@test -f $@

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): private RTL := $(ECO_RTL)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SDC))

# The registers that the patch adds or changes, from the patched netlist against release 1.0's.
eco-compare: $(ECO)/compare.rpt
$(ECO)/compare.rpt: $(ECO_NETLIST) $(NETLIST) scripts/compare_netlists.py
	$(PYTHON) scripts/compare_netlists.py --before $(NETLIST) --after $(ECO_NETLIST) --out $@

# LAYOUT
eco-layout: $(ECO_FINAL)/$(DESIGN).def
$(ECO_FINAL)/$(DESIGN).def: private PNR_DIR := $(ECO_PNR)
$(ECO_FINAL)/$(DESIGN).def: $(STAMPS)/eco_layout.sha $(ECO)/compare.rpt
	rm -rf $(ECO_PNR) $(ECO_FINAL)
	$(call layout_stage,eco/layout.tcl,eco_layout,SDC_FILE=$(ECO_SDC) FLOW_SCRIPTS=flow \
	    ECO_START=$(FINAL_DIR)/$(DESIGN) ECO_FINAL=$(ECO_FINAL) ECO_SCAN_REPORT=build/flow/pnr/reports/scan_chains.rpt)
	grep '^eco: ' $(ECO_PNR)/logs/eco_layout.log

eco-gds: $(ECO_FINAL)/$(DESIGN).gds
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(FLOW_HOME)/platforms/asap7 --def $< \
	    --out $@ > $(ECO_PNR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/gds.log; exit 1; }

# SIGN-OFF
eco-signoff-run: $(ECO_FINAL)/$(DESIGN).gds $(ECO_NETLIST)
	mkdir -p $(dir $(ECO_SIGNOFF_LOG))
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF) > $(ECO_SIGNOFF_LOG) 2>&1; \
	    status=$$?; tail -30 $(ECO_SIGNOFF_LOG); exit $$status
	grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG)

# The edited netlist against the patched RTL, by the same equivalence target as release 1.0's.
eco-equiv: $(ECO_FINAL)/$(DESIGN).def
	$(MAKE) --no-print-directory equiv RTL="$(ECO_RTL)" EQUIV_NETLIST=$(ECO_FINAL)/$(DESIGN).v VERIFY=$(ECO)/verify

eco-scan: $(ECO_FINAL)/$(DESIGN).def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
	    SCAN_REPORT=$(ECO_PNR)/reports/scan_chains.rpt VERIFY=$(ECO)/verify

eco-reset-check: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-check RESET_FILES=$(ECO_SRC)/reset_x.f VERIFY=$(ECO)/verify

# The steps after sign-off, on the edited layout, its parasitics and the patched constraints.
ECO_AFTER := SIGNED_DIR=$(ECO_FINAL) SIGNED_SDC=$(ECO_SDC) CONSTRAINTS=$(ECO_SRC)/constraints \
    RING_RTL=$(ECO_SRC)/rtl/reg_ring.sv SIGNOFF_DIR=$(ECO_SIGNOFF) SIGNED_PNR=$(ECO_PNR) ECO_DIR=$(ECO)/repair

eco-after: $(ECO_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory eco-check $(ECO_AFTER)
	$(MAKE) --no-print-directory clock-report $(ECO_AFTER)
	$(MAKE) --no-print-directory stall-report $(ECO_AFTER)
	$(MAKE) --no-print-directory eco-scan
	$(MAKE) --no-print-directory eco-reset-check
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory check-final $(ECO_AFTER)
	$(MAKE) --no-print-directory handoff $(ECO_AFTER)
	$(MAKE) --no-print-directory eco-lef-check

# Pins and outline are frozen, so release 1.1's abstract must equal release 1.0's, built here from the
# layout of release 1.0.
HANDOFF_1_0 := build/handoff_1.0
eco-lef-check:
	$(MAKE) --no-print-directory $(HANDOFF_1_0)/$(DESIGN).lef $(RELEASE_1_0)
	cmp $(HANDOFF_1_0)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef
	@echo "eco: the abstract of release 1.1 equals that of release 1.0"

# The patched bench, coverage and mutants, from the sources alone.
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_ci

# The bench leaves the three survivors of release 1.0's draw that the formal miters of tests/formal prove
# (1.0's mutants 8, 91 and 94; 8, 92 and 95 in release 1.1's draw). The patch set gives the miters the
# controller's new ports, and the proofs run on the patched RTL.
ECO_FORMAL := FORMAL_SOURCES=$(ECO_SRC)/tests/formal FORMAL=$(ECO)/formal FORMAL_MUTANTS="8 91 94"

eco-formal-mutants: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory formal-mutants $(ECO_FORMAL)

eco-formal-mutants-selftest: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory formal-mutants-selftest $(ECO_FORMAL)

# Release 1.0's layout judged by the ECO's power check, on the same workload window of the patched bench,
# from a copy of the ECO's configuration pointed at release 1.0's files. Against the ECO's own figure it
# gives what the edit alone costs, since the two benches drive different random data.
ECO_POWER_1_0 := $(ECO)/power_1_0.toml

eco-power-compare: $(ECO_SRC)/design.json $(FINAL_DIR)/$(DESIGN).gds
	sed -e 's#"\$$eco/synth/#"$(SYNTH_DIR)/#' -e 's#"\$$eco/final/#"$(FINAL_DIR)/#' \
	    -e 's#"\$$eco/src/constraints/#"constraints/#' signoff/$(DESIGN)_eco.toml > $(ECO_POWER_1_0)
	! grep -q '"$$eco/\(synth\|final\|src/constraints\)' $(ECO_POWER_1_0)
	signoff run $(ECO_POWER_1_0) --only power --out build/signoff/eco_power_1_0 > build/signoff/eco_power_1_0.log 2>&1; \
	    status=$$?; grep '^figures' build/signoff/eco_power_1_0.log; exit $$status

# CI runs the patched bench, coverage and mutants, the ECO on a fresh layout of release 1.0, the proof of
# the edited netlist and the scan shift and reset checks of release 1.1. The two whole sign-off runs and
# the hand-off views stay in make signoff.
ci-eco: eco-bench eco-equiv eco-scan eco-reset-check
