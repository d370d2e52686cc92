reset-window-3: the coefficient clock gate after a core reset
==============================================================

Question. ``runs/reset-window-1.rst`` found that a core reset that falls 6.122 to 1.715 ns
before the edge that ends a window write's issue cycle (5.929 to 2.065 ns in the grade) can give
the coefficient memories' pin registers a mix of next states, and read that as a write into
another word (design review row 129 as first written). That reading left out the memories'
clock: both are clocked by ``clk_coef`` from the latch clock gate ``u_cg_coef``, whose enable
``cg_coef_en`` is a sequencer register that the core reset clears asynchronously. The mix is on
the pins from the edge that ends the issue cycle (E1) to the next (E2), and is written only if
the gate passes E2. Does the reset close the gate before E2, and can it cut an edge short?

Method. ``flow/reset_window.tcl`` (commit 21815c7) reads the path from ``core_rst_n`` through
the synchronizer, the reset tree and the clear arc of ``cg_coef_en`` to the gate's ``GATE`` pin
in the same way as the pin registers' D pins: the gate's clock-gating setup slack S and hold
slack H give the reset times, H to period - S before an edge, at which the clear reaches the
latch inside its setup and hold window for that edge. Outside that span the gate surely passes
the edge (reset later) or surely blocks it (reset earlier). The report fails unless period - S
is less than the period (so the gate is closed for every edge after a reset's first edge) and
less than the low end of the pin registers' window plus a period (so every reset that can give
a mix has closed the gate before E2). ``make eco5-reset-window-gate-fails`` puts 9 ns on the
wire from ``cg_coef_en`` to ``GATE`` through ``flow/reset_window_slow_gate.tcl`` and passes only
when both checks fail.

Runs at 21815c7, working build (final DEFs b64fd528 and b57717da, as 1.8):

========================  ========================================  ===============================================
run                       target                                    result, at slow, no derate
========================  ========================================  ===============================================
reset-window-3            ``make eco5-reset-window``                pin window 6.122 to 1.715 ns; gate window 3.776
                                                                    to 3.505 ns; gate closed 4.734 ns inside the
                                                                    period; 6.450 ns to spare after any mix
g130reset-window-3        ``make g130eco5-reset-window``            pin window 5.929 to 2.065 ns; gate window 4.207
                                                                    to 3.972 ns; 3.483 ns inside the period; 5.548
                                                                    ns to spare after any mix
reset-window-bad-2        ``make eco5-reset-window-fails``          fails the cut D pin (no path), as it must
reset-window-gate-bad-1   ``make eco5-reset-window-gate-fails``     both gate checks fail with 9 ns on the wire
                                                                    (gate window 12.768 to 12.498 ns), as they must
========================  ========================================  ===============================================

Excerpt of ``build/flow/eco5/reports/reset_window.log`` (reset-window-3)::

   reset window: a core reset that falls between 6.122 and 1.715 ns before a core_clk edge (4.407 ns of the 8.510 ns period) can leave the pin registers with a mix of next states
   coefficient clock gate: a core reset that falls between 3.776 and 3.505 ns before a core_clk edge reaches the gate's latch inside its setup and hold window for that edge
   coefficient clock gate: closed for every edge after the first edge of a core reset, 4.734 ns inside the period
   coefficient clock gate: every reset that can leave a mix has closed the gate 6.450 ns before its setup and hold window for the next edge, so the memories take no edge while the mix is on their pins

The path at slow (reset-window-3 reading, 117.5 MHz): ``core_rst_n`` to the synchronizer's second
stage's output at 1.31 ns through its clear arc, the tree to ``cg_coef_en``'s reset pin at
3.36 ns, and its clear arc to ``GATE`` at 4.06 ns, against a latch setup of 0.23 ns before the
next edge's arrival of 9.02 ns at the gate's ``CLK`` pin.

Excerpt of reset-window-gate-bad-1::

   FAIL reset window: the coefficient clock gate may pass an edge after the first edge of a core reset: only a reset more than 12.768 ns before an edge surely closes the gate for it, against the 8.510 ns period
   FAIL reset window: the coefficient clock gate may pass the edge after a mix: a reset that can leave a mix falls as little as 10.225 ns before that edge, and only a reset more than 12.768 ns before an edge surely closes the gate for it
   the reset window report failed the late gate clear, as it must

Reading. A reset that can give the mix at E1 falls at least 10.225 ns before E2 (9.755 ns in the
grade) and has cleared the gate's enable 6.450 ns (5.548 ns) before the latch's window for E2,
so the memories take no edge while the mix is on their pins. The pin registers are on the free
``core_clk`` and take their reset next state, enables off, at E2, and the gate stays closed while
the reset lasts, so the mix is never written: row 129 needs no change, and it is closed. The
gate may pass, block or cut short the edge E1 itself when the reset falls 3.776 to 3.505 ns
before it, but the pins then hold the state taken at the edge before, in which no window access
was issued.

The same figures show a case that is open (design review row 130). A reset that falls 3.776 to
3.505 ns before E2 (0.271 ns; grade 4.207 to 3.972 ns, 0.235 ns) comes after E1, so the pins hold
the whole write, and its clear reaches the gate's latch inside its setup and hold window for
E2. The gate may then cut E2 short. The memories' timing models give a minimum clock pulse
width and say nothing of a write under a shorter pulse, so the addressed word may be left at
neither its old nor its new value. The address pins are held through E2. Nothing here shows the
short pulse in a run; the figures are a timing bound. The other three clock gates' enables are
cleared the same way, and what a short pulse there does was not worked through.
