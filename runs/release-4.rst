release-4: the release bars of 1.2 on the power recovery's database
===================================================================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Inputs: the working checkout at commit e04e8aa (the build inputs of c65d085, with
``runs/signoff.csv`` as eco2-c recorded it), with its own ``make eco2 THREADS=4`` build,
whose 1.2 final DEF is the file that eco2-c judged, bit for bit (md5
``bbb19cd5cd9d29a0d4eabc80eea3228f``). Command: ``signoff run signoff/mhd_eco2.toml
--release``, with run signoff-4 and a CI run beside it on the same machine. Wall time 71 min
8 s, most of it in gate-level simulation (4,252 s).

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  frozen       6 of 6 items passed, 563 s
   PASS  power        4 of 4 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 2778 s
   PASS  lvs          12 of 12 items passed, 2803 s
   PASS  mutants      2 of 2 items passed, 2842 s
   PASS  ir           2 of 2 items passed, 3086 s
   PASS  rtl          7 of 7 items passed, 3275 s
   PASS  gatesim      24 of 24 items passed, 4252 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mhd-eco2: 31 passed; not applicable: rebuilt, levels, faults

(the other 19 checks also passed; excerpt of the run's log). Nothing is open:
``signoff/pending`` is empty, the lock check found none of the 26 locked files changed, and
every figure lies within 2% of the mhd-eco2 rows of ``runs/signoff.csv`` that eco2-c
recorded. The goals were those set before the stage first ran: workload power 32.354 mW
(at most 32.49), 14 cells added (100), 561 removed (700), 2,805 resized (3,500), none moved
(0), 5,918 nets rerouted (6,000).

The release DRC ran 590 rules: it left out the kit's extra rules, which the command skips
above 10,000 cells, and the density rules; eco2-c ran 862 rules, the extra ones included,
with no marker. The GDS of this build differs from the one eco2-c read only in the time stamps of
its library record and its 328 cell records (a record-by-record comparison); both passed DRC
and LVS.
