DESIGN    := mld_slice
LANES     := 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
PYTHON_EXE ?= python3
OPENROAD  ?= openroad

# OUTLINE
# The released macro keeps the outline frozen at RTL freeze (build/flow). The compact derivative lays out
# the same netlist in the outline that the same rule gives it (OUTLINE=compact, build/flow_compact), and
# its configurations, sign-off runs and hand-off views carry the outline in their names.
OUTLINE ?= frozen
ifeq ($(OUTLINE),frozen)
BUILD         ?= build/flow
VIEW          := $(DESIGN)
OUTLINE_TAG   := full
OUTLINE_FILES := flow/pins.tcl
else ifeq ($(OUTLINE),compact)
BUILD         ?= build/flow_compact
VIEW          := $(DESIGN)_compact
OUTLINE_TAG   := compact
OUTLINE_FILES := flow/compact.tcl flow/pins_compact.tcl
else
$(error unknown OUTLINE $(OUTLINE): use frozen or compact)
endif

# Both outlines take the one synthesized netlist.
SYNTH_BUILD := build/flow
SYNTH_DIR := $(SYNTH_BUILD)/synth
PNR_DIR   := $(BUILD)/pnr
FINAL_DIR := $(BUILD)/final
STAMPS    := $(BUILD)/stamps

RTL       := $(sort $(wildcard rtl/*.sv))
SDC       := constraints/mld_slice.sdc
# The layout is built for the 1.25 GHz grade, whatever the caller's environment says.
LAYOUT_GRADE := 1250
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v

# The steps after sign-off read the signed layout, its sign-off run and its sources.
SIGNED_DIR  ?= $(FINAL_DIR)
SIGNED_PNR  ?= $(PNR_DIR)
SIGNED_SDC  ?= $(SDC)
CONSTRAINTS ?= constraints
RING_RTL    ?= rtl/reg_ring.sv
# Both speed grades sign off the one layout, each with its own configuration and run folder.
GRADE          ?= 1250
GRADE_CONFIG   := $(if $(filter 1250,$(GRADE)),$(VIEW)_1250,$(VIEW))
GRADE_LIMITS   := signoff/$(GRADE_CONFIG).limits.toml
SIGNOFF_DIR    ?= build/signoff/$(OUTLINE_TAG)_$(GRADE)
VERIFY         := $(if $(filter frozen,$(OUTLINE)),build/verify,build/verify_compact)

include tools/tools.mk
include tools/verify.mk
include tests/formal/formal.mk
include tests/ring_sim/ring_sim.mk
include tests/selftests.mk
include scripts/power.mk
include scripts/power_estimate.mk
include scripts/decap.mk
include scripts/line_rate.mk

.PHONY: grade-budget route_hold pin-table pin-table-compact region-trials release-4.0 bench sdc-grade-selftest lef-check records records-selftest stall-report stall-report-selftest ci-signoff ci-early readme-picture all synth floorplan pdn scan_swap global_place scan_stitch place cts global_route route finish gds \
        eco eco-check clock-report clock-report-selftest timing picture final-picture \
        check-floorplan check-floorplan-selftest check-place-selftest check-final check-final-selftest \
        handoff handoff-check handoff-check-selftest notch-trial notch-overlap-trial signoff signoff-outline signoff-run early ci-flow \
        ci-flow-compact ci-early-compact ci-formal-proofs ci-lane-equivalence ci versions FORCE
.DELETE_ON_ERROR:

all: place

# HASH STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates. Its stamp
# holds their hashes and is rewritten only when these differ.
define stamp_rule
$(or $(4),$(STAMPS))/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(3)"; } > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FLOW_COMMON := flow/load.tcl flow/config.tcl $(OUTLINE_FILES) $(SDC) $(LAYOUT_OPTIONS)

$(eval $(call stamp_rule,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(LANES) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_GRADE)))
$(eval $(call stamp_rule,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(OUTLINE)))
$(eval $(call stamp_rule,pdn,$(PNR_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,scan_swap,$(PNR_DIR)/3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,global_place,$(PNR_DIR)/4_scan_swap.odb flow/global_place.tcl flow/regions.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,scan_stitch,$(PNR_DIR)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,place,$(PNR_DIR)/6_scan_stitch.odb flow/place.tcl flow/checks.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,cts,$(PNR_DIR)/7_place.odb flow/cts.tcl flow/checks.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,global_route,$(PNR_DIR)/8_cts.odb flow/global_route.tcl flow/checks.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,route,$(PNR_DIR)/9_global_route.odb flow/route.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,route_hold,$(PNR_DIR)/10_route.odb flow/route_hold.tcl flow/extract.tcl flow/checks.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,finish,$(PNR_DIR)/10_hold.odb flow/finish.tcl flow/extract.tcl flow/checks.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,gds,$(FINAL_DIR)/$(DESIGN).def scripts/merge_gds.py,))

# SYNTHESIS
# The netlist's stamp stands in the frozen outline's build folder, which both outlines read.
synth: $(NETLIST)
ifneq ($(OUTLINE),frozen)
$(NETLIST): FORCE
	$(MAKE) --no-print-directory synth OUTLINE=frozen
else
$(NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(SDC))
endif

# LAYOUT
floorplan: $(PNR_DIR)/2_floorplan.odb
$(PNR_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

pdn: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,3_pdn)

scan_swap: $(PNR_DIR)/4_scan_swap.odb
$(PNR_DIR)/4_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call layout_stage,flow/scan_swap.tcl,4_scan_swap)

global_place: $(PNR_DIR)/5_global_place.odb
$(PNR_DIR)/5_global_place.odb: $(STAMPS)/global_place.sha
	$(call layout_stage,flow/global_place.tcl,5_global_place)

scan_stitch: $(PNR_DIR)/6_scan_stitch.odb
$(PNR_DIR)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,6_scan_stitch)

place: $(PNR_DIR)/7_place.odb
$(PNR_DIR)/7_place.odb: $(STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl,7_place)

cts: $(PNR_DIR)/8_cts.odb
$(PNR_DIR)/8_cts.odb: $(STAMPS)/cts.sha
	$(call layout_stage,flow/cts.tcl,8_cts)

global_route: $(PNR_DIR)/9_global_route.odb
$(PNR_DIR)/9_global_route.odb: $(STAMPS)/global_route.sha
	$(call layout_stage,flow/global_route.tcl,9_global_route)

route: $(PNR_DIR)/10_route.odb
$(PNR_DIR)/10_route.odb: $(STAMPS)/route.sha
	$(call layout_stage,flow/route.tcl,10_route)

# Hold on the extracted wires of the routed layout.
route_hold: $(PNR_DIR)/10_hold.odb
$(PNR_DIR)/10_hold.odb: $(STAMPS)/route_hold.sha
	$(call layout_stage,flow/route_hold.tcl,10_hold)

# The final database and DEF are what sign-off reads.
finish: $(FINAL_DIR)/$(DESIGN).def
$(FINAL_DIR)/$(DESIGN).def: $(STAMPS)/finish.sha
	$(call layout_stage,flow/finish.tcl,11_finish,FINAL_DIR=$(FINAL_DIR))

gds: $(FINAL_DIR)/$(DESIGN).gds
$(FINAL_DIR)/$(DESIGN).gds: $(STAMPS)/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(FLOW_HOME)/platforms/asap7 --def $(FINAL_DIR)/$(DESIGN).def \
	    --out $@ > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }

# RELEASE 4.0
# Release 5.0 keeps release 4.0's abstract (which equals release 3.0's), and sign-off holds its pins and
# outline to release 4.0's routed layout. That layout and its abstract are built from release 4.0's commit
# (tag v4.0) in a folder of its own, by its own Makefile, without its sign-off run. Its flow pins its own
# thread counts.
RELEASE_4_0     := 08f03831e686c7e2f1f9b942d2935b466c151e2a
RELEASE_4_0_DIR := build/release_4.0
RELEASE_4_0_DEF := $(RELEASE_4_0_DIR)/build/flow/final/$(DESIGN).def
RELEASE_4_0_LEF := $(RELEASE_4_0_DIR)/build/handoff/$(DESIGN).lef

release-4.0: $(RELEASE_4_0_LEF)
$(RELEASE_4_0_DEF):
	rm -rf $(RELEASE_4_0_DIR) && mkdir -p $(RELEASE_4_0_DIR)
	git archive $(RELEASE_4_0) | tar -x -C $(RELEASE_4_0_DIR)
	$(MAKE) -C $(RELEASE_4_0_DIR) --no-print-directory gds > $(RELEASE_4_0_DIR).log 2>&1 \
	    || { tail -20 $(RELEASE_4_0_DIR).log; exit 1; }

$(RELEASE_4_0_LEF): $(RELEASE_4_0_DEF)
	$(MAKE) -C $(RELEASE_4_0_DIR) --no-print-directory build/handoff/$(DESIGN).lef >> $(RELEASE_4_0_DIR).log 2>&1 \
	    || { tail -20 $(RELEASE_4_0_DIR).log; exit 1; }

# BENCH OF RECORD
# Release 2.2's bench: tb/ with release 2.1's and release 2.2's patches applied in that order, in a copy under
# build/bench, and a copy of the design file that names the copy's bench and model. The 1.25 GHz grade's copy
# gives clk 0.800 ns and names that grade's mode files, and sign-off passes each clock's period to every bench
# run as +period_ns.
BENCH         := build/bench
BENCH_PATCHES := eco/tb.patch eco/2.2/tb.patch
BENCH_SOURCES := $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.sv)) design.json $(BENCH_PATCHES)

# The bench serves both outlines, so its stamp stands apart from the layout's.
$(eval $(call stamp_rule,bench,$(BENCH_SOURCES),,build/stamps))

bench: $(BENCH)/design.json $(BENCH)/design_1250.json
$(BENCH)/design.json: build/stamps/bench.sha
	rm -rf $(BENCH) && mkdir -p $(BENCH)
	cp -r tb $(BENCH)/
	rm -f $(BENCH)/tb/pending
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"tb/(mld_model_pkg|mld_slice_tb)\.sv"#"$(BENCH)/tb/\1.sv"#' design.json > $@
	test $$(grep -c '"$(BENCH)/tb/' $@) = 3

$(BENCH)/design_1250.json: $(BENCH)/design.json
	sed -E -e 's#"(period|target)_ns": 0\.909#"\1_ns": 0.8#' \
	    -e 's#constraints/mld_slice_(func|shift)\.sdc#constraints/mld_slice_1250_\1.sdc#' $< > $@
	test $$(grep -c '"[a-z]*_ns": 0\.8,\?$$' $@) = 2
	test $$(grep -c 'mld_slice_1250_func\.sdc' $@) = 1
	test $$(grep -c 'mld_slice_1250_shift\.sdc' $@) = 1

# CONSTRAINTS BY GRADE
# Each mode's file is read in the timer on the netlist as it stands, which is no prerequisite, and the
# period of clk and the crossing bound are read back from the timer. So are the reads of synthesis and the
# layout, at their own grades. The body of the constraints with no grade, or an unknown one, must stop with
# the message that says how to set it, and a mode file held to the other grade's period must fail.
SDC_CHECK_DIR     ?= build/sdc_grade
SDC_CHECK_NETLIST ?= $(NETLIST)
GRADE_PERIOD_1100 := 909.0
GRADE_PERIOD_1250 := 800.0
SHIFT_PERIOD      := 10000.0

# $(call sdc_check,LOG,FILE,ENVIRONMENT)
define sdc_check
env -u SDC_GRADE -u SIGNOFF_MODE $(3) FLOW_HOME=$(FLOW_HOME) SDC_CHECK_DIR=$(SDC_CHECK_DIR) \
	    SDC_CHECK_NETLIST=$(SDC_CHECK_NETLIST) SDC_CHECK_FILE=$(2) sta -no_init -exit scripts/sdc_grade_check.tcl \
	    > $(SDC_CHECK_DIR)/$(1).log 2>&1; status=$$?; grep '^sdc grade check: ' $(SDC_CHECK_DIR)/$(1).log; \
	    test $$status -eq 0 && grep -q '^sdc grade check: PASS' $(SDC_CHECK_DIR)/$(1).log
endef

sdc-grade-selftest: scripts/sdc_grade_check.tcl
	mkdir -p $(SDC_CHECK_DIR)
	$(call sdc_check,no_grade,$(SDC),SDC_CHECK_ERROR='no speed grade given. Set the Tcl variable sdc_grade')
	$(call sdc_check,unknown_grade,$(SDC),SDC_GRADE=1000 SDC_CHECK_ERROR='unknown speed grade 1000. Set sdc_grade')
	$(call sdc_check,func_1100,constraints/mld_slice_func.sdc,SDC_CHECK_PERIOD=$(GRADE_PERIOD_1100) \
	    SDC_CHECK_BOUND=$(GRADE_PERIOD_1100))
	$(call sdc_check,func_1250,constraints/mld_slice_1250_func.sdc,SDC_CHECK_PERIOD=$(GRADE_PERIOD_1250) \
	    SDC_CHECK_BOUND=$(GRADE_PERIOD_1250))
	$(call sdc_check,shift_1100,constraints/mld_slice_shift.sdc,SDC_CHECK_PERIOD=$(SHIFT_PERIOD) \
	    SDC_CHECK_BOUND=$(GRADE_PERIOD_1100))
	$(call sdc_check,shift_1250,constraints/mld_slice_1250_shift.sdc,SDC_CHECK_PERIOD=$(SHIFT_PERIOD) \
	    SDC_CHECK_BOUND=$(GRADE_PERIOD_1250))
	$(call sdc_check,synthesis,$(SDC),SDC_GRADE=$(SYNTH_GRADE) SDC_CHECK_MODE=func \
	    SDC_CHECK_PERIOD=$(GRADE_PERIOD_$(SYNTH_GRADE)) SDC_CHECK_BOUND=$(GRADE_PERIOD_$(SYNTH_GRADE)))
	$(call sdc_check,layout,$(SDC),SDC_GRADE=$(LAYOUT_GRADE) SDC_CHECK_MODE=flow \
	    SDC_CHECK_PERIOD=$(GRADE_PERIOD_$(LAYOUT_GRADE)) SDC_CHECK_BOUND=$(GRADE_PERIOD_$(LAYOUT_GRADE)))
	if $(call sdc_check,func_1100_at_800,constraints/mld_slice_func.sdc,SDC_CHECK_PERIOD=$(GRADE_PERIOD_1250) \
	    SDC_CHECK_BOUND=$(GRADE_PERIOD_1250)); then \
	    echo "selftest: mld_slice_func.sdc passed as 800 ps"; exit 1; fi
	@echo "selftest: the constraints stop without a grade, and every mode file sets its grade's period"

# ECO
# A round on the final layout at one grade's period, with the parasitics that sign-off extracted from it; its
# result goes to its own folder, and [files] names it once it holds changes.
ECO_DIR ?= $(BUILD)/eco_$(GRADE)

eco: private PNR_DIR := $(SIGNED_PNR)
eco: $(SIGNED_DIR)/$(DESIGN).def
	$(call layout_stage,flow/eco.tcl,12_eco_$(GRADE),FINAL_DIR=$(SIGNED_DIR) ECO_DIR=$(ECO_DIR) \
	    SPEF_DIR=$(SIGNOFF_DIR)/parasitics SDC_FILE=$(SIGNED_SDC) SDC_GRADE=$(GRADE))
	$(PYTHON_EXE) scripts/merge_gds.py --platform $(FLOW_HOME)/platforms/asap7 --def $(ECO_DIR)/$(DESIGN).def \
	    --out $(ECO_DIR)/$(DESIGN).gds > $(PNR_DIR)/logs/eco_gds_$(GRADE).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/eco_gds_$(GRADE).log; exit 1; }

# Sign-off judged the final layout, so a round on its parasitics must find nothing to repair.
eco-check: eco
	@grep '^eco: ' $(SIGNED_PNR)/logs/12_eco_$(GRADE).log
	@grep -q '^eco: nothing to repair' $(SIGNED_PNR)/logs/12_eco_$(GRADE).log || \
	    { echo "eco-check: the ECO stage changed the layout, which must be named in [files] and signed off"; exit 1; }

# HAND-OFF VIEWS
# The top level's views of the final layout. Each timing view is written in a session of its own mode
# and corner, from the plain constraints of its mode. The build's own files and logs go beside the views.
HANDOFF          := $(if $(filter frozen,$(OUTLINE)),build/handoff,build/handoff_$(OUTLINE))
HANDOFF_WORK     := $(HANDOFF)_work
KIT_LEF          := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_CORNERS  := slow fast
HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(VIEW)_$(corner).lib \
                        $(HANDOFF)/$(VIEW)_shift_$(corner).lib)
HANDOFF_SDC_ENDS := .sdc _func.sdc _1250_func.sdc _shift.sdc _1250_shift.sdc
HANDOFF_SDC      := $(foreach end,$(HANDOFF_SDC_ENDS),$(HANDOFF)/$(VIEW)$(end))
RING_MAP_VIEW    := $(if $(filter frozen,$(OUTLINE)),ring_map.csv,$(VIEW)_ring_map.csv)
HANDOFF_PLAIN    := $(foreach mode,func 1250_func shift 1250_shift,$(HANDOFF)/$(VIEW)_$(mode)_plain.sdc)
HANDOFF_LAYOUT   := $(HANDOFF_WORK)/$(DESIGN)_raw.lef $(addprefix $(HANDOFF)/$(VIEW),.v _slow.spef _fast.spef)
HANDOFF_VIEWS    := $(HANDOFF)/$(VIEW).gds $(HANDOFF)/$(VIEW).lef $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) \
                    $(HANDOFF_PLAIN) $(HANDOFF_SDC) $(HANDOFF)/$(RING_MAP_VIEW)
HANDOFF_ENV      := FINAL_DIR=$(SIGNED_DIR) HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(VIEW) SDC_FILE=$(SIGNED_SDC)

# The layout tool's sessions log into the work folder, and so do only these targets, not what they
# depend on.
$(HANDOFF_LAYOUT) $(HANDOFF_LIBS) notch-trial: private PNR_DIR := $(HANDOFF_WORK)
$(HANDOFF_WORK)/arrival_%.txt: private PNR_DIR := $(HANDOFF_WORK)

$(HANDOFF)/$(VIEW).gds: $(SIGNED_DIR)/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(SIGNED_DIR)/$(DESIGN).def flow/handoff.tcl flow/extract.tcl
	mkdir -p $(HANDOFF_WORK) $(HANDOFF)
	$(call layout_stage,flow/handoff.tcl,handoff,$(HANDOFF_ENV) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/$(DESIGN)_raw.lef)

$(HANDOFF)/$(VIEW).lef: $(HANDOFF_WORK)/$(DESIGN)_raw.lef $(SIGNED_DIR)/$(DESIGN).def scripts/abstract_obstructions.py
	$(PYTHON_EXE) scripts/abstract_obstructions.py --lef $< --def $(SIGNED_DIR)/$(DESIGN).def \
	    --tech $(KIT_LEF)/asap7_tech_1x_201209.lef --cells $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x64.lef --out $@

# Mean clock arrivals at the registers, by the sign-off helper, one session a mode and corner, with the
# same parasitics and without the driving cell, as the timing views see the layout. The sessions read the
# constraints at the layout's grade, which the arrivals do not depend on.
$(HANDOFF_WORK)/$(DESIGN).sdc: $(CONSTRAINTS)/mld_slice.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! cmp -s $< $@
	! grep -q set_driving_cell $@

$(HANDOFF_WORK)/arrival_%.txt: $(HANDOFF_WORK)/$(DESIGN).sdc $(HANDOFF)/$(VIEW)_slow.spef scripts/clock_arrival.tcl
	$(call layout_stage,scripts/clock_arrival.tcl,arrival_$*,$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	    HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$< \
	    HANDOFF_SPEF=$(HANDOFF)/$(VIEW)_$(word 2,$(subst _, ,$*)).spef ARRIVAL_OUT=$@)

# $(call plain_sdc,FILE,MODE,GRADE): the plain constraints of one mode at one grade. The clock arrivals
# depend on the mode alone.
define plain_sdc
$(1): $(CONSTRAINTS)/mld_slice.sdc scripts/plain_sdc.py $(HANDOFF_WORK)/arrival_$(2)_slow.txt \
    $(HANDOFF_WORK)/arrival_$(2)_fast.txt
	$(PYTHON_EXE) scripts/plain_sdc.py --source $$< --mode $(2) --grade $(3) \
	    --arrival SS=$(HANDOFF_WORK)/arrival_$(2)_slow.txt --arrival FF=$(HANDOFF_WORK)/arrival_$(2)_fast.txt \
	    --def $(SIGNED_DIR)/$(DESIGN).def --out $$@
endef
$(eval $(call plain_sdc,$(HANDOFF)/$(VIEW)_func_plain.sdc,func,1100))
$(eval $(call plain_sdc,$(HANDOFF)/$(VIEW)_1250_func_plain.sdc,func,1250))
$(eval $(call plain_sdc,$(HANDOFF)/$(VIEW)_shift_plain.sdc,shift,1100))
$(eval $(call plain_sdc,$(HANDOFF)/$(VIEW)_1250_shift_plain.sdc,shift,1250))

.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))

# $(call handoff_view,LIB,MODE,CORNER,PLAIN): the views of both modes come from the 1.25 GHz grade's
# constraints, for which the layout is built. Their arcs do not depend on the period.
define handoff_view
$(1): $(HANDOFF)/$(VIEW)_$(3).spef $(HANDOFF)/$(VIEW)_$(4)_plain.sdc flow/handoff_timing.tcl
	$$(call layout_stage,flow/handoff_timing.tcl,handoff_$(2)_$(3),$$(HANDOFF_ENV) HANDOFF_MODE=$(2) \
	    HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF)/$(VIEW)_$(4)_plain.sdc HANDOFF_LIB=$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(HANDOFF)/$(VIEW)_$(corner).lib,func,$(corner),1250_func)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(HANDOFF)/$(VIEW)_shift_$(corner).lib,shift,$(corner),1250_shift)))

# The copies of the constraints and the ring map carry the outline's name.
define handoff_copy
$(HANDOFF)/$(VIEW)$(1): $(CONSTRAINTS)/$(DESIGN)$(1)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach end,$(HANDOFF_SDC_ENDS),$(eval $(call handoff_copy,$(end))))

$(HANDOFF)/$(RING_MAP_VIEW): doc/ring_map.csv
	mkdir -p $(@D)
	cp $< $@

HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --dir $(HANDOFF) --design $(DESIGN) --prefix $(VIEW) \
    --def $(SIGNED_DIR)/$(DESIGN).def --constraints $(CONSTRAINTS) --ring-map doc/ring_map.csv \
    --ring-rtl $(RING_RTL) --platform $(FLOW_HOME)/platforms/asap7

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

handoff-check:
	$(HANDOFF_CHECK)

# Damaged copies of the views (the slow view as the fast one, obstruction in the notch, a gap in the L
# and more) must each fail.
handoff-check-selftest:
	$(HANDOFF_CHECK) --selftest

# The pin table of the floorplan, written from release 4.0's routed layout.
pin-table: $(RELEASE_4_0_DEF) scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $(RELEASE_4_0_DEF) --source "release 4.0's routed layout" --out flow/pins.tcl

# The compact derivative's pin table: each pin of the frozen outline's table on the same edge of the compact
# outline, in the same order.
pin-table-compact: flow/pins.tcl flow/config.tcl flow/compact.tcl scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --derive flow/pins.tcl --source-config flow/config.tcl \
	    --target-config flow/compact.tcl --source "the frozen outline's pin table" --out flow/pins_compact.tcl

# The abstract of release 5.0 must equal release 4.0's.
lef-check: $(HANDOFF)/$(VIEW).lef $(RELEASE_4_0_LEF)
	cmp $(RELEASE_4_0_LEF) $(HANDOFF)/$(VIEW).lef
	@echo "lef-check: the abstract equals that of release 4.0"

# The delivered abstract and, as the case that must block, the layout tool's own, each read into a top
# block of its own with one slice, nets through the notch, cells and a memory placed in it.
NOTCH_TRIAL := $(HANDOFF_WORK)/notch_trial
notch-trial: $(HANDOFF)/$(VIEW).lef $(HANDOFF_WORK)/$(DESIGN)_raw.lef flow/notch_trial.tcl
	$(call layout_stage,flow/notch_trial.tcl,notch_trial,NOTCH_LEF=$(HANDOFF)/$(VIEW).lef \
	    NOTCH_REPORT=$(NOTCH_TRIAL)/delivered/notch_trial.rpt)
	$(call layout_stage,flow/notch_trial.tcl,notch_trial_raw,NOTCH_LEF=$(HANDOFF_WORK)/$(DESIGN)_raw.lef \
	    NOTCH_REPORT=$(NOTCH_TRIAL)/raw/notch_trial.rpt)
	cat $(NOTCH_TRIAL)/delivered/notch_trial.rpt $(NOTCH_TRIAL)/raw/notch_trial.rpt > $(NOTCH_TRIAL).rpt
	cat $(NOTCH_TRIAL).rpt

# PARASITICS
# The flow's extraction of the final layout against sign-off's, by net in wire capacitance and resistance,
# and in worst setup (func, SS) and hold (func, FF), each side on its own parasitics. Both targets read the
# layout as it stands and rebuild nothing.
PARASITICS_DIR := $(BUILD)/parasitics
PARASITICS_ENV  = FINAL_DIR=$(FINAL_DIR) PARASITICS_SDC=$(BUDGET_SDC)
PARASITICS_COMPARE = $(PYTHON) scripts/compare_parasitics.py --signoff $(SIGNOFF_DIR)/parasitics/SS.spef \
    --signoff-setup $(SIGNOFF_DIR)/timing/func/SS/sta.tsv --signoff-hold $(SIGNOFF_DIR)/timing/func/FF/sta.tsv

parasitics-compare: private PNR_DIR := $(PARASITICS_DIR)
parasitics-compare:
	$(call layout_stage,flow/parasitics_timing.tcl,parasitics_slow,$(PARASITICS_ENV) PARASITICS_CORNER=slow)
	$(call layout_stage,flow/parasitics_timing.tcl,parasitics_fast,$(PARASITICS_ENV) PARASITICS_CORNER=fast)
	$(PARASITICS_COMPARE) --flow $(PARASITICS_DIR)/$(DESIGN)_slow.spef \
	    --flow-timing $(PARASITICS_DIR)/timing_slow.txt $(PARASITICS_DIR)/timing_fast.txt

# A copy of sign-off's file with every capacitance 5% higher, and slacks 3 ps below sign-off's, must fail.
parasitics-compare-selftest:
	$(PARASITICS_COMPARE) --selftest

# Run-time copies of the kit's technology LEF with an overlap layer and of the abstract with its L on
# it, tried in the notch trial's top block, and the overlap layer alone with the delivered abstract and
# the overlap abstract without it.
NOTCH_OVERLAP := $(HANDOFF_WORK)/notch_overlap_trial
notch-overlap-trial: private PNR_DIR := $(HANDOFF_WORK)
notch-overlap-trial: $(HANDOFF)/$(VIEW).lef flow/notch_overlap_trial.tcl scripts/abstract_obstructions.py
	mkdir -p $(NOTCH_OVERLAP)
	$(PYTHON_EXE) scripts/abstract_obstructions.py --overlap --lef $(HANDOFF)/$(VIEW).lef \
	    --tech $(KIT_LEF)/asap7_tech_1x_201209.lef --out $(NOTCH_OVERLAP)/$(DESIGN)_overlap.lef \
	    --tech-out $(NOTCH_OVERLAP)/asap7_tech_overlap.lef
	$(call layout_stage,flow/notch_overlap_trial.tcl,notch_overlap_trial,NOTCH_TECH_LEF=$(NOTCH_OVERLAP)/asap7_tech_overlap.lef \
	    NOTCH_LEF=$(NOTCH_OVERLAP)/$(DESIGN)_overlap.lef NOTCH_REPORT=$(NOTCH_OVERLAP)/overlap/notch_overlap_trial.rpt)
	$(call layout_stage,flow/notch_overlap_trial.tcl,notch_overlap_trial_delivered,NOTCH_TECH_LEF=$(NOTCH_OVERLAP)/asap7_tech_overlap.lef \
	    NOTCH_LEF=$(HANDOFF)/$(VIEW).lef NOTCH_REPORT=$(NOTCH_OVERLAP)/delivered/notch_overlap_trial.rpt)
	$(call layout_stage,flow/notch_overlap_trial.tcl,notch_overlap_trial_kit,NOTCH_TECH_LEF=$(KIT_LEF)/asap7_tech_1x_201209.lef \
	    NOTCH_LEF=$(NOTCH_OVERLAP)/$(DESIGN)_overlap.lef NOTCH_REPORT=$(NOTCH_OVERLAP)/kit_tech/notch_overlap_trial.rpt)
	cat $(NOTCH_OVERLAP)/overlap/notch_overlap_trial.rpt $(NOTCH_OVERLAP)/delivered/notch_overlap_trial.rpt \
	    $(NOTCH_OVERLAP)/kit_tech/notch_overlap_trial.rpt > $(HANDOFF_WORK)/notch_overlap_trial.rpt

# CLOCK REPORT
# $(call clock_report,DEF,SPEF_DIR,OPTIONS,REPORT): skew, insertion and clock-pin slew of the layout in
# each mode and corner, by OpenROAD's timer.
define clock_report
	SDC_GRADE=$(GRADE) $(PYTHON) scripts/clock_report.py --openroad $(OPENROAD) --platform $(FLOW_HOME)/platforms/asap7 \
	    --def $(1) --spef-dir $(2) --sdc-dir $(CONSTRAINTS) $(3) --out $(4)
endef

CLOCK_REPORT = $(SIGNED_PNR)/reports/clock_report_$(GRADE).rpt
clock-report: $(SIGNED_DIR)/$(DESIGN).def
	$(call clock_report,$(SIGNED_DIR)/$(DESIGN).def,$(SIGNOFF_DIR)/parasitics,,$(CLOCK_REPORT))

# The same measurement with a clock-pin slew limit that no tree meets must fail.
clock-report-selftest: $(SIGNED_DIR)/$(DESIGN).def
	@if $(call clock_report,$(SIGNED_DIR)/$(DESIGN).def,$(SIGNOFF_DIR)/parasitics,--max-slew 1,$(CLOCK_REPORT).selftest); then \
	    echo "selftest: clock report passed a 1 ps slew limit"; exit 1; \
	else echo "selftest: clock report failed a 1 ps slew limit, as it must"; fi

# REPORTS
timing: $(PNR_DIR)/reports/timing_7_place_func.rpt $(PNR_DIR)/reports/timing_7_place_shift.rpt
$(PNR_DIR)/reports/timing_7_place_%.rpt: $(PNR_DIR)/7_place.odb flow/report_timing.tcl $(SDC)
	$(call layout_stage,flow/report_timing.tcl,timing_$*,TIMING_STAGE=7_place TIMING_MODE=$*)

picture: $(PNR_DIR)/2_floorplan.png $(PNR_DIR)/7_place.png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_$*.log 2>&1

final-picture: $(FINAL_DIR)/$(DESIGN).png
$(FINAL_DIR)/%.png: $(FINAL_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=1 \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_final.log 2>&1

# The small picture at the head of the README.
readme-picture: $(SIGNED_DIR)/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_PNG=runs/readme-layout.png \
	PICTURE_WIRES=1 PICTURE_WIDTH=640 $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_readme.log 2>&1

# The placement coloured by unit. The DEF is read as it stands and is no prerequisite, so that the picture
# never starts a layout stage.
UNIT_PICTURE_DEF ?= $(SIGNED_DIR)/$(DESIGN).def
UNIT_PICTURE_PNG ?= runs/floorplan-units.png

unit-picture: scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --platform $(FLOW_HOME)/platforms/asap7 --def $(UNIT_PICTURE_DEF) \
	    --png $(UNIT_PICTURE_PNG)

unit-picture-selftest: scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --platform $(FLOW_HOME)/platforms/asap7 --def $(UNIT_PICTURE_DEF) --selftest

# Hold buffers and hold misses by endpoint class and clock relation, on any stage database from the tree on.
HOLD_STAGE ?= 9_global_route
hold-report: $(PNR_DIR)/$(HOLD_STAGE).odb
	$(call layout_stage,scripts/hold_buffers.tcl,hold_$(HOLD_STAGE),HOLD_STAGE=$(HOLD_STAGE) \
	    HOLD_REPORT=$(PNR_DIR)/reports/hold_$(HOLD_STAGE).rpt)
	cat $(PNR_DIR)/reports/hold_$(HOLD_STAGE).rpt

# GRADE BUDGET
# Setup at SS of a routed layout at one grade's period, with the parasitics of a sign-off run, by class of
# endpoint: the count, the failing count and the worst slack of each class. Another layout is named by
# SIGNED_DIR and BUDGET_SPEF.
BUDGET_DIR  ?= build/grade_budget
BUDGET_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
BUDGET_SDC   = $(CONSTRAINTS)/$(if $(filter 1250,$(GRADE)),mld_slice_1250_func.sdc,mld_slice_func.sdc)

grade-budget: private PNR_DIR := $(BUDGET_DIR)
grade-budget:
	mkdir -p $(BUDGET_DIR)
	$(call layout_stage,scripts/grade_budget.tcl,budget_$(GRADE),FINAL_DIR=$(SIGNED_DIR) BUDGET_SPEF=$(BUDGET_SPEF) \
	    BUDGET_SDC=$(BUDGET_SDC) BUDGET_OUT=$(BUDGET_DIR)/budget_$(GRADE).txt)
	cat $(BUDGET_DIR)/budget_$(GRADE).txt

# STALL PATH
# The registered stall's setup at SS and hold at SS and FF, from the port to its copies and from the copies
# to the enables, read from one grade's sign-off timing tables.
stall-report:
	$(PYTHON) scripts/stall_paths.py --signoff $(SIGNOFF_DIR) --out $(SIGNED_PNR)/reports/stall_paths_$(GRADE).rpt

# Damaged copies of the tables (no paths from the port, a negative slack, an unreadable one) must fail.
stall-report-selftest:
	$(PYTHON) scripts/stall_paths.py --signoff $(SIGNOFF_DIR) --selftest

# RUN RECORDS
# Workload power by cell group and the worst paths of a sign-off run, for runs/.
RECORD_DIR ?= build/records_$(GRADE)
records:
	mkdir -p $(RECORD_DIR)
	$(PYTHON) scripts/power_groups.py --signoff $(SIGNOFF_DIR) --netlist $(SIGNED_DIR)/$(DESIGN).v \
	    --limits $(GRADE_LIMITS) --out $(RECORD_DIR)/power_groups.rst
	$(PYTHON) scripts/worst_paths.py --signoff $(SIGNOFF_DIR) --out $(RECORD_DIR)/worst_paths.rst
	$(MAKE) --no-print-directory decap-capacitance decap-budget
	cp $(DECAP_DIR)/budget.rst $(RECORD_DIR)/decap_budget.rst

# Damaged copies of sign-off's files (a line that cannot be read, a total that does not add up, a report
# without its paths) must each fail.
records-selftest:
	$(PYTHON) scripts/power_groups.py --signoff $(SIGNOFF_DIR) --limits $(GRADE_LIMITS) --selftest
	$(PYTHON) scripts/worst_paths.py --signoff $(SIGNOFF_DIR) --selftest

# REGION TRIALS
# Each arrangement of flow/trials placed in a build folder of its own, against the layout of record's
# placement, with the wire of the global route after placement, its first-pass overflow and the worst setup
# slack by class of path.
TRIALS := $(basename $(notdir $(wildcard flow/trials/*.tcl)))

region-trials: place $(PNR_DIR)/reports/place_classes.rpt
	for trial in $(TRIALS); do \
	    FLOW_TRIAL=$(CURDIR)/flow/trials/$$trial.tcl $(MAKE) --no-print-directory place BUILD=build/trial_$$trial > build/trial_$$trial.log 2>&1 \
	        || { tail -20 build/trial_$$trial.log; exit 1; }; \
	    FLOW_TRIAL=$(CURDIR)/flow/trials/$$trial.tcl $(MAKE) --no-print-directory build/trial_$$trial/pnr/reports/place_classes.rpt \
	        BUILD=build/trial_$$trial >> build/trial_$$trial.log 2>&1 || { tail -20 build/trial_$$trial.log; exit 1; }; \
	done
	@for folder in $(BUILD) $(addprefix build/trial_,$(TRIALS)); do \
	    echo "$$folder: $$($(call place_summary,$$folder/pnr/logs/7_place.log))"; \
	    cat $$folder/pnr/reports/place_classes.rpt; \
	done

$(PNR_DIR)/reports/place_classes.rpt: $(PNR_DIR)/7_place.odb flow/place_classes.tcl
	$(call layout_stage,flow/place_classes.tcl,place_classes)

# CHECKS
check-floorplan: $(PNR_DIR)/7_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/7_place.def --floorplan-def $(PNR_DIR)/2_floorplan.def \
	    --flow flow --outline $(OUTLINE) --scan-report $(PNR_DIR)/reports/scan_chains.rpt

check-floorplan-selftest: $(PNR_DIR)/7_place.odb
	$(PYTHON) scripts/check_floorplan.py --selftest --def $(PNR_DIR)/7_place.def \
	    --floorplan-def $(PNR_DIR)/2_floorplan.def --flow flow --outline $(OUTLINE) --scan-report $(PNR_DIR)/reports/scan_chains.rpt

check-place-selftest: $(PNR_DIR)/7_place.odb
	$(call layout_stage,flow/checks_selftest.tcl,checks_selftest)
	@grep "selftest:" $(PNR_DIR)/logs/checks_selftest.log

# The same checks on the routed layout, where fill counts neither into the utilization nor, with the
# taps, into the SLVT share.
check-final: $(SIGNED_DIR)/$(DESIGN).def $(PNR_DIR)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --def $(SIGNED_DIR)/$(DESIGN).def --floorplan-def $(PNR_DIR)/2_floorplan.def \
	    --flow flow --outline $(OUTLINE)

check-final-selftest: $(SIGNED_DIR)/$(DESIGN).def $(PNR_DIR)/2_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --selftest --def $(SIGNED_DIR)/$(DESIGN).def \
	    --floorplan-def $(PNR_DIR)/2_floorplan.def --flow flow --outline $(OUTLINE)

early: $(PNR_DIR)/7_place.odb $(BENCH)/design.json $(BENCH)/design_1250.json
	signoff run signoff/$(GRADE_CONFIG).toml --early $(PNR_DIR)/7_place.def --out $(BUILD)/early_$(GRADE) \
	    > $(BUILD)/early_$(GRADE).log 2>&1; status=$$?; cat $(BUILD)/early_$(GRADE).log; exit $$status

ci-flow: place sdc-grade-selftest timing check-floorplan check-floorplan-selftest check-place-selftest

# SIGN-OFF
# From a clean checkout: release 4.0's routed layout for the frozen abstract, the bench, the lane proofs, the
# power windows against their table and the reset check, then each outline's layout from synthesis to GDS with
# its sign-off runs and every step after them (signoff-outline), the two outlines side by side with a log each,
# and the frozen abstract against release 4.0's. The first step that fails stops it.
GRADES   := 1250 1100
OUTLINES := frozen compact
comma    := ,

signoff:
	$(MAKE) --no-print-directory release-4.0
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory lane-equivalence
	$(MAKE) --no-print-directory lane-equivalence-selftest
	$(MAKE) --no-print-directory line-rate-window-check
	$(MAKE) --no-print-directory line-rate-window-check-selftest
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory synth
	mkdir -p build/signoff
	for outline in $(OUTLINES); do \
	    $(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline > build/signoff/outline_$$outline.log 2>&1 & \
	    eval "job_$$outline=$$!"; \
	done; \
	failed=0; \
	for outline in $(OUTLINES); do \
	    eval "wait \$$job_$$outline" || failed=1; \
	    echo "== $$outline outline"; tail -40 build/signoff/outline_$$outline.log; \
	done; \
	test $$failed -eq 0
	$(MAKE) --no-print-directory lef-check

# One outline's layout, its sign-off at both grades with the power at line rate and its check, the power of
# the whole workload, against which the check must fail, then on the signed layout at each grade's period the
# ECO stage on sign-off's parasitics and our own reports, the checks that do not depend on the period and the
# hand-off views.
signoff-outline:
	$(MAKE) --no-print-directory gds
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-run GRADE=$$grade || exit 1; done
	for grade in $(GRADES); do $(MAKE) --no-print-directory line-rate-check GRADE=$$grade || exit 1; done
	for name in $(VIEW)_1250 $(VIEW); do \
	    $(MAKE) --no-print-directory workload-power NAME=$$name FLOW=$(BUILD) || exit 1; \
	done
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory line-rate-check-selftest GRADE=$$grade FLOW=$(BUILD) || exit 1; \
	done
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory eco-check GRADE=$$grade && \
	    $(MAKE) --no-print-directory clock-report GRADE=$$grade && \
	    $(MAKE) --no-print-directory stall-report GRADE=$$grade || exit 1; \
	done
	$(MAKE) --no-print-directory hold-report HOLD_STAGE=10_hold
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v
	$(MAKE) --no-print-directory check-final
	$(MAKE) --no-print-directory handoff

SIGNOFF_LOG = build/signoff/$(OUTLINE_TAG)_$(GRADE).log

# The frozen outline's configurations hold its pins and outline to release 4.0's routed layout.
signoff-run: $(FINAL_DIR)/$(DESIGN).gds $(if $(filter frozen,$(OUTLINE)),$(RELEASE_4_0_DEF)) $(BENCH)/design.json \
             $(BENCH)/design_1250.json
	mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run signoff/$(GRADE_CONFIG).toml --out $(SIGNOFF_DIR) > $(SIGNOFF_LOG) 2>&1; \
	    status=$$?; tail -30 $(SIGNOFF_LOG); exit $$status
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG)

# The bench, coverage and mutants need only the sources; the early run holds the placed design's
# constraints and taps to the limits. A check that fails fails here, whatever the list of open items says.
# $(call ci_signoff,CONFIG,CHECKS,FOLDER)
define ci_signoff
	mkdir -p $(3)
	signoff run signoff/$(1).toml --only $(2) --out $(3) > $(3).log 2>&1; status=$$?; cat $(3).log; exit $$status
	grep -q '^SIGNOFF PARTIAL' $(3).log
	! grep -Eq '^(FAIL|OPEN) ' $(3).log
endef

# Coverage and mutants do not depend on the period, so they run with the 1.25 GHz grade alone.
ci-signoff: $(BENCH)/design.json $(BENCH)/design_1250.json
	$(call ci_signoff,$(DESIGN)_1250,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,build/signoff/ci_1250)
	$(call ci_signoff,$(DESIGN),lock$(comma)design$(comma)bench,build/signoff/ci_1100)

ci-early:
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory early GRADE=$$grade || exit 1; \
	    grep -q '^SIGNOFF PARTIAL' $(BUILD)/early_$$grade.log || exit 1; \
	    ! grep -Eq '^(FAIL|OPEN) ' $(BUILD)/early_$$grade.log || exit 1; \
	done

# The compact outline through placement, with its floorplan check, the check's self-test and its early runs.
ci-flow-compact:
	$(MAKE) --no-print-directory place check-floorplan check-floorplan-selftest OUTLINE=compact

ci-early-compact:
	$(MAKE) --no-print-directory ci-early OUTLINE=compact

# The proofs of ci-formal in two groups, so that they run side by side: the crossings and the survivors, three
# at a time, and the lane equivalence.
ci-formal-proofs:
	$(MAKE) --no-print-directory formal-status formal-status-selftest formal-mutants formal-mutants-selftest FORMAL_JOBS=3

ci-lane-equivalence:
	$(MAKE) --no-print-directory lane-equivalence-ci lane-equivalence-selftest

# Each group runs on its own, so that one failure does not hide the others. The groups of one lane share a
# build folder and run in turn; the lanes run side by side, after the netlist and the bench are built. Each
# group's output goes to its own log, which is printed in the order of the groups.
CI_DIR    := build/ci
CI_LANES  := signoff:ci-signoff frozen:ci-flow,ci-early,ci-equiv,ci-scan compact:ci-flow-compact,ci-early-compact \
             proofs:ci-formal-proofs lanes:ci-lane-equivalence checks:versions,ci-reset,ci-sram-model,ci-ring-sim
CI_GROUPS := $(subst $(comma), ,$(foreach lane,$(CI_LANES),$(lastword $(subst :, ,$(lane)))))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory synth bench $(VERIFY)/cells/liberty_cells.v > $(CI_DIR)/prepare.log 2>&1 \
	    || { cat $(CI_DIR)/prepare.log; echo "ci: the netlist, the bench or the cell models could not be built"; exit 1; }
	@for lane in $(CI_LANES); do \
	    ( for group in $$(echo $${lane#*:} | tr ',' ' '); do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$group > $(CI_DIR)/$$group.log 2>&1; then result=passed; else result=failed; fi; \
	        echo "$$result $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$group.result; \
	      done ) & \
	done; wait
	@passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	    echo "== make $$group"; cat $(CI_DIR)/$$group.log; \
	    read result seconds < $(CI_DIR)/$$group.result || result=missing; \
	    echo "== make $$group: $$result in $$seconds s"; \
	    if [ "$$result" = passed ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: make $$group"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS); $(OPENROAD) -version

