eco3-1: release 1.3, the timing ECO on the 1.2 database with the kit's Liberty 0.1.4
=====================================================================================

Inputs: the 1.2 final database (``make eco2``; final DEF md5
``bbb19cd5cd9d29a0d4eabc80eea3228f``, the file that eco2-c judged), ``flow/eco_lib.tcl`` and
the settings in ``eco/eco3.mk`` at commit 075fe13. Command: ``make eco3 THREADS=8`` in the
working checkout, from an empty build folder (1.0 to 1.2, then the stage and the final
stage; 3 min in all, the stage itself about 30 s). ``make signoff`` from a clean checkout of
7e4bbde (run signoff-6, ``runs/signoff-6.rst``) made the same 1.3 final DEF, md5
``beb7d7ef69f5bdf03f7b4f32d08e3431``, at 6 threads, and so did the working checkout at 8.
The analysis that set the stage's aims is ``runs/lib-1.rst``; ``doc/physical.rst``, section
Library update of release 1.3, derives each setting.

Runs on this database:

=====================  ===================================================================
run                    what
=====================  ===================================================================
eco3-a                 ``signoff run signoff/mhd_eco3.toml --only
                       frozen,goals,power,ir,routing,electrical``, working checkout, while
                       the documents were written: all pass but goals, which could not read
                       the figures of the groups left out (6 of 8 items)
own-checks-eco3-1      ``make eco3-own`` in the working checkout, at 075fe13; the views made
                       again at 7e4bbde with sign-off's parasitics (``make eco3-views``)
power-3                ``make eco3-power-split`` on own-checks-eco3-1's database
views-cmp-1            ``make eco3-views-compare``: the 1.3 models on 0.1.3 and 0.1.4, and
                       the 1.2 models, side by side
eco3-b                 ``signoff run signoff/mhd_eco3.toml --record``, working checkout
eco3-c                 the same inside signoff-6, clean checkout of 7e4bbde
own-checks-eco3-2      ``make eco3-own`` inside signoff-6
release-5              ``--release`` (``runs/release-5.rst``)
=====================  ===================================================================

Goals set before the first run
------------------------------

``signoff/mhd_eco3.toml`` set its goals from lib-1 and the stage's trial runs before its
first whole sign-off run, and they were not moved: workload power at typical on 0.1.4 at most
33.06 mW (lib-1-power's 32.931 mW for 1.2 plus the 0.127 mW that the 25.59 mW full-load
target leaves), at most 600 cells added, none removed, at most 100 resized, none moved and at
most 1,500 nets rerouted.

The stage
---------

::

   eco lib before: setup 0.371 (slow), hold -0.035 (fast) -0.003 (typ) 0.067 (slow), latest clock 2.750 ns, clock slew 0.206 ns
   eco lib clock: clock round 1, 2269 sinks later than 2.620 ns, 1098 candidates, 221 without room, 0 over the slew cap, 33 one size up
   eco lib clock_round1: setup 0.362 (slow), hold -0.048 (fast) -0.023 (typ) 0.029 (slow), latest clock 2.622 ns
   eco lib hold: 356 cells added, 0 ends left for setup
   eco lib hold: setup 0.362 (slow), hold 0.060 (fast) 0.106 (typ) 0.150 (slow), latest clock 2.622 ns
   eco lib: 788 nets rewired
   eco lib routed: setup 0.367 (slow), hold 0.006 (fast) 0.101 (typ) 0.147 (slow), latest clock 2.682 ns
   eco lib routed1_round1: ... 21 one size up ... latest clock 2.629 ns
   eco lib hold: routed1 round 1, 46 cells
   eco lib routed_1: setup 0.367 (slow), hold 0.059 (fast) 0.106 (typ) 0.147 (slow), latest clock 2.626 ns
   eco lib routed_2: setup 0.367 (slow), hold 0.060 (fast) 0.106 (typ) 0.147 (slow), latest clock 2.624 ns
   eco lib after: setup 0.367 (slow), hold 0.060 (fast) 0.106 (typ) 0.147 (slow), slew 0, cap 0, fanout 0, latest clock 2.624 ns, clock slew 0.206 ns
   eco lib: 431 cells added, 59 resized, 0 removed, 0 start cells moved, 892 nets rewired, 59 clock cells upsized

(lines shortened; the stage's own timer, three corners in one session, on 0.1.4 with
sign-off's parasitics; ``build/flow/eco3/lib/summary.txt`` holds every line). The setup
repair did not run, since setup stayed above its 0.30 ns floor. The slew, capacitance and
fan-out repair found no miss by the timer's count and still put 27 buffers on nets into SRAM
pins and ahead of set and reset pins, for its own estimate of crosstalk. It flagged 13 SRAM
inputs whose slew with switching neighbours could exceed its own aim of 0.357 ns, which is 60%
of the pins' 0.595 ns limit (worst ``u_coef1.u_macro/A_DIN[6]`` at 0.468 ns, under the limit;
the 1.2 stage flagged that one pin at 0.446 ns). The added cells are 194
``sg13g2_dlygate4sd1_1``, 223 ``sg13g2_buf_1``, 12 ``sg13g2_buf_2`` and 2 ``sg13g2_buf_4``
(404 hold cells, 27 slew buffers); the resized ones are 59 clock buffers and inverters, one
step each, the root inverter behind ``core_clk`` among them (``sg13g2_inv_4`` to ``_8``).

Attempts before this one
------------------------

Four trial builds on the working checkout, with scripts that were not committed, came
before the committed stage. Their figures are the stage's timer unless a sign-off run is
named.

====================================  ==========================================  ==========================================
trial                                 what the hold section did                   result
====================================  ==========================================  ==========================================
eco3-try0                             the resizer's hold repair, every buffer     1,970 cells; cells that it upsized in place
                                      allowed, no fit test for upsized cells      overlapped their neighbours; dropped
eco3-try1                             the resizer's hold repair with delay cells  1,261 delay cells; sign-off's timing group:
                                      only, 0.08 ns margin                        hold +0.095, setup +0.483 ns; own full load
                                                                                  25.654 mW, over the 25.59 mW target
eco3-try2                             one cell an end, as committed, without the  356 cells; after routing hold +0.006 ns,
                                      repeat on the routed wires                  latest clock 2.682 ns
eco3-try3                             with the repeat after routing               hold +0.060 ns (sign-off's timing group
                                                                                  +0.0572), latest clock 2.683 ns: the clock
                                                                                  step refused every cell after routing,
                                                                                  because its slew bound counted the pins
                                                                                  already over the cap
eco3-1                                the committed stage, slew bound fixed       below
====================================  ==========================================  ==========================================

1.2 on 0.1.3, 1.2 on 0.1.4 and 1.3 on 0.1.4
--------------------------------------------

Sign-off figures are one corner a run, as sign-off times them; own figures are named by
their run. Standard-cell power is at typical over the own full-load window, with the kit's
0.1.4 typical file in all three columns, since the own power check read it from 1.0 on.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 on 0.1.3
     - 1.2 on 0.1.4
     - 1.3 on 0.1.4
     - runs
   * - setup, func, slow / typical / fast (bar +0.25 at slow)
     - +0.767 / +2.732 / +3.171 ns
     - +0.488 / +2.569 / +3.049 ns
     - +0.485 / +2.526 / +3.020 ns
     - eco2-c, lib-1, eco3-c
   * - setup, shift, slow (output setup at 25 MHz)
     - +26.834 ns
     - +26.842 ns
     - +26.783 ns
     - eco2-c, lib-1, eco3-c
   * - hold, func and shift, slow / typical / fast (bar +0.05 at fast)
     - +0.180 / +0.115 / +0.067 ns
     - -0.006 / -0.036 / -0.037 ns (15 ends miss at fast)
     - +0.152 / +0.106 / +0.057 ns
     - eco2-c, lib-1, eco3-c
   * - worst hold end at fast
     - ``u_echo_read.sample[8]`` to a lane's scan input
     - ``scan_in[6]`` to ``u_integrate.stored_high[127]``
     - ``u_track_unit.u_fifo.map_params[45]`` to ``u_track_unit.sweep_misses[4]``
     - eco2-c, lib-1, eco3-c
   * - SRAM input hold, worst, fast / slow
     - +0.180 / +0.535 ns
     - +0.123 / +0.411 ns
     - +0.110 / +0.321 ns (``u_track``)
     - own-checks-eco2-2, lib-1, own-checks-eco3-1
   * - SRAM clock lead, fast / slow, no derate
     - 0.301 to 0.511 / 0.740 to 1.205 ns
     - 0.321 to 0.545 / 0.807 to 1.304 ns
     - 0.321 to 0.545 / 0.780 to 1.277 ns
     - own-checks-eco2-2, lib-1, own-checks-eco3-1
   * - clock insertion, latest, own report on sign-off's parasitics (limit 2.7 ns)
     - 2.648 ns
     - 2.750 ns
     - 2.624 ns (mean over ``core_clk`` registers 2.460)
     - lib-1, lib-1, own-checks-eco3-1
   * - ``core_clk`` at the port registers, mean at slow with derate; port skew
     - 2.302 ns; 0.172 ns
     - 2.305 ns; 0.172 ns
     - 2.242 ns; 0.138 ns
     - eco2-c, lib-1, eco3-c
   * - skew over all registers, slow
     - 0.495 ns
     - 0.496 ns
     - 0.410 ns
     - eco2-c, lib-1, eco3-c
   * - clock slew, typical (limit 150 ps)
     - 125.75 ps
     - 130.63 ps
     - 130.63 ps
     - eco2-c, lib-1, eco3-c
   * - slew, capacitance, fan-out
     - pass
     - pass
     - pass
     - eco2-c, lib-1, eco3-c
   * - full load
     - 25.463 mW
     - 25.463 mW (the same check)
     - 25.540 mW (+0.077, +0.30%; target at most 25.59)
     - own-checks-eco2-2, own-checks-eco3-1
   * - idle; idle / full (rebuild margin 14.0%)
     - 2.524 mW; 9.91%
     - the same
     - 2.553 mW; 10.00%
     - own-checks-eco2-2, own-checks-eco3-1
   * - partial; partial / full (rebuild margin 59.0%)
     - 14.059 mW; 55.21%
     - the same
     - 14.112 mW; 55.25%
     - own-checks-eco2-2, own-checks-eco3-1
   * - clock tree buffers and inverters; hold cells
     - 5.363 mW; 0.043 mW (261 cells)
     - the same
     - 5.405 mW; 0.078 mW (665 cells)
     - power-2, power-3
   * - workload power, typical, macros included (sign-off; goal at most 33.06 mW for 1.3)
     - 32.354 mW
     - 32.931 mW
     - 33.011 mW
     - eco2-c, lib-1-power, eco3-c
   * - cell area
     - 835,629 um2
     - the same
     - 840,631 um2 (+5,002)
     - eco2-c, eco3-c
   * - hold cells
     - 261
     - 261
     - 665 (404 added)
     - power-2, power-3
   * - cells added, removed, resized, moved (against the release before)
     - 14, 561, 2,805, 0
     - none
     - 431, 0, 59, 0
     - eco2-c, eco3-c
   * - nets rerouted
     - 5,918
     - none
     - 1,028
     - eco2-c, eco3-c
   * - static IR drop, worst rail (limit 3%)
     - 0.035%
     - not run
     - 0.035%
     - eco2-c, eco3-c

The repair cost 0.077 mW of full-load standard-cell power against 1.2's 25.463 mW: 0.042 mW
in the clock tree, where 59 cells grew a size, and 0.035 mW in the 404 new hold cells
(power-3 against power-2). Both ratios rose by less than 0.05 points. Setup at slow is
+0.485 ns against +0.488 ns for 1.2 on 0.1.4: the hold cells cost it nothing on the worst
path.

What was not checked
--------------------

* The stage's timer reads all three corners in one session, and its hold figures at typical
  and slow differ from sign-off's on the scan ports because the port budgets' reference pin
  is chosen per session; the ends behind scan inputs got a wider margin for that. At fast the
  stage read +0.060 ns and sign-off +0.057 ns.
* Why the first routing moved the latest sink by 60 ps was not traced to the sink
  (``doc/physical.rst``, section Library update of release 1.3, gives the likely cause).
* The 13 SRAM inputs over the crosstalk estimate's aim (60% of the pin limit) were not
  repaired; none is over the pin limit, and no sign-off limit covers crosstalk.
* The chip-level mix of a 0.1.3 chip around the 0.1.4 views was not timed; views-cmp-1 gives
  the arcs' difference only.
* Releases 1.0 and 1.1 were not timed on 0.1.4.
