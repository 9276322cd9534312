# Self-tests that run on a copy of a bench file list or of the RTL.

SELFTEST_DIR ?= build/selftests

.PHONY: reset-check-unset-selftest reset-check-data-selftest

# RESET CHECK WITHOUT THE CROSSING START
# The reset check holds the crossing registers that have no reset at 0 through the first round of the
# power-up reset. With RESET_X_UNSET they start unknown and never drain in four states, so the check must
# fail on them. A failure that names none of them (a compile error, say) does not count.
RESET_UNSET_DIR := $(SELFTEST_DIR)/reset_unset

reset-check-unset-selftest: $(RTL) tests/reset_x/reset_x_tb.sv tests/reset_x/files.f
	rm -rf $(RESET_UNSET_DIR) && mkdir -p $(RESET_UNSET_DIR)
	{ echo '+define+RESET_X_UNSET'; sed 's|^\.\./\.\./|$(CURDIR)/|' tests/reset_x/files.f; } > $(RESET_UNSET_DIR)/files.f
	if $(MAKE) --no-print-directory reset-check RESET_FILES=$(RESET_UNSET_DIR)/files.f VERIFY=$(RESET_UNSET_DIR) \
	    > $(RESET_UNSET_DIR).log 2>&1; then \
	    echo "selftest: the reset check passed with the crossing registers unknown"; exit 1; fi
	grep 'RESET CHECK FAIL' $(RESET_UNSET_DIR)/reset_x/sim.log
	grep -E '^NOTE u_(handshake|ctrl|ring)\.' $(RESET_UNSET_DIR)/reset_x/sim.log
	@echo "selftest: the reset check failed with the crossing registers unknown, as it must"

# RESET CHECK WITH A CLOSED LANE GATE
# A copy of the RTL whose level-3 LLR gate never opens leaves llr3_data unknown under a high
# valid. The check must fail on that data.
RESET_DATA_DIR   := $(SELFTEST_DIR)/reset_data
RESET_DATA_FAULT := tests/faults/level3_llr_gate_closed.patch

reset-check-data-selftest: $(RTL) tests/reset_x/reset_x_tb.sv tests/reset_x/files.f $(RESET_DATA_FAULT)
	rm -rf $(RESET_DATA_DIR) && mkdir -p $(RESET_DATA_DIR)
	cp -r rtl $(RESET_DATA_DIR)/rtl
	patch -s -d $(RESET_DATA_DIR) -p1 --no-backup-if-mismatch < $(RESET_DATA_FAULT)
	sed -e 's|^\.\./\.\./rtl/|$(CURDIR)/$(RESET_DATA_DIR)/rtl/|' -e 's|^\.\./\.\./|$(CURDIR)/|' tests/reset_x/files.f \
	    > $(RESET_DATA_DIR)/files.f
	if $(MAKE) --no-print-directory reset-check RESET_FILES=$(RESET_DATA_DIR)/files.f VERIFY=$(RESET_DATA_DIR) \
	    > $(RESET_DATA_DIR).log 2>&1; then \
	    echo "selftest: the reset check passed with the level-3 LLR gate closed"; exit 1; fi
	grep 'RESET CHECK FAIL' $(RESET_DATA_DIR)/reset_x/sim.log
	grep -E '^NOTE llr3_data unknown' $(RESET_DATA_DIR)/reset_x/sim.log
	@echo "selftest: the reset check failed on unknown llr3_data with the level-3 LLR gate closed, as it must"

# The reset check's CI group takes these self-tests too.
ci-reset: reset-check-unset-selftest reset-check-data-selftest
