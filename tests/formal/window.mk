# Proof that a coefficient-window request never waits on the pulse schedule (release 1.8's RTL),
# and the same proof on a copy whose register file ignores STATUS.BUSY, which must fail

WINDOW_BUILD ?= $(MHD_ROOT)/build/formal/window_wait
WINDOW_DEPTH ?= 8
WINDOW_TIMEOUT ?= 600

.PHONY: window-wait-proof window-wait-proof-fails

# Only a proved PASS with every cover reached counts; a time-out or an undecided induction fails.
window-wait-proof: $(MHD_ROOT)/build/eco5/rtl.done
	$(PYTHON) tests/formal/window_wait.py --rtl build/eco5/rtl --work $(WINDOW_BUILD)/rtl18 \
		--depth $(WINDOW_DEPTH) --timeout $(WINDOW_TIMEOUT)

# With the busy flag left out of the lock, a request can rise while a pulse runs; the base case
# finds it within the depth, so only a FAIL with a counterexample passes this target.
window-wait-proof-fails: $(MHD_ROOT)/build/eco5/rtl.done
	$(PYTHON) tests/formal/window_wait.py --rtl build/eco5/rtl \
		--patch tests/cases/window_wait/busy_ignored.patch --work $(WINDOW_BUILD)/busy_ignored \
		--depth $(WINDOW_DEPTH) --timeout $(WINDOW_TIMEOUT) --expect fail
