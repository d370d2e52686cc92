# COUNTS past its 16-bit wrap: the counts case on the project's bench with both counters preloaded

COUNTS_BUILD ?= $(MHD_ROOT)/build/counts
COUNTS_RUN := +test=counts +seed=11 +period_ns=8.51
COUNTS_BAD := tests/cases/counts_preload/bad.hex

$(COUNTS_BUILD)/obj/Vmhd_tb: tb/mhd_tb.sv tb/mhd_preload.sv $(RTL_FILES)
	@mkdir -p $(COUNTS_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module mhd_tb -Mdir $(COUNTS_BUILD)/obj tb/mhd_tb.sv tb/mhd_preload.sv $(RTL_FILES) $(SIM_MODELS) \
		> $(COUNTS_BUILD)/build.log 2>&1 || (tail -20 $(COUNTS_BUILD)/build.log && false)

# The run must show the preload and pass.
.PHONY: counts counts-fails
counts: $(COUNTS_BUILD)/obj/Vmhd_tb
	@$< $(COUNTS_RUN) +preload=tests/cases/counts/preload.hex > $(COUNTS_BUILD)/counts.log 2>&1; \
	if grep -q '^COUNTS preloaded' $(COUNTS_BUILD)/counts.log && grep -q '^BENCH PASS' $(COUNTS_BUILD)/counts.log; then \
		grep '^COUNTS preloaded' $(COUNTS_BUILD)/counts.log; echo "pass  $(COUNTS_RUN)"; \
	else echo "FAIL  $(COUNTS_RUN), see $(COUNTS_BUILD)/counts.log"; false; fi

# With a preload that the case does not expect, the same run must fail its COUNTS reads.
counts-fails: $(COUNTS_BUILD)/obj/Vmhd_tb
	@$< $(COUNTS_RUN) +preload=$(COUNTS_BAD) > $(COUNTS_BUILD)/counts_bad.log 2>&1; \
	if grep -q '^COUNTS preloaded' $(COUNTS_BUILD)/counts_bad.log && grep -m2 'ERROR.*read 024' $(COUNTS_BUILD)/counts_bad.log \
		&& ! grep -q '^BENCH PASS' $(COUNTS_BUILD)/counts_bad.log; then \
		echo "the counts run failed the preload of $(COUNTS_BAD), as it must"; \
	else echo "the counts run did not fail the preload of $(COUNTS_BAD), see $(COUNTS_BUILD)/counts_bad.log"; false; fi
