# Checks of the reset_traffic steps 5 to 10 against wrong expected values

RESETS_FAILS_BUILD ?= $(MHD_ROOT)/build/resets-fails

# The true resets run must pass, and the reset_traffic scene with ten wrong expectations
# (tests/cases/resets_fails) must fail each of them.
.PHONY: resets-fails
resets-fails:
	$(MAKE) --no-print-directory $(BENCH_BUILD)/obj/Vmhd_tb
	mkdir -p $(RESETS_FAILS_BUILD)
	$(BENCH_BUILD)/obj/Vmhd_tb +test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5 \
		+period_ns=8.51 > $(RESETS_FAILS_BUILD)/true_case.log 2>&1 || true
	@grep -q '^BENCH PASS' $(RESETS_FAILS_BUILD)/true_case.log \
		|| { echo "the true resets run fails, see $(RESETS_FAILS_BUILD)/true_case.log"; false; }
	$(BENCH_BUILD)/obj/Vmhd_tb +test=resets_fails +seed=5 +period_ns=8.51 \
		> $(RESETS_FAILS_BUILD)/wrong_case.log 2>&1 || true
	@test $$(grep -c 'read 7f8 gave [0-9a-f]*, expected [0-9a-f]* or ' $(RESETS_FAILS_BUILD)/wrong_case.log) -eq 2 \
		|| { echo "no failure of both coefficient words, see $(RESETS_FAILS_BUILD)/wrong_case.log"; exit 1; }
	@test $$(grep -c 'read 028 gave .*, expected 00000001' $(RESETS_FAILS_BUILD)/wrong_case.log) -eq 2 \
		|| { echo "no failure of both DROPS reads after a core reset, see $(RESETS_FAILS_BUILD)/wrong_case.log"; exit 1; }
	@for pattern in 'read 7f4 gave .* under mask' 'read 014 gave [0-9a-f]*, expected [0-9a-f]*$$' \
			'read 024 gave .*, expected 00000001' 'read 008 ended with apb_pslverr' \
			'read 008 gave 000000a0, expected' 'read 020 gave 00000000, expected 00000004 under mask 00000005'; do \
		grep -m1 "$$pattern" $(RESETS_FAILS_BUILD)/wrong_case.log \
			|| { echo "no failure '$$pattern' on the wrong values, see $(RESETS_FAILS_BUILD)/wrong_case.log"; exit 1; }; \
	done
