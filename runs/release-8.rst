release-8: release 1.6 built from a clean checkout and judged at the release bars
==================================================================================

Inputs: commit 0959d83, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=4 SIGNOFF_ARGS="--release -j 5"``. ``make signoff``
builds 1.0 to GDS, the 1.1, 1.2, 1.3 and 1.6 ECOs and the grade from synthesis with its 1.6
ECO, then runs the two sign-off runs side by side while the own checks of each layout run one
after the other. Nothing else ran on the machine but the layout pictures (a minute).

=============================================  ============  ===================================
step                                           wall time     result
=============================================  ============  ===================================
1.0 to GDS, 1.1 to 1.3 and 1.6 ECOs, the       about 9 min   final DEFs below
grade from synthesis and its 1.6 ECO
``make eco4-own``, then ``make g130eco1-own``  about 30 min  every own check passes
                                                             (own-checks-eco4-2,
                                                             own-checks-g130eco1-2)
``signoff run signoff/mhd_eco4.toml``          1 h 39 min    30 checks pass; the record check
``--release -j 5``                                           fails (run eco4-r16)
``signoff run signoff/mhd_g130_eco1.toml``     1 h 37 min    the same (run g130eco1-r16)
``--release -j 5``
whole ``make signoff``                         1 h 48 min    exit status 2, from 22:03:54 to
                                                             23:52:23
=============================================  ============  ===================================

The two sign-off runs side by side took longer than release-7's two in a row (37 and 38 min
each): their mutant and gate-level steps, about 55 minutes each, shared the cores with each
other and with the own checks.

Final DEFs
----------

The earlier releases rebuild with the md5 sums of signoff-7, and the 1.6 DEFs equal those of the
ECO runs eco4-2 and g130eco1-2:

=========  ====================================
1.1        ``b065880d611a611a72afb1f169a6f192``
1.2        ``bbb19cd5cd9d29a0d4eabc80eea3228f``
1.3        ``beb7d7ef69f5bdf03f7b4f32d08e3431``
grade      ``228b1d32a648bf1ebd5aa4de2e7a1560``
1.6        ``3fd3d688e72bcf09c53d3a3e6cdc5930``
1.6 grade  ``0639b6ce8dbcb95544d48b9e4a5a8544``
=========  ====================================

1.6 at 117.5 MHz (eco4-r16)
---------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  crossings    5 of 5 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  placement    3 of 3 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  grid         7 of 7 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  corners      12 of 12 items passed, 216 s
   PASS  slack        36 of 36 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  frozen       5 of 5 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 438 s
   PASS  constrained  19 of 19 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 439 s
   PASS  sdc          21 of 21 items passed, 452 s
   PASS  lvs          12 of 12 items passed, 1229 s
   PASS  power        4 of 4 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 1567 s
   PASS  routing      6 of 6 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  rtl          7 of 7 items passed, 2158 s
   PASS  macros       15 of 15 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 5827 s
   PASS  gatesim      24 of 24 items passed, 5927 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mhd-eco4 (not signed off): 30 passed; failed: record; not applicabl

1.6 grade at 130 MHz (g130eco1-r16)
-----------------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 70 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  crossings    5 of 5 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  electrical   19 of 19 items passed, 159 s
   PASS  slack        36 of 36 items passed, 161 s
   PASS  corners      12 of 12 items passed, 163 s
   PASS  clocks       16 of 16 items passed, 258 s
   PASS  constrained  19 of 19 items passed, 258 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  frozen       5 of 5 items passed, 259 s
   PASS  sdc          21 of 21 items passed, 260 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  macros       15 of 15 items passed, 1344 s
   PASS  routing      6 of 6 items passed, 1406 s
   PASS  lvs          12 of 12 items passed, 1552 s
   PASS  power        4 of 4 items passed, 1790 s
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  rtl          7 of 7 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 5775 s
   PASS  gatesim      24 of 24 items passed, 5799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mhd-g130-eco1 (not signed off): 30 passed; failed: record; not appl

Every check of the release bars passed on both layouts but ``record``, which compares the main
figures with ``runs/signoff.csv`` and found no row for either new configuration:
``error run: runs/signoff.csv has no row for mhd-eco4: run once with --record, and commit it``.
The releases before 1.6 had a ``--record`` run of the same database first (eco3-c before
release-5). So neither 1.6 configuration is signed off by this run.

The runs rec-eco4 and rec-g130eco1 then ran ``signoff run <configuration> --record -j 7 --only
lock,design,size,structure,bench,placement,routing,slack,constrained,exceptions,power`` on the same
build. Each wrote the 16 main figures to ``runs/signoff.csv``, committed as they were written,
and every group passed. A second ``signoff run <configuration> --release -j 6`` of each configuration on the same
build, with those rows, ran side by side from 00:03 to 01:35 and gave ``SIGNOFF PASS mhd-eco4:
31 passed`` (run eco4-r16b) and ``SIGNOFF PASS mhd-g130-eco1: 31 passed`` (run g130eco1-r16b),
with ``record 18 of 18 items passed`` and every figure of the table below.

Figures
-------

=========================================  =====================  =====================
figure                                     eco4-r16               g130eco1-r16
=========================================  =====================  =====================
setup, func, slow / typical / fast         +0.166 / +2.548 /      +0.059 / +1.859 /
                                           +3.023 ns              +2.320 ns
setup, shift, slow                         +26.812 ns             +27.932 ns
hold, slow / typical / fast                +0.150 / +0.105 /      +0.249 / +0.158 /
                                           +0.058 ns              +0.080 ns
clock slew, port skew, register skew       136.93 ps, 0.139 ns,   61.71 ps, 0.155 ns,
                                           0.412 ns               0.256 ns
workload power, typical                    33.013 mW              38.546 mW
IR drop                                    0.035%                 0.043%
utilization, logic cells, placed cells     55.23%, 31,515,        55.59%, 31,856,
                                           44,205                 43,116
cells added, removed, resized, moved       804, 153, 5, 0         764, 140, 0, 0
nets rerouted                              2,074                  1,928
lines, branches                            99.28%, 98.07%         99.28%, 98.07%
mutants (all, control)                     28 of 30, 19 of 20     28 of 30, 19 of 20
pulse                                      16,407 cycles          16,407 cycles
rtl check on random cycles                 303 of 23,450 points   298 of 23,450 points
=========================================  =====================  =====================

Own checks
----------

own-checks-eco4-2 and own-checks-g130eco1-2 pass every check:

===================================  =====================  =====================
check                                1.6                    1.6 grade
===================================  =====================  =====================
SRAM input hold, fast / slow         +0.110 / +0.320 ns     +0.245 / +0.779 ns
latest clock sink (limit 2.7 ns)     2.621 ns               2.471 ns
scan shift                           7,030 flops on 8       7,030 flops on 8
                                     chains, 0 wrong        chains, 0 wrong
reset from X                         pass                   pass
full load, idle, partial             25.542 mW, 9.99%,      27.551 mW, 11.20%,
                                     55.25%                 55.87%
abstract against its release's       equal for a drop-in    equal for a drop-in
===================================  =====================  =====================

Not run
-------

``make signoff-1.0`` to ``signoff-1.3`` and ``signoff-g130`` were not run; their databases were
rebuilt with the sums above. The release runs skip the kit's extra DRC rules and density, as
every release run has.
