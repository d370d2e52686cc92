Full sign-off run on route-6
============================

Every timing figure of this record comes from the flow platform's copy of the standard-cell
Liberty, revision 0.1.3, as did every release up to 1.2; release 1.3 is timed on the kit's
revision 0.1.4 (``runs/lib-1.rst``, ``runs/eco3-1.rst``).

Command: ``signoff run signoff/mhd.toml --record`` on the route-6 database (53 min 39 s on a
shared machine). Verdict::

   FAIL  drc          3 of 4 items passed, 3207 s
         fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions
         (different net) is 1.8 um' at (1963.68, 1057.12) in mhd, ... and 257 more
   SIGNOFF FAIL mhd (not signed off): 28 passed; failed: drc; not applicable: frozen,
   rebuilt, levels, faults, record

Every other check passed: design, bench, coverage, mutants, gatesim, size, structure, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, lock and goals.

================================  ================================================
worst setup, func, slow           +1.829 ns (u_track_unit.memory_word[33] to trk_mem_ren)
worst hold, fast                  +0.051 ns (scan_in[6] to u_integrate.stored_high[127]/SCD)
worst recovery / removal, slow    +2.574 / +0.815 ns (core reset to the lanes)
port skew, core_clk, slow         0.164 ns of 0.5 (mean arrival 2.222 ns)
clock slew, typical               65 ps of 150
static drop VDD / VSS             0.035% / 0.039% (0.42 / 0.47 mV)
workload power, typical           34.45 mW over 464,643 to 864,613 ns
pulse cycles                      16,407 of 23,500
cell area                         840,641 um2, 2,928,766 um of wire
================================  ================================================

All 260 DRC markers lie on one line, y = 1,057.1 um, along the far (north) edge of
``u_track`` from x = 1,300 to 2,060 um. The 256x64 macro has its n-well close to that edge,
and the first standard-cell row above it stood 2.18 um off, with the n-well of its flipped
cells 1.79 um from the macro's, against the rule's 1.8 um. The other macros face either their
pin channels or rows whose n-wells lie farther from the edge, and show no marker. The fix
(run route-7) cuts the rows 4 um clear of every macro in y, by ``flow/cut_rows.tcl`` in place of
the platform's default cut.

The run passed slack only after two earlier runs, stopped early to save time, had shown a
scan input without a buffer and a hold miss behind it (route-3 and route-4), and a run on
route-5 had failed equivalence on ``u_track``'s clock pin (``runs/route-1.rst``).

Notes that the run printed and that bear on the figures: the rtl check rests 518 of 23,168
compare points on 20,000 random cycles (multiplier stages of the lanes); two mutants survived
(``rtl/mhd_integrate.sv`` line 55 and ``rtl/mhd_seq.sv`` line 407) within the bar; the power
activity comes from a run without cell delays; DRC density was not checked. The figures are
in ``runs/signoff.csv``.
