bench-17: placed writes, and the reset rows 84, 91 and 95 for release 1.6
========================================================================

Release 1.6 is the 1.1 RTL with a second functional patch, which starts the sweep after a map
that ends with the track unit idle one cycle earlier and counts a FIFO drop in ``DROPS`` in its
own cycle (review rows 98 and 99). The patch is not in the repository yet. These runs apply
``eco/mhd_eco1.patch`` and then that patch to a copy of ``rtl/`` outside the repository, and build
the bench on the copy with ``make BENCH_BUILD=... RTL_FILES=...``.

The bench gained one command. ``place`` puts the next access so that its E2 lies half a core
period before the third core edge ahead of a named cycle W, so the core carries a write out in W
or W + 1 at either clock. The bench gets there by lengthening the low phase of one ``pclk`` cycle
before the access, and checks that the setup phase is sampled where it computed. The RTL did not
change.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - row
     - run, scene, step
     - what it does
   * - 87
     - ``masks``, ``shadow_copy``
     - three pairs after core resets, ``THRESH`` from 160 to 400 placed at W = S - 2 (new value
       used), W = S (old) and W = S - 1 (read2 on ``DETECT_COUNT``, ``NOISE_FLOOR`` and
       ``TRACK_VALID``), ``CONFIRM_HITS`` 15. The three maps give 1, 11, and 0 or 7 detections
   * - 84
     - ``resets``, ``reset_traffic`` 4 and 5
     - each ``core_rst_n`` reset, alone and with ``presetn``, at two random offsets in its
       ``pclk`` cycle, one in each half (was one)
   * - 91
     - ``resets``, ``reset_traffic`` 9
     - after a pair, a core reset at its minimum length in a train of starts 4 cycles apart, once
       in each of the 4 cycles against a drop; ``DROPS``, ``COUNTS`` and ``PULSE_CYCLES`` read 0
   * - 95
     - ``resets``, ``reset_traffic`` 10
     - ``CTRL`` with ``ENABLE`` placed at W = 600 after a core reset, a pair from W + 2 with its
       reports, ``PAIR_PENDING`` and ``COUNTS`` checked, and a start at W - 2 ignored

``make shadow-fails`` (new, in CI) and ``make resets-fails`` (ten wrong expectations, two of them
new) show the new checks failing on bad inputs. The ``resets`` run of release 1.1 grew from
424,490 to 462,908 cycles and 3,189 to 4,296 accesses, and the ``masks`` run from 63,051 to
88,094 cycles. The longest single runs stay ``stall`` and ``limits`` at 4 to 6 s.

Runs
----

Runs b17-2 to b17-6 are on commit a9e14be (its cases and bench) with the simulator's seed 5 for
the random start. The 24 runs are the sign-off bench's twelve at 8.51 and 7.69 ns, run two at a
time. Every run that plays no ``place`` command gives the same cycle count in b17-2 as in b17-1,
so the changed ``pclk`` generator leaves the other runs as they were.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - command
     - result
   * - b17-1
     - the 24 runs on the 1.6 RTL with the bench and cases of a498e29
     - 24 of 24 pass
   * - b17-2
     - the 24 runs on the 1.6 RTL
     - 24 of 24 pass
   * - b17-3
     - the 24 runs on the 1.1 RTL
     - 21 of 24 pass: ``windows`` at both periods and ``codes`` at 8.51 ns fail on rows 98
       and 99 as before; the new scenes pass
   * - b17-4
     - ``masks`` and release 1.1 ``resets`` on the 1.6 RTL with ``+seed`` 11 to 30 (``pclk``
       phase), at 8.51 and 7.69 ns
     - 80 of 80 pass
   * - b17-5
     - copies of ``resets_fails`` with the ``CTRL`` write of step 10 placed at W = 602 and at 603,
       on the 1.6 RTL (602 at 8.51 ns, 603 at 8.51 ns and at 7.69 ns with ``+seed`` 11 to 13)
     - with W = 602 the start in cycle 602 still began a pulse, with W = 603 it was ignored
       in all four (below)
   * - b17-6
     - ``make shadow-fails`` and ``make resets-fails`` on the 1.6 bench
     - both pass: both misplaced ``THRESH`` writes fail ``DETECT_COUNT``, and all ten wrong
       expectations of ``resets_fails`` fail
   * - b17-7
     - ``signoff run signoff/mhd_eco3.toml -j 2 --only lock,design,bench`` (release 1.3, the
       1.1 RTL)
     - 14 of 16 bench items, ``windows`` and ``codes`` open on their pending rows; the bench
       check took 26 s at two threads (bench-16 measured 14 to 16 s at three and four)

The 1.1 failures are the known ones::

   8.51 windows: t_valid rose in cycle 6883, expected in cycle 6882
   8.51 codes:   read 028 gave 02000000, outside 02010000 to 02050000 in bits 31 to 16
   7.69 windows: t_valid rose in cycle 6883, expected in cycle 6882

On the 1.6 RTL nothing fails. The bad inputs fail as they must::

   read 030 gave 00000005, expected 00000001 under mask ffffffff
   read 030 gave 00000001, expected 0000000b under mask ffffffff
   read 020 gave 00000000, expected 00000004 under mask 00000005

Which cycle ENABLE judges
-------------------------

The first bad input of step 10 placed the ``CTRL`` write two cycles late, so the core carried it
out in 602 or 603, and expected the start in 602 to be ignored. It began a pulse (b17-5). With
the write placed at 603 the same start is ignored, so the core carried the write out in 602, on
the third edge after E2 as Crossing timing allows. The RTL registers ``s_valid`` and ``s_start``
at the port and judges the start against ``ENABLE`` one cycle later, so a start in the cycle in
which the write is carried out begins a pulse. The
specification says only that a start "while ``CTRL.ENABLE`` is 0" is ignored, and does not say
whether that is the cycle in which the start is taken at the port. Step 10 therefore plays only
the starts that both readings agree on (W - 2 ignored, W + 2 begins), and the committed bad input
places the write four cycles late. A review row that settles the reading is still to come.

Not run
-------

The sign-off command ran only as b17-7, on the 1.1 RTL, because the 1.6 patch has no sign-off
configuration yet. Coverage, mutants and gate-level simulation of the new scenes were not run.
The new scenes add about 0.1 s to the ``resets`` run and nothing measurable to ``masks``, so the
bench check's time is set by ``stall`` and ``limits`` as before. ``make sweep-start`` and
``drops-range`` were not rerun here. Row 90 (``STATUS.OVERFLOW``) can use the ``place`` command
once the specification gives the cycle of the set. The model still gives ``PULSE_CYCLES`` no
value after a reset, so step 9 states the 0 itself.
