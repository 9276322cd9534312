# The ring crossing's simulation: the handshake, the ring and the reset synchronizers on two free clocks at
# ratios of 1/4 to 11 that may stop, with synchronizers that resolve late at random and resets of one domain
# alone or of both at random points of transfers. A run fails on a torn copy (a copy of the shadow within one
# clk period of a write of it) and on a write while the core may copy.

VERIFY_THREADS ?= 4

RING_SIM_DIR   ?= build/ring_sim
RING_SIM_RUNS  := core:21 ring:22 both:23
RING_SIM_CASES := 2000
# One more run holds every case at the 1.25 GHz grade's ratio of 12.5.
RING_SIM_GRADE := both:24:12.5
RING_SIM_FILES := tests/ring_sim/ring_sim_pkg.sv tests/ring_sim/sync_2ff_late.sv
RING_SIM_TB    := tests/ring_sim/ring_sim_tb.sv
RING_SIM_RTL   := reset_sync.sv cdc_handshake.sv reg_ring.sv
RELEASE21_FAULT := tests/faults/release21_handshake.patch

.PHONY: ring-sim ring-sim-on-2.1 ci-ring-sim

# $(call ring_sim_compile,FOLDER,RTL_FOLDER,OPTIONS)
define ring_sim_compile
	rm -rf $(1)/obj $(1)/*.log && mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(VERIFY_THREADS) --top-module ring_sim_tb \
	    $(3) -Mdir $(1)/obj $(RING_SIM_FILES) $(addprefix $(2)/,$(RING_SIM_RTL)) $(RING_SIM_TB) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Every run must pass on rtl/.
ring-sim: $(RING_SIM_FILES) $(RING_SIM_TB) $(addprefix rtl/,$(RING_SIM_RTL))
	$(call ring_sim_compile,$(RING_SIM_DIR),rtl,)
	@for run in $(RING_SIM_RUNS) $(RING_SIM_GRADE); do \
	    resets=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); ratio=$$(echo $$run | cut -d: -f3); \
	    log=$(RING_SIM_DIR)/$$resets$${ratio:+_$$ratio}.log; \
	    $(RING_SIM_DIR)/obj/Vring_sim_tb +resets=$$resets +seed=$$seed $${ratio:++ratio=$$ratio} \
	        +cases=$(RING_SIM_CASES) > $$log 2>&1; \
	    status=$$?; grep '^ring sim:' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^RING SIM PASS$$' $$log || grep -q 'RING SIM FAIL' $$log; then \
	        tail -5 $$log; echo "FAIL  ring sim, resets $$resets: see $$log"; exit 1; fi; \
	    echo "PASS  ring sim, resets $$resets (seed $$seed$${ratio:+, ratio $$ratio})"; \
	done

# Self-test on a copy of rtl/ that holds release 2.1's handshake. Every run must end in failure with torn
# copies among its findings, the core reset alone (finding H4) included.
ring-sim-on-2.1: $(RING_SIM_FILES) $(RING_SIM_TB) $(addprefix rtl/,$(RING_SIM_RTL)) $(RELEASE21_FAULT)
	rm -rf $(RING_SIM_DIR)_2.1 && mkdir -p $(RING_SIM_DIR)_2.1
	cp -r rtl $(RING_SIM_DIR)_2.1/rtl
	patch -s -p1 -d $(RING_SIM_DIR)_2.1 --no-backup-if-mismatch < $(RELEASE21_FAULT)
	$(call ring_sim_compile,$(RING_SIM_DIR)_2.1,$(RING_SIM_DIR)_2.1/rtl,-DRELEASE21)
	@for run in $(RING_SIM_RUNS); do \
	    resets=$${run%%:*}; seed=$${run#*:}; log=$(RING_SIM_DIR)_2.1/$$resets.log; \
	    $(RING_SIM_DIR)_2.1/obj/Vring_sim_tb +resets=$$resets +seed=$$seed +cases=$(RING_SIM_CASES) > $$log 2>&1; \
	    status=$$?; grep '^ring sim:' $$log; \
	    if [ $$status -eq 0 ] || ! grep -q '^RING SIM FAIL: [1-9][0-9]* torn copies' $$log; then \
	        tail -5 $$log; echo "FAIL  ring sim on release 2.1, resets $$resets: no torn copy found, see $$log"; exit 1; fi; \
	    grep -m 2 'MISMATCH.*torn copy' $$log; \
	    echo "PASS  ring sim on release 2.1, resets $$resets: fails with torn copies as it must"; \
	done

ci-ring-sim: ring-sim ring-sim-on-2.1
