bench-19: scenes for the sweep start and DROPS of release 1.6
=============================================================

Release 1.6 starts the sweep of a map that ends with the unit idle in E + 1, no longer lets a
read let in before that cycle hold the start, and counts both drops of a double drop at the end
of their cycle. The bench gained seven scenes for the design review rows of that change, and
``report_at`` gained an optional last cycle, so that a rise which a read of uncertain cycle may
delay is checked against every cycle that it can give. The scenes and the proof of their read
placement are described in the testbench document, section Sweep start and double drops. The RTL under
test is a copy of ``rtl/`` with the first functional patch and the release's patch, built
outside the repository, and beside it the 1.1 RTL.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 10 48 32

   * - run
     - commit
     - command
     - result
   * - b19-1
     - 06009c3
     - the twelve sign-off runs at 8.51 and 7.69 ns, with the arguments of the trace script
       (``eco/cases`` for stall, resets and tracks), two at a time on the 1.6 RTL
     - 24 of 24 pass
   * - b19-2
     - 06009c3
     - the same on the 1.1 RTL
     - 21 of 24 pass; ``windows`` fails at both clocks and ``codes`` at 8.51 ns
   * - b19-3
     - 06009c3
     - each new scene alone at 8.51 and 7.69 ns on the 1.6 and the 1.1 RTL
     - 14 of 14 pass on 1.6; on 1.1 ``sweep_last_slot``, ``sweep_reads``, ``reset_at_end`` and
       ``drops_double`` fail at both clocks
   * - b19-4
     - 06009c3
     - ``make sweep-fails`` on the 1.0, 1.1 and 1.6 RTL
     - passes on all three: every wrong value fails, and no true run shows those lines

What fails on the 1.1 RTL
-------------------------

Every failure on 1.1 is one of the two known misses (design review rows 98 and 99), now met in
more places. The sweep starts a cycle late wherever the specification gives E + 1, so the report
of track 0 rises a cycle late::

   ERROR at 534819000 ps, cycle 62846: t_valid rose in cycle 7233, expected in cycle 7232
   ERROR at 320010000 ps, cycle 37604: t_valid rose in cycle 7185, expected in cycle 7184

In ``sweep_last_slot`` this is 4 of the 12 maps at ``CODE_LEN`` 8 (slot 3 with b = 2, slot 1
with b = 2 and slot 0 with both), the cases in which the decision has settled by E + 1. The
other 8, whose start the decision sets (d + 2 or d + 5 after E + 1), and slot 6 at
``CODE_LEN`` 32 pass on 1.1. ``sweep_reads`` fails every pair whose rise is exact, and
``reset_at_end`` fails the fresh pair after each reset. ``drops_double`` reads one count low at
both clocks (10 reads at 8.51 ns, where the bench stops, and 5 at 7.69 ns)::

   ERROR at 196278000 ps, cycle 23064: read 028 gave 08760000, outside 08770000 to 087b0000 in bits 31 to 16

``reset_drop`` and ``held_map_end`` pass on 1.1. ``reset_at_end`` and ``drops_double`` sit in the
``windows`` run, which 1.0 to 1.5 already fail, so the ``resets`` run passes on the 1.1 RTL and
``make resets-fails`` keeps its true case.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - 1.1 RTL (b19-2)
     - 1.6 RTL (b19-1)
   * - ``windows`` 8.51 and 7.69 ns
     - fail (sweep start)
     - pass
   * - ``codes`` 8.51 ns
     - fail (``drops_burst``)
     - pass
   * - the other 21
     - pass
     - pass

Open
----

The reads around E are checked against every outcome of their possible cycles, so
``sweep_reads`` cannot tell a design that lets a read in E delay the sweep from one that does
not (review row 102), and a ``DROPS`` range catches a count one low only when its read lands in
the first cycle of its window. Row 112's case, full-FIFO drops in c + 1 to c + 3 after the
double drop, needs a map's last detection decided while the next map's detections fill the
FIFO, which takes the port held over three maps for each double drop, and is not played.
``held_map_end`` places W = E - 1 and W = E, but the next map has no detection, so the bench
sees only its registers and the model alone checks the start in W + 2. The wall times of
b19-1 were taken with the machine shared and are no measure of the sign-off bench's time.
Gate-level simulation of the new scenes was not run.
