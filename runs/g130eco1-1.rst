g130eco1-1 and g130eco1-2: release 1.6 of the 130 MHz grade
===========================================================

Inputs: the grade's final database as ``make g130 THREADS=4`` rebuilt it in this build folder
(final DEF md5 ``228b1d32a648bf1ebd5aa4de2e7a1560``, the release-7 sum), and the patched copy of
``make eco4``. Command: ``make g130eco1 THREADS=4``, in the working checkout beside eco4-1 and
eco4-2 (``runs/eco4-1.rst``), with the same scripts.

=====================  ===================================================================
run                    what
=====================  ===================================================================
g130eco1-1             ``make g130eco1``, synthesis at 7.69 ns with the grade's constraints
g130eco1-2             the same with ``constraints/eco4_synth.sdc`` in the synthesis
so-g130eco1-t2         ``signoff run signoff/mhd_g130_eco1.toml -j 4 --only
                       slack,clocks,electrical --out build/so-g130eco1-t2`` on g130eco1-2
=====================  ===================================================================

The rounds run as for 1.3, on the grade's own names (its 7.69 ns synthesis). g130eco1-2::

   round 1: 16 endpoints,   80 cells added,  63 removed, 126 nets rewired; 16 registers differ
   round 2: 37 endpoints,  724 cells added, 109 removed, 586 nets rewired; 10 registers differ
   round 3: 49 endpoints,  756 cells added, 135 removed, 625 nets rewired;  1 register differs
   round 4: 50 endpoints,  760 cells added, 140 removed, 629 nets rewired; EQUIVALENT (exit 0)

The endpoints are those of 1.3. g130eco1-1 ended with setup -1.358 ns at slow by the stage's
timer, on the drop count's ripple carry, as eco4-1 did; the synthesis budget of
``constraints/eco4_synth.sdc`` took that path away. In g130eco1-2 the stage found setup
-0.016 ns, hold +0.080 ns at fast and nothing to pad, added 4 cells for the limits and left
setup at -0.018 ns, since its sizing found no gain on the worst end.

Sign-off (so-g130eco1-t2) passes slack, clocks and electrical with setup +0.059 ns at slow. The
worst end is the enable of ``clockgate$_298`` from ``u_track_unit.match[1]``, then
``clockgate$_428`` (+0.369 ns) and ``u_seq.cg_track_en`` from ``engine_state[0]`` (+0.380 ns):
the new sweep start cone of the track engine, all copied cells. The grade had +0.658 ns on a
``sweep_index`` fan-out of the same unit.

The grade's worst end has the same form: ``match[1]`` at 2.383 ns behind two gates, the enable
of ``clockgate$_298`` (clock at 1.753 ns, behind ``u_cg_track``) at 9.002 ns, with 23 copied
cells of the same select between them, here as a chain of and, or and nand cells. The budget
that eco4-3 tried on the 1.3 synthesis would take the clock gates of the engine's registers
away in the grade's synthesis too, which the rounds cannot follow (``runs/eco4-1.rst``), so
it was not tried here and the margin of +0.059 ns stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - grade (g130-c)
     - grade 1.6 (g130eco1-2)
     - runs
   * - setup, func, slow / typical / fast
     - +0.658 / +1.858 / +2.319 ns
     - +0.059 / +1.859 / +2.320 ns
     - so-g130eco1-t2
   * - setup, shift, slow
     - +27.929 ns
     - +27.932 ns
     - so-g130eco1-t2
   * - hold, both modes, slow / typical / fast
     - +0.249 / +0.158 / +0.080 ns
     - +0.249 / +0.158 / +0.080 ns
     - so-g130eco1-t2
   * - clock slew at typical, port skew
     - 61.71 ps, 0.155 ns
     - 61.71 ps, 0.155 ns
     - so-g130eco1-t2
   * - cells added, removed, resized, moved
     - (none)
     - 764, 140, 0, 0
     - g130eco1-2

Own checks (``make g130eco1-frozen g130eco1-own THREADS=4``, run own-checks-g130eco1-1, which
rebuilt g130eco1-2 with the committed scripts to the same final DEF) all pass: 140 removed cells
in ``signoff/mhd_g130_eco1.toml``; SRAM input hold +0.245 ns at fast and +0.779 ns at slow;
latest clock sink 2.471 ns; scan through 7,030 flops on 8 chains; reset from X on both
netlists; full load 27.551 mW of standard cells on the 7.69 ns runs, idle 3.086 mW (11.20%),
partial 15.393 mW (55.87%); views read back, the abstract equal to the grade's pin by pin. The
models show one change a chip would see: ``t_valid`` leaves 0.169 ns later at slow (1.843 to
2.013 ns) and 0.095 ns at fast, and the model's own minimum period at slow rose from 4.400 to
4.761 ns.

``t_valid`` moved because the ECO hung a new load on its register. A flat timing run of both
views at slow (run tvalid-g130eco1, the views' netlist, slow parasitics and function
constraints) gives the same clock path in both, 2.383 and 2.381 ns to the clock pin of
``u_track_unit.u_port.t_valid``. In the grade the register's Q drives the port buffer
``output1087`` and the scan input of ``queued_report[54]`` (0.036 pF, Q slew 0.236 ns). In
g130eco1 it also drives ``g130eco1_cell_718``, a copied nor4 of the sweep start cone, placed
beside the rest of its cone at (1637.8, 903.4) um, about 330 um from the register at
(1879.2, 812.7) um. The net grows to 0.088 pF, the Q slew to 0.560 ns, and the register and
the port buffer take 0.731 and 0.270 ns against 0.496 and 0.194 ns, so the port is reached at
3.538 ns against 3.222 ns in this flat run. The model's arc, with its own port load, shows
0.169 ns of that. The timing stage only resizes, and the register was not resized, so the
branch stays unbuffered. A buffer at the register on the branch to the copied cell would give
the port its old delay back, and it is open.

The same layout groups as for 1.3 (run so-g130eco1-t3, ``--out build/so-g130eco1-t3``) pass
placement, antenna, frozen (140 changes allowed against the grade's final DEF), routing, power
(workload 38.546 mW) and IR drop (0.043%). Goals fail on ``cells_added`` 764 (at most 600) and
``nets_rerouted`` 1,928 (at most 1,500), and ``period_ns``, ``exceptions``,
``excepted_endpoints`` and ``bench_pulse_cycles`` had no figure in a run without their groups.

Not yet run: DRC, LVS, the function groups, macros, grid and the timing groups other than
slack, clocks and electrical. The setup margin of +0.059 ns is 0.6 ns below the grade's, and
its cause, the depth of the copied sweep start cone, is not repaired.
