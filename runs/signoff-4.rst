signoff-4: make signoff of release 1.1 (83b924b) from a clean checkout
======================================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: commit 83b924b, the release of 1.1, cloned into an empty folder with an empty build
folder and the lock beside it, and ``make signoff THREADS=6``, as that commit's README gives
it: release 1.0 to GDS, ``signoff run signoff/mhd.toml --record`` and the own checks on it,
then the 1.1 ECO, ``signoff run signoff/mhd_eco1.toml --record`` and ``make eco1-own``. It had
never run end to end before. Started at 20:10:42 with run signoff-5 (8 threads) beside it on
the same machine. An earlier attempt of the same command was cut off when its machine was
shut down, after the 1.0 part had passed and while the 1.1 sign-off run was under way; this
run repeats it whole.

The whole command ended at 00:11:10 with exit status 0: 4 h 0 min 28 s at 6 threads, with
signoff-5, release-4 and a CI run beside it for most of that time.

=========================================  ===========  ===========================
step                                       ended        result
=========================================  ===========  ===========================
1.0 synthesis to GDS with its ECO stage    20:12:48     2 min
``signoff run signoff/mhd.toml --record``  21:46:51     SIGNOFF PASS, 29 checks
1.0 own checks and views                   22:40        every one passes
1.1 ECO to GDS                             22:41:23     1.5 min
``signoff run signoff/mhd_eco1.toml``      00:00:03     SIGNOFF PASS, 30 checks
``--record``
``make eco1-own``                          00:11:10     every one passes
=========================================  ===========  ===========================

Nothing needed fixing: both databases came out as judged, bit for bit, and ``record``
left ``runs/signoff.csv`` of the clone unchanged, since every recorded figure equalled the
rows of signoff-3 and eco1-c.

Release 1.0
-----------

The 1.0 final DEF (md5 ``5dc9a2274a834e808f80a8c7271e4040``) is the one that signoff-5 and the
working checkout also built. The sign-off run passed, and the lock check, which signoff-3 had
nothing to compare with in its clean folder, compared the lock this time::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 167 s
   PASS  routing      6 of 6 items passed, 1673 s
   PASS  lvs          12 of 12 items passed, 2999 s
   PASS  ir           2 of 2 items passed, 3078 s
   PASS  mutants      2 of 2 items passed, 3152 s
   PASS  rtl          7 of 7 items passed, 3717 s
   PASS  gatesim      24 of 24 items passed, 4685 s
   PASS  drc          3 of 3 items passed, 5642 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed, each figure equal to own-checks-3's: 7,036 flops on 8 chains with 128
bits through each and none wrong; no X after reset on both netlists; idle, partial and full
load 2.880, 14.958 and 26.901 mW (10.70% and 55.60%); insertion 2.124 ns mean and 2.267 ns
latest; SRAM lead 0.585 to 1.047 ns at slow with 290 hold buffers in front of SRAM pins; every
view written and read back, and each check that must fail on its bad input failed.

Release 1.1
-----------

The 1.1 final DEF (md5 ``b065880d611a611a72afb1f169a6f192``) is the one that signoff-5 and the
working checkout also built, and the one under the 1.2 database. The sign-off run passed::

   PASS  lock         2 of 2 items passed
   PASS  routing      6 of 6 items passed, 1747 s
   PASS  power        4 of 4 items passed, 2485 s
   PASS  lvs          12 of 12 items passed, 2619 s
   PASS  mutants      2 of 2 items passed, 3007 s
   PASS  ir           2 of 2 items passed, 3014 s
   PASS  rtl          7 of 7 items passed, 3095 s
   PASS  gatesim      24 of 24 items passed, 3698 s
   PASS  drc          3 of 3 items passed, 4503 s
   SIGNOFF PASS mhd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``make eco1-own`` passed: the same 8 chains with none wrong, no X after reset, idle,
partial and full load 2.886, 14.980 and 26.939 mW (10.71% and 55.61%), insertion 2.137 ns
mean and 2.279 ns latest, SRAM lead 0.588 to 1.049 ns at slow and 0.240 to 0.449 ns at fast
with 290 hold buffers in front of SRAM pins and the worst SRAM input hold +0.192 ns at fast,
and every view written and read back. The clock figures of this run that 1.2 is compared
with: clock slew 60.32 ps at typical, ``core_clk`` 2.151 ns mean at the port registers with
a port skew of 0.084 ns, and 0.311 ns of skew over all registers at slow.

Against the README of 1.1
-------------------------

Every figure of the 1.1 README's targets table was read again from this run:

==================================  ==========================  ==========================
figure                              1.1 README (eco1-c, own)    signoff-4
==================================  ==========================  ==========================
setup, func, slow                   +1.381 ns                   +1.381 ns
hold, fast                          +0.087 ns                   +0.087 ns
shift output setup, slow            +27.27 ns                   +27.27 ns
scan                                7,036 flops, 8 chains       7,036 flops, 8 chains, pass
insertion, sign-off / own latest    2.151 / 2.279 ns            2.151 / 2.279 ns
final utilization                   55.5%                       55.5%
IR drop, worst rail                 0.037%                      0.037%
idle / full, partial / full         10.71%, 55.61%              10.71%, 55.61%
pulse processing time               16,407 cycles               16,407 cycles
DRC, LVS                            clean, clean                0 markers (862 rules), clean
size                                31,478 (33,081) cells       31,478 (33,081) cells
coverage, mutants                   99.1%, 97.9%; 28/30, 19/20  99.1%, 97.9%; 28/30, 19/20
gate-level simulation               24 of 24                    24 of 24
frozen                              371 added, 104 removed,     371 added, 104 removed,
                                    0 moved, 937 nets           0 moved, 937 nets
workload power                      33.95 mW                    33.95 mW
SRAM lead at slow, hold cells       0.59 to 1.05 ns, 290        0.588 to 1.049 ns, 290
rtl points on random cycles         518 of 23,468               518 of 23,468
==================================  ==========================  ==========================

For 1.0 the run also matches signoff-3 and own-checks-3 in every figure above but two: the
mutant check now catches 29 of 30 (signoff-3: 28), because the sign-off bench is the locked
1.1 bench (as in run func-b), and the rtl check rests 523 of 23,495 compare points on random
cycles (signoff-3: 522 of 23,468).
