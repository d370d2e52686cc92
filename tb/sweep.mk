# Checks of the sweep-start, double-drop and reset scenes against wrong expected values

SWEEP_BUILD ?= $(MHD_ROOT)/build/sweep-fails
SWEEP_FAILS := last_slot reads held_map_end reset_at_end reset_drop drops_double

# Each scene of tests/cases/sweep_fails carries wrong expected values, and the bench must print
# every line of its failures.txt. The true windows and resets runs must print none of them.
.PHONY: sweep-fails
sweep-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(SWEEP_BUILD)
	$(BENCH_BUILD)/obj/Vmhd_tb +test=windows +seed=2 +period_ns=8.51 > $(SWEEP_BUILD)/true_windows.log 2>&1 || true
	$(BENCH_BUILD)/obj/Vmhd_tb +test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5 \
		+period_ns=8.51 > $(SWEEP_BUILD)/true_resets.log 2>&1 || true
	@for name in $(SWEEP_FAILS); do \
		$(BENCH_BUILD)/obj/Vmhd_tb +test=sweep_fails/$$name +seed=2 +period_ns=8.51 \
			> $(SWEEP_BUILD)/$$name.log 2>&1 || true; \
		grep -v '^#' tests/cases/sweep_fails/$$name/failures.txt | while read -r pattern; do \
			grep -m1 "$$pattern" $(SWEEP_BUILD)/$$name.log \
				|| { echo "no failure '$$pattern' in $$name, see $(SWEEP_BUILD)/$$name.log"; exit 1; }; \
			if grep -q "$$pattern" $(SWEEP_BUILD)/true_windows.log $(SWEEP_BUILD)/true_resets.log; then \
				echo "a true run fails with '$$pattern'"; exit 1; fi; \
		done || exit 1; \
	done
	@echo "the sweep and drop scenes failed every wrong value, as they must"
