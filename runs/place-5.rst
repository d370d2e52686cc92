Seven lanes with inferred clock gates
=====================================

Commands: ``make ci-flow LANES=7 THREADS=8`` and ``make report-place LANES=7``. Synthesis now
infers clock gates, so the logic shrank from 42,866 to 31,321 cells at seven lanes, which is
the count nearest the planned 32,000 (six and eight lanes give 29,632 and 33,112). ``LANES``
is 7 from here on.

=============================  ==========================
standard cells                 32,863 (31,321 logic, 1,540 buffers, 2 ties)
flops                          6,936
clock gates                    1,185 (four root gates among them)
``sg13g2_slgcp_1`` placed      1,185
placed cell area               804,792 um2 (with 944,671 of macros, 0.566 of the core)
setup WNS / TNS (slow)         +0.696 ns / 0
hold (ideal clocks)            +0.098 ns
chains                         six of 978 flops, one of 977, and 91 on pclk
=============================  ==========================

Every inferred gate survived to placement. The outline was still derived from the netlist
here (2,002.56 x 1,542.24 um). The nearest setup paths are recovery checks from the core
reset synchronizer into ``u_detect`` and ``u_track_unit`` (+0.88 ns).

The equivalence check failed at first: it found 1,427 registers with no partner and
reported the designs not equivalent.

The reference was elaborated at the RTL's default of eight lanes while the netlist had
seven, so lane 7's registers had no partner. The reference now takes the same ``LANES`` as
synthesis, and the check passed in 72 s. CI checks passed.

This placed netlist sets the frozen outline (run place-6).
