release-11: release 1.8 built from a clean checkout and judged at the release bars
==================================================================================

Inputs: commit a984969, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=4 SIGNOFF_ARGS="--release -j 6"``. ``make signoff``
builds every layout, runs the two sign-off runs one after the other in the background and the
own checks of both layouts in the foreground. CI (ci-19a, 37 passed) and the last runs on the
working build ran on the machine at the same time for the first half hour.

=============================================  ============  ===================================
step                                           wall time     result
=============================================  ============  ===================================
every layout, 1.0 to the 1.8 metal-only ECOs   21 min        final DEFs below
``make eco5-own``, ``make g130eco5-own``       about 1 h     every own check passes
                                                             (own-checks-eco5-2,
                                                             own-checks-g130eco5-2)
``signoff run signoff/mhd_eco5.toml``          1 h 15 min    SIGNOFF PASS, 31 checks
``--release -j 6`` (run eco5-r18)                            (21:29 to 22:44)
``signoff run signoff/mhd_g130_eco5.toml``     1 h 18 min    SIGNOFF PASS, 31 checks
``--release -j 6`` (run g130eco5-r18)                        (22:44 to 00:02)
whole ``make signoff``                         2 h 54 min    exit status 0, from
                                                             21:07:39 to 00:01:54
=============================================  ============  ===================================

Final DEFs
----------

Every earlier release rebuilds with its recorded md5 sum (1.1 ``b065880d``, 1.2 ``bbb19cd5``,
1.3 ``beb7d7ef``, grade ``228b1d32``, 1.6 ``3fd3d688``, 1.6 grade ``0639b6ce``, 1.7 bases
``0bb085c4`` and ``ea4905ff``, 1.7 ``ffeb5228`` and ``8f5bb740``), and the 1.8 DEFs equal those
of the working build that eco5-1 and g130eco5-1 recorded: ``b64fd528`` (117.5 MHz) and
``b57717da`` (grade).

Verdicts
--------

::

   1.8 at 117.5 MHz (eco5-r18)
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed      (setup +0.326, hold +0.057 ns)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mhd-eco5: 31 passed; not applicable: rebuilt, levels, faults

   1.8 at 130 MHz (g130eco5-r18)
   PASS  parasitics   3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        10 of 10 items passed      (setup +0.315, hold +0.080 ns)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mhd-g130-eco5: 31 passed; not applicable: rebuilt, levels, faults

Figures at 117.5 MHz: setup typical +2.561, fast +3.022, shift +26.810 ns; hold typical
+0.105, slow +0.150 ns; clock slew 138.70 ps, port skew 0.139 ns; IR drop 0.035%; workload
power 33.018 mW (goal 33.11); lines 99.28%, branches 98.06%, mutants 28 of 30 and 19 of 20;
nets rerouted 40, no cell added, removed, resized or moved. The grade's: setup typical
+1.809, fast +2.289, shift +27.930 ns (1.7: +1.856 and +2.314, the typical and fast ends now
at ``t_ready``, whose input gained 5.6 fF beside a new wire); hold typical +0.157, slow +0.249
ns; clock slew 61.71 ps, port skew 0.155 ns; IR drop 0.043%; workload power 38.552 mW (goal
39.4); nets rerouted 37, no cell added, removed, resized or moved.

Own checks (own-checks-eco5-2, own-checks-g130eco5-2): SRAM input hold +0.110 / +0.321 ns and
+0.245 / +0.779 ns, latest clock sink 2.621 and 2.471 ns, scan through 7,030 flops on 8 chains
with the 60 spare flops left out, reset from X on both netlists, full load 25.548 and
27.558 mW with idle 9.99% and 11.20% and partial 55.25% and 55.87%, the own proofs on the
stripped copies equivalent, each abstract equal to 1.7's pin by pin, the grade's ``t_valid``
59 ps earlier at slow than in the grade's 1.5 model (2.866 against 2.924 ns), and the pin reset
check passing both 1.8 netlists and 1.8's RTL and failing 1.7's.
