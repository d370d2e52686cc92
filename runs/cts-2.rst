Clock tree: root gates, skew bound and SRAM taps
================================================

Commands: ``make cts report-cts LANES=7 THREADS=8``; the two middle trees were built in side
variants of the flow on the same placement. Figures are ``make clock-report`` at slow with the
5% derate, placement estimates, after the repair that follows the tree.

The SRAM clock pins are taken off their nets before the tree and connected after it, each to
a chain of buffers from its own gate's output (``u_echo`` from the trunk near the root
gates). The first tree (cts-2) used the flow's 150 um repeater spacing and no skew bound:

======================  ==========  ==========  ==========
run                     cts-2       cts-3       cts-4
======================  ==========  ==========  ==========
leaves mean ns          2.833       1.998       2.367
latest arrival ns       3.226       2.223       2.526
root gate clock ns      0.87-1.48   0.48-0.88   0.58
SRAM lead ns            0.00-1.25   -0.23-0.76  0.70-1.18
limit 2.7 ns            FAIL        PASS        PASS
======================  ==========  ==========  ==========

The latest path of cts-2 showed where the time went::

   clkbuf_leaf_2_core_clk/X (sg13g2_buf_4)        1.245
   u_cg_integ.u_cell/GCLK (sg13g2_slgcp_1)        1.747   fanout 5, 81 fF, slew 0.52 ns
   ... eleven inverters ...                        2.713
   clockgate$_770/GCLK (sg13g2_slgcp_1)           2.899
   u_integrate.tag_bin[1][3]/CLK                  3.164

The builder had delayed the root gate by 0.4 ns to balance, the weak gate drove five tree
buffers, the gated branch had eleven levels of repeaters 150 um apart, and leaves spread
from 1.6 to 3.2 ns because the builder spends skew on data paths when nothing bounds it.
Run cts-3 spaced repeaters up to 300 um, bounded skew at 0.3 ns and put one
``sg13g2_buf_16`` behind each root gate. That met the limit, but the SRAM taps came late,
since the gates still arrived at up to 0.88 ns and four chains loaded each weak gate output.

Run cts-4 moves every root gate to the trunk's end after the tree and puts the builder's
delay back behind the gate as buffers, and gives each gate one tap buffer for all its
macros. All four gates now see 0.58 ns. The integration and coefficient memories still lead
by only 0.70 to 0.88 ns, against the 1.0 ns of the plan, because their chains run 900 to
1,400 um from the spine centre. The post-tree repair at both corners inserted 216 hold
buffers (225 endpoints) and setup WNS at slow is +1.551 ns, hold +0.265 ns.

``make clock-report-fails`` runs the same report with a limit of 1.0 ns and passes only if
the report fails, which it did: ``insertion latest 2.115 ns ..., limit 1.000 ns: FAIL``
(on the cts-4 tree before the last rebuild).
