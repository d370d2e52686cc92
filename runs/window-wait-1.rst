window-wait-1: a coefficient-window request never waits on the pulse schedule
=============================================================================

Question. Design review row 128 described a race in the coefficient address register's next
state that needs a window write waiting on a running pulse. The register file refuses the
coefficient window unless ``CTRL.ENABLE`` and ``STATUS.BUSY`` are both 0 in the access's
cycle X, and ``STATUS.BUSY`` in X is registered from ``running``, the ready flags, the
pipeline valid bits and the ingest's ``pulse_written`` and ``last_waiting`` in X - 1. Read
together, ``running`` and ``pipe_valid[1]`` are then 0 in X + 1, when the request first meets
the idle window, so it issues at once and never waits.

Proof. ``tests/formal/window_wait.py`` (``make window-wait-proof``) copies ``mhd_regs.sv`` and
``mhd_seq.sv`` of release 1.8's RTL (``build/eco5/rtl``), joins them as the top does, and leaves
every other input free: the APB crossing's accesses in any cycle, the ingest's events, the busy
flags of the later units and the core reset, which is held low in the first step and free
afterwards. The
coefficient clock is the core clock there; no register on it feeds the property. The property:
whenever ``coef_win_req`` is 1 with the window state idle, ``running`` and ``pipe_valid[1]``
are 0. A cover task shows that a request meeting the idle window and a running pulse are both
reached. SymbiYosys 0.68 with yices 2.7.0, k-induction at depth 8.

Bad input. ``make window-wait-proof-fails`` runs the same proof on a copy patched with
``tests/cases/window_wait/busy_ignored.patch``, whose register file leaves ``STATUS.BUSY``
out of the lock; it passes only when the proof status is FAIL with a base-case
counterexample.

Runs, commit ae6d334, working build:

==================  ====================================  ====================================
run                 target                                result
==================  ====================================  ====================================
window-wait-1       ``make window-wait-proof``            proof PASS by k-induction at depth
                                                          8, both covers reached (steps 2 and
                                                          3), exit 0, about 2 s
window-wait-bad-1   ``make window-wait-proof-fails``      proof FAIL, base-case counterexample
                                                          at step 3, covers reached, exit 0
==================  ====================================  ====================================

Excerpt of window-wait-1::

   [window_wait_prove] summary: engine_0 (smtbmc yices) returned pass for basecase
   [window_wait_prove] summary: engine_0 (smtbmc yices) returned pass for induction
   [window_wait_prove] summary: successful proof by k-induction.
   [window_wait_cover] summary: engine_0 (smtbmc yices) returned pass
   proof status PASS, cover status PASS; expected proof PASS and cover PASS

Excerpt of window-wait-bad-1::

   [window_wait_prove] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   [window_wait_prove] summary:   failed assertion window_wait._witness_.check_903 at window_wait.sv:243.7-243.31 step 3
   proof status FAIL, cover status PASS; expected proof FAIL and cover PASS

Not covered. The proof runs in the solver's clocked model, in which the core reset acts at a
clock edge. What an asynchronous reset does in the cycle in which the request issues is outside
it: there the pin registers' next state comes from the request and the crossing's copy of the
access, which the reset clears asynchronously (design review row 129, runs/reset-window-1.rst).
