bench-16: the review rows' scenes, a second miss, and the random start
======================================================================

The bench of bench-15 gained runs for design review rows 84 (the rest), 89, 92, 93 and 94. The
``resets`` run has three more steps in ``reset_traffic``, and the ``codes`` run has three more
scenes. The bench's reset command gained a flag that lets a step go on while ``core_rst_n`` is
still low, and a read command that checks a field against a range. The RTL and the layouts did
not change. ``doc/testbench.rst`` maps every step to the test that it answers.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - row
     - run, scene, step
     - what it does
   * - 84
     - ``resets``, ``reset_traffic`` 5
     - ``core_rst_n`` alone at minimum length in each ``pclk`` edge 0 to 15 of a write of
       memory 1, word 63, with the next access on edge 1 and on edge 4; both resets together in
       each edge 0 to 15 of a coefficient-window write, a coefficient-window read and a
       track-window read; ``presetn`` alone in every cycle of a register read and a
       coefficient-window read. The word is read back as its old or its new value
   * - 89
     - ``resets``, ``reset_traffic`` 6
     - a core reset at minimum length at cycle 3,500 while pulse 1 is complete and waits for the
       bank that pulse 0 holds (both passes at ``CODE_LEN`` 8); the generator refuses the scene
       unless the model has it waiting. ``COUNTS``, ``DROPS`` and ``STATUS`` read 0 after the
       reset and 6,000 cycles later, then two pairs with every report checked
   * - 94
     - ``resets``, ``reset_traffic`` 7
     - ``core_rst_n`` held 2 us with ``presetn`` at minimum length inside it; a read on the first
       ``pclk`` edge after ``presetn`` rises and a write after it end with ``apb_pslverr``, and
       the write changes nothing
   * - 92
     - ``codes``, ``spacing_32`` and ``spacing_9``
     - every sample of a second pulse 4 cycles after the one before, inside the processing of
       the pulse before, at ``CODE_LEN`` 32 (seven offsets against the bank's schedule) and 9;
       ``STATUS.OVERFLOW`` read 0 and every report checked
   * - 93
     - ``codes``, ``drops_burst``
     - six ``DROPS`` reads in a burst of FIFO drops at ``CODE_LEN`` 8, each between the counts
       before the first and after the last cycle in which the core can carry it out

The ``resets`` run grew from 209,985 to 255,912 cycles in 1.0 and from 378,563 to 424,490 in
1.1, and the ``codes`` run from about 276,000 to 486,000 cycles.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - run
     - commit
     - command
     - result
   * - so-r0-2, so-r1-2, so-r2-2
     - df7b7a7
     - ``signoff run`` on ``signoff/mhd.toml``, ``mhd_eco3.toml`` and ``mhd_g130.toml``,
       ``--only lock,design,bench -j 4``, with the reset steps in
     - 15 of 16 bench items each, ``windows`` open; 14, 14 and 15 s
   * - resets-fails-2
     - df7b7a7
     - ``make resets-fails``
     - passes: the true ``resets`` run passes, and each of the 8 wrong expectations fails
   * - seeds-r-1
     - df7b7a7
     - the ``resets`` run with ``+seed`` 50 to 69 in both releases, at 8.51 and 7.69 ns
     - 80 of 80 pass
   * - so-c0-5, so-c1-5, so-c2-5
     - 5d100b2
     - the same three configurations with the ``codes`` scenes in
     - 1.0 and 1.3: ``windows`` and ``codes`` open; grade: ``windows`` open
   * - so16-mhd, so16-eco3, so16-g130
     - 5806fe2
     - the same three configurations after the merge, ``-j 3`` each, side by side
     - 14, 14 and 15 of 16 bench items; 15, 16 and 16 s
   * - rst-seeds-1
     - 5806fe2
     - the ``resets`` run with the simulator's seeds 1 to 30, on the bench and on a copy that
       forces one falling edge on both synchronized resets at 2 ps
     - 21 of 30 pass on the bench, 30 of 30 on the copy
   * - diag-16
     - 5806fe2, scratch copy
     - ``signoff run signoff/mhd_eco3.toml --only lock,design,bench,coverage,mutants -j 4`` on a
       copy in which the two failing expectations take the RTL's values (below)
     - all five pass; lines 99.29%, branches 98.09%; mutants 28 of 30 and 19 of 20

``make spacing-fails``, ``drops-fails`` and ``reads-fails`` pass, and ``make drops-range`` and
``sweep-start`` fail while their misses stand.

The DROPS miss
--------------

The ``drops_burst`` reads found a second place where the RTL is a cycle behind the
specification. A FIFO drop in cycle t shows in ``DROPS.DETECTIONS`` from cycle t + 2, because the
design registers the drop as an event before the counter adds it. Requests that meet lets only a
read in cycle t miss the drop, so a read carried out in cycle t + 1 comes one count low::

   ERROR at 3922692000 ps, cycle 460951: read 028 gave 01250000, outside 01260000 to 01290000 in bits 31 to 16
   OPEN  bench        14 of 16 items passed, 16 s

The cycles were checked once with a throwaway copy of the bench that looks inside the design: a
drop in cycle 7262, the read carried out in 7263, and the count one low. At 7.69 ns the reads of
this scene seldom fall in the first cycle after a drop and the grade's run passes, which the
specification allows. The check stays in, failing, with rows in ``signoff/pending`` for the
8.51 ns configurations, row 99 of ``doc/design_review.rst`` and the case
``tests/cases/drops_burst``.

Coverage and mutants of the extended bench
------------------------------------------

The sign-off coverage and mutant checks refuse a bench with a failing run, so they stay in
``signoff/pending``. To see what the extended bench covers, diag-16 ran them on a scratch copy
of 5806fe2 in which the ``windows`` run's ``report_at`` cycle was moved to the RTL's (6883) and
each of the six ``DROPS`` ranges was widened down by one count, with the four pending rows of
these runs taken out. Nothing of the copy was committed, and its figures are not sign-off
figures::

   PASS  bench        16 of 16 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 344 s

Lines are 99.29% (1,394 of 1,404) and branches 98.09% (616 of 628), against 99.1% and 97.9% for
bench-15-1. The mutant score is 28 of 30 and 19 of 20, with the same survivors 22, 27 and 103. So
the two failures are the only ones on the RTL, and the new scenes lose no coverage.

The random start
----------------

The ``resets`` run starts from a random state (``+verilator+rand+reset+2 +verilator+seed+5``).
rst-seeds-1 ran it with the simulator's seeds 1 to 30::

   seeds that fail: 1 4 8 9 18 19 25 27 28
   seed 4:  ERROR at 9000 ps, cycle 1: t_valid high while the core is in reset
   seed 39: ERROR at 1588000 ps, cycle 187: read 02c gave 14ba8d1d, expected 00000400 under mask ffffffff

With one forced falling edge on ``core_rst_sync_n`` and ``apb_rst_sync_n`` every seed passes.
The simulator's random start is two-state, and its asynchronous resets act on a falling edge,
so a synchronizer output that starts at 0 never falls, and a flop that no clock edge reaches
during the reset keeps its random value. Silicon holds it by the level. The design is not at
fault, but the run's random start tests only the starts in which those nets begin at 1. This is
row 100 of ``doc/design_review.rst``. The own four-state reset check, which starts every flop at
X, is what stands for a start from an unknown state.

Not run
-------

Gate-level simulation of the new scenes ran only inside the release runs (``runs/release-7.rst``).
Rows 87, 90, the reset that meets a drop of row 91 and the first pulse right after a ``CTRL``
write of row 95 still have no run. The model starts a pulse that waits for the bank 5 cycles
earlier than the specification and the RTL, so its detection times after such a pulse are off;
no run checks timing there, and the model was not changed because that would regenerate the
cases of other runs. The 7.69 ns ``codes`` run passes only because its reads miss the cycle of
the ``DROPS`` miss; a shift of its scenes could make it fail with no pending row for it.
