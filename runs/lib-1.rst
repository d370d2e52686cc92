lib-1: the 1.2 database on the kit's standard-cell Liberty 0.1.4
===================================================================

Releases 1.0, 1.1 and 1.2 were timed and signed off with the flow platform's copy of the
standard-cell Liberty, revision 0.1.3 (June 2025). The kit ships revision 0.1.4 (November
2025), and the project's own power figures already read its typical file. This run times the
unchanged 1.2 database (final DEF md5 ``bbb19cd5cd9d29a0d4eabc80eea3228f``, as eco2-c judged
it) on 0.1.4 at the three corners, before any change, and says what the 1.3 ECO must repair.

Inputs, all on commit 7a7a571 with the analysis files of this record:

=====================================================  =============================================
command                                                what it gives
=====================================================  =============================================
``python3 flow/lib_compare.py build/flow/eco2/final/   masters of the 1.2 netlist in both revisions,
mhd.v`` (10 s)                                         and the figures of the tables below
``make lib-analysis-signoff`` (5 min)                  the sign-off command's timing group on
                                                       ``signoff/mhd_eco3.toml`` with ``-D
                                                       stage=eco2``, three corners on the kit's files
``signoff run signoff/mhd_eco3.toml -D stage=eco2      workload power at typical on 0.1.4 (run
--only power`` (13 min)                                lib-1-power)
``make lib-analysis`` (4 min)                          own clock report and SRAM hold on sign-off's
                                                       parasitics, with both revisions
``make lib-probe`` (2 min)                             hold ends by slack, setup, limits and the
                                                       latest clock sinks, three corners on 0.1.4
=====================================================  =============================================

Masters
-------

The 1.2 netlist holds 43,115 standard cells of 42 masters. Every master is in 0.1.4 at all
three corners with the same pins, directions, functions and sequential groups; two
``sg13g2_sdfrbp_1`` expressions are written differently (``!SCE`` for ``SCE'``) and have
equal truth tables. ``flow/lib_compare.py`` fails on ``tests/cases/lib_compare/bad_master.v``,
which instantiates a master that neither revision has.

What changed
------------

The delay, transition and constraint tables are practically the same. At the table point
read (0.097 ns input slew, 1 fF load; 0.019 ns on both pins of a constraint), the scan flop's
setup, hold and clock-to-output, the clock gate, every buffer, inverter and delay cell are
equal to 0.1 ps at every corner. The largest change in any entry of any master used is 14.7 ps
(``sg13g2_a21oi_1`` at slow, at the large-slew end of its table). Limits are equal
(``max_transition`` 2.507 ns, ``max_capacitance`` 0.3 to 4.8 pF by drive, fan-out 8), and so
are leakage, units and operating conditions.

The change is in input capacitance. 0.1.3 gives each pin one value; 0.1.4 keeps that value
and adds a rise and a fall range around it, and the timer reads the low end for early (hold)
paths and the high end for late (setup) paths:

======================  =======  ============  ====================  ====================
master                  pin      0.1.3, slow   0.1.4 rise range      0.1.4 fall range
======================  =======  ============  ====================  ====================
``sg13g2_sdfrbp_1``     D        2.59 fF       2.34 to 2.85          2.27 to 2.75
``sg13g2_sdfrbp_1``     CLK      2.75          2.58 to 2.97          2.52 to 2.86
``sg13g2_slgcp_1``      GATE     1.82          1.89 to 2.32          1.46 to 2.41
``sg13g2_inv_1``        A        2.70          2.40 to 3.03          2.38 to 2.97
``sg13g2_inv_16``       A        41.14         30.85 to 48.50        31.32 to 48.15
``sg13g2_buf_16``       A        15.92         14.95 to 17.28        14.51 to 16.61
======================  =======  ============  ====================  ====================

Summed over the netlist, input pin load at slow is 364.4 pF in 0.1.3 and 325.6 (early) to
395.1 pF (late) in 0.1.4, -10.6% to +8.4%; on the clock network 37.1 pF becomes 33.5 to
40.2 pF. At fast the spread is -11.8% to +11.0%. Late paths and the clock tree's latest
sinks therefore get slower, and early paths faster, which is what the timing below shows.

26 of the 42 masters have new footprint names (``BU`` to ``buf``, ``IN`` to ``inv``,
``DLY1``, ``DLY2`` and ``DLY4`` to ``dlygate4sd1`` to ``dlygate4sd3``, ``sgclk`` to
``slgcp``, and others), and ``sg13g2_nand2b_1`` now shares a footprint with
``sg13g2_nand2b_2``. The footprints do not matter to our stages: the power recovery and the
timing ECO pick sizes by the cell family in the name and swap them with ``replace_cell``, and
no repair command is called with ``-match_cell_footprint``. No file of the project names a
footprint.

Timing of 1.2 on both revisions
-------------------------------

Sign-off figures are eco2-c on 0.1.3 and this run's timing group on 0.1.4. The probe counts
come from one session with all three corners and the flow's constraints, which leave
``scan_en`` free, so its worst setup also holds the shift paths at the functional clock.

=======================================  ===========================  ===========================
figure                                   0.1.3 (eco2-c)               0.1.4 (lib-1)
=======================================  ===========================  ===========================
setup, func, slow / typical / fast       +0.767 / +2.732 / +3.171 ns  +0.488 / +2.569 / +3.049 ns
hold, func and shift, slow               +0.180 ns                    -0.006 ns (``scan_in[6]``)
hold, func and shift, typical            +0.115 ns                    -0.036 ns, 2 ends miss
hold, func and shift, fast               +0.067 ns                    -0.037 ns, 15 ends miss
setup, shift, slow                       +26.834 ns                   +26.842 ns
hold ends at fast below 0 / 0.05 /       not counted                  10 / 248 / 457 (probe)
0.07 ns
setup ends at slow below 0.4 ns          not counted                  3 (probe)
slew, capacitance, fan-out               pass                         pass (19 of 19 items)
clock slew, typical                      125.75 ps                    130.63 ps
``core_clk`` at the port registers,      2.302 ns, 0.172 ns           2.305 ns, 0.172 ns
mean at slow, port skew
skew over all registers                  0.495 ns                     0.496 ns
insertion, latest, own report on         2.648 ns                     2.750 ns (limit 2.7)
sign-off's parasitics
clock sinks later than 2.65 / 2.70 ns    not counted                  1,554 / 450 (probe)
SRAM input hold, fast / slow, worst      +0.180 / +0.535 ns           +0.123 / +0.411 ns
SRAM clock lead, fast / slow             0.301 to 0.511 / 0.740 to    0.321 to 0.545 / 0.807 to
                                         1.205 ns                     1.304 ns
workload power, typical (sign-off)       32.354 mW                    32.931 mW (lib-1-power)
full-load standard-cell power (own)      25.463 mW on 0.1.4           unchanged, the same check
=======================================  ===========================  ===========================

The sign-off command fails one class only, ``slack``: hold in both modes at every corner,
worst on the scan input path ``scan_in[6]`` to the scan input of
``u_integrate.stored_high[127]``. The five worst misses at fast all start at scan ports
(``scan_in[0]``, ``[2]``, ``[4]``, ``[5]`` and ``[6]``); the report lists no more. ``electrical``, ``clocks``,
``corners``, ``parasitics``, ``constrained``, ``exceptions`` and ``sdc`` pass. The latest
clock sinks are in the track unit (``u_track_unit.u_fifo.entry[13]``) behind the integration
root gate and under the track root gate, where 1.2 took the leaf drivers down to
``sg13g2_inv_1``.

Two insertion figures
---------------------

The 1.2 stage logged a latest clock of 2.648 ns and the own report gave 2.494 ns for the
same database. They differ in parasitics, not in the library. The own report read the flow's
final SPEF, which the flow extracts with the via resistances that ``setRC.tcl`` lowers tenfold
for its estimates and with nominal capacitance. The stage, like sign-off, restores the
technology LEF's via resistances and scales capacitance by 1.12 at slow. On 0.1.3 and the same
database the own report reads 2.494 ns with the flow's SPEF and 2.648 ns with sign-off's
parasitics, the stage's figure. ``flow/extract.tcl`` writes sign-off's parasitics the same
way (the same rules file, the same cut resistances, 47,289 nets against sign-off's 47,287),
and the 1.3 own checks read them. So the stage's figure stood, 1.2 was 52 ps under the limit,
and the own figures of 1.0 to 1.2 are about 0.15 ns low. On 0.1.4 the latest sink is at
2.750 ns.

What the ECO must do
--------------------

* Hold at fast to at least +0.05 ns in both modes: about 250 ends below 0.05 ns and 460 below
  0.07 ns, and the scan ports, whose hold also misses at typical and slow.
* Insertion to at most 2.7 ns: the latest sinks must gain about 0.1 ns, on the late branches
  under the integration and track root gates.
* Setup keeps 0.238 ns above the 0.25 ns bar, which the hold cells may use. Slew, capacitance
  and fan-out need nothing.
* Power: the full-load target of 25.59 mW leaves 0.127 mW over 1.2's 25.463 mW for every
  repair, so hold cells go one an end and clock cells grow only where a late sink gains.

The goals of the 1.3 configuration follow from these figures and from the stage's trial runs
on the working build, and were written before its first whole sign-off run: power at most
33.06 mW (lib-1-power's 32.931 mW plus the 0.127 mW allowance), at most 600 cells added, none
removed or moved, at most 100 resized and at most 1,500 nets rerouted.

What was not run
----------------

The whole sign-off command was not run on 1.2 with 0.1.4, only its timing group and its power
check; the other groups do not read the standard-cell Liberty's timing. Releases 1.0 and 1.1
were not timed on 0.1.4.
