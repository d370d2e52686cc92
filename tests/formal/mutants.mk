# Answers to the surviving sign-off mutants 22 and 27 on the 1.1 RTL

MUTANT_BUILD ?= $(MHD_ROOT)/build/mutants
MUTANT22_DEPTH ?= 4
MUTANT22_TIMEOUT ?= 1500

.PHONY: mutant22-proof mutant22-proof-fails mutant27-check mutant27-check-fails

# Only a proved PASS counts; a time-out or an undecided induction fails the target.
mutant22-proof: $(ECO1_COPY)/rtl.done
	$(PYTHON) tests/formal/mutant22.py --rtl build/eco1/rtl --patch tests/cases/mutant22/bin_window_load.patch \
		--work $(MUTANT_BUILD)/mutant22 --depth $(MUTANT22_DEPTH) --timeout $(MUTANT22_TIMEOUT)

# The wrong copy differs from the true one in an open map by step 7, so the base case at 12 half
# cycles finds it before any induction is tried.
mutant22-proof-fails: $(ECO1_COPY)/rtl.done
	$(PYTHON) tests/formal/mutant22.py --rtl build/eco1/rtl --patch tests/cases/mutant22/bad_wrong_field.patch \
		--work $(MUTANT_BUILD)/mutant22_bad --depth 12 --expect fail

mutant27-check:
	$(PYTHON) tests/formal/mutant27.py --bit 4

mutant27-check-fails:
	@if $(PYTHON) tests/formal/mutant27.py --bit 15; then \
		echo "the compare check passed bit 15, which changes the compare"; false; \
	else echo "the compare check failed bit 15, as it must"; fi
