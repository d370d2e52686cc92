# Checks of the reads while the track unit works, and of the wait bounds, against bad inputs

READS_BUILD ?= $(MHD_ROOT)/build/reads-fails
READS_PATCH := tests/cases/reads_fails/slow_sync.patch

# The reads case with wrong expected values must fail its STATUS, track-window and t_valid
# checks, which the true case passes but for the rise of t_valid. With four-stage longer
# synchronizers the errors run must fail its wait bounds, which it meets on the true RTL.
.PHONY: reads-fails
reads-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(READS_BUILD)
	$(BENCH_BUILD)/obj/Vmhd_tb +test=windows +seed=2 +period_ns=8.51 > $(READS_BUILD)/true_case.log 2>&1 || true
	@if grep -q 'allowed values\|waited' $(READS_BUILD)/true_case.log; then \
		echo "the true case fails a read or a wait bound, see $(READS_BUILD)/true_case.log"; false; fi
	$(BENCH_BUILD)/obj/Vmhd_tb +test=reads_fails +seed=2 +period_ns=8.51 > $(READS_BUILD)/wrong_case.log 2>&1 || true
	@for pattern in 'read 020 gave .* none of its' 'read 8.. gave .* none of its' \
			't_valid rose in cycle [0-9]*, expected in cycle 6885'; do \
		grep -m1 "$$pattern" $(READS_BUILD)/wrong_case.log \
			|| { echo "no failure '$$pattern' on the wrong values, see $(READS_BUILD)/wrong_case.log"; exit 1; }; \
	done

	$(BENCH_BUILD)/obj/Vmhd_tb +test=errors +seed=3 +period_ns=8.51 > $(READS_BUILD)/true_rtl.log 2>&1 || true
	@grep -q '^BENCH PASS' $(READS_BUILD)/true_rtl.log \
		|| { echo "the errors run fails on the true RTL, see $(READS_BUILD)/true_rtl.log"; false; }
	rm -rf $(READS_BUILD)/rtl
	mkdir -p $(READS_BUILD)/rtl
	cp $(RTL_FILES) $(READS_BUILD)/rtl/
	patch -p1 -d $(READS_BUILD) < $(READS_PATCH)
	$(MAKE) --no-print-directory $(READS_BUILD)/obj/Vmhd_tb BENCH_BUILD=$(READS_BUILD) \
		RTL_FILES="$(addprefix $(READS_BUILD)/,$(RTL_FILES))"
	$(READS_BUILD)/obj/Vmhd_tb +test=errors +seed=3 +period_ns=8.51 > $(READS_BUILD)/slow_sync.log 2>&1 || true
	@if grep -m1 'waited [0-9]* access cycles, bound' $(READS_BUILD)/slow_sync.log; then \
		echo "the wait bounds failed the longer synchronizers, as they must"; \
	else echo "the wait bounds passed the longer synchronizers, see $(READS_BUILD)/slow_sync.log"; false; fi

# The windows run's one miss on its own: t_valid after a map that ends with the track unit idle
# rises one cycle later than the specification gives on the RTL of releases 1.0 to 1.5, so this
# target fails there and is not a landing check. On release 1.6's RTL the same case must pass.
.PHONY: sweep-start
sweep-start:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(READS_BUILD)
	@for period in 8.51 7.69; do \
		$(BENCH_BUILD)/obj/Vmhd_tb +test=sweep_start +seed=2 +period_ns=$$period > $(READS_BUILD)/sweep_start_$$period.log 2>&1; \
		grep -m1 'ERROR\|BENCH' $(READS_BUILD)/sweep_start_$$period.log; \
	done; grep -q '^BENCH PASS' $(READS_BUILD)/sweep_start_8.51.log && grep -q '^BENCH PASS' $(READS_BUILD)/sweep_start_7.69.log

.PHONY: sweep-start-1.6
sweep-start-1.6:
	$(MAKE) --no-print-directory bench16-obj
	mkdir -p $(READS_BUILD)
	@for period in 8.51 7.69; do \
		$(BENCH16_BUILD)/obj/Vmhd_tb +test=sweep_start +seed=2 +period_ns=$$period > $(READS_BUILD)/sweep_start_16_$$period.log 2>&1; \
		grep -m1 'ERROR\|BENCH' $(READS_BUILD)/sweep_start_16_$$period.log; \
	done; grep -q '^BENCH PASS' $(READS_BUILD)/sweep_start_16_8.51.log && grep -q '^BENCH PASS' $(READS_BUILD)/sweep_start_16_7.69.log
