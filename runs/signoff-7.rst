signoff-7: make signoff of releases 1.3 and 1.4 from a clean checkout
======================================================================

Inputs: commit 33d95c8, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=6``, as the README gives it. From 06:02:03 to 07:53:30,
1 h 51 min 27 s in all, exit status 0, with the release run release-6 and two CI runs beside
it on the same machine for its first hour. Timing is on the kit's standard-cell Liberty 0.1.4
in the 1.3 steps and the grade, and on the platform's 0.1.3 in the 1.0 to 1.2 builds.

=========================================  ===========  ===========================
step                                       wall time    result
=========================================  ===========  ===========================
1.0 to GDS, 1.1 ECO, 1.2 power recovery,   6 min 48 s   final DEFs equal to
1.3 timing ECO                                          signoff-6's
the grade from synthesis to GDS            2 min 40 s   final DEF equal to the
                                                        working checkout's g130-2
``signoff run signoff/mhd_eco3.toml``      51 min 55 s  SIGNOFF PASS (run eco3-d)
``--record``
``make eco3-own``                          8 min 36 s   every own check passes
                                                        (run own-checks-eco3-3)
``signoff run signoff/mhd_g130.toml``      35 min 31 s  SIGNOFF PASS (run g130-c)
``--record``
``make g130-own``                          5 min 57 s   every own check passes
                                                        (run own-checks-g130-3)
=========================================  ===========  ===========================

The final DEFs of this build have the md5 sums ``b065880d611a611a72afb1f169a6f192`` (1.1),
``bbb19cd5cd9d29a0d4eabc80eea3228f`` (1.2) and ``beb7d7ef69f5bdf03f7b4f32d08e3431`` (1.3), as in
signoff-6, so the released builds did not change. The grade's final DEF,
``228b1d32a648bf1ebd5aa4de2e7a1560``, is the file of the working checkout's g130-2, built there
at 8 threads. The GDS files differ from the working checkout's by md5, because the stream
carries its date, and are equal to them shape by shape (``make compare-gds``, for 1.3 and the
grade).

Sign-off of the grade (g130-c)
------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 227 s
   PASS  routing      6 of 6 items passed, 597 s
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 1297 s
   PASS  rtl          7 of 7 items passed, 1628 s
   PASS  gatesim      24 of 24 items passed, 1853 s
   PASS  drc          3 of 3 items passed, 2265 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mhd-g130: 30 passed; not applicable: rebuilt, levels, faults, record

(the other 21 checks also passed; excerpt of the run's log). ``record`` wrote the clone's
``runs/signoff.csv`` without a change to the mhd-g130 rows that g130-a had written, and every
figure of the two report files is equal but the RTL simulation's run time:

=====================================  ==========================================
figure (0.1.4, 7.69 ns)                g130-c
=====================================  ==========================================
setup, func, slow / typical / fast     +0.658 / +1.858 / +2.319 ns; worst
                                       ``u_track_unit.sweep_index[4]`` to a clock
                                       gate of the track unit
hold, func and shift, slow / typical   +0.249 / +0.158 / +0.080 ns
/ fast
shift, slow                            setup +27.93 ns
clock slew, typical                    61.71 ps (limit 150)
``core_clk`` at the port registers     2.140 ns mean at slow, port skew 0.155 ns
skew over all registers                0.255 ns
workload power, typical                38.546 mW (goal at most 39.4)
cell area, utilisation                 852,739 um2, 55.42%
frozen against the 1.3 final DEF       pins, pin order and outline equal
IR drop, worst rail                    0.043% (0.521 mV)
DRC, LVS, router violations            0 (862 rules), clean, 0
coverage, mutants                      99.1% lines, 97.9% branches; 28 of 30 and
                                       19 of 20
rtl                                    298 of 23,468 compare points on 20,000
                                       random cycles
=====================================  ==========================================

Sign-off of 1.3 (eco3-d)
------------------------

``signoff run signoff/mhd_eco3.toml --record`` on the rebuilt 1.3 database gave SIGNOFF PASS,
30 checks passed, with every figure equal to eco3-c's but the RTL simulation's run time, and
no change to the mhd-eco3 rows. Its own checks (own-checks-eco3-3) repeated own-checks-eco3-2:
scan shift, reset from X, idle 10.00% and partial 55.25%, latest clock sink 2.624 ns, SRAM
input hold +0.110 ns at fast, views read back. The grade's own checks (own-checks-g130-3)
repeated own-checks-g130-2: scan shift through all eight chains, reset from X, full load
30.153 mW, idle 10.25% and partial 55.38%, latest clock sink 2.470 ns, SRAM input hold
+0.245 ns at fast, branch arrivals as in ``doc/physical.rst``, views read back with hold
+0.080 ns at fast, and the abstract equal to 1.3's for a drop-in.
