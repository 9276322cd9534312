# RELEASE 2.1: STATUS CROSSING AT ANY CLOCK RATIO
# The patches apply to a copy of release 2.0's RTL, bench and proofs under build/eco/src. The patched RTL is
# synthesized for the equivalence checks, and eco/layout.tcl reconnects a spare cell on release 2.0's
# routed layout as make builds it. The constraints are release 2.0's.
ECO             := build/eco
ECO_SRC         := $(ECO)/src
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_SOURCES     := $(RTL) $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.sv)) $(sort $(wildcard tests/formal/*)) \
                   tests/reset_x/files.f design.json
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR   := $(ECO)/synth
ECO_NETLIST     := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_PNR         := $(ECO)/pnr
ECO_FINAL       := $(ECO)/final
ECO_HANDOFF     := build/handoff_2.1
ECO_SIGNOFF     := build/signoff/eco
ECO_SIGNOFF_LOG := build/signoff/eco.log
RELEASE_2_0_DEF := $(FINAL_DIR)/$(DESIGN).def
RELEASE_2_0_CHAINS := $(PNR_DIR)/reports/scan_chains.rpt

.PHONY: eco-src eco-synth eco-layout eco-gds eco-signoff-run eco-scan eco-reset-check eco-after \
        eco-lef-check eco-handoff eco-def-check-selftest eco-parasitics-compare eco-bench eco-formal-status eco-formal-status-selftest eco-formal-mutants eco-on-2.0 ci-eco

$(eval $(call stamp_rule,eco_src,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,))
$(eval $(call stamp_rule,eco_synth,$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(LANES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
ECO_LAYOUT_INPUTS := $(RELEASE_2_0_DEF) $(RELEASE_2_0_CHAINS) eco/layout.tcl eco/finish.tcl \
    scripts/check_eco_def.py flow/load.tcl flow/config.tcl flow/checks.tcl flow/extract.tcl $(SDC) $(LAYOUT_OPTIONS)
$(eval $(call stamp_rule,eco_layout,$(ECO_LAYOUT_INPUTS),))

# PATCHED SOURCES
# The copy's design.json names the copy's files, which sign-off reads from the project's root.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(STAMPS)/eco_src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/formal $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $@
	sed -e 's|^\.\./\.\./rtl/|$(CURDIR)/$(ECO_SRC)/rtl/|' -e 's|^\.\./\.\./tb/|$(CURDIR)/$(ECO_SRC)/tb/|' \
	    -e 's|^\.\./\.\./|$(CURDIR)/|' tests/reset_x/files.f > $(ECO_SRC)/reset_x.f

$(ECO_RTL): $(ECO_SRC)/design.json
	@test -f $@

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): private RTL := $(ECO_RTL)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(SDC))

# LAYOUT
# The edit and the routing of the touched nets with every other net held, a last session that checks and
# times the result, and the comparison of its DEF with release 2.0's. No register is added, so the chains
# are release 2.0's.
ECO_NEW_LAYERS := M1 M2 M3 VIA12 VIA23

eco-layout: $(ECO_FINAL)/$(DESIGN).def
$(ECO_FINAL)/$(DESIGN).def: private PNR_DIR := $(ECO_PNR)
$(ECO_FINAL)/$(DESIGN).def: $(STAMPS)/eco_layout.sha
	rm -rf $(ECO_PNR) $(ECO_FINAL)
	$(call layout_stage,eco/layout.tcl,eco_layout,FLOW_SCRIPTS=flow ECO_START=$(FINAL_DIR)/$(DESIGN))
	$(call layout_stage,eco/finish.tcl,eco_finish,FLOW_SCRIPTS=flow ECO_FINAL=$(ECO_FINAL))
	$(PYTHON) scripts/check_eco_def.py --start $(RELEASE_2_0_DEF) --final $(ECO_FINAL)/$(DESIGN).def \
	    --nets $(ECO_PNR)/reports/eco_nets.rpt --layers "$(ECO_NEW_LAYERS)" --report $(ECO_PNR)/reports/eco_def.rpt
	cp $(RELEASE_2_0_CHAINS) $(ECO_PNR)/reports/scan_chains.rpt
	grep -h '^eco: ' $(ECO_PNR)/logs/eco_layout.log
	cat $(ECO_PNR)/reports/eco_spares.rpt

# The comparison with release 2.0's DEF must fail on damaged copies: a held wire moved, a cell moved, a new
# wire on a held layer.
eco-def-check-selftest: $(ECO_FINAL)/$(DESIGN).def
	$(PYTHON) scripts/check_eco_def.py --start $(RELEASE_2_0_DEF) --final $(ECO_FINAL)/$(DESIGN).def \
	    --nets $(ECO_PNR)/reports/eco_nets.rpt --layers "$(ECO_NEW_LAYERS)" --selftest

eco-gds: $(ECO_FINAL)/$(DESIGN).gds
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(FLOW_HOME)/platforms/asap7 --def $< \
	    --out $@ > $(ECO_PNR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/gds.log; exit 1; }

# SIGN-OFF
eco-signoff-run: $(ECO_FINAL)/$(DESIGN).gds $(ECO_NETLIST) $(RELEASE_2_0_DEF)
	mkdir -p $(dir $(ECO_SIGNOFF_LOG))
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF) > $(ECO_SIGNOFF_LOG) 2>&1; \
	    status=$$?; tail -30 $(ECO_SIGNOFF_LOG); exit $$status
	grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG)

eco-scan: $(ECO_FINAL)/$(DESIGN).def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
	    SCAN_REPORT=$(ECO_PNR)/reports/scan_chains.rpt VERIFY=$(ECO)/verify

eco-reset-check: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-check RESET_FILES=$(ECO_SRC)/reset_x.f VERIFY=$(ECO)/verify

# The steps after sign-off, on the edited layout and its sign-off run, with release 2.1's hand-off views
# in a folder of their own.
ECO_AFTER := SIGNED_DIR=$(ECO_FINAL) SIGNED_PNR=$(ECO_PNR) SIGNOFF_DIR=$(ECO_SIGNOFF) ECO_DIR=$(ECO)/repair \
    RING_RTL=$(ECO_SRC)/rtl/reg_ring.sv HANDOFF=$(ECO_HANDOFF)

eco-after: $(ECO_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory eco-check $(ECO_AFTER)
	$(MAKE) --no-print-directory clock-report $(ECO_AFTER)
	$(MAKE) --no-print-directory stall-report $(ECO_AFTER)
	$(MAKE) --no-print-directory hold-report PNR_DIR=$(ECO_PNR) HOLD_STAGE=eco_routed
	$(MAKE) --no-print-directory eco-scan
	$(MAKE) --no-print-directory eco-reset-check
	$(MAKE) --no-print-directory check-final $(ECO_AFTER)
	$(MAKE) --no-print-directory handoff $(ECO_AFTER)
	$(MAKE) --no-print-directory eco-lef-check

# Release 2.1's hand-off views alone.
eco-handoff: $(ECO_FINAL)/$(DESIGN).gds
	$(MAKE) --no-print-directory handoff $(ECO_AFTER)

# Pins and outline are frozen, so release 2.1's abstract must equal release 2.0's.
eco-lef-check:
	cmp $(HANDOFF)/$(DESIGN).lef $(ECO_HANDOFF)/$(DESIGN).lef
	@echo "eco: the abstract of release 2.1 equals that of release 2.0"

# The flow's extraction of the edited layout against sign-off's, as for release 2.0's layout.
eco-parasitics-compare:
	$(MAKE) --no-print-directory parasitics-compare SIGNOFF_DIR=$(ECO_SIGNOFF) PARASITICS_DIR=$(ECO)/parasitics \
	    PARASITICS_ENV="FINAL_DIR=$(ECO_FINAL) PARASITICS_SDC=constraints/mld_slice_func.sdc"

# BENCH AND PROOFS
# The patched bench, coverage and mutants, from the sources alone.
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_ci

# The proofs over both clocks on the patched RTL, with synchronizers that may resolve late: the status
# crossing, and the shadow handshake from a random power-up state. Their self-tests must fail: the
# controller that loses an error at a sending edge, release 2.0's ring, and one round of the power-up reset
# for each crossing.
ECO_FORMAL := FORMAL_SOURCES=$(ECO_SRC)/tests/formal FORMAL=$(ECO)/formal \
    FORMAL_STATUS="status_crossing:prove status_crossing:cover ring_crossing:prove ring_crossing:cover" \
    FORMAL_STATUS_SELFTEST="status_crossing:selftest status_crossing:release20 status_crossing:powerup ring_crossing:powerup"

eco-formal-status: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory formal-status $(ECO_FORMAL)

eco-formal-status-selftest: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory formal-status-selftest $(ECO_FORMAL)

# The survivors of the mutant draw, proved on the patched RTL as on release 2.0's.
eco-formal-mutants: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory formal-mutants FORMAL_SOURCES=$(ECO_SRC)/tests/formal FORMAL=$(ECO)/formal

# The two runs that release 2.1 adds for the cases that release 2.0 lost must fail on release 2.0's RTL.
# The patched bench makes them alone there, from a copy of the design file that names release 2.0's RTL.
ECO_ON_2_0 := $(ECO)/on_2.0

eco-on-2.0: $(ECO_SRC)/design.json scripts/bench_on_release.py
	rm -rf $(ECO_ON_2_0) && mkdir -p $(ECO_ON_2_0)
	$(PYTHON) scripts/bench_on_release.py prepare --design $(ECO_SRC)/design.json --config signoff/$(DESIGN)_eco.toml \
	    --rtl rtl --run "+test=short_overlap +seed=41" --run "+test=slow_start +seed=42" --out $(ECO_ON_2_0)
	signoff run $(ECO_ON_2_0)/config.toml --only design,bench --out $(ECO_ON_2_0)/signoff > $(ECO_ON_2_0).log 2>&1; \
	    tail -1 $(ECO_ON_2_0).log
	$(PYTHON) scripts/bench_on_release.py verdict --report $(ECO_ON_2_0)/signoff/report.json \
	    --fail short_overlap --fail slow_start

# CI runs the patched bench, coverage and mutants, the proofs and their self-tests, the two runs on release
# 2.0's RTL, and the ECO stage on a fresh layout of release 2.0 with its DEF check and self-test and the
# scan shift of its netlist. The
# edited netlist's equivalence is sign-off's, in make signoff.
ci-eco: eco-bench eco-formal-status eco-formal-status-selftest eco-on-2.0 eco-layout eco-def-check-selftest eco-scan
