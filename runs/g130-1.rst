g130-1 and g130-2: the 130 MHz grade laid out
=============================================

The grade is flow variant ``g130`` (``flow/g130.mk``, ``flow/g130/config.mk``): the 1.1 RTL
synthesized at 7.69 ns, the 1.3 floorplan, placement, scan stitching, the clock tree, routing,
the 1.3 ECO stage on sign-off's parasitics and the final stage, all on the kit's Liberty
0.1.4. ``runs/grade-1.rst`` is the analysis that set its settings and ``doc/physical.rst``,
section 130 MHz grade, derives them. ``make g130 THREADS=8`` in the working checkout, with
1.0's synthesis already built, takes about two minutes: synthesis 15 s, floorplan 15 s,
placement 18 s, the tree 19 s, routing 16 s, the ECO stage 12 s and the final stage 20 s.

Runs on the grade:

=====================  ===================================================================
run                    what
=====================  ===================================================================
g130-1                 ``make g130 THREADS=8`` at 8388b50: the first build
g130-t1, g130-p1       ``signoff run signoff/mhd_g130.toml --only
                       timing,frozen,clocks,electrical`` and ``--only power,ir`` on g130-1
g130-early-1           ``--early`` on g130-1's placed DEF
own-checks-g130-1      ``make g130-own-scripts`` and the clock, SRAM and view targets on g130-1
g130-2                 ``make g130-final THREADS=8`` with the build inputs of 56f0a2c, which
                       adds the ``pclk`` buffer, from the tree on
own-checks-g130-2      ``make g130-own`` on g130-2
views-g130-1           ``make g130-views-compare`` on g130-2
g130-a                 ``signoff run signoff/mhd_g130.toml --record`` on g130-2, working
                       checkout
power-g130-1           ``make g130-power-split`` on own-checks-g130-2's database
release-6              ``--release`` on g130-2 (``runs/release-6.rst``)
g130-c,                the same sign-off run and own checks inside ``make signoff`` on a
own-checks-g130-3      clean checkout of 33d95c8 (run signoff-7, ``runs/signoff-7.rst``),
                       every figure equal
=====================  ===================================================================

First build (g130-1)
--------------------

After routing, on sign-off's parasitics and 0.1.4 (``make g130-probe-route``), setup at slow
had +0.751 ns and hold at fast +0.007 ns, with 3 ends under 0.05 ns and 92 under 0.10 ns. No
clock sink was later than 2.479 ns, and no slew, capacitance or fan-out limit was broken. The
ECO stage added 9 cells (7 ``sg13g2_buf_1``, 2 ``sg13g2_dlygate4sd1_1``) and left hold at
+0.081 ns. Sign-off's timing group (g130-t1) then read setup +0.758 ns and hold +0.080 ns, all
36 slack items, clocks, electrical, constraints and exceptions passing; the workload power was
38.569 mW (g130-p1), under the 39.4 mW goal that had been set before it. The own checks passed:
scan through all eight chains, reset from X on both netlists, full load 30.178 mW with idle
10.21% and partial 55.37%.

The views' comparison with 1.3 showed one thing a chip would not expect. The tree builder had
put two ``sg13g2_buf_16`` straight on the ``pclk`` pin, so the pin's load rose from 4.6 fF to
62.9 fF. The chip's APB clock tree was built for 1.3's pin, so ``flow/g130/post_cts.tcl`` now
puts one ``sg13g2_buf_2`` 20 um inside the pin before the tree's repair.

Second build (g130-2)
---------------------

With the buffer the tree and everything after it were built again. The pin is back at 4.7 fF,
and the ``pclk`` registers are clocked 0.615 ns after the pin at slow instead of 0.400 ns,
which the APB budgets, counted from the mean arrival, absorb. The rebuilt tree and its repair
came out differently: after routing, setup at slow was +0.636 ns (the worst end now a
``sweep_index`` fan-out in the track unit, with an ``sg13g2_inv_1`` driving five pins at
1.48 ns) and hold at fast -0.003 ns. The stage added 11 cells (7 ``sg13g2_buf_1``, 4
``sg13g2_dlygate4sd1_1``), rewired 18 nets, and left setup +0.636 ns and hold +0.080 ns at
fast, +0.144 ns typical and +0.252 ns slow. Latest clock 2.470 ns, clock slew 0.097 ns at
slow by the stage's timer.

Sign-off (g130-a, ``signoff run signoff/mhd_g130.toml --record``, 44 min 54 s with the own
checks and CI running beside it): SIGNOFF PASS, 30 checks passed, rebuilt, levels, faults
and record not applicable. Setup at slow +0.658 ns, hold at fast +0.080 ns in both modes,
workload power 38.546 mW (goal 39.4 mW), 18 exceptions over 330 endpoints (goals 18 and 330),
frozen pins, pin order and outline equal to 1.3's, DRC and LVS clean, IR drop 0.043%. The
three mutant survivors are those of 1.1 to 1.3 (``runs/mutants-3.rst``). Its 16 rows of
``runs/signoff.csv`` were committed at 6502bdc.

The own checks of g130-2 (own-checks-g130-2) pass: scan shift through all eight chains, reset
from X on the synthesized and final netlists, full load 30.153 mW, idle 10.25%, partial
55.38%, latest clock sink 2.470 ns, SRAM input hold +0.245 ns at fast and +0.779 ns at slow,
views read back and the abstract equal to 1.3's pin by pin (views-g130-1).

SRAM inputs and crosstalk. No stage of the grade raised the router's crosstalk warning on
SRAM inputs (``tools/README.rst``), which flagged 13 inputs of 1.3. At placement the design repair
found 205 nets into or over the macros that needed sharper edges and repaired
them, and after routing the worst slew at any of the 2,258 macro inputs is 0.326 ns at slow
(``u_coef1.u_macro/A_DIN[1]``), under the repair's aim of 0.357 ns and the macros' limit of
0.595 ns; 1.3 has 15 inputs over the aim, worst 0.468 ns (``make g130-paths``, ``make
g130-analysis``). So none is left to list.

The stage's timer and sign-off agree closely on the grade: +0.636 against +0.658 ns of setup
and +0.080 against +0.0795 ns of hold. On 1.3 the same timer read 0.118 ns less setup than
sign-off.

1.3 beside the grade
--------------------

Sign-off figures of 1.3 come from eco3-c (``runs/signoff-6.rst``), those of the grade from
g130-a; own figures from own-checks-eco3-2 and own-checks-g130-2; power by class from power-3
and power-g130-1 (``make eco3-power-split``, ``make g130-power-split``).

====================================  ======================  ======================
figure                                1.3 at 8.51 ns          grade at 7.69 ns
====================================  ======================  ======================
setup, func, slow / typical / fast    +0.485 / 2.526 / 3.020  +0.658 / 1.858 / 2.319
setup, shift, slow / fast             +26.783 / 28.765        +27.929 / 29.069
hold, both modes, slow / typ / fast   +0.152 / 0.106 / 0.057  +0.249 / 0.158 / 0.080
worst setup path at slow              ``u_scale`` to          ``u_track_unit``
                                      ``u_rotate``            ``sweep_index`` to a
                                                              clock gate
SRAM input hold, fast / slow          +0.110 / +0.321         +0.245 / +0.779
latest clock sink (own, derate)       2.624 ns                2.470 ns
skew over all registers               0.410 ns                0.255 ns
``core_clk`` at the port registers    2.242 ns, skew 0.138    2.140 ns, skew 0.155
clock slew at typical                 130.63 ps               61.71 ps
placed cells / logic cells            43,554 / 31,478         42,492 / 31,733
cell area / utilization               840,631 um2 / 55.05%    852,739 um2 / 55.42%
clock tree cells                      3,160                   1,751
hold cells / repair buffers           665 / 6,829             889 / 7,099
full load, standard cells             25.540 mW               30.153 mW
idle / partial                        2.553 (10.00%) /        3.090 (10.25%) /
                                      14.112 (55.25%)         16.699 (55.38%)
clock tree power at full load         5.405 mW                7.399 mW
workload power, macros included       33.011 mW               38.546 mW
static IR drop, worse rail            0.035%                  0.043%
wire length / vias                    3,003,644 um / 368,611  3,010,801 um / 362,541
build                                 ``make eco3``, 3 min    ``make g130``, 2 min
                                      from an empty folder    after 1.0's synthesis
sign-off run                          57 min (eco3-b)         45 min (g130-a)
====================================  ======================  ======================

The arrival of each root-gated branch against the mean is in ``doc/physical.rst``, section
130 MHz grade, for both. The grade meets a period 0.82 ns shorter with more setup slack than 1.3 has at its own
period. Its tree has half the cells and half the clock slew of 1.3's, and about 0.15 ns less
skew, at the cost of 2 mW more clock power than 1.3 scaled to 130 MHz, because 1.2's power
recovery had taken 1.3's clock cells down one or two sizes. The 7.69 ns synthesis has
33,190 cells, 101 more (0.3%) than the 1.1 synthesis at 8.51 ns (33,089), by run grade-1. The views' model gives the grade's own minimum period as 7.054 ns
at slow (views-g130-1), so about 142 MHz at the slow corner for the block's internal paths,
before the port budgets.

Not checked: the grade at any period but 7.69 ns, and the views of the grade in a chip.
Runs g130-1 and g130-2 built the grade at 8 threads. The clean-checkout run signoff-7 built it
again at 6 threads and wrote the same final DEF (md5 228b1d32…), so the build repeats at those
two thread counts. No other thread count was run.
