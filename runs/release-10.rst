release-10: release 1.7 built from a clean checkout and judged at the release bars
===================================================================================

Inputs: commit 0fc9718, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=4 SIGNOFF_ARGS="--release -j 6"``, as release-9 but with
the grade's base routing ``spare_c25_tie2_net`` a second time. ``make signoff`` builds every
layout, runs the two sign-off runs one after the other in the background and the own checks of
both layouts in the foreground. The whole sign-off run of the grade's base (so-g130spares-2)
and CI (ci-18b) ran on the machine at the same time.

=============================================  ============  ===================================
step                                           wall time     result
=============================================  ============  ===================================
every layout, 1.0 to the metal-only ECOs       about 10 min  final DEFs below
``make metal-own``, ``make g130metal-own``     about 17 min  every own check passes
                                                             (own-checks-metal-2,
                                                             own-checks-g130metal-2)
``signoff run signoff/mhd_metal.toml``         1 h 11 min    SIGNOFF PASS, 31 checks
``--release -j 6`` (run metal-r17b)                          (06:43 to 07:54)
``signoff run signoff/mhd_g130_metal.toml``    1 h 10 min    SIGNOFF PASS, 31 checks
``--release -j 6`` (run g130metal-r17b)                      (07:54 to 09:04)
whole ``make signoff``                         2 h 31 min    exit status 0, from 06:33:47
                                                             to 09:04:20
=============================================  ============  ===================================

Final DEFs
----------

Every earlier release rebuilds with its recorded md5 sum (1.1 ``b065880d``, 1.2 ``bbb19cd5``,
1.3 ``beb7d7ef``, grade ``228b1d32``, 1.6 ``3fd3d688``, 1.6 grade ``0639b6ce``), and the 1.7
DEFs equal those of the working build that the base runs and own checks judged:

================  ============
1.7 base          ``0bb085c4``
1.7 grade base    ``ea4905ff``
1.7               ``ffeb5228``
1.7 grade         ``8f5bb740``
================  ============

The 117.5 MHz DEFs are those of release-9 as well.

Verdicts
--------

::

   1.7 at 117.5 MHz (metal-r17b)
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed      (setup +0.326, hold +0.057 ns)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mhd-metal: 31 passed; not applicable: rebuilt, levels, faults

   1.7 at 130 MHz (g130metal-r17b)
   PASS  parasitics   3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed      (setup +0.315, hold +0.080 ns)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mhd-g130-metal: 31 passed; not applicable: rebuilt, levels, faults

The grade's figures: setup typical +1.856, fast +2.314, shift +27.93 ns; hold typical +0.158,
slow +0.250 ns; clock slew 61.71 ps, port skew 0.155 ns; IR drop 0.043%; workload power
38.552 mW (goal 39.4); utilization 56.12%; nets rerouted 13.

Own checks (own-checks-metal-2, own-checks-g130metal-2) repeat release-9's figures: SRAM
input hold +0.110 / +0.321 ns and +0.245 / +0.779 ns, latest clock sink 2.621 and 2.471 ns,
scan through 7,030 flops on 8 chains with the 60 spare flops left out, reset from X on both
netlists, full load 25.548 and 27.557 mW with idle 9.99% and 11.20% and partial 55.25% and
55.87%, the own proofs on the stripped copies equivalent, each abstract equal to 1.6's pin by
pin, and the grade's ``t_valid`` 62 ps earlier at slow than in the grade's 1.5 model.
