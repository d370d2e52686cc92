eco1-1: release 1.1, the functional ECO on the 1.0 database
===========================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: the build of route-10 (commit b392853, rebuilt by ``make signoff`` from a clean
checkout into ``build/clean2-build/flow``) and ``eco/mhd_eco1.patch``. Command: ``make eco1
FLOW_BUILD=build/clean2-build/flow THREADS=8``, then ``signoff run signoff/mhd_eco1.toml -D
build=build/clean2-build/flow --record`` (run eco1-c) and ``make eco1-own`` (run
own-checks-eco1-1).

The change
----------

With the track port held for three more pairs, a map that the track unit had not begun took
the track parameters of the map four numbers later, and after 4,095 waiting maps a multiple
of 4,096 maps was never swept. Release 1.1 bounds the waiting maps at four, one per
parameter slot: the sequencer holds a second pulse in the echo history while four maps wait,
so later pulses are overruns that ``DROPS.PULSES`` counts, and ``STATUS.BACKLOG`` shows the
hold (specification, section Held track port). The patch is one compare in the track unit, a
term in the sequencer's start condition and a status bit. It adds no flop.

First attempt
-------------

The first patch formed the number of waiting maps as a 12-bit subtract. Its cone, copied as
synthesis built it, put 30 cells between ``u_track_unit.next_map`` and ``u_seq.ready[0]``.
The ECO's own stage read +0.336 ns at slow with nominal extraction; sign-off, with 1.12 times
the capacitance at slow, failed it (run eco1-a)::

   FAIL  slack        35 of 36 items passed, 191 s
         fail setup/func/slow_1p08V_125C: -0.020044 ns (at least 0),
         u_track_unit.next_map[1]$_DFFE_PP0P_/Q_N to u_seq.ready[0]$_DFFE_PP0P_/D;
         1 of 16277 endpoints miss, by 0.02004 ns in all

Repair at the stage's default margin of 0 did nothing, and with a 0.5 ns margin it gained
only 0.15 ns, since the path is the subtract's ripple. At most four maps can wait, because
a map ends only after its second pulse has started and no second pulse starts while four
wait. Four waiting is then the one case in which the two counts differ and agree in their two
low bits, and the patch now tests exactly that, with no carry chain. The ECO stage then
reported setup +1.582 ns at slow, as 1.0 had (+1.583 ns), and sign-off passed.

The same run also showed that the sign-off command's frozen check cannot read the flow's
database revision (``incompatible database schema revision 0.139 > 0.129``), so the frozen
table starts from the 1.0 final DEF.

Result
------

The whole sign-off run on the ECO's database (eco1-c, 84 min at 8 threads) passed every
check, with the frozen table and the ECO's goals::

   PASS  slack        36 of 36 items passed, 337 s
   PASS  frozen       5 of 5 items passed, 496 s
   PASS  drc          3 of 3 items passed, 4637 s
   PASS  lvs          12 of 12 items passed, 2798 s
   PASS  gatesim      24 of 24 items passed, 5009 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mhd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

A clean checkout of commit 56e315e, built with ``make final eco1 THREADS=8`` into an empty
folder (4 min), gave the same 1.0 and 1.1 final DEFs bit for bit as the build that eco1-c
judged.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (route-10)
     - 1.1 (eco1-2)
     - runs
   * - setup slack, func at slow
     - +1.411 ns
     - +1.381 ns
     - signoff-3, eco1-c
   * - hold slack, fast
     - +0.083 ns
     - +0.087 ns
     - signoff-3, eco1-c
   * - shift setup at slow
     - +28.68 ns
     - +27.27 ns
     - signoff-3, eco1-c
   * - cells added, removed, resized, moved
     - (none)
     - 371, 104, 0, 0
     - eco1-c
   * - nets rerouted
     - (none)
     - 937
     - eco1-c
   * - cell area
     - 852,640 um2
     - 854,894 um2
     - signoff-3, eco1-c
   * - workload power, typical
     - 33.91 mW
     - 33.95 mW
     - signoff-3, eco1-c
   * - idle / full standard-cell power
     - 10.70%
     - 10.71%
     - own-checks-3, own-checks-eco1-1
   * - partial / full standard-cell power
     - 55.60%
     - 55.61%
     - own-checks-3, own-checks-eco1-1
   * - clock insertion at slow, mean and latest
     - 2.124 / 2.267 ns
     - 2.137 / 2.279 ns
     - own-checks-3, own-checks-eco1-1
   * - SRAM clock lead at slow (no derate)
     - 0.585 to 1.047 ns
     - 0.588 to 1.049 ns
     - route-10 ``make sram-hold``, own-checks-eco1-1
   * - static IR drop, worst rail
     - 0.037%
     - 0.037%
     - signoff-3, eco1-c
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - signoff-3, eco1-c
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - func-b (1.0 RTL, new bench), eco1-c

What was not checked
--------------------

The whole ``make signoff`` (1.0 and then 1.1, each with the sign-off command and the own
checks) was not run end to end from a clean checkout: eco1-c judged the build in
``build/clean2-build/flow``, whose 1.0 part ``make signoff`` made from b392853 and whose ECO
and final stages were rebuilt in this working checkout, and the clean checkout clean3 was
built to the two final databases only. The release-1.0 configuration was judged again only in
its function group (run func-b: bench, gate simulation, coverage and mutants with the new
bench), since its database did not change.

The ECO's mutant check still lists the track unit's window copy loaded on every cycle
(``runs/mutants-3.rst``). The 1.0 bench kills it, but under the 1.1 rule the slot of a map
can no longer be rewritten while the map is open, so in 1.1 it is equivalent by argument, not
by proof.
