# Checks of the codes run's spacing and DROPS range scenes against bad inputs, and the run's miss

SPACING_BUILD ?= $(MHD_ROOT)/build/spacing-fails
SPACING_PATCH := tests/cases/spacing_fails/slow_bank.patch

# The spacing_32 case with wrong expected values must fail its STATUS, NOISE_FLOOR and
# DETECT_COUNT reads after the first second pulse. On a bank that lets a sample write in only
# 2 cycles of every 16 while it reads, both spacing scenes must fail on STATUS.OVERFLOW, and
# on the true RTL both pass.
.PHONY: spacing-fails
spacing-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(SPACING_BUILD)
	@for test in spacing_32 spacing_9; do \
		$(BENCH_BUILD)/obj/Vmhd_tb +test=$$test +seed=8 +period_ns=8.51 > $(SPACING_BUILD)/true_$$test.log 2>&1; \
		grep -q '^BENCH PASS' $(SPACING_BUILD)/true_$$test.log \
			|| { echo "$$test fails on the true RTL, see $(SPACING_BUILD)/true_$$test.log"; exit 1; }; \
	done
	$(BENCH_BUILD)/obj/Vmhd_tb +test=spacing_fails +seed=8 +period_ns=8.51 > $(SPACING_BUILD)/wrong_case.log 2>&1 || true
	@for pattern in 'read 020 gave 00000001, expected 00000003 under mask 00000007' \
			'read 02c gave .*, expected' 'read 030 gave .*, expected'; do \
		grep -m1 "$$pattern" $(SPACING_BUILD)/wrong_case.log \
			|| { echo "no failure '$$pattern' on the wrong values, see $(SPACING_BUILD)/wrong_case.log"; exit 1; }; \
	done

	rm -rf $(SPACING_BUILD)/rtl
	mkdir -p $(SPACING_BUILD)/rtl
	cp $(RTL_FILES) $(SPACING_BUILD)/rtl/
	patch -p1 -d $(SPACING_BUILD) < $(SPACING_PATCH)
	$(MAKE) --no-print-directory $(SPACING_BUILD)/obj/Vmhd_tb BENCH_BUILD=$(SPACING_BUILD) \
		RTL_FILES="$(addprefix $(SPACING_BUILD)/,$(RTL_FILES))"
	@for test in spacing_32 spacing_9; do \
		$(SPACING_BUILD)/obj/Vmhd_tb +test=$$test +seed=8 +period_ns=8.51 > $(SPACING_BUILD)/slow_bank_$$test.log 2>&1; \
		grep -m1 'read 020 gave 0000000[37], expected 00000001 under mask 00000007' $(SPACING_BUILD)/slow_bank_$$test.log \
			|| { echo "$$test passed STATUS on the slow bank, see $(SPACING_BUILD)/slow_bank_$$test.log"; exit 1; }; \
	done
	@echo "the spacing checks failed the wrong values and the slow bank, as they must"

# The drops_burst case with the first DROPS range moved above the count must fail that read,
# which the true case passes.
.PHONY: drops-fails
drops-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(SPACING_BUILD)
	$(BENCH_BUILD)/obj/Vmhd_tb +test=drops_burst +seed=8 +period_ns=8.51 > $(SPACING_BUILD)/drops_true.log 2>&1 || true
	$(BENCH_BUILD)/obj/Vmhd_tb +test=drops_fails +seed=8 +period_ns=8.51 > $(SPACING_BUILD)/drops_wrong.log 2>&1 || true
	@first=$$(grep -m1 '^14' tests/cases/drops_burst/commands.hex | cut -c9-24 | sed 's/.\{8\}/& to /'); \
	wrong=$$(grep -m1 '^14' tests/cases/drops_fails/commands.hex | cut -c9-24 | sed 's/.\{8\}/& to /'); \
	if grep -q "outside $$first" $(SPACING_BUILD)/drops_true.log; then \
		echo "the true case fails its first DROPS range, see $(SPACING_BUILD)/drops_true.log"; exit 1; fi; \
	grep -m1 "outside $$wrong" $(SPACING_BUILD)/drops_wrong.log \
		|| { echo "no failure of the wrong DROPS range, see $(SPACING_BUILD)/drops_wrong.log"; exit 1; }

# The codes run's miss on its own: DROPS.DETECTIONS shows a drop from the second cycle after
# it, where the specification lets only a read in the drop's own cycle miss it. This target
# fails on the RTL of releases 1.0 to 1.5 and is not a landing check. On release 1.6's RTL the
# same case must pass.
.PHONY: drops-range
drops-range:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(SPACING_BUILD)
	@for period in 8.51 7.69; do \
		$(BENCH_BUILD)/obj/Vmhd_tb +test=drops_burst +seed=8 +period_ns=$$period > $(SPACING_BUILD)/drops_burst_$$period.log 2>&1; \
		grep -m1 'ERROR\|BENCH' $(SPACING_BUILD)/drops_burst_$$period.log; \
	done; grep -q '^BENCH PASS' $(SPACING_BUILD)/drops_burst_8.51.log && grep -q '^BENCH PASS' $(SPACING_BUILD)/drops_burst_7.69.log

.PHONY: drops-range-1.6
drops-range-1.6:
	$(MAKE) --no-print-directory bench16-obj
	mkdir -p $(SPACING_BUILD)
	@status=0; for test in drops_burst drops_next drops_table; do for period in 8.51 7.69; do \
		log=$(SPACING_BUILD)/$${test}_16_$$period.log; \
		$(BENCH16_BUILD)/obj/Vmhd_tb +test=$$test +seed=8 +period_ns=$$period > $$log 2>&1; \
		echo "$$test $$period: $$(grep -m1 'ERROR\|BENCH' $$log)"; grep -q '^BENCH PASS' $$log || status=1; \
	done; done; exit $$status
# DROPS reads right after a drop (scenes drops_next and drops_table). The 1.1 RTL shows a
# full-FIFO drop two cycles after it and a no-free-track drop three cycles after it, so both
# cases must fail a DROPS range there at both periods.
DROPS_LATE_BUILD ?= $(MHD_ROOT)/build/drops-late

.PHONY: drops-late-fails drops-next
drops-late-fails: eco1-rtl
	$(MAKE) --no-print-directory $(DROPS_LATE_BUILD)/obj/Vmhd_tb BENCH_BUILD=$(DROPS_LATE_BUILD) \
		RTL_FILES="$(ECO1_RTL)"
	@for test in drops_next drops_table; do for period in 8.51 7.69; do \
		$(DROPS_LATE_BUILD)/obj/Vmhd_tb +test=$$test +seed=8 +period_ns=$$period > $(DROPS_LATE_BUILD)/$${test}_$$period.log 2>&1; \
		grep -m1 'read 028 gave .*, outside' $(DROPS_LATE_BUILD)/$${test}_$$period.log \
			|| { echo "$$test passed on the 1.1 RTL at $$period ns, see $(DROPS_LATE_BUILD)/$${test}_$$period.log"; exit 1; }; \
	done; done
	@echo "the DROPS reads right after a drop failed the 1.1 RTL, as they must"

# The same cases on the bench's RTL. This target fails until the design counts a drop at the
# end of its own cycle, and it is not a landing check.
drops-next:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(SPACING_BUILD)
	@status=0; for test in drops_next drops_table; do for period in 8.51 7.69; do \
		$(BENCH_BUILD)/obj/Vmhd_tb +test=$$test +seed=8 +period_ns=$$period > $(SPACING_BUILD)/$${test}_$$period.log 2>&1; \
		echo "$$test $$period: $$(grep -m1 'ERROR\|BENCH' $(SPACING_BUILD)/$${test}_$$period.log)"; \
		grep -q '^BENCH PASS' $(SPACING_BUILD)/$${test}_$$period.log || status=1; \
	done; done; exit $$status
