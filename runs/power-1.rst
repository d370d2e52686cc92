power-1: where the full-load power and the slack are on the 1.1 layout
======================================================================

The 1.1 layout draws 26.939 mW in its standard cells over the workload window at the
typical corner (own-checks-eco1-1). The power recovery ECO aims at 5% below that, so at
most 25.592 mW, a saving of 1.347 mW. Before writing it we split that figure by cell class
and by unit, and profiled the slack through every cell, to see which cells can give up power
and which have the timing margin to do it.

Inputs: the own checks' copy of the ECO's final database in ``build/own-eco1/final``
(``stage.odb`` sha1 f6f8ea81678f, its SPEF ``stage.spef`` 929042db290f, netlist ``mhd.v``
991666e64c4e) and the workload window's activity ``build/own-eco1/power/workload.saif``
(741721cae8b8, 399.97 us, 47,870 pins annotated, scope ``mhd_tb/dut``), with
``constraints/func.sdc``. The scripts are those of the working checkout at 83b924b:
``flow/power_split.tcl`` (typical corner, as the own power check), ``flow/slack_profile.tcl``
at slow and fast, and ``flow/power_split.py``, run together by ``make power-split``
(30 s). Power uses the kit's typical Liberty, as the own power check does. Timing uses the
libraries that the flow and the sign-off command read (the platform's copy of the standard
cells, revision 0.1.3, and the kit's SRAM views) and the final SPEF with its capacitance
scaled by 1.12 at slow and 0.88 at fast.

Power by cell class
-------------------

Clock tree cells are the buffers and inverters met when each flop, latch and SRAM clock pin
is traced back to its clock port or clock gate; all 7,044 clock pins reach one through
buffers and inverters only. Hold cells are the 813 instances named ``hold*`` and 9 more
``sg13g2_dlygate*`` cells that repair named otherwise. Repair and timing buffers are the
other buffers and inverters whose names come from placement, repair and the scan stitching
(``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``input``, ``output``, ``clone``,
``scan_en_tree``, ``scan_in_buffer``). The 1,523 buffers and inverters that synthesis and
the functional ECO named (``_NNNNN_``, ``eco*``, ``remap*``) count as logic.

================================  ======  ========  =========  =======  ======  ======
class                              cells  internal  switching  leakage   total   share
================================  ======  ========  =========  =======  ======  ======
clock tree buffers and inverters    3160     2.848      3.923    0.001   6.772   25.1%
clock gates                         1207     1.675      0.141    0.001   1.816    6.7%
flops                               7036    11.460      1.438    0.006  12.903   47.9%
hold cells                           822     0.048      0.015    0.000   0.062    0.2%
repair and timing buffers           6788     0.214      1.295    0.001   1.510    5.6%
combinational logic                23291     1.446      2.426    0.003   3.875   14.4%
ties                                1358     0.000      0.000    0.000   0.000    0.0%
fill, decap and antenna           115953     0.000      0.000    0.000   0.000    0.0%
standard cells                    159615    17.690      9.238    0.011  26.939  100.0%
================================  ======  ========  =========  =======  ======  ======

Figures are in mW. The eight macros draw 4.843 mW more (31.782 mW for the block). The
classes add up to the own check's figure: the instances sum to 26.938691 mW and the tool's
groups to 26.938693 mW, a difference of 2 nW from rounding. The tool's groups map exactly
onto ours: Sequential (12.903 mW) is the flops, Clock (8.588 mW) the clock tree cells with
the gates, Combinational (5.447 mW) the rest.

Power by unit
-------------

Flops belong to the unit in their hierarchical name. A clock gate or clock tree cell belongs
to the unit that owns more than half of the clock pins below it; the 24 cells with no such
unit are counted as the clock tree above the unit gates. Every other cell belongs to the unit
that owns most of the endpoints (register inputs, clock gate enables, SRAM pins, output
ports) that its output reaches forward through logic. The drain and scaler and the rotator
have rows of their own, the coefficient memories count with the sequencer that addresses
them, and the two reset synchronizers are other.

===============================  =====  =====  =====  ======  =====  ======  =====  ======  ======
unit                             cells  flops  clock   flops   hold  repair  logic   total   share
===============================  =====  =====  =====  ======  =====  ======  =====  ======  ======
lanes                            12943   1365  2.855   9.378  0.001   1.111  3.437  16.782   62.3%
drain and scaler                  2661    553  0.546   0.577  0.000   0.035  0.087   1.244    4.6%
rotator                           3197    175  0.180   0.154  0.001   0.040  0.210   0.585    2.2%
integrator                        2386    401  0.621   0.178  0.011   0.073  0.016   0.900    3.3%
detector                          3308    468  0.444   0.211  0.000   0.005  0.060   0.720    2.7%
track unit                       12565   2640  0.769   0.021  0.000   0.001  0.001   0.791    2.9%
ingest and echo read              1349    309  0.658   0.633  0.034   0.082  0.032   1.439    5.3%
sequencer                         2247    463  1.236   1.449  0.011   0.117  0.031   2.843   10.6%
register file and APB             2970    660  0.989   0.299  0.003   0.032  0.001   1.324    4.9%
clock tree above the unit gates     24      0  0.277   0.000  0.000   0.000  0.000   0.277    1.0%
other                               12      2  0.015   0.005  0.000   0.014  0.000   0.034    0.1%
===============================  =====  =====  =====  ======  =====  ======  =====  ======  ======

The lanes draw 62% of the standard-cell power, and their 1,365 flops alone 9.378 mW
(6.9 uW each, against 8 nW for a track unit flop whose gate stays closed in this window).
The macros are listed apart: ``u_coef0`` and ``u_coef1`` 1.586 and 1.593 mW, ``u_echo``
1.105 mW, ``u_int0`` to ``u_int3`` 0.133 to 0.142 mW each, ``u_track`` 0.000 mW.

Slack through each cell
-----------------------

The profile takes the worst slack over each cell's output pins, with propagated clocks and
the constraints' 5% derate. The worst setup slack at slow is +1.417 ns (sign-off read
+1.381 ns in eco1-c), so every timed cell clears 0.5 and 1.0 ns, and the 2.0 and 3.0 ns
columns are the ones that tell.

================================  =====  =======  ========  ======  ========  ======  ========  ======  ========  ======
class                             cells  no path  > 0.5 ns      mW  > 1.0 ns      mW  > 2.0 ns      mW  > 3.0 ns      mW
================================  =====  =======  ========  ======  ========  ======  ========  ======  ========  ======
clock tree buffers and inverters   3160        0      3160   6.772      3160   6.772      2919   5.273      2399   3.244
clock gates                        1207        0      1207   1.816      1207   1.816      1151   1.717       980   1.404
flops                              7036        0      7036  12.903      7036  12.903      6872  12.635      6098  10.190
hold cells                          822        0       822   0.062       822   0.062       822   0.062       743   0.062
repair and timing buffers          6788     1561      5227   1.510      5227   1.510      5005   1.454      3792   1.040
combinational logic               23291        0     23291   3.875     23291   3.875     20736   3.502     12200   1.796
ties                               1358     1358         0   0.000         0   0.000         0   0.000         0   0.000
combinational + repair            30079     1561     28518   5.385     28518   5.385     25741   4.956     15992   2.836
standard cells                    43662     2919     40743  26.938     40743  26.938     37505  24.643     26212  17.737
================================  =====  =======  ========  ======  ========  ======  ========  ======  ========  ======

Power is in mW. The cells without a timed path are the ties and 1,561 buffers. Of these,
1,558 sit on the scan enable net (775 of them form the scan enable tree), which case
analysis holds constant in the functional mode, and 3 on tie nets.

Hold at fast is worst at +0.092 ns.

=========================  =====  =====  =====  =====  =====  =====  =====  =====
hold cells                 cells     mW  > 0.1     mW  > 0.2     mW  > 0.3     mW
=========================  =====  =====  =====  =====  =====  =====  =====  =====
all                          822  0.062    822  0.062    386  0.012    298  0.003
in front of SRAM pins        340  0.005    340  0.005    337  0.005    298  0.003
elsewhere                    482  0.058    482  0.058     49  0.007      0  0.000
=========================  =====  =====  =====  =====  =====  =====  =====  =====

Slacks are in ns. A hold cell is in front of an SRAM when its output reaches an SRAM input
pin, and these 340 reach SRAM pins only. Their worst hold slack at slow is +0.554 ns (a
separate query), so both corners leave them room. A cell can only go where its own delay is
below its slack, and the cells of one chain share it.

A first pass of the profile read the kit's own Liberty files (revision 0.1.4), which time
this layout more slowly than the platform's copy that the flow and the sign-off command
read:

===============================  ================  ================  ===============
figure                                kit Liberty     platform copy  sign-off eco1-c
===============================  ================  ================  ===============
setup at slow                           +1.046 ns         +1.417 ns        +1.381 ns
hold at fast                            -0.010 ns         +0.092 ns        +0.087 ns
cells above 2 ns at slow         33,911 (22.1 mW)  37,505 (24.6 mW)     not reported
hold cells above 0.2 ns at fast               324               386     not reported
===============================  ================  ================  ===============

With the kit's files the 1.1 layout would miss hold by 10 ps on ``scan_in[6]`` (through
``scan_in_buffer6`` to ``u_integrate.stored_high[127]``). The block is timed and signed off
with the platform's copy throughout, so that is where this record stands, but the two
revisions differ by 0.37 ns of setup and 0.10 ns of hold here. The in-memory trials below
used the kit's files.

Top masters
-----------

===============  =====  ================================  ========  =========  =======  ======  =====
master           cells                            mostly  internal  switching  leakage   total  share
===============  =====  ================================  ========  =========  =======  ======  =====
sg13g2_sdfrbp_1   7036                             flops    11.460      1.438    0.006  12.903  47.9%
sg13g2_buf_8       322  clock tree buffers and inverters     1.498      1.385    0.000   2.883  10.7%
sg13g2_slgcp_1    1207                       clock gates     1.675      0.141    0.001   1.816   6.7%
sg13g2_inv_1      4422         repair and timing buffers     0.143      1.091    0.000   1.235   4.6%
sg13g2_buf_16       73  clock tree buffers and inverters     0.710      0.514    0.000   1.223   4.5%
sg13g2_inv_4       812  clock tree buffers and inverters     0.213      0.818    0.000   1.031   3.8%
sg13g2_buf_1      4679         repair and timing buffers     0.194      0.625    0.001   0.819   3.0%
sg13g2_a22oi_1    4527               combinational logic     0.300      0.479    0.001   0.779   2.9%
sg13g2_o21ai_1    2799               combinational logic     0.177      0.436    0.000   0.613   2.3%
sg13g2_xnor2_1    1464               combinational logic     0.224      0.216    0.000   0.441   1.6%
sg13g2_inv_2       722  clock tree buffers and inverters     0.063      0.366    0.000   0.430   1.6%
sg13g2_buf_4       209         repair and timing buffers     0.154      0.242    0.000   0.395   1.5%
sg13g2_a21oi_1    1787               combinational logic     0.098      0.221    0.000   0.319   1.2%
sg13g2_nor2_1     2306               combinational logic     0.088      0.229    0.000   0.318   1.2%
sg13g2_nand2_1    2196               combinational logic     0.067      0.192    0.000   0.259   1.0%
sg13g2_nand2b_1   1057               combinational logic     0.145      0.111    0.000   0.256   0.9%
sg13g2_buf_2       591         repair and timing buffers     0.048      0.184    0.000   0.232   0.9%
sg13g2_xor2_1      852               combinational logic     0.117      0.105    0.000   0.222   0.8%
sg13g2_inv_8        97  clock tree buffers and inverters     0.048      0.164    0.000   0.212   0.8%
sg13g2_nor2b_1     693               combinational logic     0.083      0.067    0.000   0.150   0.6%
===============  =====  ================================  ========  =========  =======  ======  =====

The "mostly" column names the class that holds most of a master's cells.

Clock buffers and flops in the Liberty tables
---------------------------------------------

To see what a clock buffer loses when it is downsized, we looked up the typical Liberty's
internal energy of each clock tree cell and of the next smaller size at the cell's own input
slew and load, and scaled the cell's internal power by their ratio. The slews and loads stay
those of the present tree in this estimate.

=============  =====  ================  ===============  ======
master         cells  internal now      one size down    change
=============  =====  ================  ===============  ======
sg13g2_buf_16     71  0.703             0.362            -0.341
sg13g2_buf_8     278  1.487             0.756            -0.732
sg13g2_buf_4      54  0.136             0.075            -0.061
sg13g2_buf_2      17  0.022             0.013            -0.009
sg13g2_inv_16     74  0.035             0.018            -0.017
sg13g2_inv_8      54  0.047             0.026            -0.021
sg13g2_inv_4     704  0.212             0.117            -0.095
sg13g2_inv_2     552  0.060             0.038            -0.022
size 1          1356  0.146             (none smaller)
all             3160  2.848             1.551            -1.297
=============  =====  ================  ===============  ======

A flop's internal power hardly depends on its clock slew. In the functional mode with the
data held, the ``sg13g2_sdfrbp_1`` clock pin costs 0.01073 pJ on a rising and 0.01029 pJ on
a falling edge at 0.0966 ns, and 0.01097 and 0.01068 pJ at 0.3294 ns: 2% and 4% more for an
edge 3.4 times slower. At the fastest table point (0.0186 ns) it is 0.01112 and 0.01064 pJ,
so between 0.02 and 0.1 ns the energy even falls slightly. The energy of a data change
clocked onto Q (0.0459 pJ rising into 23 fF) moves by 0.1% over the same range. The flop
clock pins see 0.013 to 0.050 ns (median 0.032 ns) in the own check's analysis, so a
smaller tree changes flop power by well under 1%.

We then replaced cells one size down in the loaded database (``replace_cell``, never
written back) and read power the way the own check does, and timing with the profile's
settings. The latest column is the latest rising clock arrival at a ``core_clk`` register
at slow with the derate and the kit Liberty, 2.486 ns now. The own clock report measures
2.279 ns with the platform copy, and the limit is 2.7 ns.

============================  =====  ==========  =====  ===========  ===========  ======
one size down on              cells  power (mW)  setup  hold (slow)  hold (fast)  latest
============================  =====  ==========  =====  ===========  ===========  ======
nothing (the 1.1 layout)          0      26.939  1.046        0.115       -0.010   2.486
all but the dont_touch cells   1776      25.328  0.934       -0.241       -0.100   3.311
leaf buffers and inverters     1494      25.828  0.915        0.088        0.022   2.784
leaves and the trunk buf_16    1526      25.667  0.929        0.093        0.016   2.765
============================  =====  ==========  =====  ===========  ===========  ======

Slacks and arrivals are in ns. The cells that the flow marks dont_touch (28 root, root
delay and SRAM clock buffers) were left as they are. Downsizing every other clock tree cell
saves 1.610 mW (internal 1.173, switching 0.437 from the smaller input pins), but it breaks
hold at both corners and adds 0.83 ns to the latest arrival, which puts it over the limit by
either measure. The leaves with the trunk's ``buf_16`` save 1.272 mW (4.7%) and keep hold.
Their latest arrival grows by 0.28 ns, to 2.765 ns with the kit Liberty, which is over the
limit, or to about 2.56 ns if the same growth is added to the own clock report's figure.
These are estimates without placement legality, rerouting or hold repair.

Where 5% can come from
----------------------

Almost all of the 1.347 mW must come from the clock tree buffers and inverters. They draw
6.772 mW, and one size step on most of them is worth 1.1 to 1.6 mW by the table estimate
and the in-memory trials above. The limits that bind are insertion delay, clock slew and hold rather than setup, since every
cell has more than 0.9 ns of setup slack after the step. The insertion limit leaves about
0.1 to 0.4 ns for the whole ECO depending on which Liberty judges it. A tree downsized at
the leaves and at the trunk's largest buffers reaches about 4.7%, so the target is within
reach but with little to spare. The rest has to come from the repair buffers.

The repair and timing buffers draw 1.510 mW, but only 0.214 mW of it is their own internal
power. Most of their switching power charges the wires they drive and stays when a buffer
is removed. The 1,561 of them on the scan enable and tie nets are constant in the
functional mode and draw nothing. One size step on the 1,044 larger repair buffers is
worth about 0.03 mW, so buffer removal and downsizing together can add a few tenths of a
milliwatt at most.

The other classes cannot help much:

- The flops draw 12.903 mW (11.460 mW internal), all as ``sg13g2_sdfrbp_1``, which is the
  smallest scan flop. Their power follows clock edges and data changes, and the tables above
  show almost no slew dependence, so no resizing of the tree or the flops moves it. Less of
  it needs fewer clock edges (gating) or fewer data changes, which are RTL changes.
- All 1,207 clock gates are ``sg13g2_slgcp_1`` already (1.816 mW).
- Of the logic's 23,291 cells, 23,056 are already the smallest size, and the 235 larger ones
  draw 0.023 mW in all.
- All 822 hold cells together draw 0.062 mW, so removing every one would give under 5% of
  the target.
- Leakage is 0.011 mW in all.

Note that the own check leaves the clocks ideal for power. With propagated clocks the same
window reads 26.783 mW, 0.156 mW less (0.087 mW of it in the flops, whose clock slews
become 0.022 to 0.065 ns). The ECO has to be measured the same way as the 26.939 mW, or
the comparison is off by more than a tenth of the target.

What was not checked
--------------------

The in-memory trials placed no cell, rerouted nothing and repaired no hold, and the
insertion delay after them was measured with the kit Liberty rather than the own clock
report's settings. The slack profile covers the functional mode only, not scan shift. The
hold of the SRAM hold cells at slow comes from a one-off query, not from the profile
script. Activity comes from the gate-level run without cell delays, so glitch power is left
out here as in the own check. The sign-off command was not run for this record. The same make target on the 1.2
database is in ``runs/eco2-1.rst``.
