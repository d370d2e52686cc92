signoff-2: make signoff from a clean checkout
=============================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: commit 78904c1, cloned into an empty folder with an empty build folder, and
``make signoff THREADS=8``: synthesis, floorplan, placement, clock tree, routing, the ECO
stage, the final database and GDS (run route-9), then ``signoff run signoff/mhd.toml
--record`` on that build (run signoff-2), then the project's own checks and the hand-off
views (run own-checks-2). Wall time 1 h 15 min 27 s, peak memory 6.9 GB; the sign-off command
took 58 min, most of it DRC. Exit status 0.

Verdict
-------

::

   PASS  slack        36 of 36 items passed, 183 s
   PASS  crossings    5 of 5 items passed, 195 s
   PASS  routing      6 of 6 items passed, 800 s
   PASS  power        4 of 4 items passed, 1264 s
   PASS  mutants      2 of 2 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  gatesim      24 of 24 items passed, 1609 s
   PASS  lvs          12 of 12 items passed, 1636 s
   PASS  rtl          7 of 7 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 3472 s
   SIGNOFF PASS mhd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean folder, which has no lock folder beside
it; in the working checkout ``signoff run --only lock`` passes 2 of 2 items. ``record`` wrote
the figures to ``runs/signoff.csv``.

Figures
-------

============================  ===========================  ===========================
figure                        signoff-1 (route-6)          signoff-2 (route-9)
============================  ===========================  ===========================
verdict                       FAIL (drc, NW.b1 x 260)      PASS
setup, func, slow             +1.829 ns                    +1.479 ns
hold, func, fast              +0.051 ns                    +0.088 ns
setup, shift, slow            not recorded                 +28.672 ns
DRC markers                   260                          0 (862 rules)
IR drop VDD / VSS             0.035% / 0.039%              0.033% / 0.037%
workload power (typical)      34.45 mW                     33.94 mW
cell area                     840,641 um2                  852,813 um2
synthesized cells             32,863                       33,102
mutants (all / control)       29 of 30 / 19 of 20          28 of 30 / 19 of 20
port skew core_clk (slow)     not recorded                 0.083 ns, mean 2.175 ns
============================  ===========================  ===========================

The worst setup path at slow runs from ``u_apb.access_addr[4]`` to ``u_apb.rdata_hold[2]``
and the worst hold at fast from ``u_echo_read.valid_pipe[1]`` to a scan input of lane 2.
Setup is 0.35 ns below signoff-1's; the cause was not traced, and 1.48 ns of the 8.51 ns
period is still spare.

The ECO stage ran as part of the build. Before it, hold at fast with extracted parasitics was
+0.039 ns, under its 0.05 ns margin; it added 149 hold cells, resized 33, rewired 60 nets and
left hold at +0.100 ns, with 0 router violations. Sign-off read +0.088 ns.

Own checks and views
--------------------

::

   7036 of 7036 flops on the chains
   chain 0: 993 flops, 128 bits shifted through, 0 wrong   (chains 1 to 5 alike)
   chain 6: 987 flops, 128 bits shifted through, 0 wrong
   chain 7: 91 flops, 128 bits shifted through, 0 wrong
   PASS reset X: synthesized and final netlists
   power_idle_mw 2.898  power_partial_mw 14.980  power_full_mw 26.927
   ratio_idle_full 0.1076  limit 0.15  PASS
   ratio_partial_full 0.5563  limit 0.60  PASS
   insertion latest 2.308 ns at u_track_unit.candidate_bin_low[1]/CLK, limit 2.700 ns: PASS

``make views`` wrote all eleven views and ``make views-check`` read each back: the netlist
with the slow SPEF and the functional SDC gave setup +1.540 ns and hold +0.301 ns at slow,
and hold +0.099 ns at fast; the LEF with the slow Liberty model through a wrapper top gave
setup +3.257 ns. The bad-input checks of the clock report, the floorplan check and the view
read-back each failed as they must.

Not checked here: DRC density (the sign-off deck leaves it out), SPEF at the slow and fast
RC corners (the kit has nominal rules only), and glitch power.
