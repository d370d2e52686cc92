signoff-3: make signoff from a clean checkout, after the clock-tap fix
=====================================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: commit b392853, cloned into an empty folder with an empty build folder, and
``make signoff THREADS=8``: synthesis to the final database and GDS with the ECO stage (run
route-10), ``signoff run signoff/mhd.toml --record`` on that build (run signoff-3), then the
project's own checks and the hand-off views (run own-checks-3). The only change against
signoff-2 (commit 78904c1) is in ``flow/clock_taps.tcl``: a clock buffer that moving a root
gate leaves without a load is removed, which took ``clkbuf_leaf_1_core_clk`` out of the free
clock tree.

Verdict
-------

::

   PASS  slack        36 of 36 items passed, 211 s
   PASS  crossings    5 of 5 items passed, 217 s
   PASS  routing      6 of 6 items passed, 1040 s
   PASS  power        4 of 4 items passed, 1302 s
   PASS  mutants      2 of 2 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1450 s
   PASS  gatesim      24 of 24 items passed, 1595 s
   PASS  lvs          12 of 12 items passed, 1673 s
   PASS  rtl          7 of 7 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 3571 s
   SIGNOFF PASS mhd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean folder, which has no lock folder beside
it; the release run from the working checkout (release-2) compared it. ``record`` wrote the
figures to ``runs/signoff.csv``.

Figures
-------

============================  ===========================  ===========================
figure                        signoff-2 (route-9)          signoff-3 (route-10)
============================  ===========================  ===========================
verdict                       PASS                         PASS
setup, func, slow             +1.479 ns                    +1.411 ns
hold, func, fast              +0.088 ns                    +0.083 ns
setup, shift, slow            +28.672 ns                   +28.677 ns
track port output setup       +3.025 ns                    +2.988 ns
DRC markers                   0 (862 rules)                0 (862 rules)
IR drop VDD / VSS             0.033% / 0.037%              0.033% / 0.037%
workload power (typical)      33.94 mW                     33.91 mW
cell area                     852,813 um2                  852,640 um2
port registers core_clk       mean 2.175 ns, skew 0.083    mean 2.141 ns, skew 0.082
mutants (all / control)       28 of 30 / 19 of 20          28 of 30 / 19 of 20
rtl points on random cycles   520 of 23,468                522 of 23,468
============================  ===========================  ===========================

The worst setup path at slow is again an APB read path (``u_apb.access_addr[5]`` to
``u_apb.rdata_hold[7]``), and the worst hold at fast runs from ``u_seq.map_gate_win[5]`` into
the track FIFO's parameter slots.

The ECO stage found hold at +0.039 ns at fast before it, added 135 hold cells, resized 30,
rewired 55 nets and left hold at +0.098 ns with setup +1.583 ns and 0 router violations.

Own checks and views
--------------------

Wall time of the whole ``make signoff`` was 1 h 24 min 44 s at 8 threads (peak memory
6.5 GB), exit status 0. The sign-off command took 60 min of it, most of it DRC.

::

   7036 of 7036 flops on the chains
   chain 0: 993 flops, 128 bits shifted through, 0 wrong   (chains 1 to 5 alike)
   chain 6: 987 flops, 128 bits shifted through, 0 wrong
   chain 7: 91 flops, 128 bits shifted through, 0 wrong
   PASS reset X: synthesized and final netlists (6,256 flops with a reset, none X)
   power_idle_mw 2.880  power_partial_mw 14.958  power_full_mw 26.901
   ratio_idle_full 0.1070  limit 0.15  PASS
   ratio_partial_full 0.5560  limit 0.60  PASS
   clock core_clk registers 6953 insertion min 1.024 mean 2.124 max 2.267 ns
   insertion latest 2.267 ns at u_track_unit.candidate_bin_low[1]/CLK, limit 2.700 ns: PASS

Idle fell by 0.018 mW against own-checks-2 with the bare leaf buffer gone.

``make views`` wrote all eleven views and ``make views-check`` read each back: the netlist
with the slow SPEF and the functional SDC gave setup +1.571 ns and hold +0.297 ns at slow,
and hold +0.097 ns at fast; the LEF with the slow Liberty model through a wrapper top gave
setup +3.220 ns. The bad-input checks of the clock report, the floorplan check and the view
read-back each failed as they must.

Not checked here: DRC density (the sign-off deck leaves it out), SPEF at the slow and fast
RC corners (the kit has nominal rules only), and glitch power.
