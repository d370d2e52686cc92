release-9: release 1.7 built from a clean checkout, first run
==============================================================

Inputs: commit fe89d96, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=4 SIGNOFF_ARGS="--release -j 5"``. ``make signoff``
builds 1.0 to GDS, the 1.1, 1.2, 1.3 and 1.6 ECOs and the grade with its 1.6 ECO, then both
bases with spares and both metal-only ECOs. It then runs the two sign-off runs one after the
other in the background while the own checks of each layout run in the foreground. The whole
sign-off runs of the two bases (so-spares-2, so-g130spares-1) ran on the working build at the
same time.

=============================================  ============  ===================================
step                                           wall time     result
=============================================  ============  ===================================
every layout, 1.0 to the metal-only ECOs       about 10 min  final DEFs below
``make metal-own``, ``make g130metal-own``     about 35 min  every own check passes
                                                             (own-checks-metal-1,
                                                             own-checks-g130metal-1)
``signoff run signoff/mhd_metal.toml``         1 h 34 min    SIGNOFF PASS, 31 checks
``--release -j 5`` (run metal-r17)                           (04:33 to 06:07)
``signoff run signoff/mhd_g130_metal.toml``    stopped       parasitics fails on one tie net of
``--release -j 5`` (run g130metal-r17)         after 27 min  the base; every check that had run
                                                             before the stop passed
=============================================  ============  ===================================

g130metal-r17 failed the parasitics check at all three corners on ``spare_c25_tie2_net``, as
so-g130spares-1 did on the grade's base (``runs/spares-1.rst``). It was stopped once the cause
was known, after lock, design, size, structure, bench, placement, antenna, grid, crossings,
equiv, coverage, frozen, electrical, corners, slack, constrained, clocks, exceptions, sdc, lvs,
drc, macros and power had passed. The grade's base now routes that net a second time, and
release-10 repeats the whole ``make signoff`` on the commit with that change.

Final DEFs
----------

The earlier releases rebuild with their recorded md5 sums, and the 1.7 DEFs equal those of the
working build on which the early sign-off groups and the own checks ran:

================  ====================================
1.1               ``b065880d611a611a72afb1f169a6f192``
1.2               ``bbb19cd5cd9d29a0d4eabc80eea3228f``
1.3               ``beb7d7ef69f5bdf03f7b4f32d08e3431``
grade             ``228b1d32a648bf1ebd5aa4de2e7a1560``
1.6               ``3fd3d688e72bcf09c53d3a3e6cdc5930``
1.6 grade         ``0639b6ce8dbcb95544d48b9e4a5a8544``
1.7 base          ``0bb085c4``
1.7 grade base    ``33c560b3`` (spares-6)
1.7               ``ffeb5228``
1.7 grade         ``9d4c202d`` (g130metal-7)
================  ====================================

1.7 at 117.5 MHz (metal-r17)
----------------------------

Every check passes; the excerpt gives the groups that take longest and the verdict::

   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mhd-metal: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup at slow +0.326 ns (typical +2.551, fast +3.024; shift +26.83 ns), hold +0.057
(fast), +0.105 (typical), +0.150 ns (slow), clock slew 138.70 ps, port skew 0.139 ns, IR drop
0.035%, workload power 33.018 mW (goal 33.11), utilization 55.76%, coverage 99.28% of lines and
98.07% of branches, mutants 93.3% (control 95%), cells added, removed, resized and moved 0,
nets rerouted 11.

Own checks (own-checks-metal-1, own-checks-g130metal-1)
-------------------------------------------------------

=======================================  ==========================  ==========================
check                                    1.7 at 117.5 MHz            1.7 grade
=======================================  ==========================  ==========================
SRAM input hold, fast / slow             +0.110 / +0.321 ns          +0.245 / +0.779 ns
latest clock sink (limit 2.7 ns)         2.621 ns                    2.471 ns
scan shift                               7,030 flops on 8 chains,    the same
                                         60 spare flops left out
reset from X                             pass on both netlists       pass
full load, idle, partial                 25.548 mW, 9.99%, 55.25%    27.557 mW, 11.20%, 55.87%
own proof on the stripped copy           equivalent                  equivalent
abstract against 1.6                     equal pin by pin            equal pin by pin
``t_valid`` at slow against the 1.5      -                           2.862 against 2.924 ns
grade model                                                          (-62 ps)
=======================================  ==========================  ==========================
