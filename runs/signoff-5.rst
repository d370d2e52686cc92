signoff-5: make signoff of release 1.2 from a clean checkout
============================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: commit c65d085, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=8``, as the README gives it. From 20:10:42 to 22:11:45,
2 h 1 min in all, exit status 0, with run signoff-4 (6 threads) beside it on the same
machine.

=========================================  ===========  ===========================
step                                       wall time    result
=========================================  ===========  ===========================
1.0 to GDS, 1.1 ECO, 1.2 power recovery    4 min 13 s   the stage log of eco2-1,
                                                        every count and figure alike
``signoff run signoff/mhd_eco2.toml``      95 min       SIGNOFF PASS (run eco2-c)
``--record``
``make eco2-own``                          21 min       every own check passes
                                                        (run own-checks-eco2-2)
=========================================  ===========  ===========================

The 1.2 final DEF that this run judged has md5 ``bbb19cd5cd9d29a0d4eabc80eea3228f``, and the
working checkout's ``make eco2`` for release-4 made the same file; the 1.1 final DEF under it
has ``b065880d611a611a72afb1f169a6f192``.

Sign-off (eco2-c)
-----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 542 s
   PASS  frozen       6 of 6 items passed, 546 s
   PASS  routing      6 of 6 items passed, 1828 s
   PASS  lvs          12 of 12 items passed, 3214 s
   PASS  mutants      2 of 2 items passed, 4271 s
   PASS  power        4 of 4 items passed, 4300 s
   PASS  ir           2 of 2 items passed, 4482 s
   PASS  rtl          7 of 7 items passed, 4502 s
   PASS  gatesim      24 of 24 items passed, 4734 s
   PASS  drc          3 of 3 items passed, 5706 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mhd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record

(the other 18 checks also passed; excerpt of the run's log). ``record`` wrote 16 figures to
the clone's ``runs/signoff.csv``, and those rows were copied into the project's.

=====================================  ==========================================
figure                                 eco2-c
=====================================  ==========================================
setup, func, slow                      +0.767 ns, ``u_track_unit.match[50]`` to
                                       ``u_track_unit.predicted[31][6]``
hold, func and shift, fast             +0.067 ns, ``u_echo_read.sample[8]`` to the
                                       scan input of ``g_lane[2].u_lane.s1_qi[14]``
hold at slow and typical               +0.180 and +0.115 ns, ``scan_in[6]``
track port output setup, slow          +2.986 ns (``t_data[49]``)
shift, slow                            setup +28.718 ns, output setup +26.834 ns
recovery and removal, slow             +1.908 and +1.146 ns
clock slew, typical                    125.75 ps (limit 150), ``u_ingest.slot_data[1][8]``
``core_clk`` at the port registers     2.302 ns mean at slow, port skew 0.172 ns
``pclk`` at the port registers         0.830 ns mean at slow, port skew 0.056 ns
skew over all registers, slow          0.495 ns (no bar)
worst slew and load, slow              0.451 ns at ``u_coef1.u_macro/A_DIN[6]`` (limit
                                       0.595), 44.4 fF at ``u_coef1.u_macro/A_DOUT[7]``
workload power, typical                32.354 mW (goal at most 32.49), 4.843 in macros
cell area, utilization                 835,629 um2, 54.9%
static IR drop                         VDD 0.032%, VSS 0.035%
frozen against the 1.1 final DEF       pins, pin order, outline, logic, placement: 0
                                       changes; 14 added, 561 removed (listed), 2,805
                                       resized, 0 moved, 5,918 nets rerouted
DRC, LVS                               0 markers (862 rules), clean
mutants                                28 of 30, 19 of 20 (the same three survivors as 1.1)
rtl                                    518 of 23,468 compare points on random cycles
=====================================  ==========================================

Own checks (own-checks-eco2-2)
------------------------------

::

   sram fast u_coef0.u_macro: lead 0.353 ns, worst input hold slack 0.255 ns, hold buffers 0
   sram fast u_track.u_macro: lead 0.399 ns, worst input hold slack 0.180 ns, hold buffers 0
   sram slow u_echo.u_macro: lead 1.205 ns, worst input hold slack 0.535 ns, hold buffers 0
   sram slow u_int2.u_macro: lead 0.740 ns, worst input hold slack 0.540 ns, hold buffers 0
   clock core_clk registers 6953 insertion min 1.028 mean 2.293 max 2.494 ns
   insertion latest 2.494 ns at u_track_unit.trk_mem_din[3]$_DFFE_PP0P_/CLK, limit 2.700 ns: PASS
   7036 of 7036 flops on the chains
   chain 0: 993 flops, 128 bits shifted through, 0 wrong   (chains 1 to 5 alike)
   chain 6: 987 flops, 128 bits shifted through, 0 wrong
   chain 7: 91 flops, 128 bits shifted through, 0 wrong
   PASS reset X: synthesized and final netlists
   power_idle_mw 2.524  power_partial_mw 14.059  power_full_mw 25.463
   ratio_idle_full 0.0991  limit 0.15  PASS
   ratio_partial_full 0.5521  limit 0.60  PASS
   view mhd_slow.lib  wrapper at slow: setup 3.271 ns, hold 0.243 ns
   view mhd_fast.lib  wrapper at fast: setup 3.687 ns, hold 0.116 ns

SRAM leads run from 0.301 to 0.511 ns at fast and 0.740 to 1.205 ns at slow, and the worst
SRAM input hold is +0.180 ns at fast (``u_track``), with one hold buffer left in front of an
SRAM pin (``u_coef1``). Every view was written and read back, and the read-back failed its
two known bad views as it must. The figures equal those of own-checks-eco2-1 on the build
that the stage was written on.

``make power-split POWER_SPLIT_BUILD=build/own-eco2`` on this run's own-check copy (run
power-2, 39 s) split the 25.463 mW by class and unit (``runs/eco2-1.rst``).

What was not run
----------------

The earlier releases were not judged by this run: ``make signoff`` now judges 1.2 only, and
``make signoff-1.0`` and ``make signoff-1.1`` were not run from this commit. Run signoff-4
judged 1.0 and 1.1 from a clean checkout of 83b924b, which built the same 1.1 database.
