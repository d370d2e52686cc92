Frozen outline, root gates and the Metal5 core straps
=====================================================

Commands: ``make place report-place check-floorplan ci-checks LANES=7 THREADS=8``.

The outline is fixed from run place-5: 804,792 um2 of placed scan cells and 944,671 um2 of
macros at 54% give 3,239,746 um2, and 1.3:1 gives a core of 2,052.48 x 1,580.04 um on the
site and row grids. ``flow/floorplan.py`` now holds these as constants. The four root gates
are fixed side by side at the middle of the spine in band D. The grid gains horizontal
Metal5 straps over the rows (see ``runs/route-1.rst`` for how their vias were settled).

==============================  ===========  ===========
run                             place-5      place-6
==============================  ===========  ===========
core um                         2,002.56 x   2,052.48 x
                                1,542.24     1,580.04
utilization                     0.566        0.538
setup WNS ns (slow, estimated)  +0.696       +1.137
TNS ns                          0            0
global placement overflow                    0.0994
==============================  ===========  ===========

The first try failed detailed placement on the four gates::

   [WARNING DPL-0004] Placed in rows check failed (4).
    u_cg_bank.u_cell

The floorplan script set each gate's location before its orientation, and flipping a cell
to MX moves its box down by one row height, onto a row of the other orientation. The
orientation is now set first.

The floorplan check passed (utilization 0.538, 22 soft blockages, eight chains) and so did
the CI checks. The figures in this table are from the last rebuild before the final route.
