eco2-1: release 1.2, the power recovery on the 1.1 database
==========================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: the 1.1 final database of run eco1-2 (rebuilt by ``make eco1`` from a clean
checkout), ``flow/eco_power.tcl`` and the settings in ``eco/eco2.mk`` at commit da03efa.
Command: ``make eco2 FLOW_BUILD=build/clean2-build/flow THREADS=4`` (2 min). The sign-off
runs eco2-a (``--only frozen,equiv,slack,clocks,electrical``) and eco2-frozen (``--only
frozen``, after ``make eco2-frozen`` had written the removed cells into the configuration)
judged that build while the stage was written, and own-checks-eco2-1 ran ``make eco2-own`` on
it. ``make signoff`` from a clean checkout of c65d085 (run signoff-5, ``runs/signoff-5.rst``)
rebuilt 1.0, 1.1 and 1.2 into an empty folder, gave the same stage log line for line, and
judged the result: the whole sign-off run eco2-c and the own checks own-checks-eco2-2.
The analysis that chose the changes is ``runs/power-1.rst``; ``doc/physical.rst``, section
Power recovery of release 1.2, derives each setting.

Goals set before the first run
------------------------------

``signoff/mhd_eco2.toml`` set its goals from the analysis before the stage first ran and
they were not moved: workload power at typical at most 32.49 mW (1.1 read 33.95 mW in
eco1-c; the analysis put 1.1 to 1.6 mW of the saving in the clock tree, and the macros' 4.84
mW does not change), at most 100 cells added, 700 removed, 3,500 resized, none moved and
6,000 nets rerouted.

The stage
---------

::

   eco power before: setup 1.392 (slow), hold 0.086 (fast), latest clock 2.453 ns, clock slew 0.098 ns
   eco power clock: step 1, 1776 cells down, back 0 for slew, 90 for insertion, 67 for hold
   eco power clock: step 2, 1076 cells down, back 203 for slew, 77 for insertion, 71 for hold
   eco power clock: 1619 of 1776 clock cells smaller
   eco power hold cells: 813 hold cells, 604 with spare slack
   eco power hold cells: 561 removed
   eco power data: 1195 cells with slack above 0.800 ns, 1186 one size down
   eco power: 14 cells added, 2805 resized, 561 removed, 0 start cells moved, 4870 nets rewired
   eco power clock: after routing, round 1, 15 clock cells back one size
   eco power after: setup 0.663 (slow), hold 0.065 (fast), slew 0, cap 0, fanout 0, latest clock 2.648 ns, clock slew 0.200 ns

(lines shortened; the stage's own timer with sign-off's parasitic scaling and the technology
LEF's cut resistances). The 14 added cells are buffers that the slew repair after the
hold-cell removals inserted: 4 slew misses, and 12 nets into SRAM pins that needed sharper
edges. The final hold repair did not run, since no end read below 0.06 ns. That repair also
warned that ``u_coef1.u_macro/A_DIN[6]`` has 0.446 ns of slew where it aims under
0.357 ns; sign-off reads 0.451 ns there against the pin's limit of 0.595 ns, and its macro
pin and electrical checks pass (eco2-c). No start cell moved. The stage's power column, with
propagated clocks, fell from 26.788 to 25.212 mW.

Sign-off and own checks
-----------------------

``make signoff`` on a clean checkout (run signoff-5, ``runs/signoff-5.rst``) judged the 1.2
database with the whole sign-off run eco2-c: SIGNOFF PASS, 30 checks, with the frozen table
(6 of 6) and the eight goals met::

   PASS  slack        36 of 36 items passed, 319 s
   PASS  frozen       6 of 6 items passed, 546 s
   PASS  drc          3 of 3 items passed, 5706 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mhd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of the same run (own-checks-eco2-2) passed: scan shift through all 8 chains,
no X after reset on both netlists, both power ratios, insertion, SRAM lead and hold, and the
views with their read-back. The release run release-4 (``--release``) then judged the same
database with the release bars (``runs/release-4.rst``).

1.1 against 1.2
---------------

Power is standard-cell power at the typical corner over the own full-load window, unless
the row says otherwise. The 1.1 class split is run power-1 on own-checks-eco1-1's database,
the 1.2 one run power-2 on own-checks-eco2-2's; both add up to the own check's figure.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - runs
   * - full load
     - 26.939 mW
     - 25.463 mW (-5.48%; target at most 25.59)
     - own-checks-eco1-1, own-checks-eco2-2
   * - idle
     - 2.886 mW
     - 2.524 mW (-12.5%)
     - own-checks-eco1-1, own-checks-eco2-2
   * - partial load
     - 14.980 mW
     - 14.059 mW (-6.1%)
     - own-checks-eco1-1, own-checks-eco2-2
   * - idle / full (limit 15%, rebuild margin 14.0%)
     - 10.71%
     - 9.91%
     - own-checks-eco1-1, own-checks-eco2-2
   * - partial / full (limit 60%, rebuild margin 59.0%)
     - 55.61%
     - 55.21%
     - own-checks-eco1-1, own-checks-eco2-2
   * - clock tree buffers and inverters
     - 6.772 mW (3,160 cells)
     - 5.363 mW (3,160 cells)
     - power-1, power-2
   * - clock gates
     - 1.816 mW
     - 1.811 mW
     - power-1, power-2
   * - flops
     - 12.903 mW
     - 12.899 mW
     - power-1, power-2
   * - hold cells
     - 0.062 mW (822 cells)
     - 0.043 mW (261 cells)
     - power-1, power-2
   * - repair and timing buffers
     - 1.510 mW (6,788 cells)
     - 1.475 mW (6,802 cells)
     - power-1, power-2
   * - combinational logic
     - 3.875 mW
     - 3.872 mW
     - power-1, power-2
   * - workload power, typical, macros included (sign-off)
     - 33.95 mW
     - 32.35 mW (goal at most 32.49)
     - eco1-c, eco2-c
   * - setup slack, func at slow (floor +0.5)
     - +1.381 ns
     - +0.767 ns
     - eco1-c, eco2-c
   * - hold slack, fast, func and shift (floor +0.05)
     - +0.087 ns
     - +0.067 ns
     - eco1-c, eco2-c
   * - cell area
     - 854,894 um2
     - 835,629 um2 (-2.3%)
     - eco1-c, eco2-c
   * - hold cells
     - 822
     - 261
     - power-1, power-2
   * - cells added, removed, resized, moved (against the release before)
     - 371, 104, 0, 0
     - 14, 561, 2,805, 0
     - eco1-c, eco2-c
   * - nets rerouted
     - 937
     - 5,918
     - eco1-c, eco2-c
   * - clock insertion at slow, mean and latest (limit 2.7 ns)
     - 2.137 / 2.279 ns
     - 2.293 / 2.494 ns
     - own-checks-eco1-1, own-checks-eco2-2
   * - ``core_clk`` at the port registers, slow with derate
     - 2.151 ns mean
     - 2.302 ns mean, port skew 0.172 ns
     - eco1-c, eco2-c
   * - clock slew, typical (limit 150 ps)
     - 60.32 ps
     - 125.75 ps
     - signoff-4, eco2-c
   * - SRAM clock lead, no derate
     - 0.588 to 1.049 ns at slow, 0.240 to 0.449 ns at fast
     - 0.740 to 1.205 ns at slow, 0.301 to 0.511 ns at fast
     - own-checks-eco1-1 and signoff-4 (fast), own-checks-eco2-2
   * - worst SRAM input hold at fast, hold cells in front of SRAM pins
     - +0.192 ns, 290 cells
     - +0.180 ns, 1 cell
     - signoff-4, own-checks-eco2-2
   * - static IR drop, worst rail (limit 3%)
     - 0.037%
     - 0.035%
     - eco1-c, eco2-c
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - eco1-c, eco2-c

Both ratios fell, although full load fell: the clock tree, which the stage shrank most, also
runs in idle and partial load, so idle fell by 12.5% and partial by 6.1%, more than full
load's 5.5%. A lower full load raises both ratios only where the saving lies in the data
path alone.

What was not checked
--------------------

The stage picks its changes with its own timer. It read setup 0.10 ns below sign-off here
(+0.663 against +0.767 in eco2-a), the other way round from 1.1, and hold within 2 ps. No
second attempt was made: the first stage that passed every bar met the 5% target, and the
floors were not tightened to find more.

The own power check keeps the clocks ideal, as in 1.0 and 1.1; the stage's figure with
propagated clocks read 0.15 mW lower. Sign-off's workload power comes from its own run of the
workload and includes the macros. No per-branch clock arrival report was made to show how far a gated branch moved
against the rest (design review row 47): the hold check at fast in both modes stands in for
it.

Found later (run lib-1): the own insertion figures in the table above read the flow's final
SPEF, whose via resistances are ten times lower than the technology LEF's. With sign-off's
parasitics the same report gives 2.648 ns latest for 1.2, the stage's own figure, so 1.2 was
52 ps under the 2.7 ns limit, not 0.2 ns.
