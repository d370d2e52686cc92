reset-window-1: when a core reset can mix the next states of the coefficient pin registers
==========================================================================================

Question. Release 1.8 took the core reset off the 46 registers that drive the coefficient
memories' address, bit-mask, data and enable pins (and off ``t_data``). In the cycle in which a
window write issues, their next state still comes from the window request and the crossing's
copy of the access, which the core reset clears asynchronously through the reset tree (design
review row 129). How long before a ``core_clk`` edge must a reset fall for those registers to
take a mix of the write's next state and the cleared one?

Method. ``flow/reset_window.tcl`` (``make eco5-reset-window``, ``g130eco5-reset-window``) reads
each 1.8 final database with its slow parasitics and the kit's slow Liberty, enables the clear
arcs, removes the constraints' exceptions on ``core_rst_n``, the derate and the clock
uncertainty, and puts ``core_rst_n`` on ``core_clk`` with no input delay. For each register the
path to its D pin gives a setup slack S against the next edge and a hold slack H against the
same edge. A reset that falls y ns before an edge leaves that register's next state untouched
for y up to H and gives it surely the cleared next state for y from period - S; in between
either can be taken. Every register, D pin and path must be found, or the report fails.
``make eco5-reset-window-fails`` cuts the D pin of memory 0's write-enable register in a copy of
the database (``flow/reset_window_damage.tcl``) and passes only when the report fails it for
want of a path. That run found the first recipe (d4f1b29) ending with the status of its last
grep, so a FAIL still passed; 6368e74 fixed the recipe, and the figures were taken again there.

Runs, working build (final DEFs b64fd528 and b57717da). The runs at d4f1b29 and at 6368e74
give the same figures; those at 6368e74 are the ones with the fixed recipe:

====================  ========  ===================================  ==================================
run                   commit    target                               result, at slow
====================  ========  ===================================  ==================================
reset-window-1        d4f1b29   ``make eco5-reset-window``           6.122 to 1.715 ns (4.407 of 8.51)
g130reset-window-1    d4f1b29   ``make g130eco5-reset-window``       5.929 to 2.065 ns (3.864 of 7.69)
reset-window-2        6368e74   ``make eco5-reset-window``           6.122 to 1.715 ns (4.407 of 8.51)
g130reset-window-2    6368e74   ``make g130eco5-reset-window``       5.929 to 2.065 ns (3.864 of 7.69)
reset-window-bad-1    6368e74   ``make eco5-reset-window-fails``     the report fails the cut D pin
                                                                     (no path), as it must; exit 0
====================  ========  ===================================  ==================================

Per group, y from the smallest H to the largest period - S, in ns:

==========  ================  ================
group       117.5 MHz         grade
==========  ================  ================
enables     2.573 to 6.122    2.348 to 5.929
address     1.715 to 3.928    2.228 to 3.843
mask        3.018 to 3.395    3.316 to 3.744
data        1.735 to 5.452    2.065 to 5.776
==========  ================  ================

Excerpt of ``build/flow/eco5/reports/reset_window.rpt`` (reset-window-2)::

   register                           group        setup      hold     y_min     y_max
   u_seq.coef_wen[0]                  enables      2.388     4.059     4.059     6.122
   u_seq.coef_wen[1]                  enables      3.218     3.223     3.223     5.292
   u_seq.coef_addr[1]                 address      4.582     1.816     1.816     3.928
   u_seq.coef_addr[2]                 address      5.761     1.715     1.715     2.749

Reading. The reset reaches the request and the crossing's copy through the synchronizer and
the reset tree, and the paths from there to the pin registers differ in depth, so the window is
about half the period in both grades. A reset between 3.928 and 4.059 ns before the edge at 117.5 MHz
lets memory 0's write enable take the write while every address and bit-mask bit surely takes
its held value, so the write lands in the word and half that those registers held before the
access; over the rest
of the window the outcome depends on each register. The figures are a timing bound, not a
simulation; nothing here shows the race in a run.

Excerpt of reset-window-bad-1::

   FAIL reset window: no path from core_rst_n to u_seq.coef_wen[0]$_DFF_PP0_/D
   the reset window report failed the cut D pin, as it must

Later reading. The reading above leaves out the coefficient clock gate: ``runs/reset-window-3.rst``
finds that every reset that can give the mix has closed the gate before the edge that would write
it, so the mix is never written (design review row 129).
