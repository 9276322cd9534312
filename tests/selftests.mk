# Self-tests that run on a copy of a bench file list or of the RTL.

SELFTEST_DIR ?= build/selftests

.PHONY: reset-check-unset-selftest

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

# The reset check's CI group takes this self-test too.
ci-reset: reset-check-unset-selftest
