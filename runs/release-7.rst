release-7: the release bars of 1.3 and the grade with the extended bench
========================================================================

Inputs: commit 5806fe2, cloned into an empty folder with an empty build folder and the lock
beside it, and ``make signoff THREADS=6 SIGNOFF_ARGS=--release``, the README's command with the
release bars. The bench is the extended one of ``runs/bench-15.rst`` and ``runs/bench-16.rst``.
A CI run, a coverage and mutant run on a scratch copy (diag-16) and two bench targets of
half a minute ran beside it in its first 16 minutes, and nothing after that.

=========================================  ===========  ===================================
step                                       wall time    result
=========================================  ===========  ===================================
1.0 to GDS, 1.1 ECO, 1.2 power recovery,   5 min 58 s   final DEFs equal to signoff-7's
1.3 timing ECO, the grade from synthesis
``signoff run signoff/mhd_eco3.toml``      37 min 52 s  SIGNOFF FAIL, only on the pending
``--release``                                           rows (run eco3-r15)
``make eco3-own``                          8 min 43 s   every own check passes
``signoff run signoff/mhd_g130.toml``      36 min 54 s  SIGNOFF FAIL, only on the pending
``--release``                                           rows (run g130-r15)
``make g130-own``                          7 min 52 s   every own check passes
whole ``make signoff``                     1 h 37 min   exit status 2, from 16:59:41 to 18:37:18
=========================================  ===========  ===================================

Layouts unchanged
-----------------

The final DEFs of this build have the md5 sums of signoff-7:

=======  ====================================
1.1      ``b065880d611a611a72afb1f169a6f192``
1.2      ``bbb19cd5cd9d29a0d4eabc80eea3228f``
1.3      ``beb7d7ef69f5bdf03f7b4f32d08e3431``
grade    ``228b1d32a648bf1ebd5aa4de2e7a1560``
=======  ====================================

An earlier clean-checkout build of commit 1ce3bb2 (run rel15a, the same flow inputs) gave the
same four sums in its first 6 minutes. Its sign-off runs stopped at once, because
``--release`` and ``--record`` cannot be combined (``SIGNOFF ERROR: CI and releases compare
figures with the record``), so it judged nothing.

1.3 (eco3-r15)
--------------

::

   ERROR coverage     1 of 2 items passed, 20 s
   FAIL  bench        14 of 16 items passed, 20 s
   ERROR mutants      0 of 1 items passed, 32 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 242 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  lvs          12 of 12 items passed, 985 s
   PASS  power        4 of 4 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  rtl          7 of 7 items passed, 1612 s
   FAIL  gatesim      20 of 24 items passed, 2271 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mhd-eco3 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

(an excerpt; the other 16 checks passed as well). With ``--release`` nothing may be open, so
the rows of ``signoff/pending`` fail the run. Every item that failed is one of them:

- bench: ``windows`` (``t_valid rose in cycle 6883, expected in cycle 6882``, row 98) and
  ``codes`` (``read 028 gave 01250000, outside 01260000 to 01290000``, row 99);
- gatesim: the same two runs on the synthesis and the final netlist, from all three random
  starts and all ones. The other 20 items pass, so every other run of the extended bench passes
  on both netlists;
- coverage and mutants: both refuse to start while a run fails.

Every figure equals eco3-d's: setup +0.485 ns and hold +0.057 ns, workload power 33.011 mW,
8.51 ns, 330 excepted endpoints and 18 exceptions, and ``bench_pulse_cycles`` 16,407, all within
2% of ``runs/signoff.csv`` (record, 18 of 18). The own checks gave the figures of
own-checks-eco3-3: 8 chains shift, reset from X passes on both netlists, power 25.540 mW with
idle 10.00% and partial 55.25%, insertion 2.624 ns, SRAM input hold +0.110 ns at fast, and the
views read back.

The grade (g130-r15)
--------------------

::

   FAIL  bench        15 of 16 items passed, 16 s
   ERROR coverage     1 of 2 items passed, 19 s
   ERROR mutants      0 of 1 items passed, 45 s
   PASS  routing      6 of 6 items passed, 862 s
   PASS  lvs          12 of 12 items passed, 1002 s
   PASS  power        4 of 4 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 1426 s
   PASS  rtl          7 of 7 items passed, 1857 s
   FAIL  gatesim      22 of 24 items passed, 2213 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mhd-g130 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Only ``windows`` fails, on the RTL and on both netlists from every start. At 7.69 ns the
``codes`` run passes on the RTL and on both netlists, because its ``DROPS`` reads do not fall in
the cycle after a drop (``runs/bench-16.rst``). The figures equal g130-c's: setup +0.658 ns,
hold +0.080 ns, workload power 38.546 mW at 7.69 ns. ``make g130-own`` gave the figures of
power-g130-2 and own-checks-g130-3: scan shift and reset from X pass, power 27.552 mW with idle
11.21% and partial 55.88% on the time-defined workload, insertion 2.470 ns, SRAM input hold
+0.245 ns at fast, the views read back, and the abstract is equal to 1.3's for a drop-in.

Verdict
-------

Neither configuration is signed off at the release bars. Everything that fails is a row of
``signoff/pending``: the two misses that the extended bench found on the unchanged RTL (design
review rows 98 and 99), their gate-level runs, and the coverage and mutant checks that refuse
to judge a bench with a failing run. The layouts, timing, power, physical checks and equivalence
pass as they did for 1.3 and 1.4. Coverage and the mutant score of the extended bench come only
from diag-16 on a scratch copy (``runs/bench-16.rst``).

Not run
-------

``make signoff-1.0``, ``signoff-1.1`` and ``signoff-1.2``: those releases stay judged as they
were released. No ``--record`` run was made, since no figure moved.
