release-3: the release bars of 1.1 on the ECO's database
========================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: the working checkout at commit a28017c (the build inputs of 96eaa74, with
``runs/signoff.csv`` as eco1-c recorded it), judging the ECO's database of run eco1-2
(``signoff run signoff/mhd_eco1.toml --release -D build=build/clean2-build/flow``, 12
threads). Wall time 58 min 12 s, most of it in gate-level simulation (3,477 s).

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  frozen       5 of 5 items passed, 341 s
   PASS  drc          3 of 3 items passed, 1841 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  rtl          7 of 7 items passed, 2455 s
   PASS  gatesim      24 of 24 items passed, 3477 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mhd-eco1: 31 passed; not applicable: rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty, and every figure lies within 2% of the
mhd-eco1 rows of ``runs/signoff.csv`` that eco1-c recorded. The release DRC left out the
kit's extra rules, which the command skips above 10,000 cells, and the density rules; eco1-c
ran the extra rules. A clean checkout of 56e315e rebuilt the final DEF that this run judged
bit for bit (run eco1-2).
