release-5: the release bars of 1.3 on the timing ECO's database
================================================================

Timing in this run is on the kit's standard-cell Liberty 0.1.4 at all three corners.

Inputs: the working checkout at commit af99f9a (the build inputs of 7e4bbde, with
``runs/signoff.csv`` as eco3-b recorded it), with its own ``make eco3 THREADS=8`` build
(eco3-1), whose 1.3 final DEF is the file that eco3-c judged in signoff-6, bit for bit (md5
``beb7d7ef69f5bdf03f7b4f32d08e3431``). Command: ``signoff run signoff/mhd_eco3.toml
--release``, from 03:47:21 to 04:19:21, 32 min, with nothing else running on the machine
after its first minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 99 s
   PASS  frozen       5 of 5 items passed, 230 s
   PASS  lvs          12 of 12 items passed, 872 s
   PASS  power        4 of 4 items passed, 918 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  ir           2 of 2 items passed, 1151 s
   PASS  rtl          7 of 7 items passed, 1400 s
   PASS  gatesim      24 of 24 items passed, 1913 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mhd-eco3: 31 passed; not applicable: rebuilt, levels, faults

(the other 19 checks also passed; excerpt of the run's log). Nothing is open:
``signoff/pending`` is empty, the lock check found none of the 26 locked files changed, and
every figure lies within 2% of the mhd-eco3 rows of ``runs/signoff.csv``. The goals were
those set before the first whole run: workload power 33.011 mW (at most 33.06), 431 cells
added (600), 0 removed (0), 59 resized (100), none moved (0), 1,028 nets rerouted (1,500).

The release DRC ran 590 rules: it left out the kit's extra rules, which the command skips
above 10,000 cells; eco3-c ran 862 rules, the extra ones included, with no marker. Neither
run checked density. The GDS of this build and the one that eco3-c read have different md5
sums; they were not compared record by record this time, and both passed DRC and LVS.
