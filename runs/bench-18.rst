bench-18: DROPS right after a drop, and the model's bank wait
=============================================================

Release 1.6 will be the 1.1 RTL with a second functional patch, which counts a full-FIFO drop
and a no-free-track drop in ``DROPS.DETECTIONS`` at the end of the drop's own cycle (review row
99) and starts the sweep after an idle map end one cycle earlier (row 98). We ran the twelve
sign-off runs on a copy of that RTL and on the 1.1 RTL, at 8.51 and 7.69 ns, in the testbench
built by ``make`` with two threads. The patch itself is not in the repository yet, and
``rtl/`` did not change.

Cause
-----

The ``drops_burst`` reads catch a late count only when the core carries a read out in the first
cycle of its window, b + 11. At 7.69 ns that needs E2 within about 0.5 ns of its earliest time,
so the grade's ``codes`` run passed on the 1.1 RTL by its ``pclk`` phase alone (so-c2-4). The
phase comes from the bench's seed, so no single read can be placed there. Two scenes now join the
``codes`` run. ``drops_next`` reads ``DROPS`` 69 times through a burst in which only the FIFO
drops, and ``drops_table`` 3 times through a run of no-free-track drops with the FIFO never
full. The generator places the reads from a first build of each scene and refuses the scene
unless, for every ``pclk`` phase in 1 ps steps at both periods, some read falls where the count
of the 1.1 design lies below its range (``doc/testbench.rst``, DROPS right after a drop).

The model also started a pulse that waited for the bank 5 cycles before the specification's
S' + 256 n' L + 9. It now starts it on that cycle. ``make cases`` and the three scripts that write
the bad-input cases rewrote no file, because the shift moves every detection of such a map
alike and no read or report of the runs depended on the absolute cycle.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 34

   * - run
     - commit
     - command
     - result
   * - b18-1
     - 74fe652
     - the twelve sign-off runs on the 1.1 RTL with release 1.6's patch, at 8.51 and 7.69 ns
     - 24 of 24 pass, ``windows`` and ``codes`` included
   * - b18-2
     - 74fe652
     - the same on the 1.1 RTL
     - 20 of 24 pass; ``windows`` and ``codes`` fail at both periods
   * - b18-3
     - 74fe652
     - ``make drops-late-fails``
     - passes: ``drops_next`` and ``drops_table`` each fail a ``DROPS`` range on the 1.1 RTL
       at both periods
   * - b18-4
     - 74fe652
     - ``make drops-next`` on the bench's RTL (1.0)
     - fails, as it must while the miss stands: one read low in each case at each period
   * - b18-5
     - 74fe652, pending list edited
     - ``signoff run signoff/mhd_g130.toml --only lock,design,bench -j 2``
     - PARTIAL, exit 0: 14 of 16 bench items, ``windows`` and ``codes`` open on their pending
       rows; 27 s
   * - b18-7
     - 74fe652, pending list edited
     - ``signoff run signoff/mhd_eco3.toml --only lock,design,bench -j 2``
     - PARTIAL, exit 0: 14 of 16 bench items, ``windows`` and ``codes`` open; 26 s
   * - b18-6
     - 74fe652
     - ``drops_next`` and ``drops_table`` alone with ``+seed`` 1 to 7 and 9 to 13 (other ``pclk``
       phases), on both RTLs at both periods
     - the 1.1 RTL fails all 48, the patched RTL passes all 48

The first failing reads of the ``codes`` run on the 1.1 RTL (b18-2)::

   8.51 ns  ERROR at 3922692000 ps, cycle 460951: read 028 gave 01250000, outside 01260000 to 01290000 in bits 31 to 16
   7.69 ns  ERROR at 3805832000 ps, cycle 494907: read 028 gave 00650000, outside 00660000 to 00680000 in bits 31 to 16
   7.69 ns  ERROR at 3989072000 ps, cycle 518735: read 028 gave 00000000, outside 00010000 to 00010000 in bits 31 to 16

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``codes`` run
     - 1.1 RTL
     - with release 1.6's patch
   * - 8.51 ns
     - fails, 10 reads low (bench stops at its error limit)
     - passes
   * - 7.69 ns, before the new scenes (so-c2-4)
     - passes
     - not run
   * - 7.69 ns
     - fails, 4 reads low (3 in ``drops_next``, 1 in ``drops_table``)
     - passes

Not run, and open
-----------------

No gate-level run has played the new scenes. The sign-off configurations of 1.0, 1.1, 1.3 and
the grade keep the ``codes`` miss in ``signoff/pending``, now at both periods, until the patch
lands. The grade gained its own ``codes`` rows for the bench and gate-level runs, and the own row
``drops-next``. Only the grade's and 1.3's configurations were run with the new rows (b18-5 and
b18-7), and neither CI nor the coverage and mutant checks were run. Review row 90 still has no run. The specification gives neither a sample pattern that
must overflow nor the cycle in which ``STATUS.OVERFLOW`` is set, because Sample stream does not
say in which cycles the bank reads the echo history, how samples pair into the buffer's words,
or how long after the port a sample is checked against the buffer. So no ``STATUS`` write can
yet be placed on that cycle.
