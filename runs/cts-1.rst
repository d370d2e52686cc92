First clock tree
================

Commands: ``make cts report-cts`` on the place-3 database. The tree is the flow's own
(``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100), then ``flow/post_cts.tcl`` re-reads the
constraints with the tree built and repairs setup and hold at both corners with a 0.1 ns
hold margin. Slow corner, estimated wires, propagated clocks:

==========================  ===========================
setup WNS / TNS             +0.422 ns / 0
hold at slow                +0.155 ns
hold repair                 291 endpoints, 318 buffers, mostly SRAM ``A_DIN``
core_clk insertion          2.343 / 2.391 / 2.439 ns (min / mean / max), 7,099 registers
pclk insertion              0.428 ns, 91 registers
SRAM ``A_CLK``              2.376 to 2.425 ns
root gates ``CLK``          1.06 (integ) to 1.60 ns (coef)
==========================  ===========================

The insertion delay is inside the 2.7 ns limit and at the 2.4 ns aim. Two parts of the
clock plan are not built yet. The SRAM clock pins arrive with the register leaves, not
1.0 ns ahead of them, so every SRAM input needed a hold buffer and the reads get no extra
time. The root gates were placed by the placer near their loads, 1.1 to 1.6 ns down the
trunk, not at the root in the middle of the spine.

Next: fix the four root gates at the spine centre in the floorplan, and hang each SRAM
clock pin on the net of its own gated tree that arrives about 1.0 ns before the leaves,
through a buffer beside the macro. Judge it by this report and by the hold buffer count.

Not checked: hold at the fast corner in a separate report (the repair ran on both
corners), routing, and extracted parasitics.
