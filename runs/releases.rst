Releases
========

Each release names the commit whose sources made its figures and the runs that judged it.
The repository carries no release tags, so this table is the only record of which commit
made which release. Every release stays buildable:
``make signoff`` rebuilds the 1.0 database from ``rtl/`` and the flow scripts, builds the 1.1
ECO, the 1.2 power recovery, the 1.3 timing ECO and the 1.6 functional ECO on it, builds the
130 MHz grade (1.4) from synthesis and its 1.6 ECO, then both 1.7 bases with spares and both
1.7 metal-only ECOs, then both 1.8 metal-only ECOs, and judges the two 1.8 releases;
``make signoff-1.7``, ``signoff-1.7-g130``, ``signoff-1.7-base``, ``signoff-1.7-base-g130``,
``signoff-1.6``, ``signoff-1.6-g130``, ``signoff-1.0`` to ``signoff-1.3`` and
``make signoff-g130`` judge the others by their own configurations. Releases 1.0 to 1.2 stay
judged as they were released, with the bench of their time, and 1.3 and 1.4 as release 1.5
left them. Releases 1.0 to 1.2 were timed and signed off on the flow platform's copy of the
standard-cell Liberty, revision 0.1.3; releases 1.3 to 1.8 on the kit's revision 0.1.4.

.. list-table::
   :header-rows: 1

   * - release
     - sources of the figures
     - database
     - sign-off and release runs
     - state
   * - 1.0
     - commit b392853 (documents at aaf171c)
     - route-10, ``make signoff`` from a clean checkout
     - signoff-3 (SIGNOFF PASS), own-checks-3, release-2 (``--release``, SIGNOFF PASS);
       signoff-4 (``make signoff`` of 83b924b from a clean checkout)
     - superseded; still rebuilt by ``make signoff``, judged by ``make signoff-1.0``
   * - 1.1
     - commit 96eaa74
     - eco1-2, the functional ECO on the route-10 database (``make eco1``)
     - eco1-c (SIGNOFF PASS), own-checks-eco1-1, release-3 (``--release``, SIGNOFF PASS);
       signoff-4 (``make signoff`` of 83b924b from a clean checkout)
     - superseded by 1.2; still rebuilt by ``make signoff``, judged by ``make signoff-1.1``
   * - 1.2
     - commit c65d085 (sign-off figures recorded at e04e8aa)
     - eco2-1, the power recovery on the 1.1 database (``make eco2``)
     - signoff-5 (``make signoff`` from a clean checkout): eco2-c (SIGNOFF PASS),
       own-checks-eco2-2; release-4 (``--release``, SIGNOFF PASS, 31 checks, nothing open)
     - superseded by 1.3; still rebuilt by ``make signoff``, judged by ``make signoff-1.2``
   * - 1.3
     - commit 7e4bbde (sign-off figures recorded at af99f9a)
     - eco3-1, the timing ECO on the 1.2 database on Liberty 0.1.4 (``make eco3``)
     - signoff-6 (``make signoff`` from a clean checkout): eco3-c, own-checks-eco3-2;
       eco3-b (the working checkout's ``--record``); release-5 (``--release``, SIGNOFF PASS, 31 checks, nothing open);
       signoff-7 (``make signoff`` of 33d95c8 from a clean checkout): eco3-d, own-checks-eco3-3
     - superseded by 1.6 at 117.5 MHz; judged by ``make signoff-1.3``
   * - 1.4
     - commit 33d95c8 (build inputs of 56f0a2c, sign-off figures recorded at 6502bdc)
     - g130-2, the 130 MHz grade laid out anew from synthesis on the 1.3 floorplan
       (``make g130``)
     - g130-a (the working checkout's ``--record``, SIGNOFF PASS); signoff-7 (``make signoff``
       from a clean checkout): g130-c, own-checks-g130-3; release-6 (``--release``, SIGNOFF
       PASS, 31 checks, nothing open)
     - superseded by 1.6 at 130 MHz; judged by ``make signoff-g130``
   * - 1.5
     - commit 5806fe2 (specification, model, bench and cases; records landed after it)
     - the databases of 1.3 and 1.4, rebuilt unchanged (final DEF md5 sums equal to signoff-7's)
     - bench-15-1 to bench-15-4, bench-16 runs, diag-16; release-7 (``make signoff`` with
       ``--release`` from a clean checkout, 1 h 37 min): eco3-r15 and g130-r15, SIGNOFF FAIL
       on the pending rows only; own-checks-eco3-4 and own-checks-g130-4 pass
     - the verification release of both grades, with their layouts unchanged; not signed off
       at the release bars while two listed misses of the RTL stand
   * - 1.6
     - commit 0959d83 (records and the recorded figures landed after it)
     - eco4-2 and g130eco1-2, the second functional ECO on the 1.3 and the grade's final
       databases (``make eco4``, ``make g130eco1``)
     - release-8 (``make signoff`` with ``--release`` from a clean checkout, 1 h 48 min):
       eco4-r16 and g130eco1-r16, 30 checks each pass and the record check wants a recorded
       row; own-checks-eco4-2 and own-checks-g130eco1-2 pass; rec-eco4 and rec-g130eco1
       (``--record``); eco4-r16b and g130eco1-r16b (``--release`` on the same build with the recorded rows, SIGNOFF PASS, 31 checks each)
     - superseded by 1.7; judged by ``make signoff-1.6`` and ``signoff-1.6-g130``
   * - 1.7
     - commit 0fc9718 (records and the README landed after it)
     - spares-6 and spares-7, the bases with spares on the 1.6 final databases (``make spares``,
       ``make g130spares``); metal-4 and g130metal-9, the metal-only ECOs on them (``make
       metal``, ``make g130metal``)
     - release-9 (``make signoff`` with ``--release`` from a clean checkout of fe89d96):
       metal-r17 SIGNOFF PASS, g130metal-r17 stopped on a tie net that parasitics read open;
       release-10 (the same on 0fc9718, 2 h 31 min): metal-r17b and g130metal-r17b SIGNOFF PASS at the release bars, 31 checks each; own-checks-metal-2 and own-checks-g130metal-2 pass; bases: so-spares-2 (SIGNOFF PASS),
       so-g130spares-2 (SIGNOFF PASS, setup 22 ps below 1.6's, over the base's 10 ps bar)
     - superseded by 1.8; judged by ``make signoff-1.7`` and ``signoff-1.7-g130``, the bases by
       ``signoff-1.7-base`` and ``signoff-1.7-base-g130``
   * - 1.8
     - commit a984969 (records and the README landed after it)
     - eco5-1 and g130eco5-1, the metal-only ECOs on the 1.7 final databases (``make eco5``,
       ``make g130eco5``)
     - release-11 (``make signoff`` with ``--release`` from a clean checkout of a984969, 2 h 54
       min, exit 0): eco5-r18 and g130eco5-r18 SIGNOFF PASS at the release bars, 31 checks
       each; own-checks-eco5-2 and own-checks-g130eco5-2 pass
     - current, at 117.5 MHz and as the 130 MHz grade

Release 1.8
-----------

Release 1.8 takes the asynchronous core reset off the 78 registers at the coefficient
memories' address, bit-mask and enable pins and at ``t_data`` (design review rows 126 and 127;
``eco/mhd_eco5.patch`` on the copy with the 1.1 and 1.6 patches). In both 1.7 layouts a
metal-only ECO moves their reset pins onto spare inverters whose inputs are tied low, and
retires the reset buffers left without loads: no cell added, removed, moved or resized, 40
and 37 nets changed, timing and power those of 1.7 (``runs/eco5-1.rst``). The own pin reset
check (``signoff/own/pin_resets.py``) fails 1.7's RTL and netlists and passes 1.8's. The
configurations ``signoff/mhd_eco5.toml`` and ``mhd_g130_eco5.toml`` judge both grades. The
specification also changed where it contradicted the design or left port behaviour open,
with no change to the RTL.

Release 1.7
-----------

Release 1.7 keeps the function of 1.6 and prepares both layouts for later fixes without new
base masks. The base stage adds 1,041 (grade 1,037) spare cells and 316 tie cells to each 1.6
final database on all layers, in clusters that reach every logic cell within 150 um, with sets
beside the lowest-match select of the track unit, the last gates before its slow clock gate
enables and ``t_valid``'s register (``doc/physical.rst``, section Spare cells of release 1.7;
``runs/spares-1.rst``). No 1.6 cell moved, changed size or went. The metal-only stage then
connects three spares in each grade and changes 11 nets in each (the sign-off command counts 11 and 13 rerouted), on Metal1 to Metal5 only: setup at
slow rises from +0.166 to +0.326 ns at 117.5 MHz and from +0.059 to +0.315 ns in the grade,
and the grade's ``t_valid`` no longer carries the branch that 1.6 hung on its register
(``runs/metal-1.rst``, ten attempts in all). The configurations ``signoff/mhd_spares.toml``,
``mhd_g130_spares.toml``, ``mhd_metal.toml`` and ``mhd_g130_metal.toml`` judge the four stages.

Release 1.5
-----------

Release 1.5 changes no layout and no RTL. It extends the specification (track-window and
``STATUS`` reads, Crossing timing, counter wrap and saturation, resets), the model and the bench
of both grades, measures the grade's power ratios on a workload defined in time (power-g130-2),
and adds design review rows 84 to 100 (``runs/bench-15.rst``, ``runs/bench-16.rst``,
``runs/mutants-4.rst``, ``runs/release-7.rst``). The extended bench found two places where the
unchanged RTL is one cycle behind the specification: ``t_valid`` after a map that ends with the
track unit idle (row 98, the ``windows`` run, both clocks) and ``DROPS.DETECTIONS`` after a FIFO
drop (row 99, the ``codes`` run, seen at 8.51 ns). Both stay in, failing and listed in
``signoff/pending``, for the next functional ECO. The sign-off coverage and mutant checks refuse
a bench with a failing run; on a scratch copy with the two expectations moved they give 99.29%
of lines, 98.09% of branches and 28 of 30 and 19 of 20 mutants (diag-16). Every other check of
the release bars passes on both grades, with the figures of 1.3 and 1.4.

Release 1.5: targets and results
--------------------------------

This is the table of the README of release 1.5, unchanged but for its format. It holds for
1.3 at 117.5 MHz and the 130 MHz grade as release 1.5 left them, and ``make signoff-1.3`` and
``make signoff-g130`` judge that state.

The figures come from ``make signoff`` on a clean checkout of commit 33d95c8
(run signoff-7, ``runs/signoff-7.rst``): the sign-off runs eco3-d for 1.3 and
g130-c for the grade, and the own checks own-checks-eco3-3 and
own-checks-g130-3. Release 1.5 added only verification, with the RTL and the
layouts unchanged: ``make signoff`` with the release bars on a clean checkout of
5806fe2 (run release-7, ``runs/release-7.rst``) rebuilt the same four final DEFs
and repeated every figure (eco3-r15, g130-r15), with the extended bench of
``runs/bench-15.rst`` and ``runs/bench-16.rst``. Neither grade passes the release
bars, since that bench fails two checks on the RTL (see What is open). The run
column names any other run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 22 16

   * - target
     - limit
     - 1.3 at 117.5 MHz
     - grade at 130 MHz
     - runs
   * - core clock, slow corner 1.08 V 125 C, Liberty 0.1.4
     - 8.51 ns (1.3), 7.69 ns (grade)
     - setup +0.485 ns
     - setup +0.658 ns
     - eco3-d, g130-c
   * - setup, every mode and corner
     - not negative
     - func typ +2.526, fast +3.020; shift +26.78
     - func typ +1.858, fast +2.319; shift +27.93
     - eco3-d, g130-c
   * - hold, slow, typical and fast, both modes
     - 0 after 50 ps uncertainty; bar +0.05 at fast
     - +0.057 fast, +0.106 typ, +0.152 slow
     - +0.080 fast, +0.158 typ, +0.249 slow
     - eco3-d, g130-c
   * - SRAM input hold
     - positive at fast and slow
     - +0.110 fast, +0.321 slow
     - +0.245 fast, +0.779 slow
     - own-checks-eco3-3, own-checks-g130-3
   * - APB clock, asynchronous
     - 20 ns; APB to core bounded to one core period
     - met
     - met
     - eco3-d, g130-c
   * - port budgets: samples, track port, APB
     - 3.4, 4.3, 9 ns outside the block
     - met
     - met
     - eco3-d, g130-c
   * - clock insertion delay, slow with derate
     - at most 2.7 ns
     - 2.624 ns
     - 2.470 ns
     - own-checks-eco3-3, own-checks-g130-3
   * - clock slew at typical; port skew
     - 150 ps; sign-off's bar
     - 130.63 ps; 0.138 ns
     - 61.71 ps; 0.155 ns
     - eco3-d, g130-c
   * - skew over all registers, slow
     - no limit
     - 0.410 ns
     - 0.255 ns
     - eco3-d, g130-c
   * - full scan, shift at 25 MHz
     - every flop on a chain
     - 7,036 flops on 8 chains, 128 bits through each
     - the same
     - own-checks-eco3-3, own-checks-g130-3
   * - clock gating
     - root and fine-grained gates
     - 4 root gates, 1,203 inferred
     - the same
     - power-3, power-g130-1
   * - reset from X
     - no unknown control output
     - pass
     - pass
     - own-checks-eco3-3, own-checks-g130-3
   * - full-load standard-cell power
     - 25.59 mW (1.3), 31.0 mW (grade)
     - 25.540 mW
     - 27.552 mW
     - own-checks-eco3-3, power-g130-2
   * - idle / full load
     - at most 15% (rebuild margin 14.0%)
     - 10.00%
     - 11.21%
     - own-checks-eco3-3, power-g130-2
   * - partial / full load
     - at most 60% (rebuild margin 59.0%)
     - 55.25%
     - 55.88%
     - own-checks-eco3-3, power-g130-2
   * - workload power at typical, macros included
     - goal 33.06 mW (1.3), 39.4 mW (grade)
     - 33.011 mW
     - 38.546 mW
     - eco3-d, g130-c
   * - pulse processing time
     - at most 23,500 cycles
     - 16,407 cycles
     - 16,407 cycles
     - eco3-d, g130-c
   * - static IR drop, worse rail
     - at most 3%
     - 0.035%
     - 0.043%
     - eco3-d, g130-c
   * - outline, pins, pin order
     - 1.3's for the grade
     - die 2,072.64 x 1,602.72 um, 195 signal pins
     - equal to 1.3's
     - eco3-d, g130-c (frozen)
   * - utilization after routing
     - started at 54%
     - 55.05%
     - 55.42%
     - eco3-d, g130-c
   * - routing layers
     - signals Metal2 to Metal5, grid to TopMetal1
     - 0 router violations
     - 0 router violations
     - eco3-d, g130-c
   * - DRC, LVS
     - clean
     - clean
     - clean
     - eco3-d, g130-c
   * - size
     - planned 32,000 cells
     - 31,478 logic cells, 43,554 placed
     - 31,733 logic cells, 42,492 placed
     - eco3-d, g130-c
   * - testbench
     - every run passes
     - 10 of 12 runs; ``windows`` and ``codes`` each miss one cycle (listed in ``signoff/pending``)
     - 11 of 12; ``windows`` misses, ``codes`` passes at 7.69 ns
     - eco3-r15, g130-r15
   * - coverage, mutants
     - 90% lines and branches; 85% and 70%
     - refused while a run fails; 99.29% and 98.09%, 28 of 30 and 19 of 20 on a scratch copy with the two misses' expectations moved
     - the same RTL
     - diag-16 (bench-15-1 before the new scenes: 99.1%, 97.9%)
   * - gate-level simulation
     - every run on both netlists
     - 20 of 24; ``windows`` and ``codes`` fail as on the RTL
     - 22 of 24; ``windows`` fails as on the RTL
     - eco3-r15, g130-r15
   * - synchronizer MTBF at slow
     - no limit
     - 1.9e23 s (request)
     - 3.5e20 s (request)
     - mtbf-1

The own power figures use the flow's final SPEF and activity from gate-level
runs without cell delays, so glitch power is left out. The grade's ratios come
from idle, partial and workload runs timed for 7.69 ns (2 MSPS, a 200 us
period of 26,008 cycles); on the bench's 1.1 cycle counts they are 10.25% and
55.38% of 30.153 mW (``runs/power-g130-2.rst``). The grade's sign-off bench
stays on those cycle counts.

Open at release 1.5, as the README listed it before release 1.6:

- Hold at fast has 7 ps of margin over the +0.05 ns bar in 1.3 and 30 ps in the grade.
- The grade's worst setup end is an inferred clock gate of the track unit behind a weak
  ``sweep_index`` driver (+0.658 ns at slow); nothing was sized beyond what the repairs did.
- The ``windows`` run fails on the RTL of both releases: after a map that ends with the track
  unit idle, ``t_valid`` rises one cycle after the specification's cycle, 6883 against 6882
  (runs bench-15-3, eco3-r15, g130-r15; design review row 98,
  case ``tests/cases/sweep_start``, ``make sweep-start``). It stays in, failing, and is listed in
  ``signoff/pending`` with its gate-level runs and the coverage and mutant checks, which refuse a
  bench with a failing run. The fix is the next functional ECO's.
- Neither grade passes ``signoff run --release`` (eco3-r15, g130-r15): only the rows of
  ``signoff/pending`` fail, that is the ``windows`` and ``codes`` misses on the RTL and both netlists,
  and the coverage and mutant checks, which refuse a bench with a failing run.
- ``COUNTS`` passes 65,535 only in the project's own bench, from a preload (``make counts``); no
  sign-off run can hold the 65,536 pulses that events would need.
- The ``codes`` run fails on the RTL of both releases: a full-FIFO drop shows in ``DROPS`` one
  cycle, and a no-free-track drop two cycles, later than the specification allows, so a read
  in the cycle after a drop is one count low, ``read 028 gave 01250000, outside 01260000 to
  01290000`` (runs so16-eco3, eco3-r15; design review row 99, case ``tests/cases/drops_burst``,
  ``make drops-range``). Since the scenes ``drops_next`` and ``drops_table`` joined it, the grade's
  run fails at 7.69 ns too (b18-5; cases ``tests/cases/drops_next`` and ``drops_table``, ``make
  drops-next``). It stays in, failing, and is listed in ``signoff/pending``. With release 1.6's
  functional patch on the 1.1 RTL every run passes at both periods (b18-1).
- Design review row 90 (``STATUS.OVERFLOW``) has no covering run, and row 95's starts in the
  cycle of the ``CTRL`` write and the one after it are not played, because the specification
  does not say in which cycle ``ENABLE`` judges a start (``doc/design_review.rst``, bench-17).
- The ``resets`` run's random start serves only for simulator seeds that start the synchronized
  resets at 1: 9 of the seeds 1 to 30 fail, and all pass with one forced falling edge on those
  nets (rst-seeds-1, design review row 100). The own four-state reset check stands for a
  start from X.
- The grade's views carry no mark of their grade; the two are told apart by their folder
  and by the comparison in ``doc/integration.rst``.
- The SRAM datasheets' cycle time beyond the Liberty files was not read; the Liberty files
  give only a 0.4 ns pulse width, which sign-off checks.
- The own clock report (``flow/clock_report.tcl``) counts the eight SRAM clock pins among its
  register leaves, because the router gives no ``is_macro`` property; the branch report does
  not.
- A chip on Liberty 0.1.3 around either grade's 0.1.4 views was not timed.
- The release runs skip the kit's extra DRC rules, which the ``--record`` runs ran, and no
  run checked density, as for 1.3.
- 1.0 and 1.1 were never timed on 0.1.4; ``make signoff-1.0``, ``signoff-1.1`` and
  ``signoff-1.2`` were not run in this release.
- The rtl check rests 518 of 23,468 compare points (the lanes' multiplier stages) on random
  cycles for 1.3, and 298 to 519 for the grade, depending on the run (g130-c, release-6).
- Open from earlier releases: three mutant survivors. Mutant 27 has an exhaustive check
  (``make mutant27-check``); mutant 22's proof has not ended with a pass; mutant 103 changes
  nothing at the ports and no sign-off bench can see it (``runs/mutants-4.rst``). Extraction is
  nominal only. ``runs/releases.rst`` keeps the full list of 1.0 to 1.3.

Release 1.6
-----------

Release 1.6 is a functional ECO on the routed databases of both current layouts, 1.3 and the
130 MHz grade, for design review rows 98 and 99. ``runs/cause-1.rst`` traces each miss to the
registers that add its cycle: the track clock gate's registered enable with the ended-map
count, and the drop event register. Design review rows 101 to 119 come from a reader who worked
the planned change through the specification before the patch was written, and two of them
changed it (rows 102 and 112). The second functional patch, ``eco/mhd_eco4.patch``, goes on a
copy of the RTL after the 1.1 patch, and ``rtl/`` stays as released. The cones of the changed
registers were copied into each routed database in rounds until the equivalence tool proved it
equal to the patched synthesis, and the 1.3 timing stage repaired hold and limits
(``runs/eco4-1.rst``, ``runs/g130eco1-1.rst``, ``doc/physical.rst``). The bench gained the
scenes of review rows 84, 87, 91, 95 and 101 to 115 (``runs/bench-17.rst`` to
``runs/bench-19.rst``), every one of which passes on the patched RTL at both periods.

Release 1.7: targets and results
--------------------------------

This is the table and the open list of the README of release 1.7, unchanged but for their
format. ``make signoff-1.7`` and ``signoff-1.7-g130`` judge that state, and
``signoff-1.7-base`` and ``signoff-1.7-base-g130`` the bases.

The figures come from ``make signoff THREADS=4 SIGNOFF_ARGS="--release -j 6"`` on a clean
checkout of 0fc9718 (run release-10, ``runs/release-10.rst``): the sign-off runs metal-r17b and
g130metal-r17b and the own checks own-checks-metal-2 and own-checks-g130metal-2. The bases are
judged by the whole runs so-spares-2 and so-g130spares-2 and the own checks own-checks-spares-1
and own-checks-g130spares-2. The run column names any other run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.7 at 117.5 MHz
     - 1.7, grade at 130 MHz
     - runs
   * - core clock, slow corner 1.08 V 125 C, Liberty 0.1.4
     - 8.51 ns, 7.69 ns (grade); goal +0.25 ns
     - setup +0.326 ns (1.6: +0.166, base +0.159)
     - setup +0.315 ns (1.6: +0.059, base +0.037)
     - metal-r17b, g130metal-r17b, so-spares-2, so-g130spares-2
   * - setup, every mode and corner
     - not negative
     - func typ +2.551, fast +3.024; shift +26.83
     - func typ +1.856, fast +2.314; shift +27.93
     - metal-r17b, g130metal-r17b
   * - hold, slow, typical and fast, both modes
     - 0 after 50 ps uncertainty; goal +0.05 at fast
     - +0.057 fast, +0.105 typ, +0.150 slow
     - +0.080 fast, +0.158 typ, +0.250 slow
     - metal-r17b, g130metal-r17b
   * - SRAM input hold
     - positive at fast and slow
     - +0.110 fast, +0.321 slow
     - +0.245 fast, +0.779 slow
     - own-checks-metal-2, own-checks-g130metal-2
   * - APB clock, asynchronous; port budgets
     - 20 ns; samples 3.4, track port 4.3, APB 9 ns outside
     - met
     - met
     - metal-r17b, g130metal-r17b
   * - grade's ``t_valid`` at slow, against the grade's 1.5 model
     - at most 20 ps later
     - -
     - 62 ps earlier (2.862 against 2.924 ns; typical 1.808 against 1.843 ns)
     - own-checks-g130metal-2
   * - clock insertion delay, slow with derate
     - at most 2.7 ns
     - 2.621 ns
     - 2.471 ns
     - own-checks-metal-2, own-checks-g130metal-2
   * - clock slew at typical; port skew
     - 150 ps; sign-off's bar
     - 138.70 ps; 0.139 ns
     - 61.71 ps; 0.155 ns
     - metal-r17b, g130metal-r17b
   * - full scan, shift at 25 MHz
     - every flop on a chain
     - 7,030 flops on 8 chains; the 60 spare flops, clocks tied, left out
     - the same
     - own-checks-metal-2, own-checks-g130metal-2
   * - reset from X
     - no unknown control output
     - pass
     - pass
     - own-checks-metal-2, own-checks-g130metal-2
   * - full-load standard-cell power
     - 25.62 mW, 31.0 mW (grade)
     - 25.548 mW (base 25.548)
     - 27.557 mW (base 27.557)
     - own-checks-metal-2, own-checks-g130metal-2
   * - idle / full load; partial / full load
     - 14.0% and 59.0%
     - 9.99%; 55.25%
     - 11.20%; 55.87%
     - own-checks-metal-2, own-checks-g130metal-2
   * - workload power at typical, macros included
     - goal 33.11 mW, 39.4 mW (grade)
     - 33.018 mW
     - 38.552 mW
     - metal-r17b, g130metal-r17b
   * - pulse processing time
     - 16,407 cycles, at most 23,500
     - 16,407 cycles
     - 16,407 cycles
     - metal-r17b, g130metal-r17b
   * - static IR drop, worse rail
     - at most 3%
     - 0.035%
     - 0.043%
     - metal-r17b, g130metal-r17b
   * - spare cells
     - about 2% of logic cells; every logic cell within 150 um of a cluster
     - 1,041 in 84 clusters (2.43%); farthest cell 139.4 um
     - 1,037 in 83 (2.48%); 138.9 um
     - own-checks-spares-1, own-checks-g130spares-2
   * - base: 1.6 cells, pins, placement, clock tree kept
     - nothing of 1.6 moved, resized or removed
     - kept; 1,357 cells added, all ``spare_*``; 682 nets rerouted
     - kept; 1,353 added; 642 nets
     - so-spares-2, so-g130spares-2
   * - metal-only ECO: cells added, removed, resized, moved; nets
     - 0; goal 400 nets
     - 0, 0, 0, 0; 11 nets
     - 0, 0, 0, 0; 13 nets
     - metal-r17b, g130metal-r17b
   * - equivalence with 1.6's patched synthesis
     - proved, base and ECO
     - proved (sign-off; own proof on a copy without unused spares)
     - proved
     - metal-r17b, g130metal-r17b, own checks
   * - outline, pins, pin order, base layers
     - those of 1.6 and of the base
     - kept; LEF equal to 1.6's pin by pin
     - kept; LEF equal pin by pin
     - metal-r17b, g130metal-r17b (frozen), own checks
   * - routing, DRC, LVS, antennas
     - clean
     - 0 router violations, clean
     - 0 router violations, clean
     - metal-r17b, g130metal-r17b
   * - testbench; gate-level simulation
     - every run passes
     - 12 of 12; 24 of 24 on both netlists
     - 12 of 12; 24 of 24 on both netlists, at 7.69 ns
     - metal-r17b, g130metal-r17b
   * - coverage, mutants
     - 90% lines and branches; 85% and 70%
     - 99.28%, 98.07%; 28 of 30, 19 of 20
     - the same RTL
     - metal-r17b
   * - sign-off verdicts
     - SIGNOFF PASS
     - release SIGNOFF PASS, 31 checks; base SIGNOFF PASS, 30 checks
     - release SIGNOFF PASS, 31 checks; base SIGNOFF PASS, 31 checks
     - metal-r17b, g130metal-r17b, so-spares-2, so-g130spares-2

What was open in release 1.7:

* The grade's ``t_valid`` now leaves 62 ps earlier at slow than in the grade's 1.5 model (35 ps
  at typical, where that model reads the 1.843 ns of the job). The 20 ps bar is read as the
  delay that 1.6 added, at most 20 ps later; a bar on both sides would not be met. The scan
  input that shared the register's output now sits behind the same spare buffer (g130metal-6
  and -7, ``runs/metal-1.rst``).
* The spares are 2.4% of the logic cells, not 2%: the 150 um reach needs about 80 clusters over
  this outline, and each holds one of each likely kind (``doc/physical.rst``).
* The grade's select set (19 gates for a logarithmic restructure of the lowest-match select) is
  unused: every tree that recomputed a chain node loaded late nets and lost setup (g130metal-1,
  -4, -5); the margin came from the cone's tail. The whole select in logarithmic depth would
  need about 130 gates, more than any cluster holds.
* The grade's base misses the bar of at most 10 ps of setup below 1.6: +0.037 ns against +0.059
  ns at slow (so-g130spares-2; the 117.5 MHz base loses 6 ps). No cell of 1.6 moved, but the
  router moved the wires of 642 nets beside the new tie nets, and the grade's worst end (the
  select cone) has many paths within a few ps of each other. The grade's 1.7 release restores
  +0.315 ns. Rebuilding the base with the cone's nets held was not tried.
* Hold at fast is +0.057 ns at 117.5 MHz, 7 ps over the +0.05 ns goal.
* The first whole run of the 117.5 MHz base (so-spares-1) passed 30 checks and failed record
  for want of a recorded row, so its whole run that counts is a ``--record`` run (so-spares-2),
  in which the record check has nothing to compare. The grade's base failed parasitics on one
  tie net that the sign-off command's reading of the DEF finds cut from its driver, though the
  router, LVS and the own extraction find it whole (so-g130spares-1, g130metal-r17); the base
  stage now routes that net a second time (``runs/spares-1.rst``). The bases have no
  ``--release`` run.
* Still open from 1.6: design review rows 102, 107 and 112 are covered only in part, row 90
  (``STATUS.OVERFLOW``) not at all, and row 120 (the cycle in which ``CTRL.ENABLE`` judges a
  start) has no answer in the specification (``doc/design_review.rst``); ``COUNTS`` passes
  65,535 only from a preload (``make counts``); the ``resets`` run's random start fails for 9
  of the seeds 1 to 30 (row 100); mutants 22, 27 and 103 survive (``runs/mutants-4.rst``); the
  rtl check rests some compare points on random cycles.
* Releases 1.0 to 1.5 keep the two misses of rows 98 and 99 (``signoff/pending``). The views of
  1.6 and earlier carry no mark of their release or grade.
* The release runs skip the kit's extra DRC rules and density, and extraction is nominal only.
* ``make signoff-1.0`` to ``signoff-1.6-g130`` were not run in this release; release-9 rebuilt
  every earlier final DEF with its recorded md5 sum.

Release 1.6: targets and results
--------------------------------

This is the table and the open list of the README of release 1.6, unchanged but for their
format. The figures come from ``make signoff THREADS=4 SIGNOFF_ARGS="--release -j 5"`` on a
clean checkout of 0959d83 (run release-8, ``runs/release-8.rst``): the sign-off runs eco4-r16
and g130eco1-r16 and the own checks own-checks-eco4-2 and own-checks-g130eco1-2. The run
column names any other run. ``make signoff-1.6`` and ``signoff-1.6-g130`` judge that state.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 22 16

   * - target
     - limit
     - 1.6 at 117.5 MHz
     - 1.6, grade at 130 MHz
     - runs
   * - core clock, slow corner 1.08 V 125 C, Liberty 0.1.4
     - 8.51 ns, 7.69 ns (grade)
     - setup +0.166 ns (1.3: +0.485)
     - setup +0.059 ns (+0.658)
     - eco4-r16, g130eco1-r16
   * - setup, every mode and corner
     - not negative
     - func typ +2.548, fast +3.023; shift +26.81
     - func typ +1.859, fast +2.320; shift +27.93
     - eco4-r16, g130eco1-r16
   * - hold, slow, typical and fast, both modes
     - 0 after 50 ps uncertainty; bar +0.05 at fast
     - +0.058 fast, +0.105 typ, +0.150 slow
     - +0.080 fast, +0.158 typ, +0.249 slow
     - eco4-r16, g130eco1-r16
   * - SRAM input hold
     - positive at fast and slow
     - +0.110 fast, +0.320 slow
     - +0.245 fast, +0.779 slow
     - own-checks-eco4-2, own-checks-g130eco1-2
   * - APB clock, asynchronous; port budgets
     - 20 ns; samples 3.4, track port 4.3, APB 9 ns outside
     - met
     - met
     - eco4-r16, g130eco1-r16
   * - clock insertion delay, slow with derate
     - at most 2.7 ns
     - 2.621 ns
     - 2.471 ns
     - own-checks-eco4-2, own-checks-g130eco1-2
   * - clock slew at typical; port skew; skew over all registers
     - 150 ps; sign-off's bar; no limit
     - 136.93 ps; 0.139 ns; 0.412 ns
     - 61.71 ps; 0.155 ns; 0.256 ns
     - eco4-r16, g130eco1-r16
   * - full scan, shift at 25 MHz
     - every flop on a chain
     - 7,030 flops on 8 chains, 128 bits through each
     - the same
     - own-checks-eco4-2, own-checks-g130eco1-2
   * - reset from X
     - no unknown control output
     - pass
     - pass
     - own-checks-eco4-2, own-checks-g130eco1-2
   * - full-load standard-cell power
     - 25.59 mW, 31.0 mW (grade)
     - 25.542 mW
     - 27.551 mW
     - own-checks-eco4-2, own-checks-g130eco1-2
   * - idle / full load; partial / full load
     - 15% and 60% (rebuild margins 14.0% and 59.0%)
     - 9.99%; 55.25%
     - 11.20%; 55.87%
     - own-checks-eco4-2, own-checks-g130eco1-2
   * - workload power at typical, macros included
     - goal 33.06 mW, 39.4 mW (grade)
     - 33.013 mW
     - 38.546 mW
     - eco4-r16, g130eco1-r16
   * - pulse processing time
     - at most 23,500 cycles
     - 16,407 cycles
     - 16,407 cycles
     - eco4-r16, g130eco1-r16
   * - static IR drop, worse rail
     - at most 3%
     - 0.035%
     - 0.043%
     - eco4-r16, g130eco1-r16
   * - outline, pins, pin order, macros, untouched cells
     - those of 1.3 and of the grade
     - kept; LEF equal pin by pin
     - kept; LEF equal pin by pin
     - eco4-r16, g130eco1-r16 (frozen), own checks
   * - ECO: cells added, removed, moved; nets rerouted
     - goals 900, 200, 0; 2,500
     - 804, 153, 0; 2,074
     - 764, 140, 0; 1,928
     - eco4-r16, g130eco1-r16
   * - equivalence of the ECO with the patched synthesis
     - proved
     - proved after 4 rounds
     - proved after 4 rounds
     - eco4-2, g130eco1-2
   * - utilization after routing; size
     - started at 54%; planned 32,000 cells
     - 55.23%; 31,515 logic cells
     - 55.59%; 31,856 logic cells
     - eco4-r16, g130eco1-r16
   * - routing, DRC, LVS, antennas
     - clean
     - 0 router violations, clean
     - 0 router violations, clean
     - eco4-r16, g130eco1-r16
   * - testbench; gate-level simulation
     - every run passes
     - 12 of 12; 24 of 24 on both netlists
     - the same at 7.69 ns
     - eco4-r16, g130eco1-r16
   * - coverage, mutants
     - 90% lines and branches; 85% and 70%
     - 99.28%, 98.07%; 28 of 30, 19 of 20
     - the same RTL
     - eco4-r16, ci-17a
   * - ``--release`` bars
     - nothing open
     - SIGNOFF PASS, 31 checks (eco4-r16b, on the release-8 build after rec-eco4)
     - SIGNOFF PASS, 31 checks (g130eco1-r16b)
     - eco4-r16b, g130eco1-r16b

What was open in release 1.6:

- Setup at slow has +0.166 ns (1.6) and +0.059 ns (grade) against +0.485 and +0.658 ns
  before the ECO. The worst end is a clock gate of the track engine behind a chain of copied
  gates of the new sweep start logic; a synthesis budget on it takes that gate away, which the
  ECO cannot follow, and the timing stage only resizes (eco4-3, ``runs/eco4-1.rst``).
- Hold at fast has 8 ps of margin over the +0.05 ns bar in 1.6 and 30 ps in the grade.
- The grade's ``t_valid`` leaves 0.169 ns later at slow, because a copied gate loads its
  register from 330 um away without a buffer (tvalid-g130eco1); the port budget still holds.
- The ECO's synthesis gives the new ``DROPS.DETECTIONS`` adder a 4.5 ns budget
  (``constraints/eco4_synth.sdc``); without it the ripple carry missed setup by 0.72 ns (so-eco4-t1).
- Releases 1.0 to 1.5 keep the two misses of rows 98 and 99; their rows in ``signoff/pending``
  name each earlier configuration, and ``make sweep-start``, ``drops-range``, ``drops-next`` fail there.
- Design review rows 102, 107 and 112 are covered only in part and row 90 (``STATUS.OVERFLOW``)
  not at all, since the specification gives no overflowing pattern or cycle. Row 120: the
  specification does not give the cycle in which ``CTRL.ENABLE`` judges a start, so the starts
  in the cycle of the ``CTRL`` write and the next are not played (``doc/design_review.rst``).
- ``COUNTS`` passes 65,535 only in the project's own bench, from a preload (``make counts``).
- The ``resets`` run's random start fails for 9 of the simulator seeds 1 to 30 (rst-seeds-1, row
  100); the own four-state reset check stands for a start from X.
- Three mutant survivors: 27 has an exhaustive check (``make mutant27-check``), 22's proof has
  not ended, and 103 changes no port (``runs/mutants-4.rst``).
- The rtl check rests some compare points (the lanes' multiplier stages) on random cycles.
- The grade's views carry no mark of their grade, and a chip on Liberty 0.1.3 around the
  0.1.4 views was not timed. The SRAM datasheets' cycle time beyond the Liberty was not read.
- The release runs skip the kit's extra DRC rules and density, and extraction is nominal only.
- ``make signoff-1.0`` to ``signoff-1.3`` and ``signoff-g130`` were not run in this release; their
  final DEFs were rebuilt with the sums of signoff-7 (release-8).


Release notes
-------------

Release 1.4 is the 130 MHz grade of the block: the 1.1 function synthesized at 7.69 ns and
laid out anew inside the 1.3 outline, with 1.3's macros, pins, pin order and grid, on the
kit's Liberty 0.1.4 (``runs/grade-1.rst``, ``runs/g130-1.rst``, ``doc/physical.rst``,
section 130 MHz grade). It meets 7.69 ns with +0.658 ns of setup at slow and +0.080 ns of hold
at fast (g130-a), and it does not replace 1.3: a chip chooses the grade that its clock needs
(``doc/integration.rst``, section 130 MHz grade).

Release 1.3 is the 1.2 layout timed and signed off on the
kit's own standard-cell Liberty, revision 0.1.4, at slow, typical and fast, with a timing
ECO on the routed 1.2 database and the same function. On 0.1.4 the 1.2 layout missed hold
in both modes at every corner (-0.037 ns at fast, the worst ends behind scan inputs) and its latest
clock sink arrived at 2.750 ns against the 2.7 ns limit (run lib-1, ``runs/lib-1.rst``). The
ECO upsizes 59 clock buffers and inverters in place, pads the short hold ends with 404
cells, one an end where one is enough, and adds 27 slew buffers; no cell of 1.2 is moved or removed, and full-load standard-cell
power rises from 25.463 to 25.540 mW. ``make eco3`` runs it on the 1.2 database (run eco3-1,
``runs/eco3-1.rst``). The 1.3 figures of the README come from ``make signoff`` on a clean checkout of
commit 7e4bbde (run signoff-6): the 1.3 sign-off run eco3-c (``signoff run
signoff/mhd_eco3.toml --record``, SIGNOFF PASS) and the own checks own-checks-eco3-2, and
from the release run release-5 (``--release``, ``runs/release-5.rst``); the run column names
any other run. Releases 1.0 to 1.2 were timed on the flow platform's copy of revision 0.1.3,
and their records keep those figures.

Release 1.2 is a power recovery on the routed 1.1 layout with the same
function: clock tree cells one or two sizes smaller where slew, insertion and
hold allow, 561 hold cells that the paths no longer need taken out, and logic
with setup slack one size down (run eco2-1, ``runs/eco2-1.rst``); full-load
standard-cell power fell from 26.939 to 25.463 mW (5.5%). Its sign-off runs
are eco2-c inside signoff-5 and release-4.

Release 1.1 is the functional ECO on the signed-off 1.0 layout: while four
maps wait for their sweep, a second pulse is held, so that no map is swept
with another pair's track parameters and every loss is counted
(``eco/mhd_eco1.patch``, ``runs/eco1-1.rst``). Every release stays buildable:
``make signoff`` builds 1.0 from ``rtl/``, then 1.1, 1.2 and 1.3 on it, exactly as
judged, and judges 1.3; ``make signoff-1.0``, ``make signoff-1.1`` and ``make
signoff-1.2`` judge the earlier releases by their own configurations. Their
records are ``runs/signoff-3.rst``, ``runs/release-2.rst``, ``runs/signoff-4.rst``,
``runs/release-3.rst``, ``runs/signoff-5.rst`` and ``runs/release-4.rst``.

RTL freeze was declared with the outline of run place-5: a core of 2,052.48 x
1,580.04 um and a die of 2,072.64 x 1,602.72 um (3,321,862 um2). Two later
RTL changes each have their reason in a review finding or a power report:
the track parameters that travel with each map, and the detection FIFO moved
to the integration clock (``runs/route-8.rst``).

Known weaknesses of 1.0 to 1.3
------------------------------

These were listed in the README of release 1.3 and stay true of 1.3. The 130 MHz grade's own
list is in the README.

- The sign-off mutant check lists three survivors, in 1.1, 1.2 and 1.3 alike
  (``runs/mutants-3.rst``). The integrator's saturation compare with bit 4
  inverted is exactly equivalent (checked over every sum). The track unit's
  window copy loaded on every cycle is killed by the 1.0 bench, but under the
  1.1 rule it is equivalent by an argument, not a proof. A disabled lane's
  coefficient register loading is caught by the operand isolation assertion
  of the project's own bench runs, which the sign-off bench may not contain.
- ``make signoff`` judges the current release only. 1.2 was last judged whole
  by signoff-5 (``make signoff`` from a clean checkout of c65d085), and 1.0 and
  1.1 by signoff-4 (83b924b). ``make signoff-1.0``, ``make signoff-1.1`` and
  ``make signoff-1.2`` were not run: their recipes are the earlier ``make
  signoff`` split out, and no other file that builds or judges those releases
  has changed since (the views' make include gained a setting that is empty
  for them). signoff-6 rebuilt the 1.2 final DEF equal, bit for bit, to the
  one that eco2-c judged.
- ``make signoff`` took 1 h 9 min at 6 threads with another sign-off run and a
  CI run beside it (signoff-6), most of it the sign-off command's DRC and
  gate-level simulation.
- Hold at fast is +0.057 ns against the +0.05 ns bar, 7 ps of margin; the
  stage aimed at 0.06 ns by its own timer, which read +0.060 ns. Setup at
  slow is +0.485 ns (1.0: +1.411, 1.1: +1.381, 1.2: +0.767 on 0.1.3): the 1.2
  power recovery spent slack on purpose, and 0.1.4's capacitance ranges took
  another 0.28 ns.
- The latest clock sink is at 2.624 ns, 76 ps under the 2.7 ns limit. The
  stage's first routing moved it from 2.622 to 2.682 ns, and the stage's
  repeat on the routed wires took it back; the cause was not traced to the
  sink (``doc/physical.rst``, section Library update of release 1.3).
- Skew over all core registers is 0.410 ns at slow (eco3-c). Release 1.4 added
  the per-branch report that design review rows 47 and 59 asked for: on 1.3 the
  branch means lie within -0.069 and +0.061 ns of the mean at slow (run
  branches-1, ``doc/physical.rst``, section 130 MHz grade). How far each branch
  moved in 1.2 and 1.3 was not reported, since the earlier databases were not
  measured.
- The 47 track port outputs whose hold cells were removed in 1.2 now see
  their flop's net: pin capacitance up to 18 fF against 1 to 2 fF, and about
  0.1 ns more clock to output (``doc/integration.rst``, section Release 1.2).
- The own power check keeps the clocks ideal, as in 1.0 and 1.1; the stage's
  power figure with propagated clocks reads 0.15 mW lower.
- Releases 1.0 to 1.2 were timed and signed off on the flow platform's copy
  of the standard-cell Liberty, revision 0.1.3; 1.3 on the kit's 0.1.4. On
  0.1.4 the 1.2 layout misses hold by 37 ps and insertion by 50 ps (lib-1).
  1.0 and 1.1 were never timed on 0.1.4. The own insertion figures of 1.0 to
  1.2 read the flow's SPEF, whose via resistances are ten times lower than
  the technology LEF's, and are about 0.15 ns low: 1.2's latest sink was at
  2.648 ns by sign-off's parasitics, not 2.494 ns (lib-1).
- The design repair's own crosstalk estimate flags 13 SRAM inputs of 1.3
  (1.2 had one). It compares the slew that switching neighbours could cause
  with the repair's own aim, which is 60% of the pin's limit (0.357 of
  0.595 ns), not with the limit itself. The worst, ``u_coef1.u_macro/A_DIN[6]``
  at 0.468 ns, stays under the macros' 0.595 ns limit. No sign-off limit
  covers crosstalk, sign-off's slew check passes, and the 13 inputs were not
  repaired (``runs/eco3-1.rst``).
- The 1.3 hand-off views are made on 0.1.4 with sign-off's parasitics, so their
  clock arrivals are about 0.15 ns later than the 1.2 views' and the
  ``core_clk`` pin capacitance grew from 37 to 54 fF (views-cmp-1). A chip
  that times with 0.1.3 around them mixes two characterisations at the
  boundary; that mix was not timed (``doc/integration.rst``, section Release
  1.3). The read-back of the netlist with the views' SPEF and SDC gives hold
  +0.050 ns at fast, 7 ps below sign-off's; the 1.2 views read 8 ps below
  eco2-c in the same way, and the cause was not traced.
- The 1.1 ECO's timing stage (``eco/eco1.mk``) is redone by the dates of
  ``flow/eco.tcl`` and the functional stage, not by their content, and a
  change of its margins alone does not redo it. The 1.1 scripts are kept as
  released, so this stays; a clean build is not affected.
- The model times the track unit exactly, but it refuses two things rather
  than model them: a track-table read while the unit works (it delays one
  decision by a cycle that depends on the APB crossing) and a read of
  ``STATUS.TRACK_BUSY`` while the unit works. No run observes the cycle in which
  a map that ends with the unit idle is swept. Since release 1.5, the ``windows``
  and 1.1 ``stall`` runs read both in every state of the unit, and the sweep cycle is
  observed and found one cycle late (row 98).
- ``DROPS.PULSES`` and ``DROPS.DETECTIONS`` are each seen to wrap (run ``limits``),
  but the other 16-bit counters are not driven past 65,535. Since release 1.5,
  ``PULSE_CYCLES`` saturates in release 1.1's ``resets`` run, ``DETECT_COUNT`` is read at
  its largest value, 3,584, and ``COUNTS`` wraps from a preload in ``make counts``.
- Design review rows 34 and 41 have no covering run: no run reads the track
  table while a sweep waits on a held port, and none resets the core while a
  pulse is held. Both are covered since release 1.5 (``windows``,
  ``stall`` and ``resets``, ``runs/bench-15.rst``).
- The rtl check rests 518 of 23,468 compare points (the lanes' multiplier
  stages) on 20,000 random cycles instead of a proof (eco3-c).
- The static drop is computed with the block fed at all of its TopMetal1
  pins. The chip's grid above adds its own drop, and the 3% limit has to be
  shared with it (``doc/integration.rst``).
- The kit has extraction rules at nominal only; sign-off scales capacitance
  by 1.12 and 0.88 for the slow and fast corners. The three SPEF views of
  1.0 to 1.2 hold the flow's nominal extraction; those of 1.3 hold sign-off's,
  the nominal one with its capacitance scaled so, and no corner has its own
  extraction.
- The SRAM clocks lead the mean arrival at the register leaves by 0.78 to
  1.28 ns at slow and 0.32 to 0.55 ns at fast, without derate, on 0.1.4
  (own-checks-eco3-1, ``make eco3-own``). One hold cell stays in front of an
  SRAM pin, and the worst SRAM input hold is +0.110 ns at fast (``u_track``;
  1.2 on 0.1.3: +0.180 ns).
- A held track port now costs pulses: while four maps wait, a second pulse is
  held, and the pulses after the next one are overruns. A held pulse's
  ``PULSE_CYCLES`` includes the wait.

Make targets of every release
-----------------------------

The README lists the targets of the current releases. These are all of the targets that build,
judge and analyse 1.0 to 1.3, as the README of 1.3 gave them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make bench``
     - every testbench run on the RTL in the simulator, with the operand isolation assertions bound in
   * - ``make cases``
     - regenerates the test vectors from the reference model, the release-1.1 cases in ``eco/cases`` too
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``eco``, ``final``
     - one stage of the flow, redone when the content of its inputs changes
   * - ``make ci-flow``
     - synthesis to global placement, checks and equivalence
   * - ``make signoff``
     - from a clean checkout: release 1.0 to GDS with its ECO stage, the 1.1 ECO on it, the 1.2 power recovery on that and the 1.3 timing ECO on that; then the sign-off command on ``signoff/mhd_eco3.toml`` (``--record``) and every own check on the 1.3 database (``make eco3-own``)
   * - ``make signoff-1.0``, ``make signoff-1.1``, ``make signoff-1.2``
     - an earlier release judged by its own configuration and own checks (``signoff/mhd.toml``, ``signoff/mhd_eco1.toml``, ``signoff/mhd_eco2.toml``)
   * - ``make eco3``
     - the 1.3 timing ECO on the 1.2 database, on the kit's Liberty 0.1.4, and the final stage (flow variant ``eco3``)
   * - ``make eco3-own``
     - the own checks of the 1.3 database on 0.1.4 and sign-off's parasitics (``make eco3-parasitics``): SRAM lead and hold, clock insertion, scan shift, reset from X, power ratios, and the hand-off views with their read-back, in ``build/own-eco3`` and the build's ``eco3`` folder
   * - ``make lib-analysis``, ``lib-analysis-signoff``, ``lib-probe``, ``lib-compare``
     - the library analysis of the 1.2 database on 0.1.4 (``runs/lib-1.rst``); ``make lib-compare-fails`` checks that the master comparison fails a netlist with an unknown master
   * - ``make eco3-views-compare``
     - the 1.3 Liberty models on 0.1.3 and 0.1.4, and the 1.2 ones, compared arc by arc (``make eco3-views-013`` makes the 0.1.3 set)
   * - ``make eco3-power-split``
     - full-load power of the 1.3 database by cell class and unit
   * - ``make eco2``
     - the 1.2 power recovery stage on the 1.1 database and the final stage (flow variant ``eco2``)
   * - ``make eco2-own``
     - the own checks of the 1.2 database: SRAM lead and hold, clock insertion, scan shift, reset from X, power ratios, and the hand-off views with their read-back, in ``build/own-eco2`` and the build's ``eco2`` folder
   * - ``make eco2-frozen``
     - writes the removed cells of the stage into the ``[frozen]`` exceptions of ``signoff/mhd_eco2.toml``
   * - ``make power-split``
     - full-load power by cell class and unit and the slack through each cell (``POWER_SPLIT_BUILD=build/own-eco2`` for 1.2)
   * - ``make eco1``
     - the 1.1 functional ECO: the patched RTL copy, its synthesis, the cone copy into the 1.0 database in equivalence-checked rounds, timing repair and the final stage (flow variant ``eco1``)
   * - ``make eco1-own``, ``make eco1-views``
     - the own checks and the hand-off views of the ECO's database, in the build's ``eco1`` folder
   * - ``make views``
     - the hand-off views of the final database in ``build/flow/views``: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF and one SDC per mode
   * - ``make views-check``
     - reads every view back with the router and KLayout, one line per view; fails on any view that can't be read
   * - ``make clock-report``, ``make sram-hold``
     - clock insertion delay against 2.7 ns; SRAM clock lead and input hold at fast and slow
   * - ``make picture``, ``make eco1-picture``, ``make eco2-picture``, ``make eco3-picture``
     - the layout picture, from the 1.0, 1.1, 1.2 or 1.3 final DEF (the README's picture of 1.3 is from the build of eco3-1)
