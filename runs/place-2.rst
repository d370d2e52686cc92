Timing-driven placement with repair
===================================

Commands: ``make place report-place`` with ``GPL_TIMING_DRIVEN = 1`` and the flow's
repair step after detailed placement, whose database then stands for ``3_place.odb``.
Netlist of 47,918 cells (run place-2), then 47,222 cells (run place-3).

Before the repair the timing-driven placement was worse on its own, with 14 failing
endpoints in u_integrate (``stored_low`` and ``stored_high``, -2.17 ns). The repair
resized 1,761 gates, removed 1,545 buffers and inserted 511, and closed them all.

==============  ===========  ===========  ===========
run             place-1      place-2      place-3
==============  ===========  ===========  ===========
WNS ns          -0.911       +0.503       +0.544
TNS ns          -8.99        0.0          0.0
hold ns         -0.658       +0.059       +0.111
overflow        0.0992       0.0998       0.0997
cell area um2   953,890      931,700      909,370
==============  ===========  ===========  ===========

Run place-2 let the repair size flops up to ``sg13g2_sdfrbp_2``, because the flow's
repair step after placement does not apply the list of barred cells by itself. Run place-3
adds ``flow/dont_use.tcl`` ahead of that step, and the floorplan check now fails any flop
other than ``sg13g2_sdfrbp_1``.

The nearest paths in place-3 all end in u_integrate (``stored_low``, ``stored_high``, about
+0.5 ns), the bank read and add before the write-back. ``make ci-flow`` passed on place-3:
CI checks (no unconstrained endpoint, no constraint that matches nothing, macros legal,
both supplies connected), the floorplan check (utilization 0.552, 22 soft blockages, eight
chains of 1,013 and 91 flops) and the equivalence of the placed netlist with the RTL
(exit 0, EQUIVALENT, scan_en and test_mode held at 0).

Not checked here: hold with a real clock tree, and routing. The hold figure is with ideal
clocks and means little before the tree.

Run place-4: the scan_en tree
-----------------------------

With the placer timing-driven, its own repair had already buffered ``scan_en`` before the
stitch hook ran (1,325 buffers and inverter pairs), so the hook found three sinks and built
no tree. The hook now takes every buffer and inverter pair off ``scan_en`` and builds its
own tree of four levels over the 7,190 sinks. The first try left the new buffers without
supplies, which the CI check caught (1,318 supply pins without a net, ``ci checks: FAIL``);
the hook now ends with ``global_connect``. Run place-4 then passed ``make ci-flow`` from a
clean synthesis: WNS +0.539 ns, TNS 0, utilization 0.552, eight chains, equivalence exit 0,
in 2 min 34 s on four threads. The clock tree of run cts-1 was built on place-3, before
this change.
