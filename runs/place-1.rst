First placement of the full RTL
===============================

Commands: ``make place report-place``. Floorplan from ``flow/floorplan.py`` on the
48,625-cell netlist: core 2,107.2 x 1,621.6 um, bands L 413.5, D 428.6, I 137.5 um. The
placer was not timing-driven, and no timing repair ran after placement, only the flow's
electrical repair.

Slow corner, estimated wires, ideal clocks, 5% derates, 255 ps uncertainty:

===============  =========
WNS              -0.911 ns
TNS              -8.99 ns
failing ends     19
worst hold       -0.658 ns (ideal clocks, before any hold repair)
overflow         0.0992
===============  =========

The failing endpoints by unit (``flow/triage.py``): u_track_unit 16 (worst -0.911 ns),
u_rotate 3 (-0.148 ns). The worst path, in ``build/flow/reports/place/worst_paths.txt``::

   u_track_unit.position_old[1]/Q -> 20 gates -> or4_1 (0.84 ns) -> inv_1 fan-out 6 (1.32 ns)
   -> a21oi_1 -> buf_4 -> nand3_1 (1.76 ns) -> u_track_unit.trk_mem_din[5]/D     -0.911 ns

Three single gates took 3.9 ns between them, which is wire, not logic: the cone was spread
over the track unit's share of band D and the spine, and nothing resized the drivers. The
second group, ``u_fifo.read_pointer`` to ``candidate_power``, is the FIFO read multiplexer
feeding a 32-bit compare (-0.77 ns).

The reset tree from the core reset synchronizer reached the farthest track flags through
about 40 buffers in a chain (6.7 ns, still 1.3 ns of recovery slack).

Fix: timing-driven global placement and a setup repair after placement (run place-2).
