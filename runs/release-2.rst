release-2: the release bars on the clean-checkout build of b392853
==================================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: the working checkout at commit b392853, the commit that ``make signoff`` built,
judging the build of run route-10 (``signoff run signoff/mhd.toml --release -D
build=build/clean2-build/flow``, where that folder is the empty build folder that ``make
signoff`` filled on the clean checkout).
Wall time 31 min 26 s.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 1361 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  lvs          12 of 12 items passed, 1778 s
   PASS  rtl          7 of 7 items passed, 1876 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty, and every figure lies within 2% of
``runs/signoff.csv`` as recorded by signoff-3. Against signoff-3 this run also compared the
lock (2 of 2) and the record (18 of 18).

The release DRC left out the kit's extra rules, which the command skips for a release of
over 10,000 cells, and the density rules; signoff-3 ran the extra rules as part of its
862-rule deck. The rtl check still rests 522 of 23,468 compare points on random cycles.
