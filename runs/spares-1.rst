spares-1: the spare cell plan and the bases of release 1.7
==========================================================

The plan is in ``doc/physical.rst``, section Spare cells of release 1.7. This record gives the
runs behind it and the base builds in order, failed ones too. Own timing figures come from
``flow/spares/paths.tcl`` on the kit's slow Liberty and the parasitics of ``flow/extract.tcl``;
they read about 80 ps below the sign-off command's setup slack (1.6: +0.084 against +0.166 ns,
grade: -0.018 against +0.059 ns) and are used only to compare layouts with each other.

Mix (run spares-mix)
--------------------

``python3 flow/spares/mix.py --pair 1.1 build/flow/final/mhd.def build/flow/eco1/final/mhd.def
--pair 1.6 ... eco3 ... eco4 --pair 1.6-grade ... g130 ... g130eco1`` on the release-8 build
counts the cells that each ECO added or resized, fill left out. The largest groups::

   1.1 (371)        nand2_1 57, inv_1 56, a22oi_1 37, nor2_1 37, buf_1 27, buf_2 21,
                    o21ai_1 21, a21oi_1 14, nand4_1 10, or2_1 10, nand3_1 10, nor3_1 8 ...
   1.6 (809)        a22oi_1 185, nand2_1 86, nor2_1 81, buf_2 57, inv_1 45, buf_1 43,
                    nand4_1 42, o21ai_1 23, nand3_1 21, nor3_1 20, dlygate4sd1_1 20, ...
   1.6 grade (764)  a22oi_1 180, nor2_1 88, nand2_1 73, inv_1 62, nand4_1 50, buf_2 49,
                    nand3_1 28, buf_1 24, nor3_1 21, and2_1 21, a21oi_1 20, a221oi_1 18 ...

The 1.6 final DEFs hold 42,839 (grade 41,871) logic cells in the plan's sense (all but fill,
tap, antenna, tie cells and macros).

Cones (run cone-1)
------------------

``flow/spares/cone.tcl`` lists each cell of the worst path into one end, with every input's
worst slack and each output's load count. On the 1.6 final databases (own slack):

* 1.6, ``clockgate$_428/GATE`` at +0.084 ns: ``u_track_unit.match[1]`` (Q_N), 14 cells of the
  prefix logic to ``eco4_cell_618``, then the accumulating chain ``eco4_cell_619`` to
  ``eco4_cell_639`` (a221oi and o21ai alternating, one load each, other inputs at +0.3 to
  +5.6 ns), then ``644``, ``646``, ``647``, ``648``, ``652`` to the gate.
* grade, ``clockgate$_298/GATE`` at -0.018 ns: ``u_track_unit.match[1]``, ``g130eco1_cell_308``
  to ``311``, then the prefix chain ``g130eco1_cell_320`` to ``339`` (AND and OR types, three to
  six loads a node, since each node feeds a select term), then ``340``, ``477``, ``481``,
  ``482`` and ``602``, an o21ai that drives a 120 um wire to the gate.

Base builds
-----------

``make spares g130spares`` (``flow/spares.mk``); the summary line is the script's.

=========  ===========  =====================================================  ==============================
run        plan         result                                                 what changed next
=========  ===========  =====================================================  ==============================
spares-1   80/81        1,021 (1,027) spares, 312 (314) tie cells; the tie     tie cells start at their
           clusters     cells had no start point and went near the origin,     cluster's point
                        up to 2,342 um away
spares-2   same         spares and ties in place, but the ``t_valid`` pair     the cluster's cells start
                        21.3 um (grade 24.2 um) from the register:             centred on its point, 5 um
                        ``coverage.py`` fails the 20 um bar                    apart
spares-3   same         ``coverage.py`` passes both; farthest logic cell       tail sets beside the last
                        139.3 um (137.6 um) from a cluster                     cells of each cone
spares-4   + tails      1,033 spares in both; used by the metal-only           a tail set beside
                        attempts metal-2 and g130metal-2 to -4                 ``eco4_cell_522`` (1.6 only)
spares-5   + 522        1.6 only, rebuilt with the tail set at 522; used by    the tail set gains a nand2
                        metal-3                                                and a nor2 for clones
spares-6   final        1,041 (1,037) spares in 84 (83) clusters, 316 (316)    the grade's tie net
                        tie cells, 2.43% (2.48%) of the logic cells            ``spare_c25_tie2_net`` is
                                                                               routed a second time
spares-7   grade only   ``spare_c25_tie2_net`` routed again after the first    none
                        detailed route; the only net that differs from
                        spares-6
=========  ===========  =====================================================  ==============================

Figures of the 117.5 MHz base first, the grade's in parentheses. Every build locked the 1.6
cells and its script checked that none moved, changed or went. The legalizer moved two cells of
each base over 12 rows (``spare_c33_12_sdfrbp_1`` by 64.5 um, ``spare_c34_12_sdfrbp_1`` by
69.2 um in the grade), since no site was free nearer; the farthest spare ends 49.9 um (60.7 um)
from its cluster's planned point, and the coverage below counts from where the spares lie.

Coverage of spares-6 (``make spares-check g130spares-check``)::

   1041 spare cells in 84 clusters, 42839 logic cells
   farthest logic cell from a cluster: eco1_cell_89 at 139.4 um (limit 150.0 um)
   select cone: 19 spares, farthest 20.7 um from (1429.8, 1197.2) (limit 50.0 um)
   beside u_track_unit.u_port.t_valid$_DFFE_PP0P_: 2 spares, farthest 12.8 um from (1876.3, 810.8) (limit 20.0 um)
   SPARES PASS

   1037 spare cells in 83 clusters, 41871 logic cells
   farthest logic cell from a cluster: u_track_unit.u_fifo.entry[6][24]$_DFFE_PP0P_ at 138.9 um (limit 150.0 um)
   select cone: 19 spares, farthest 31.0 um from (1461.1, 1234.4) (limit 50.0 um)
   beside u_track_unit.u_port.t_valid$_DFFE_PP0P_: 2 spares, farthest 11.0 um from (1888.3, 814.6) (limit 20.0 um)
   SPARES PASS

``make spares-check-fails`` runs the check on the 1.6 DEF (``FAIL no spare cells``) and on the
base without the ``t_valid`` pair (``FAIL ... no spares of cluster near``), and passes only
because both fail.

Early sign-off groups on spares-3 (run so-spares-t1)
----------------------------------------------------

``signoff run signoff/mhd_spares.toml -j 4 --only
frozen,structure,constrained,clocks,slack,electrical,equiv,goals --out build/so-spares-t1``::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed      (clock_tree: frozen.except allows 60 changes)
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   ERROR goals        5 of 8 items passed      (no bench, size or power figures in this run)
   figures: setup_slack_ns=0.16347 hold_slack_ns=0.05738

Setup at slow is 2 ps below 1.6's +0.16551 ns and hold at fast 0.4 ps below its +0.05780 ns;
the sign-off command's equivalence check proves the base, spares and all, against 1.6's
patched synthesis, and the clock tree check counts the 60 spare flops, which the ``except``
list names.

Whole sign-off runs of the bases
--------------------------------

* so-spares-1 (``signoff run signoff/mhd_spares.toml -j 8``, spares-6): 30 checks pass; record
  fails, since ``runs/signoff.csv`` had no row for the configuration.
* so-spares-2 (the same with ``--record -j 4``): SIGNOFF PASS, 30 checks pass and record has
  nothing to compare (it wrote the rows). Setup at slow +0.159 ns (1.6: +0.166), hold at fast
  +0.057 ns, clock slew 138.70 ps, IR drop 0.035%, workload power 33.018 mW (goal 33.11),
  cells added 1,357 (goal 1,400), removed, resized and moved 0, nets rerouted 682 (goal
  1,000), coverage 99.28% of lines and 98.07% of branches, gate-level simulation 24 of 24.
* so-g130spares-1 (``mhd_g130_spares.toml --record -j 4``, spares-6): 29 checks pass; the
  parasitics check fails at all three corners on one net::

     fail slow_1p08V_125C: 1 of 47594 loaded nets have no or partial parasitics
          (unrouted or open?): spare_c25_tie2_net

  The net is whole in the router's database, LVS passes in the same run, and the own
  extraction on the database connects every pin. OpenROAD reading the final DEF and extracting
  it (the way the sign-off command reads a layout) gives the same cut as the sign-off command:
  the tie cell's pin and its via stand apart from the eight loads. The route reached the pin
  with a vertical Metal2 segment that ends on the via; the reading loses that link. The
  metal-only stage with the net routed again read whole (so-g130metal-t3, ``--only
  parasitics``), so the base stage now routes that net a second time (spares-7), and the DEF
  read-back in OpenROAD connects it. The first-route problem is one net of 48,410; the 117.5
  MHz base has none.
* so-g130spares-2 (``mhd_g130_spares.toml -j 4``, spares-7, beside release-10): SIGNOFF PASS,
  31 checks, record included. Setup at slow +0.037 ns against the 1.6 grade's +0.059 ns: 22 ps
  lower, over the 10 ps that the base may lose. Hold at fast +0.080 ns, clock slew 61.71 ps, IR
  drop 0.043%, workload power 38.552 mW, cells added 1,353, nets rerouted 642. No cell of 1.6
  moved; the router moved wires of nets beside the new tie nets, and the grade's worst end has
  many paths within a few ps of each other. The base was not rebuilt for it.
