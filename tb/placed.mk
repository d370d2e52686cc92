# The shadow copy scene against writes placed two cycles off

PLACED_BUILD ?= $(MHD_ROOT)/build/placed-fails

# The true masks run must pass. The shadow_copy scene with its first write placed two cycles
# later and its second two cycles earlier (tests/cases/shadow_fails) must fail the
# DETECT_COUNT read of both pairs.
.PHONY: shadow-fails
shadow-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(PLACED_BUILD)
	$(BENCH_BUILD)/obj/Vmhd_tb +test=masks +seed=6 +period_ns=8.51 > $(PLACED_BUILD)/true_case.log 2>&1 || true
	@grep -q '^BENCH PASS' $(PLACED_BUILD)/true_case.log \
		|| { echo "the true masks run fails, see $(PLACED_BUILD)/true_case.log"; false; }
	$(BENCH_BUILD)/obj/Vmhd_tb +test=shadow_fails +seed=6 +period_ns=8.51 > $(PLACED_BUILD)/wrong_case.log 2>&1 || true
	@test $$(grep -c 'read 030 gave [0-9a-f]*, expected [0-9a-f]* under mask' $(PLACED_BUILD)/wrong_case.log) -eq 2 \
		|| { echo "no failure of both placed writes, see $(PLACED_BUILD)/wrong_case.log"; exit 1; }
	@echo "the shadow copy scene failed both misplaced writes, as it must"
