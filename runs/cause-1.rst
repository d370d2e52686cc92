cause-1: where the two one-cycle misses of release 1.5 come from
==================================================================

The bench of release 1.5 found two places where the RTL of every release runs one cycle
behind the specification (design review rows 98 and 99). We traced the smallest case of each
cycle by cycle on the 1.1 RTL (``rtl/`` with the first functional patch), with a one-off probe
bound into the bench that printed the track unit's and the register file's state at each
falling edge of ``core_clk``. The probe was not kept in the repository. The cycle numbers are
the bench's, counted from the release of the core reset, at 8.51 ns.

Late sweep after an idle map end (row 98)
-----------------------------------------

Case ``tests/cases/sweep_start`` (run cause-1, ``+test=sweep_start +seed=2``). The map ends in
cycle 6827 with the track unit idle, so the specification (Track-window and status reads)
starts the sweep in 6828 and gives ``t_valid`` from 6836.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - 1.1 RTL
     - patched RTL (cause-2)
   * - 6826
     - track clock gate closed, wake low
     - the detector's map-end flag one stage ahead raises the wake
   * - 6827
     - ``det_map_done`` high and the wake high, but the gate's enable is the wake of 6826, so
       the track unit gets no clock edge at the end of the cycle
     - gate open, ``sweep_start`` high, since the ending map counts as waiting
   * - 6828
     - gate open, the ended-map count now differs from ``next_map``, ``sweep_start`` high
     - track 0's step begins (``SWEEP_SCAN``, ``sweep_begin``)
   * - 6829
     - track 0's step begins
     -
   * - 6834 / 6835
     - report queued in 6835
     - report queued in 6834
   * - ``t_valid``
     - from 6837 (specification: 6836)
     - from 6836

Two registers add the cycle together. The root gate of the track clock takes its enable from a
register (``cg_track_en`` in the sequencer), so an idle unit sees its first edge one cycle
after the wake. The sweep-start condition reads the ended-map count (``maps_done``), which the
FIFO updates at the end of the map's last cycle. Removing either alone does not help: with the
count alone made early, the edge that would start the sweep is still missing in 6827.

The smallest change found wakes the track unit one cycle earlier from the detector's map-end
flag one stage ahead (``power_end``, high in 6826), and lets the sweep start in the cycle in
which ``det_map_done`` is high. In that cycle ``maps_done`` still equals ``next_map``, and the
ending map is ``next_map``. Nothing else reads the early flag, so ``STATUS.TRACK_BUSY``, the
held-port rule and the FIFO head rule keep their cycles. A busy unit whose last decision has
finished also starts the sweep one cycle earlier now, in the first cycle after the map ends,
which is what Track unit timing gives. The rules from d + 2, d + 5 and W + 2 do not read the
map end and are unchanged.

Late drop count (row 99)
------------------------

Case ``tests/cases/drops_burst`` (run cause-1, ``+test=drops_burst +seed=8``). The bench fails
with ``read 028 gave 01810000, outside 01820000 to 01860000``. The read is carried out in
cycle 7313. A full-FIFO drop in 7311 is counted only at the end of 7312:

.. code-block:: text

   1.1 RTL                         patched RTL (cause-2)
   7310 table_drop (registered)    7310 table_drop (registered)
   7311 fifo_drop, event           7311 fifo_drop, event
   7312 event (register)           7312 event (second drop of 7311)
   7313 fifo_drop; read sees 385   7313 fifo_drop; read sees 386

A drop raises a registered event on the free core clock (``ev_det_dropped``), and the counter
in the register file adds the event a cycle later, so a drop in cycle t shows from t + 2. By
reasoning, the no-free-track drop is worse. Its decision in cycle d sets the registered
``table_drop`` in d + 1, the event follows in d + 2, and the count changes in d + 3. The model
counts that drop in its decision cycle, as the specification does, so a read in d + 1 or
d + 2 is low. No run of release 1.5 puts a read there, which is why only the full-FIFO case
was seen. A variant of the patch that leaves the no-free-track drop registered passes every
run of the 1.5 bench (run cause-3), so a new scene must cover that half.

The smallest change makes the event combinational in the drop's cycle for both kinds of drop,
and keeps the backlog register for a second drop in the same cycle, which the counter takes in
the next cycle as Requests that meet allows. The registered ``table_drop`` stays, because the
track clock's wake and ``STATUS.TRACK_BUSY`` read it in the cycle after the decision.

After review
------------

The review of the planned change (design review rows 101 to 119) changed two things before the
patch was written. The sweep-start condition lost its read term, because a read let in in the
cycle before the sweep's first step would have held the start a cycle, the same symptom as row
98 (row 102). The counter now adds the drops of a cycle, 0, 1 or 2, at the end of that cycle,
and the backlog register is gone, because with drops in the cycles after a double drop the
backlog kept the count one low for as long as they lasted (row 112). The patch in
``eco/mhd_eco4.patch`` is this version, and run cause-4 is on it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - what ran
     - result
   * - cause-1
     - the probe on the 1.1 RTL, ``sweep_start`` and ``drops_burst`` at 8.51 ns
     - ``t_valid rose in cycle 6837, expected in cycle 6836``; two ``DROPS`` reads one count
       low (cycles 9656 and 9806 of the bench's clock)
   * - cause-2
     - the probe on the planned change before review, the same cases, and all twelve runs of
       the 1.1 bench at 8.51 and 7.69 ns
     - every run passes
   * - cause-3
     - the patch without its no-free-track half, ``codes`` and ``drops_burst`` at 8.51 and
       7.69 ns
     - every run passes, so no 1.5 run sees that half
   * - cause-4
     - the final patch (``eco/mhd_eco4.patch``): all twelve runs of the 1.1 bench at 8.51 and
       7.69 ns, and ``sweep_start`` and ``drops_burst`` at both
     - every run passes
