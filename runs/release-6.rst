release-6: the release bars of the 130 MHz grade
================================================

Timing in this run is on the kit's standard-cell Liberty 0.1.4 at all three corners, with the
core clock at 7.69 ns.

Inputs: the working checkout at commit 6502bdc (the build inputs of 56f0a2c, with
``runs/signoff.csv`` as g130-a recorded it), with its own build of run g130-2, the same final
DEF and GDS files that g130-a judged (DEF md5 ``228b1d32a648bf1ebd5aa4de2e7a1560``, the file
that the clean-checkout build of signoff-7 also made). Command: ``signoff run
signoff/mhd_g130.toml -D build=build/flow --release``, from 05:58:29 to 06:46:54, 48 min, with
the clean-checkout ``make signoff`` of signoff-7 and a CI run beside it.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 231 s
   PASS  frozen       3 of 3 items passed, 276 s
   PASS  lvs          12 of 12 items passed, 1375 s
   PASS  power        4 of 4 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 2187 s
   PASS  rtl          7 of 7 items passed, 2217 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mhd-g130: 31 passed; not applicable: rebuilt, levels, faults

(the other 18 checks also passed; excerpt of the run's log). Nothing is open:
``signoff/pending`` is empty, the lock check found none of the locked files changed, and every
figure lies within 2% of the mhd-g130 rows of ``runs/signoff.csv``. The goals were those set
before the first whole run: the period at most 7.69 ns, 330 excepted endpoints and 18
exceptions (at most 330 and 18, 1.3's), and workload power 38.546 mW (at most 39.4).

The release DRC ran 590 rules: it left out the kit's extra rules, which the command skips
above 10,000 cells; g130-a ran 862 rules, the extra ones included, with no marker. Neither
run checked density. The rtl check rested 519 of its 23,468 compare points on 20,000 random
cycles, where g130-a rested 298; the proof's reach varies from run to run, and both passed.
