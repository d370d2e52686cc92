bench-15: the extended bench on both grades' RTL
================================================

The bench was extended for the track-window and ``STATUS`` reads of design review row 34, the
resets of row 41 and of the requirements' reset tests, and the counter limits (``doc/testbench.rst``,
sections Resets, Counter limits, Reads while the track unit works). Every APB access of every run
is now held to the wait bounds of the specification's Crossing timing. The RTL and the layouts did
not change.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - run
     - commit
     - command
     - result
   * - bench-15-1
     - b757432
     - ``signoff run signoff/mhd_eco3.toml --only lock,design,bench,coverage,mutants -j 6``
       (reset and counter scenes in, reads scene not yet)
     - PARTIAL, all five checks pass; 12 runs in 20.9 s; lines 99.1%, branches 97.9%;
       mutants 28 of 30 and 19 of 20; 4 min 4 s
   * - bench-15-2
     - 1103c0f
     - ``signoff run signoff/mhd.toml --only lock,design,bench,coverage,mutants -j 6`` (1.0)
     - PARTIAL: bench 15 of 16 items, ``windows`` open; coverage and mutants open, since both
       need every run to pass
   * - bench-15-3
     - 1103c0f
     - ``signoff run signoff/mhd_eco3.toml --only lock,design,bench -j 4`` (1.3, 8.51 ns)
     - PARTIAL: bench 15 of 16 items in 13.8 s, ``windows`` open
   * - bench-15-4
     - 1103c0f
     - ``signoff run signoff/mhd_g130.toml --only lock,design,bench -j 4`` (grade, 7.69 ns)
     - PARTIAL: bench 15 of 16 items in 13.6 s, ``windows`` open

Each run used a scratch worktree at the commit given. The bench check took 21 s
before the change (g130-a) and 14 to 21 s after, on a machine shared with other runs, so the
added scenes stay inside the sign-off command's 40 s.

The windows miss
----------------

Every new check passes on the RTL but one. A map that ends with the track unit idle is swept from
the cycle after it ends, so the first report's ``t_valid`` is due from cycle s + 8 of its track's
step. The design raises it one cycle later, in both releases and at both clocks::

   ERROR at 632625000 ps, cycle 74339: t_valid rose in cycle 6883, expected in cycle 6882
   OPEN  bench        15 of 16 items passed, 14 s

The smallest case (``tests/cases/sweep_start``, ``make sweep-start``) gives 6837 against 6836.
By the release's rule the check stays in, failing, with rows in ``signoff/pending`` and row 98 of
``doc/design_review.rst``. The sign-off command's coverage and mutant checks refuse a bench with a
failing run, so both stand in ``signoff/pending`` as well, and the last figures with every run
passing are bench-15-1's.

Wait bounds
-----------

The largest waits seen over the twelve runs are 6 access cycles for a register, 8 for the
coefficient window and 11 for the track window, against bounds of 8, 10 and 14. ``make
reads-fails`` shows the bounds failing on RTL with synchronizers four stages longer (16 cycles
for a register access).

Gate-level runs, not finished
-----------------------------

``signoff run signoff/mhd_eco3.toml --only gatesim -j 6`` and the same for
``signoff/mhd_g130.toml`` (runs gs-15-eco3 and gs-15-g130, commit b46500b's bench, the
databases of signoff-7) were still running when the work stopped. By then each had finished 84
of its 96 runs (12 runs, two netlists, three random starts and all ones): 76 passed, and the 8
``windows`` runs failed on the same check as on the RTL, ``t_valid rose in cycle 6883, expected
in cycle 6882``. The final netlist's ``codes``, ``tracks`` and ``limits`` runs had not finished,
so the check has no verdict.

Not run
-------

A finished gate-level simulation of the extended bench, the whole sign-off of either
configuration, and ``--release`` runs. The mutant check was last run with every run
passing (bench-15-1), so its figure does not include the ``reads`` scene.
