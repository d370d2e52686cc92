# Operand isolation checks against a known bad RTL

ISOLATION_BUILD ?= $(MHD_ROOT)/build/isolation
ISOLATION_PATCH := tests/cases/isolation/slot_load_stuck.patch
ISOLATION_RUN := +test=masks +seed=6 +period_ns=8.51

# The masks run must pass on the true RTL and stop on an isolation assertion with the patch.
.PHONY: isolation-fails
isolation-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(ISOLATION_BUILD)
	$(BENCH_BUILD)/obj/Vmhd_tb $(ISOLATION_RUN) > $(ISOLATION_BUILD)/true_rtl.log 2>&1; \
		grep -q '^BENCH PASS' $(ISOLATION_BUILD)/true_rtl.log \
		|| (echo "the masks run fails on the true RTL, see $(ISOLATION_BUILD)/true_rtl.log" && false)

	rm -rf $(ISOLATION_BUILD)/rtl
	mkdir -p $(ISOLATION_BUILD)/rtl
	cp $(RTL_FILES) $(ISOLATION_BUILD)/rtl/
	patch -p1 -d $(ISOLATION_BUILD) < $(ISOLATION_PATCH)
	$(MAKE) --no-print-directory $(ISOLATION_BUILD)/obj/Vmhd_tb BENCH_BUILD=$(ISOLATION_BUILD) \
		RTL_FILES="$(addprefix $(ISOLATION_BUILD)/,$(RTL_FILES))"

	@$(ISOLATION_BUILD)/obj/Vmhd_tb $(ISOLATION_RUN) > $(ISOLATION_BUILD)/mutant.log 2>&1; \
	if grep -m1 'Assertion failed in .*u_isolation' $(ISOLATION_BUILD)/mutant.log; then \
		echo "the isolation checks failed the stuck slot load, as they must"; \
	else echo "the isolation checks passed the stuck slot load, see $(ISOLATION_BUILD)/mutant.log"; false; fi
