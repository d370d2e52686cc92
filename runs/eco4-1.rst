eco4-1 and eco4-2: release 1.6, the second functional ECO on the 1.3 database
=============================================================================

Inputs: the 1.3 final database as ``make eco3 THREADS=4`` rebuilt it in this build folder (final
DEF md5 ``beb7d7ef69f5bdf03f7b4f32d08e3431``, the release-7 sum), ``eco/mhd_eco1.patch`` and
``eco/mhd_eco4.patch`` (the version after design review rows 102 and 112). Command: ``make eco4
THREADS=4``. Both runs were made in the working checkout; the scripts of eco4-2 write the same
round scripts as commit 8862f39 (compared line by line, the generated header aside).

=====================  ===================================================================
run                    what
=====================  ===================================================================
eco4-1                 ``make eco4``, synthesis with 1.1's constraints only
so-eco4-t1             ``signoff run signoff/mhd_eco4.toml -j 4 --only
                       slack,clocks,electrical --out build/so-eco4-t1`` on eco4-1
eco4-2                 ``make eco4`` with ``constraints/eco4_synth.sdc`` in the synthesis
so-eco4-t2             the same sign-off groups on eco4-2 (``--out build/so-eco4-t2``)
=====================  ===================================================================

Rounds
------

The patched copy has 7,030 registers against 7,036: ``drop_backlog`` (5 bits) and
``ev_det_dropped`` go away, and no register is added. The equivalence tool refuses to pair
two syntheses while one keeps a register that the other has dropped, so the first round copies
only the cones that read the dropped registers (the 16 bits of ``DROPS.DETECTIONS``), takes the
six registers out of the database and bridges their scan chains. Each later round adds the
registers that the last proof named. eco4-2 took four rounds::

   round 1: 16 endpoints,   86 cells added,  65 removed, 129 nets rewired; 16 registers differ
   round 2: 37 endpoints,  717 cells added, 119 removed, 598 nets rewired; 10 registers differ
   round 3: 49 endpoints,  747 cells added, 149 removed, 636 nets rewired;  1 register differs
   round 4: 50 endpoints,  752 cells added, 153 removed, 640 nets rewired; EQUIVALENT (exit 0)

The 50 endpoints are the D pins of ``sweep_index`` (6), ``engine_state`` (3), ``map_open``,
``gate_window`` (5), ``bin_window`` (4), ``confirm_hits`` (4), ``drop_misses`` (3),
``u_seq.cg_track_en`` and ``detection_drop_count`` (16), and the enables of seven clock gates of
the track unit, ``u_cg_track`` among them. The 153 removed cells are 147 gates of the old cones
and the six registers. eco4-1 took the same four rounds; its synthesis gated the 16 count bits
with three new clock gates, which the database does not have, so each bit got a multiplexer
that holds it while the new gate's enable is low (16 ``sg13g2_mux2_1``).

Timing
------

eco4-1 failed setup by far. The stage's timer read -1.022 ns before repair and -0.838 ns
after, and sign-off (so-eco4-t1) read::

   FAIL  slack        35 of 36 items passed, 122 s
         fail setup/func/slow_1p08V_125C: -0.71909 ns (at least 0),
         u_track_unit.match[41]$_DFFE_PP0P_/Q to u_regs.detection_drop_count[14]$_DFFE_PP0P_/D;
         12 of 16264 endpoints miss, by 5.208 ns in all

The patch makes ``DROPS.DETECTIONS`` add the drops of the cycle, so the count's adder now ends
a path that starts at the track unit's match registers. Synthesis built the add as a ripple of
16 bits (23 cell levels to bit 15), which its own estimate accepted, but the copied cells sit
between the track unit and the register file, and the carry chain took 5.4 ns after the drop
arrived at 5.4 ns. ``constraints/eco4_synth.sdc`` gives the path 4.5 ns in the ECO's
synthesis (set_max_delay to the count's D pins). Synthesis then builds the carries as a tree
(12 or 13 levels to every bit) and no longer gates the count.

eco4-2, stage timer (``build/flow/eco4/lib/summary.txt``)::

   eco lib before: setup 0.085 (slow), hold -0.059 (fast) 0.007 (typ) 0.144 (slow), latest clock 2.635 ns
   eco lib hold: 24 cells added, 0 ends left for setup
   eco lib routed_1: setup 0.084 (slow), hold 0.060 (fast) 0.105 (typ) 0.146 (slow), latest clock 2.621 ns
   eco lib: 52 cells added, 5 resized, 0 removed, 0 start cells moved, 101 nets rewired, 5 clock cells upsized

Sign-off (so-eco4-t2) passes slack, clocks and electrical. The worst setup end moved from
1.3's ``u_scale`` to ``u_rotate`` path (+0.485 ns) to the enable of ``clockgate$_428``, the gate
of ``u_track_unit.engine_state``, from ``u_track_unit.match[1]`` (+0.166 ns, 33 cells of
the new sweep start cone, all copied cells). The next ends are ``engine_state[1]`` (+0.298 ns) and
paths of 1.3 from ``match[40]`` (+0.337 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (eco3-c)
     - 1.6 (eco4-2)
     - runs
   * - setup, func, slow / typical / fast
     - +0.485 / +2.526 / +3.020 ns
     - +0.166 / +2.548 / +3.023 ns
     - so-eco4-t2
   * - setup, shift, slow
     - +26.783 ns
     - +26.812 ns
     - so-eco4-t2
   * - hold, both modes, slow / typical / fast
     - +0.152 / +0.106 / +0.057 ns
     - +0.150 / +0.105 / +0.058 ns
     - so-eco4-t2
   * - clock slew at typical, port skew
     - 130.63 ps, 0.138 ns
     - 136.93 ps, 0.139 ns
     - so-eco4-t2
   * - cells added, removed, resized, moved
     - (1.3's own: 431, 0, 59, 0)
     - 804, 153, 5, 0
     - eco4-2
   * - registers
     - 7,036
     - 7,030
     - eco4-2

Sweep start cone (eco4-3)
-------------------------

The worst end of so-eco4-t2 runs from ``u_track_unit.match[1]`` (clock at 2.542 ns, behind
``u_cg_track`` and ``clockgate$_235``) to the enable of ``clockgate$_428``, whose clock pin
sits behind ``u_cg_track`` alone and sees the edge at 1.806 ns. The gate check therefore
starts 0.74 ns early, and the setup time of the gate takes 0.305 ns more. The data path
has 33 copied cells and little wire (no net above 47 fF)::

   2.912  u_track_unit.match[1]$_DFFE_PP0P_/Q_N   (sdfrbp_1)
   3.579  eco4_cell_470/X                          (and2_2, 7 loads)
   4.818  eco4_cell_576/Y                          (a21oi_1)
   5.116  eco4_cell_607/X ... 8.613 eco4_cell_639/Y  (nand3b, nor3, then a chain of
          a221oi_1 and o21ai_1 cells, one load each)
   9.923  clockgate$_428/GATE, slack +0.166 ns

By its cells and its start, the chain of alternating a221oi and o21ai cells is most likely
the priority select of the lowest
matching track (``joined_select = match & (~match + 1)`` and ``joined_has_hit``), which
feeds ``repeat_hit`` and so the enable of the engine state's gate. Synthesis built it as a
chain because its estimate of the path left slack, and the 1.6 patch puts the whole enable
cone into the ECO, since ``sweep_start`` changed.

A budget as for the drop count does not work here, because the end is a clock gate enable.
We tried ``set_max_delay 5.5 -to [get_pins {u_track_unit.engine_state*/D}]`` and the same
with ``-from`` the match registers, each in a synthesis of the patched copy alone with
the build's script (run eco4-3, on the merge commit with the line in a fourth constraint
file). An enable
on a path with a timing exception keeps its multiplexer in synthesis, so the build gated 1,330
fewer bits (935 gates for 5,247 bits against 1,202 for 6,577, with 232 bits named for a late
or untimed enable) and left ``engine_state`` on the root clock. The database keeps 1.3's
gates, and the ECO's cone script refuses a register that was gated before and is not after, so neither trial could be taken
into the rounds. The line was taken out again and the layout was not rebuilt. The margin of
+0.166 ns stays, and the fix is open: a budget that reaches the select without touching a
gate enable, or a repair of the chain in the ECO's timing stage (which now only resizes and
found no gain on it).

Own checks
----------

``make eco4-frozen eco4-own THREADS=4`` (run own-checks-eco4-1, 12 min) rebuilt eco4-2 from
commit 3b57d18's scripts first. The 1.1 ECO rounds ran again on the changed scripts and gave
the release DEFs again (1.1 ``b065880d…``, 1.3 ``beb7d7ef…``), and the 1.6 final DEF has the
sha256 that so-eco4-t2 judged. Every own check passed:

* frozen list: 153 removed cells written into ``signoff/mhd_eco4.toml`` (147 gates, among them
  ``clockgate$_194`` and its two tree inverters, and the six dropped registers)
* SRAM input hold: +0.110 ns at fast (``u_track``), +0.320 ns at slow, as 1.3
* latest clock sink 2.621 ns (limit 2.7), at ``u_track_unit.predicted[16][0]``
* scan shift: 7,030 of 7,030 flops on 8 chains (two chains 6 flops shorter), SCAN PASS
* reset from X on the synthesized and final netlists: pass
* full load 25.542 mW of standard cells (1.3: 25.540), idle 2.552 mW (9.99%), partial
  14.112 mW (55.25%); the workload's largest pulse is 16,407 cycles
* views read back; the abstract is 1.3's pin by pin (``lef: equal for a drop-in``), and the
  models' arcs move by at most 0.013 ns

Layout groups
-------------

``signoff run signoff/mhd_eco4.toml -j 4 --only frozen,placement,routing,antenna,power,ir,goals
--out build/so-eco4-t3`` (run so-eco4-t3) passes placement, antenna, frozen (pins, pin order,
outline and placement against the 1.3 final DEF, 153 changes allowed), routing, power
(workload 33.013 mW against the goal of 33.06 mW) and IR drop (0.035%, 0.42 mV). Goals fail::

   fail cells_added: 804 (at most 600)
   fail nets_rerouted: 2074 (at most 1500)

and ``bench_pulse_cycles`` had no figure, since the bench group was not in the run. The copied
sweep start cones alone take about 650 cells, and every net on a copied or removed cell is
rerouted, so both goals were set below what copying the synthesized cones costs.

Not yet run
-----------

DRC, LVS, the function groups (bench, gate simulation, coverage, mutants, equivalence, rtl,
structure, crossings), macros, grid and the timing groups sdc, corners, parasitics,
constrained and exceptions were not run on eco4-2.
