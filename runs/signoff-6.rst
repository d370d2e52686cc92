signoff-6: make signoff of release 1.3 from a clean checkout
============================================================

Inputs: commit 7e4bbde, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=6``, as the README gives it. From 02:41:18 to 03:50:12,
1 h 8 min 54 s in all, exit status 0, with the working checkout's ``--record`` run eco3-b, a
CI run and the views of own-checks-eco3-1 beside it on the same machine. Timing is on the
kit's standard-cell Liberty 0.1.4 in the 1.3 steps and on the platform's 0.1.3 in the 1.0 to
1.2 builds.

=========================================  ===========  ===========================
step                                       wall time    result
=========================================  ===========  ===========================
1.0 to GDS, 1.1 ECO, 1.2 power recovery,   4 min 18 s   the stage logs of eco2-1 and
1.3 timing ECO                                          eco3-1, every count and figure
                                                        alike
``signoff run signoff/mhd_eco3.toml``      56 min 26 s  SIGNOFF PASS (run eco3-c)
``--record``
``make eco3-own``                          8 min 10 s   every own check passes
                                                        (run own-checks-eco3-2)
=========================================  ===========  ===========================

The final DEFs of this build have the md5 sums ``b065880d611a611a72afb1f169a6f192`` (1.1),
``bbb19cd5cd9d29a0d4eabc80eea3228f`` (1.2, the file that eco2-c judged) and
``beb7d7ef69f5bdf03f7b4f32d08e3431`` (1.3), and the working checkout's ``make eco3`` at 8
threads (eco3-1) made the same 1.3 file.

Sign-off (eco3-c)
-----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  frozen       5 of 5 items passed, 285 s
   PASS  clocks       16 of 16 items passed, 350 s
   PASS  routing      6 of 6 items passed, 958 s
   PASS  lvs          12 of 12 items passed, 1512 s
   PASS  rtl          7 of 7 items passed, 2131 s
   PASS  power        4 of 4 items passed, 2451 s
   PASS  ir           2 of 2 items passed, 2632 s
   PASS  mutants      2 of 2 items passed, 2727 s
   PASS  gatesim      24 of 24 items passed, 3296 s
   PASS  drc          3 of 3 items passed, 3385 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mhd-eco3: 30 passed; not applicable: rebuilt, levels, faults, record

(the other 18 checks also passed; excerpt of the run's log). ``record`` wrote 16 figures to
the clone's ``runs/signoff.csv``. They equal the rows that eco3-b wrote in the working
checkout, which were committed at af99f9a, and every figure of the two report files is equal
but the RTL simulation's run time.

=====================================  ==========================================
figure (0.1.4)                         eco3-c
=====================================  ==========================================
setup, func, slow / typical / fast     +0.485 / +2.526 / +3.020 ns; worst
                                       ``u_scale.out_phasor_q[2]`` to
                                       ``u_rotate.product_iq[24]``
hold, func and shift, slow / typical   +0.152 / +0.106 / +0.057 ns; worst at fast
/ fast                                 ``u_track_unit.u_fifo.map_params[45]`` to
                                       ``u_track_unit.sweep_misses[4]``
shift, slow                            setup +28.76 ns, output setup +26.78 ns
clock slew, typical                    130.63 ps (limit 150)
``core_clk`` at the port registers     2.242 ns mean at slow, port skew 0.138 ns
skew over all registers                0.410 ns
workload power, typical                33.011 mW (goal at most 33.06)
cell area, utilisation                 840,631 um2, 55.05%
frozen against the 1.2 final DEF       431 added, 0 removed, 59 resized, 0 moved,
                                       1,028 nets rerouted
IR drop, worst rail                    0.035% (0.422 mV)
DRC, LVS, router violations            0, clean, 0
coverage, mutants                      99.1% lines, 97.9% branches; 28 of 30 and
                                       19 of 20
rtl                                    518 of 23,468 compare points on 20,000
                                       random cycles
=====================================  ==========================================

Goals (set before the first whole run, from lib-1 and the stage's trials): power 33.011 mW
(at most 33.06), 431 cells added (600), 0 removed (0), 59 resized (100), 0 moved (0), 1,028
nets rerouted (1,500).

Own checks (own-checks-eco3-2)
------------------------------

``make eco3-own`` on the same build, on 0.1.4 with sign-off's parasitics: scan shift through
all 8 chains (7,036 flops), no X after reset on the synthesized and the final netlist, idle
2.553, partial 14.112 and full load 25.540 mW (10.00% and 55.25%), insertion 2.624 ns latest
at ``u_track_unit.predicted[12][0]`` and 2.460 ns mean, SRAM lead 0.321 to 0.545 ns at fast
and 0.780 to 1.277 ns at slow with the worst input hold +0.110 and +0.321 ns (``u_track``),
and the views built with sign-off's parasitics and read back (netlist: setup +0.367 ns at
slow, hold +0.050 ns at fast; models: hold +0.359 ns at slow, +0.122 ns at fast). Every
figure equals own-checks-eco3-1's.
