Physical design of mhd
======================

This note derives the outline, the bands, the supply grid and the clock tree of the block
from the synthesized netlist and the kit's views. The scripts that carry it out are
``flow/floorplan.py`` (outline, macros, channels, pins), ``flow/pdn.tcl`` with
``flow/pdn_join.tcl`` (grid), ``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl`` (scan),
``flow/clock_prepare.tcl`` and ``flow/clock_taps.tcl`` (clock tree), and
``flow/route_layers.tcl`` (routing). The tools behind each step are listed in
``tools/README.rst``.

Outline
-------

The core is sized from the first placed scan netlist at 54% utilization, counting
standard-cell and macro area over core area, with width over height at 1.3. The outline was
frozen at RTL freeze from run place-5 (``LANES`` 7, clock gates inferred), whose placed DEF
held 804,792 um2 of standard cells after scan swap, stitching and repair, beside the
944,671 um2 of the eight SRAM macros.

================================  ===============
standard cells, placed scan       804,792 um2
eight SRAM macros                 944,671 um2
core at 54%                       3,239,746 um2
core (width x height)             2,052.48 x 1,580.04 um
die                               2,072.64 x 1,602.72 um
die margin (x, y)                 10.08, 11.34 um
================================  ===============

The exact width is sqrt(3,239,746 x 1.3) = 2,052.2 um, snapped to 4,276 sites of 0.48 um,
and the height is 2,052.48 / 1.3 = 1,578.8 um, snapped to 418 rows of 3.78 um. The margins
keep the core on the site grid and the row grid, so that the rows start at the core edge and
nothing is lost to snapping. ``flow/floorplan.py`` holds the two core figures as constants,
and the bands below are still derived from each netlist inside that fixed outline. The
placed design of run place-6 sits at 0.539 utilization in it.

Rows and bands
--------------

Every macro is 784.48 um wide with its pins on one long edge, so the macros stand in two
columns flush with the west and east core edges. The spine between them is
2,052.48 - 2 x 784.48 = 483.52 um wide. Four macro rows and three bands of logic are stacked
from north to south:

=====  ======================  =======================  ======================  ==========
row    west                    spine                    east                    height um
=====  ======================  =======================  ======================  ==========
N      ``u_coef0``, pins down  APB                      ``u_coef1``, pins down  64.36
L      lanes 0 to 3, ingest    broadcast, drain, scale  lanes 7 to 4            394.56
M1     ``u_echo``, pins up     sequencer, root gates    ``u_track``, pins down  191.34
D      rotator, detector       clock root               track unit              409.68
M2     ``u_int0``, pins down                            ``u_int1``, pins down   191.34
I      integrator                                                               133.74
S      ``u_int2``, pins up     scan pins                ``u_int3``, pins up     191.34
=====  ======================  =======================  ======================  ==========

A band spans both columns and the spine. Its height is the area of its units at 65%
density over the full core width, plus 40 um for each macro pin edge that faces it (two for
band L, one for band D, two for band I). What is left of the core height after the macros
(1,580.04 - 638.38 = 941.66 um) is shared out in proportion to that need. Units are found in
the flat netlist by the register names of their instances; a gate belongs to the unit of the
first register whose input cone holds it.

For the netlist of run place-6 (``LANES`` 7) this gives:

====  ==========  =============  ==========  ======================
band  cells um2   need um        height um   density after channels
====  ==========  =============  ==========  ======================
L     299,600     305            394.6       0.46
D     367,200     315            409.7       0.48
I      31,900     104            133.7       0.29
====  ==========  =============  ==========  ======================

The track unit alone is 237,300 um2, more than band D east can hold by itself (0.82 of it),
so it spreads into the spine of band D. The APB logic fills the north spine to 72%.
That is expected and is why a band's density is taken
over its full width.

The shorter ``u_track`` sits on the band D edge of row M1 with its pins down, which leaves
72.6 um more for the east lanes above it.

Channels and blockages
----------------------

Every macro pin edge gets a soft placement blockage 40 um deep along its full width. The
placer keeps logic out of it, so the 345 to 351 pins of each macro have room to escape on
Metal2 to Metal4, while repair buffers and hold cells may still be put there. Any gap under
30 um between two macros, or between a macro and the core edge, is blocked the same way.
The macros themselves keep a 2 um halo, and the rows are cut 4 um clear of them above and
below, because the 256x64 SRAM has its n-well close to its far edge and a row 2.18 um away
broke the kit's n-well spacing (run signoff-1).

Pins
----

Pins are placed by the floorplan script at fixed positions, 2 um apart, on Metal3 on the
west and east edges and on Metal4 on the north and south edges.

=====  ==========================================================  =============================
edge   ports                                                       height or place
=====  ==========================================================  =============================
west   ``core_clk`` (first), ``core_rst_n``                        middle of band D
west   ``s_data``, ``s_valid``, ``s_start``                        middle of band L
east   ``t_data``, ``t_valid``, ``t_ready``                        middle of band D
north  ``pclk``, ``presetn``, ``apb_*``                            centre of the spine
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       centre of the spine
=====  ==========================================================  =============================

Routing
-------

Signals route on Metal2 to Metal5 only, and TopMetal1 carries nothing but the supply straps.
Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve,
since Metal2 carries the macro pins and most cell pins. With these the global route of run
route-6 had no edge above its full capacity (54 edges over the reserved capacity, all with
free tracks), and the detailed route closed with no violation. Antennas are repaired after
global routing and again after detailed routing, and the fill is plain filler cells, since
the kit's decap cells break rule M1.b.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` on every build, between the router's result
(``5_3_fillcell.odb``) and the final stage. It extracts the routed wires with the kit's
rules for both corners, as sign-off reads them, and reports setup at slow, hold at fast and
the slew, capacitance and fan-out limits. If all are met and hold has at least 0.05 ns, it
writes the database unchanged and says that it had nothing to fix. Otherwise it takes out
the fill, repairs design rules, setup and then hold with that margin, legalizes only the new
and resized cells, rewires every net whose pins moved or changed with incremental global
and detailed routing, and places the fill again. On route-10 it found hold at +0.039 ns
(fast), added 135 cells and resized 30, and left hold at +0.098 ns with setup unchanged at
+1.583 ns and no router violation.

Functional ECO of release 1.1
-----------------------------

Release 1.1 changes the logic in front of 32 registers on the signed-off 1.0 database rather
than rebuilding it. ``make eco1`` (``eco/eco1.mk``) applies ``eco/mhd_eco1.patch`` to a copy of
the RTL in ``build/eco1`` and synthesizes the copy with the release's script. An equivalence
run between the two syntheses, register by register, lists the registers whose next state
differs. ``flow/eco_cones.py`` then writes a script that copies each such register's D cone,
and the enable cone of its clock gate, from the new synthesis into the 1.0 final database.
Leaves are found by name: the register, macro or port that drives them keeps its name
through the flow, while gate and net names do not. ``flow/eco_functional.tcl`` runs that
script, removes the 1.0 gates that are left without loads, places each new cell at the mean
of the cells it connects to and legalizes only the new cells, with every other cell locked.
It rewires the touched nets with incremental global and detailed routing and places the fill
again. Each round is compared with the new synthesis, and a register that still differs
joins the list for the next round. The equivalence tool names at most 16 differing registers
a run, so 1.1 took two rounds (16, then 32 registers).

The first version of the patch formed the count of waiting maps with a 12-bit subtract in
front of the sequencer's start condition. Copied as synthesis built it, that path had +0.336
ns at the ECO stage's nominal extraction and -0.020 ns at sign-off's slow corner with its
1.12 times capacitance (run eco1-a). Since at most four maps can wait, the patch now tests
for four by comparing the two counts' low bits for equality and the rest for difference,
which has no carry chain. The ECO's timing stage also repairs new paths up to a 0.5 ns
setup margin. New cells then sit off the critical paths, and the ECO stage reports setup
+1.582 ns, as 1.0 had.

No flop is added, so the scan chains and the clock tree are those of 1.0. The frozen check
compares the result with the 1.0 final DEF (run eco1-frozen): 371 cells added (356 copied
and 15 fan-out buffers), 104 removed, none resized or moved, 937 nets rerouted, and pins,
pin order and outline unchanged.

Power recovery of release 1.2
-----------------------------

Release 1.2 gives back power that the tools spent without need on the routed 1.1 database.
The function does not change. ``make eco2`` (``eco/eco2.mk``) runs ``flow/eco_power.tcl`` on the
1.1 final database and the flow's final stage as flow variant ``eco2``. The analysis behind it
is ``runs/power-1.rst``: of 26.94 mW of full-load standard-cell power, the flops draw 12.90 mW
at the smallest scan flop already, and the clock tree's buffers and inverters draw 6.77 mW,
which a size step there can cut by 1.1 to 1.6 mW. Logic, repair buffers and hold cells hold
little (3.88, 1.51 and 0.06 mW), so the clock tree is where the 5% must come from.

The stage times the way sign-off does. The database keeps the via resistances that the
platform's RC script writes for its estimates, ten times below the technology LEF's, and the
1.1 stage also extracted at nominal capacitance, which is why it read setup 0.36 ns better than
sign-off. The stage now sets the LEF's cut resistances before it extracts and writes the slow
and fast SPEF with the capacitance unit scaled by 1.12 and 0.88. It then read setup +0.663 ns
and hold +0.065 ns where sign-off read +0.767 and +0.067 ns (runs eco2-1 and eco2-a). Every
cell of the start is locked, so that the repairs resize cells in place and only new cells are
legalized.

The stage has three parts, in this order.

1. Clock tree. Every buffer and inverter that drives a clock net goes one size down in a round,
   two rounds in all, except the 28 cells that the flow set dont_touch (the SRAM clock taps,
   whose lead sets the macros' input hold). After a round, a cell that moved goes back one size
   where a clock pin below it is slower than 0.20 ns at slow, where a sink arrives later than
   2.65 ns, or where it is on the capture clock's path of a hold end below 0.07 ns at fast and
   not on the launch clock's. Sign-off's clock slew bar is 150 ps at typical, and typical slews
   are about 0.65 of slow ones, so 0.20 ns keeps about 20 ps in hand. The stage's arrivals read
   0.15 to 0.17 ns later than the own clock report of 1.2 did, and this note once read 2.65 ns
   as about 2.48 ns by that report. That was wrong: the two differ in parasitics only (the own
   report read the flow's SPEF, with its lowered via resistances), and with sign-off's
   parasitics the own report gives the stage's figure (run lib-1). The cap of 2.65 ns was
   therefore 50 ps under the 2.7 ns limit, not 0.2 ns. After routing, a clock pin over the slew cap sends its driver back one size and
   its nets are routed again (15 cells in one round).
2. Hold cells. A hold cell goes when every path through it keeps 0.10 ns of hold at fast
   without its delay (the 0.07 ns floor and 0.03 ns for the new wire and the driver's new load),
   read again before each removal. Taking one out only helps setup. A final hold repair is run
   only if an end misses 0.06 ns, because the repair also pads ends that meet hold narrowly and
   would put back the cells just taken out.
3. Logic. Cells with more than 0.8 ns of setup slack through them go one size down, one at a
   time, and a change is kept only if the worst setup stays above 0.6 ns, the worst hold gets
   no worse and no slew, load or fan-out limit breaks. Port buffers, hold cells, clock gates and
   flops are left out.

Repair buffers are not removed. Their own internal power is 0.21 mW in all, and most of their
switching power charges the wire they drive, which stays, while a removed repeater on a long
net can break slew once the net is rerouted. The changed nets are rerouted incrementally and
fill is placed again.

===================================  ===================  ==========  ===============
step (run eco2-1, stage timer)       cells                setup (ns)  std. cells (mW)
===================================  ===================  ==========  ===============
1.1 database                         813 hold cells       +1.392      26.788
clock tree, two size steps           1,619 of 1,776       +1.177      25.257
hold cells with spare slack out      561 removed          +1.177      25.240
logic one size down                  1,186                +0.612      25.210
routed, 15 clock cells back a size   14 added             +0.663      25.212
===================================  ===================  ==========  ===============

The stage's power column uses propagated clocks and reads 0.15 mW below the own full-load
check, which keeps the clocks ideal. By the own check, full load falls from 26.939 to
25.463 mW (5.5%), and idle and partial load fall with it, since the clock tree also runs
there (own-checks-eco2-1). Sign-off's frozen check against the 1.1 final DEF passes on pins,
pin order, outline, logic (sizes and buffers only) and placement, with the 561 hold cells
listed as removed: 14 cells added, 2,805 resized, none moved and 5,918 nets rerouted
(eco2-frozen). The whole sign-off run on the database that ``make signoff`` rebuilt from a
clean checkout passed (eco2-c in run signoff-5): setup +0.767 ns at slow, hold +0.067 ns at
fast, clock slew 125.75 ps at typical, workload power 32.35 mW against 33.95 mW for 1.1,
cell area 835,629 against 854,894 um2. ``runs/eco2-1.rst`` sets every figure beside 1.1's.

Library update of release 1.3
-----------------------------

Releases 1.0 to 1.2 were timed with the flow platform's copy of the standard-cell Liberty,
revision 0.1.3. Release 1.3 is timed and signed off on the kit's own files, revision 0.1.4,
at slow, typical and fast, and it is a timing ECO on the routed 1.2 database with the same
function. ``make eco3`` (``eco/eco3.mk``) runs ``flow/eco_lib.tcl`` on the 1.2 final database
and then the flow's final stage as flow variant ``eco3``. Only this stage, its own checks,
its hand-off views and ``signoff/mhd_eco3.toml`` read 0.1.4, in place in the kit, with the
kit's SRAM files; the builds of 1.0, 1.1 and 1.2 read the platform's 0.1.3 files as before,
and the 1.2 final DEF that ``make signoff`` rebuilds on the way is the file that eco2-c
judged.

What 0.1.4 changes (``runs/lib-1.rst``). The delay and constraint tables are practically
those of 0.1.3, and so are the limits. Input capacitance is now a range: the timer takes the
low end on early paths and the high end on late ones, -10.6% to +8.4% of the netlist's pin
load at slow. Early paths and early clocks get faster and late ones slower. On 0.1.4 the 1.2
database missed hold in both modes at every corner (-0.037 ns at fast, 15 ends, the worst
behind scan inputs), its latest clock sink arrived at 2.750 ns against the 2.7 ns limit, and setup
at slow fell from +0.767 to +0.488 ns, still 0.238 ns over the bar.

The stage times with parasitics as sign-off reads them: the technology LEF's cut resistances
and the nominal extraction scaled by 1.12 at slow and 0.88 at fast. Every cell of 1.2 is
locked, so that a repair resizes it in place; only new cells are legalized, and no cell of
1.2 is moved or removed. Its sections run in this order, each finding its objects by query:

1. Clock insertion. Every sink later than 2.62 ns (80 ps under the limit, for the routing)
   names the buffers and inverters on its clock path, up to its root gate. The cells above
   most late sinks go one size up first, on trial. A step stays if the lateness summed over
   all sinks falls by more than 2 ps for each late sink below the cell, and if the slowest
   clock pin stays under 0.20 ns at slow, or no slower than it already was. A larger cell
   that does not fit in the free sites beside its fixed origin goes back. The SRAM clock taps
   (dont-touch) keep their size, since their lead sets the macros' input hold.
2. Setup at slow, by sizing alone and only if a path is under 0.30 ns. The stage did not
   need it.
3. Hold at fast. Each end under 0.06 ns gets one cell in front of its pin: ``sg13g2_buf_1``
   where it misses by 0.02 ns or less, else ``sg13g2_dlygate4sd1_1``, and a second one in the
   next round if one was not enough. Ends launched at a scan input are padded to 0.10 ns,
   because the stage, with three corners in one session, reads their hold up to 73 ps better
   than sign-off does (``runs/lib-1.rst``). A cell that takes its end's setup at slow under
   0.30 ns goes out again. The flow's constraints leave ``scan_en`` free, so the shift hops
   are among the ends. The resizer's own hold repair had put in 1,261 to 1,970 cells for
   about 460 ends below 0.07 ns (the attempts below).
4. Slew, capacitance and fan-out against 0.1.4's limits.

The changed nets are then rewired by incremental global and detailed routing. After the
first routing, hold at fast had fallen to +0.006 ns and the latest sink had risen to 2.682
ns, so sections 1 and 3 run again on the extracted routed wires, at most three times, and the
nets of the cells that they change are routed again each time. Fill is placed last.

============================================  =====================  ==========  ==========  ============
step (run eco3-1, stage timer, 0.1.4)         cells                  setup slow  hold fast   latest clock
============================================  =====================  ==========  ==========  ============
1.2 database                                  -                      +0.371      -0.035      2.750 ns
clock cells one size up                       33 of 1,098 tried      +0.362      -0.048      2.622 ns
                                              (221 without room)
hold cells                                    356 added              +0.362      +0.060      2.622 ns
slew and capacitance repair                   27 buffers added       +0.362      +0.060      2.622 ns
routed                                        788 nets rewired       +0.367      +0.006      2.682 ns
clock and hold again, routed wires, 3 times   26 clock cells up,     +0.367      +0.060      2.624 ns
                                              48 hold cells
============================================  =====================  ==========  ==========  ============

In all the stage added 431 cells (194 ``sg13g2_dlygate4sd1_1``, 223 ``sg13g2_buf_1``, 14
larger buffers), upsized 59 clock buffers and inverters by one step, removed none, moved
none and rewired 892 nets. The clock slew at slow stayed at 0.206 ns. Its counts are in the
stage's ``changes.txt``.

Why the first routing took the latest sink from 2.622 to 2.682 ns was not traced to the
sink. The clock step times the upsized cells on the parasitics of the wires that they had in
1.2, and their nets are rerouted afterwards. Over the 90 nets on those cells, wire length and
capacitance came out of the router within 0.1% of 1.2's, but single nets under the track
root gate, where the latest sinks are, came out with more resistance: one trunk net from 646
to 1,123 ohm and 83 to 94 fF, the root gate's output net from 1,005 to 1,090 ohm (the
stage's SPEF before and after). That is a likely cause, not a measured one. The repeat on
the routed wires mends it, with 26 more clock cells.

Three approaches came before this one, on the working build (the trial records are in
``runs/eco3-1.rst``). The resizer's own hold repair with every buffer allowed put in 1,970
cells, and its upsized cells overlapped their neighbours, since every cell of 1.2 keeps its
origin. With delay cells only and a 0.08 ns margin it put in 1,261 cells, and sign-off's
timing group read hold +0.095 ns and setup +0.483 ns, but full load came to 25.654 mW, over the 25.59 mW target. One cell an end met
the power target, but without the repeat on the routed wires hold ended at +0.006 ns, and
with it the clock step was blocked after routing by a slew bound that counted the clock
pins already over the cap, which left the latest sink at 2.683 ns.

The whole sign-off run on the database that ``make signoff`` rebuilt from a clean checkout
passed (eco3-c in run signoff-6; the working checkout's eco3-b gave the same figures): on
0.1.4, setup +0.485 ns at slow, hold +0.057 ns at fast in both modes (+0.106 at typical,
+0.152 at slow), ``core_clk`` at the port registers 2.242 ns mean at slow with port skew
0.138 ns (1.2: 2.302 and 0.172), skew over all registers 0.410 ns, clock slew 130.63 ps at
typical, workload power 33.01 mW (goal at most 33.06), cell area 840,631 um2, IR drop
0.035%, DRC and LVS clean. The frozen check against the 1.2 final DEF passed on pins, pin
order, outline, logic and placement: 431 cells added, 59 resized, none removed or moved,
1,028 nets rerouted (the stage counted 892 nets whose pins changed; sign-off counts every
net whose wires differ). The own checks put the latest clock sink at 2.624 ns and the worst
SRAM input hold at +0.110 ns at fast (own-checks-eco3-1). ``runs/eco3-1.rst`` sets every
figure beside 1.2's on both revisions.

Functional ECO of release 1.6
-----------------------------

Release 1.6 fixes design review rows 98 and 99 on both routed databases: the track unit starts
the sweep of an idle map one cycle after the map ends, and ``DROPS.DETECTIONS`` counts a drop
at the end of its own cycle. ``eco/mhd_eco4.patch`` is applied after the 1.1 patch to a copy of
the RTL in ``build/eco4``. ``make eco4`` (``eco/eco4.mk``) puts the change into the 1.3 final
database and ``make g130eco1`` (``flow/g130_eco1.mk``) into the grade's, with the scripts of
the 1.1 ECO and the 1.3 timing stage. Outline, pins, macros, grid and the place of every cell
that stays are kept.

Synthesis. The copy is synthesized as 1.1 was, at 8.51 ns, and as the grade was, at 7.69 ns,
with one addition (``constraints/eco4_synth.sdc``). The drop count now adds the drops of the
cycle, which come from the track unit's decision, so the count's adder ends a path that starts
at the track unit's match registers. Synthesis built the add as a 16-bit ripple, which its
estimate accepted, but the copied cells lie between the track unit and the register file, and
sign-off read -0.719 ns at slow on the first build (run so-eco4-t1). With a 4.5 ns budget on
the count's D pins, synthesis builds the carries as a tree, 12 or 13 cell levels to every bit
against 23 to the top bit before.

Rounds. The patched synthesis drops six registers (``drop_backlog`` and ``ev_det_dropped``)
and adds none. The equivalence tool cannot pair the registers of two netlists while one has a
register that the other lacks, so the rounds start from the database instead of the two
syntheses. The first round copies the cones of every register that reads a dropped register
(the 16 bits of the count), removes the dropped registers and closes each scan chain over the
gap, so that the register's scan input drives what its output drove. The cells that fed only
the dropped registers are swept with the old cones, and so is a clock gate left without loads.
Each later round adds the registers that the last proof named (16 at most a run). A register
that only the new synthesis gates keeps its clock and gets a multiplexer that holds it while
the new gate's enable is low; the first build needed that for the count, the final synthesis
does not gate it. Both databases were proved equal after four rounds, with 50 endpoints: the
track engine's state, ``sweep_index``, ``map_open``, the map parameter captures, the
sequencer's ``cg_track_en``, the 16 count bits and seven clock gate enables of the track unit.

==========================  ====================  ====================
figure                      1.3 to 1.6 (eco4-2)   grade (g130eco1-2)
==========================  ====================  ====================
cells copied, removed       752, 153              760, 140
timing stage cells added    52 (24 hold)          4
cells resized, moved        5, 0                  0, 0
setup at slow (sign-off)    +0.166 ns             +0.059 ns
hold at fast (sign-off)     +0.058 ns             +0.080 ns
SRAM input hold at fast     +0.110 ns             +0.245 ns
latest clock sink           2.621 ns              2.471 ns
full load, idle, partial    25.542 mW, 9.99%,     27.551 mW, 11.20%,
                            55.25%                55.87%
==========================  ====================  ====================

The sign-off figures are from runs so-eco4-t2 and so-g130eco1-t2, the others from the own
checks (own-checks-eco4-1, own-checks-g130eco1-1), which also found every flop on the eight
chains and the abstracts equal to those of 1.3 and of the grade pin by pin. In both layouts the worst
setup end is now a clock gate enable of the track engine, from ``u_track_unit.match[1]``
through 33 (grade 23) copied cells of the sweep start cone, which is where the margin of 1.3
(+0.485 ns) and of the grade (+0.658 ns) went. The gate's clock pin sees the edge 0.74 ns
(grade 0.63 ns) before the match register, which sits behind a second gate. A synthesis
budget on that cone is not possible as for the drop count, since an exception on a clock gate
enable makes synthesis keep a multiplexer instead of the gate, and the rounds need the gates
of the database (run eco4-3). The margin stays open.

Spare cells of release 1.7
--------------------------

Release 1.7 adds spare cells to both 1.6 layouts on all layers (the base), and then makes the
first fix after that, the setup margin that 1.6 spent, with metal and vias only. The function
stays 1.6's: ``rtl/``, the 1.6 patch, the testbench and its cases are unchanged. This section
was written as the plan, before the first sign-off run of the new configurations; the figures
of the runs follow in the next section.

Mix. ``flow/spares/mix.py`` counts the cells that the two functional ECOs added, by kit cell,
from the DEFs before and after each (run spares-mix, ``runs/spares-1.rst``). Of 371 cells in
1.1 and 809 (grade 764) in 1.6, the largest groups were ``a22oi_1`` (37, 185, 180),
``nand2_1`` (57, 86, 73), ``nor2_1`` (37, 81, 88), ``inv_1`` (56, 45, 62), ``buf_1`` and
``buf_2`` (48, 100, 73), ``nand4_1`` (10, 42, 50), ``o21ai_1`` and ``a21oi_1`` (35, 42, 37),
``nand3``/``nor3`` (18, 41, 49), ``xnor2``/``xor2`` (8, 22, 24) and 20 hold delay cells in 1.6.
Neither ECO added a flop, but a functional change that needs a new register can only use a spare
one. Each cluster therefore holds one of each kind that a fix is likely to need:

==================  ================================================================================
set                 kit cells (``sg13g2_`` left out)
==================  ================================================================================
standard (13)       ``inv_1``, ``inv_4``, ``buf_2``, ``buf_8``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
                    ``o21ai_1``, ``a22oi_1``, ``mux2_1``, ``xor2_1``, ``dlygate4sd3_1``, ``sdfrbp_1``
extra (8)           ``a22oi_1``, ``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_2``, ``nand4_1``,
                    ``nor2b_1``, ``and2_1``: the types that the ECOs used most, once more
small (6)           ``inv_1``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``dlygate4sd3_1``
select (19)         four ``nand4_1``, two each of ``nor4_1``, ``nor3_1``, ``nand3_1``, ``nor2_1``,
                    ``nand2_1``, ``nor2b_1`` and ``inv_1``, one ``buf_2``
tail (5)            ``buf_4``, ``buf_2``, ``inv_2``, ``nand2_1``, ``nor2_1``
beside ``t_valid``  ``buf_2``, ``inv_2``
tie                 ``tielo``, one for each eight spare inputs
==================  ================================================================================

Count and spread. ``flow/spares/plan.py`` plans the clusters from each grade's 1.6 final DEF.
Each point of a 200 um grid collects the logic cells nearest to it (all placed cells but fill,
tap, antenna, tie cells and macros), and a point with 150 cells or more becomes a cluster at
their centroid, so that clusters sit among the logic and not over the SRAMs. Clusters are then
added at the centroid of the cells left more than 140 um from every cluster until none is; the
10 um below the 150 um limit leave room for legalization. A cluster that serves fewer than 200
cells (beside the macros' pin edges) holds the small set. A cluster whose registers belong at
least half to the units most likely to change (track unit, register file and APB, detector)
and that serves more cells than 60% of the clusters holds the extra set as well. The plan comes
to about 84 clusters and 1,040 spares in each grade, 2.4% of the 42,000 logic cells, with
about 316 tie cells on top. That is above the 2% aimed at, because the 150 um reach needs about
80 clusters over this outline, and a cluster of fewer than 13 cells would leave a fix without
the kind it needs.

Beside the cones. Three groups go to the places that the records name as the next fixes:

* the select set at the centroid of each grade's chain of the lowest-match select behind the
  worst setup end (13 cells in 1.6, 15 in the grade; ``runs/spares-1.rst`` lists them). The
  chain is a prefix AND over the match bits, built linearly. Each of its nodes is an AND of
  the late chain input and of early literals, so a node can be computed again in logarithmic
  depth: the grade's last node takes 21 literals, which four ``nand4`` or ``nand3`` cells, two
  ``nor3`` cells, one ``nor4`` and one ``nand3`` reduce in three levels, and one ``nor2`` or
  ``nor2b`` joins the late input. The set holds that and one more of the small kinds;
* the tail set beside each of the last cells before the slow clock gate enables
  (``eco4_cell_522``, ``644``, ``646``, ``652``; ``g130eco1_cell_481``, ``602``), for a long
  wire or a slow edge into a gate enable, or a side load to clone away;
* a ``buf_2`` and an ``inv_2`` within 20 um of ``u_track_unit.u_port.t_valid`` in both grades.
  The grade's ``t_valid`` branch costs about 3.3 ps per fF, so a buffer farther away would
  spend the 20 ps bar on wire (design review row 18).

``flow/spares/coverage.py`` measures the three distances on a DEF: every logic cell within
150 um of a cluster's centroid, every select spare within 50 um of its cone's centroid, both
``t_valid`` spares within 20 um of the register. It fails a DEF without spares (``make
spares-check-fails`` runs it on the 1.6 DEFs and on a base with the ``t_valid`` pair removed,
and passes only if both fail).

Connection. ``flow/spares/insert.tcl`` creates every spare with the name
``spare_<cluster>_<index>_<cell>`` and its tie cells as ``spare_<cluster>_tie<n>``, so that one
prefix finds all of them. Every input is tied low through the cluster's tie cells, at most
eight loads each, and every output is left open. A spare flop has its clock, reset, data, scan
data and scan enable tied low: it is held in reset, sees no clock edge, is no sink of the tree
(about 3 uW saved each and no skew to balance) and stays off the scan chains, where a tied
flop would break shift. The own scan check leaves out only flops named ``spare_`` whose clock
pin is on a tie net, and says how many; the own reset check counts the spare flops whose reset
a tie-low cell holds as held at 0. The spares are placed in the free sites nearest their
cluster's point with every other cell locked; only fill makes room, and fill is placed again
afterwards. The tie nets are routed incrementally. Nothing of 1.6 moves, changes size or goes. Nets
listed in ``SPARES_REROUTE`` are routed a second time after the first detailed route: in the
grade, ``spare_c25_tie2_net``, whose first route the sign-off command's extraction read as cut
from its tie cell although the router, LVS and the own extraction found it whole
(``runs/spares-1.rst``).

Metal-only stage. ``flow/spares/metal.tcl`` reads the base's final database and applies one
grade's edits (``eco/metal.tcl``, ``eco/metal_g130.tcl``): a spare's pins move from its tie net
to logic nets, a pin of an existing cell moves to another net, an input is tied low on the
nearest spare tie cell with room, and a cell that the edit leaves without a function has every
input tied and its output disconnected, so that it neither floats nor switches. Incremental
global route is started before the edits; each touched net loses its wires; global route is
ended and detailed route runs. The script stops with an error if any cell was added, removed,
moved, resized or turned, and fill is not touched, so that only wires and vias change. The
flow's final stage then writes the GDS of a new flow variant (``metal``, ``g130metal``). Each
edit is chosen from the slow corner's paths on the base (``make metal-paths``, which extracts
the parasitics as sign-off reads them and lists the worst paths and ends) and judged there
before a sign-off run.


Metal-only ECO of release 1.7
-----------------------------

``make spares`` and ``g130spares`` (``flow/spares.mk``) build the bases; ``make metal`` and
``g130metal`` (``flow/metal.mk``) apply the edits. ``runs/spares-1.rst`` records the six base
builds and ``runs/metal-1.rst`` every attempt of the ECO.

The cones. In both grades the worst end of 1.6 is a clock gate enable of the track engine,
behind the lowest-match select (``joined_select = match & (~match + 1)`` and the hit it
selects). Synthesis built the select as two linear chains: a prefix AND over the match bits
(``no lower track matches``), whose every node feeds a select term, and at 117.5 MHz also an
accumulating chain of a221oi and o21ai cells that ORs the terms. The late signal is a low
match bit, which enters at the start of both chains.

What was done. At 117.5 MHz the accumulating chain has single-load nodes, and a 1 at its
start forces every later cell to its controlling value, so its output is the late input's
complement ANDed with the chain's value for a 0 there. The chain now starts from a tied 0 and
a spare nor2b joins the late net at its end (13 cells become one on that path). That moved
the worst path into the prefix chain, whose last cell, a nor4 with four series pull-ups,
drove an 80 um wire in 0.80 ns; a spare buffer beside it now drives the wire, and a second
takes two side loads of a cell further on. In the grade every prefix node feeds several
select terms, so no node carries the whole path, and every tree that computes a node again
from its literals loaded nets that were themselves late and lost more than it gained
(g130metal-1, -4 and -5). The edits that held were on the cone's tail: a spare buffer beside
the last gate, an o21ai that drove a 120 um wire into the clock gate with a 0.42 ns edge
(which also lengthened the gate's setup time), and a spare nand2, with the same inputs as a
nand2 of the path, that takes its two side loads, one of which leads to the second engine
gate. A spare buffer beside the ``t_valid`` register takes the branch that the 1.6 ECO hung on
it. A buffer on the gate's own enable at 117.5 MHz (metal-2) cost more in delay than it saved
in setup time, and was taken out again.

No clock tap moved: the grade's engine-state paths would lose what a later gate clock gains,
and 1.6 has 79 ps of insertion delay left (design review row 122).

==================================  ====================  ====================
figure                              117.5 MHz             130 MHz grade
==================================  ====================  ====================
setup at slow (sign-off)            +0.326 ns (1.6:       +0.315 ns (1.6:
                                    +0.166)               +0.059)
hold at fast (sign-off)             +0.057 ns             +0.080 ns
spares used                         nor2b, 2 buf_2, one   buf_4, nand2, buf_2
                                    tie input
nets changed                        11                    11
cells added, removed, moved,        0                     0
resized
==================================  ====================  ====================

The sign-off figures are from runs so-metal-t1 and so-g130metal-t1.

Metal-only ECO of release 1.8
-----------------------------

Release 1.8 takes the asynchronous core reset off 78 registers: the six address, two
bit-mask and six enable registers at the coefficient memories' pins and the 64 ``t_data``
registers (``eco/mhd_eco5.patch``; the specification, section Resets). Every flop of the kit
has a reset pin, so a register without a reset is a flop whose ``RESET_B`` is held high, and
the change to the layout is only where 78 reset pins are connected. It is made with metal and
vias on each grade's 1.7 database, on spares that 1.7 placed for this kind of fix.

The high level comes from spare inverters, whose inputs are already tied low by the spares'
tie cells. ``flow/spares/reset_plan.py`` finds the registers that lose their reset by
comparing the two syntheses (a ``RESET_B`` on a reset net in 1.7's, on a tie-high net in
1.8's), gives each register the nearest spare inverter with room, at most eight loads an
inverter as for a tie cell, and writes the edits (``eco/eco5.tcl``, ``eco/eco5_g130.tcl``,
committed with their generator; ``make eco5-plan-check`` writes them again and compares).
``flow/spares/metal.tcl``, the 1.7 metal-only stage, then applies them. Reset buffers that
drove only those registers are left without loads. They are retired as in 1.7: inputs tied
low on the nearest spare tie cell, output open. Nothing else changes: setup and hold are 1.7's to
the picosecond, and the workload power rises by 0.2 uW (grade 0.6 uW) for the new wires
(33.0181 against 33.0179 mW, and 38.5522 against 38.5516 mW, runs rec-eco5 and rec-g130eco5).

==================================  ====================  ====================
figure                              117.5 MHz             130 MHz grade
==================================  ====================  ====================
registers freed of the core reset   78                    78
spare inverters used                13 (7 ``inv_1``, one  15 (7 ``inv_1``, one
                                    ``inv_2``, 5          ``inv_2``, 7
                                    ``inv_4``)            ``inv_4``)
farthest register from its          209 um                234 um
inverter
reset buffers retired               6                     8
nets rerouted (sign-off)            40                    37
cells added, removed, moved,        0                     0
resized
setup at slow, hold at fast         +0.326, +0.057 ns     +0.315, +0.080 ns
(sign-off)
==================================  ====================  ====================

The sign-off figures are from runs so-eco5-t1 and so-g130eco5-t1 (``runs/eco5-1.rst``).

Supply grid
-----------

The grid has four parts.

=================  =========  ==========  ============  ==================================
shapes             layer      width um    pitch um      joined to
=================  =========  ==========  ============  ==================================
rails              Metal1     0.44        3.78          Metal5 and TopMetal1, by via stacks
core straps        Metal5     1.2         60.48 (pair)  rails, TopMetal1
straps (pins)      TopMetal1  6.0         75.6          rails, Metal5 straps
macro straps       Metal5     4.0         24 (pairs)    macro Metal4 bars, TopMetal1
=================  =========  ==========  ============  ==================================

The TopMetal1 straps are the block's supply pins, and the chip joins them from TopMetal2.

Across the standard-cell rows, horizontal Metal5 straps lie exactly over the Metal1 rails:
a VDD strap on a VDD rail (the odd row edges) and a VSS strap on the VSS rail one row above,
a pair every 16 rows. Because a strap is parallel to the rail under it, the two overlap along
the whole row instead of crossing. A via stack along the full overlap would close every
vertical track on Metal2 and Metal4 at that row edge, so the stack is split into single cuts
every 7.56 um, which leaves the vertical tracks open between them. The other rails join the
TopMetal1 straps through a via stack at each crossing, and the rails under the Metal5 straps
reach TopMetal1 through those straps. The straps are 1.2 um wide, because a single cut into
metal over 1.4 um wide breaks the kit's minimum-cut rule.

Two earlier forms of this grid failed and are recorded in ``runs/route-1.rst``. With one
four-cut stack at the middle of each strap piece, the rails under the straps were fed from
that one point and the flow's own analysis showed 17% drop. With 2 um straps and split cuts,
the router's checker found 10,058 minimum-cut violations on Via4. Without any Metal1 to
Metal5 connection the grid generator stops (it cannot close the channels between the
macros), which is what made the first version of this grid leave Metal5 out of the core.

Over each macro, pairs of Metal5 straps (VDD then VSS, 2 um apart) are put inside every
band of its supply bars, taken from the macro's LEF by query: VDD! from the pin edge to
38.8 um, VDDARRAY! from 45.5 um to the far edge, VSS! over the full height. The 64x64
macros have only 18.9 um of VDDARRAY!, which gets one pair centred in it. The script mirrors
the bands for macros placed pins up. ``VDDARRAY!`` joins VDD.

The core grid and each macro grid stop their TopMetal1 straps short of each other. The
straps are placed on the same positions, and ``flow/pdn_join.tcl`` closes each gap with a
short piece, so every macro strap reaches the block pins.

Drop budget. The limit is 3% of 1.2 V, 36 mV on each rail. We take a full-load
standard-cell power of 150 mW, which is an estimate from the synthesized size and not a
measurement, spread over the 804,800 um2 of cells at 65% density: 0.12 uW/um2, or
0.10 uA/um2 at 1.2 V. A VDD rail serves a 7.56 um tall strip (two half rows each side),
so it carries i = 0.77 uA per um. The Metal1 rail has 0.135 ohm/sq over 0.44 um, so
r = 0.31 ohm/um. Fed from both ends by TopMetal1 straps of one net L = 75.6 um apart, the
largest drop on the rail is

   i r L^2 / 8 = 0.77e-6 x 0.31 x 75.6^2 / 8 = 0.17 mV.

The rails under the Metal5 straps are fed every 7.56 um as well. Each crossing feeds
i L = 58 uA through a via stack of five levels of about 2 ohm each with two or more cuts,
about 0.3 mV. A macro draws its current through at least four Metal5 pairs, which the
TopMetal1 straps cross every 75.6 um. With 20 mW per macro (an estimate) each strap carries
4.2 mA, or 5.4 uA per um along its 784 um, at 0.026 ohm/um for 4 um of Metal5, so its
largest drop is 5.4e-6 x 0.026 x 75.6^2 / 8 = 0.1 mV. The grid therefore stays near 1 mV,
far inside 36 mV. The router's own static analysis of the final layout at the slow corner,
with its default activity, gave 0.48% on VDD and 0.61% on VSS (run route-3, the same grid as
the final build). Sign-off
measures the drop on the final layout with the workload's power.

Clock tree
----------

``core_clk`` enters on the west edge at the middle of band D, as the architecture places it,
and the four root gates (``u_cg_bank``, ``u_cg_integ``, ``u_cg_track``, ``u_cg_coef``) are
fixed by the floorplan side by side at the middle of the spine in band D. The trunk from the
pin to the spine centre is about 1,030 um, which the tree builder buffers in five stages
(0.49 ns at slow). Every root gate then hangs on the trunk's end, so all four clock pins see
the same early edge. The farthest register is about 1,030 um across and 850 um up from
there.

The tree is built in three steps.

1. Before the tree (``flow/clock_prepare.tcl``) the eight SRAM clock pins are taken off
   their nets, and each root gate gets one ``sg13g2_buf_16`` beside it. The only gate with a
   test enable, ``sg13g2_slgcp_1``, drives weakly, and with five tree buffers on its output
   it took 0.5 ns.
2. The tree builder runs with leaves of eight (the kit's fan-out limit holds on clocks too),
   repeaters at most 300 um apart and a skew bound of 0.3 ns. The stock 150 um spacing gave
   eleven inverter levels below a root gate, and without a bound the builder spent up to
   1.6 ns of skew on data paths.
3. After the tree (``flow/clock_taps.tcl``) each root gate that the builder had delayed to
   balance a shallow branch is moved to the trunk's end, and the same delay is put back as
   buffers behind the gate, so the leaves keep their arrival. A tree buffer that the move
   leaves without a load is removed (route-9 had kept one, ``clkbuf_leaf_1_core_clk``, on the
   free clock). Each SRAM clock pin is then
   connected to its own gate's output (``u_echo``, on the free clock, to the trunk's end)
   through one tap buffer beside the gate and a chain of ``sg13g2_buf_16`` at most 700 um
   apart, up the spine and along the macro's pin channel. A stage costs about 0.12 ns of
   cell delay at slow whatever its length, so the chain uses as few as the wire allows. A
   macro that would still arrive more than 0.1 ns before its target gets small buffers
   beside it. The chains and the moved gates are set dont-touch for the later repairs.

After that the constraints are read again with the tree built, so that port budgets count
from the mean clock arrival, and setup and hold are repaired at both corners with a 0.1 ns
hold margin.

The figures of the final build (run route-10, the clean-checkout build of ``make
signoff``) at slow with the 5% derate (``make clock-report CLOCK_STAGE=6_final``, with the
final SPEF):

=============================  ================================
register leaves (core_clk)     1.02 / 2.12 / 2.27 ns (min / mean / max)
register leaves (pclk)         0.49 / 0.49 / 0.50 ns
root gate clock pins           0.55 ns, all four
SRAM clock pins                1.02 to 1.51 ns
gates on any clock path        at most 2
=============================  ================================

The latest arrival is 2.27 ns, inside the 2.7 ns limit and near the plan's aim of 2.4 ns.
These figures read the flow's final SPEF, whose via resistances are the lowered ones of the
flow's estimates; with sign-off's parasitics the same report reads about 0.15 ns more (run
lib-1, on 1.2), so the 1.0 to 1.2 own insertion figures are low by that much. The 1.3 own
checks read sign-off's parasitics (section Library update of release 1.3).
The report also names the gate that clocks each macro, which must be the macro's own root
gate (``u_echo`` on ``core_clk`` itself).

SRAM clock lead. A macro's lead is the mean clock arrival at the ``core_clk`` register
leaves (clock gates and macros left out) minus the arrival at its ``A_CLK``. It is taken for
the rising edge at slow with the final SPEF and without the 5% derate, because the derate is
a margin of the timing checks and on both edges would only scale the SRAM lead by 0.95 or 1.05.
The ``ahead of the leaves`` figures of ``make clock-report`` carry the late derate (0.62 to
1.10 ns on this build) and are not the SRAM lead. ``make sram-hold`` prints it (run route-10,
make sram-hold, on the build ``build/clean2-build/flow``):

::

   corner slow: lead = mean clock arrival at 6953 core_clk register leaves (2.022 ns) minus arrival at the SRAM's A_CLK, rising edge, no derate, final SPEF
   sram slow u_coef0.u_macro: lead 0.685 ns, worst input hold slack 0.547 ns, hold buffers 3
   sram slow u_coef1.u_macro: lead 0.685 ns, worst input hold slack 0.670 ns, hold buffers 14
   sram slow u_echo.u_macro: lead 1.047 ns, worst input hold slack 1.047 ns, hold buffers 93
   sram slow u_int0.u_macro: lead 0.590 ns, worst input hold slack 0.545 ns, hold buffers 16
   sram slow u_int1.u_macro: lead 0.590 ns, worst input hold slack 0.511 ns, hold buffers 4
   sram slow u_int2.u_macro: lead 0.585 ns, worst input hold slack 0.583 ns, hold buffers 15
   sram slow u_int3.u_macro: lead 0.586 ns, worst input hold slack 0.507 ns, hold buffers 7
   sram slow u_track.u_macro: lead 0.776 ns, worst input hold slack 0.855 ns, hold buffers 138

``u_echo`` leads the leaves by 1.05 ns. ``u_track`` leads by 0.78 ns, the coefficient
memories by 0.69 ns and the integration memories by 0.59 ns, short of the planned 1.0 ns,
because their chains run 900 to 1,400 um from the spine centre after a gate and a tap buffer
that cost 0.4 ns together.

SRAM hold. We read the hold paths into the SRAM inputs at fast after the tree (``make
sram-hold``, final database with its SPEF). The macros need 0.26 ns (512 x 64) to 0.37 ns
(256 x 64) of input hold at fast, and lead the leaves there by 0.24 to 0.45 ns, so a
register next to a macro would just meet hold without help, and one with a short path would
not. After repair the worst SRAM input hold slack is 0.19 ns at fast (``u_int1``, ``u_int3``)
and 0.51 ns at slow, and 290 of the 802 hold cells of the build sit in front of SRAM pins (138
at ``u_track``, 93 at ``u_echo``, 3 to 16 at the others). A larger lead would need each
macro's clock taken from the trunk ahead of its root gate, which would leave the macro clock
running in idle, or a shorter chain, which the 900 to 1,400 um of wire does not allow. We
keep the taps as they are and accept the hold cells, which cost about 3,000 um2 and no
timing: setup into the macros has more than 1.5 ns to spare.

``make clock-report`` fails when the latest arrival is over ``INSERTION_LIMIT`` (2.7 ns), and
``make clock-report-fails`` checks that a limit of 1.0 ns is failed.

Scan
----

After the floorplan every flop is rebuilt as ``sg13g2_sdfrbp_1`` under its own name, every
clock gate gets ``scan_en`` on its test enable, and each tie cell is split so that it drives
at most eight pins. After global placement the flops are cut into seven vertical strips of
equal count on ``core_clk`` and one chain on ``pclk``, each ordered in 40 um bands from south
to north with the direction alternating. A chain that would end on a synchronizer's first
stage ends on the flop before it instead. ``scan_en`` then gets its own tree: the sinks are
grouped by place into eights, with a buffer at each group's centre, level by level.

The flow times ``scan_en`` as a slow input and leaves it free, so that the shift paths get
their hold repair. Sign-off holds it by case analysis in each mode.

130 MHz grade
-------------

The grade is the same block closed at 7.69 ns (130 MHz) instead of 8.51 ns, for a chip that
needs more than 117.5 MHz. It has the 1.1 function, the outline, macros, pins and grid of
1.3, and the kit's Liberty 0.1.4 at every step. Timing 1.3 at 7.69 ns showed 40 endpoints
short by up to 0.453 ns, all of them register to register, with skew and weak drivers as the
causes (``runs/grade-1.rst``). Skew spread over the whole tree and drivers sized for 8.51 ns
are not mended by an ECO that keeps every cell in place, so the grade is laid out anew from
synthesis as flow variant ``g130`` (``flow/g130.mk``, ``flow/g130/config.mk``), and
``make g130`` builds it next to the releases without touching them.

Floorplan. The floorplan script runs on the 1.0 synthesis, as for 1.0 to 1.3, so the bands,
channels, macro places and orientations, pin places and order and the root gates are exactly
1.3's; the grade's only check on this is the frozen pins, pin order and outline of its
sign-off configuration. The grade's own netlist would have given the same plan: it has
728,587 um2 of cells before scan against 728,973 um2 for 1.0, and the script writes the same
floorplan from it. The final utilization is 55% of the core, as in 1.3.

Synthesis. The release script with the grade's constraints gives 33,190 cells, 101 more than
at 8.51 ns, and its own estimate meets 7.69 ns with 0.18 ns to spare. The rotation, the
deepest path, arrives 0.9 ns earlier than in the 8.51 ns netlist.

Constraints. ``constraints/g130/func.sdc`` differs from ``constraints/func.sdc`` in two lines:
the core period and the APB to core bound, which stays one core period. The port budgets in
ns, the uncertainty, the derates and the exceptions are the same, and ``make
g130-constraints`` checks that nothing else differs. Shift mode is unchanged at 25 MHz and
uses ``constraints/shift.sdc``.

Placement and sizing. Wire takes at most 0.14 ns of any failing path of 1.3 at 7.69 ns, and
the grade's netlist placed with 1.3's settings (target density 0.60, timing-driven and
routability-driven) has +0.32 ns with ideal clocks, the SRAM reads being the worst. Placement
is therefore left as it is. Sizing and buffering come from the repairs after placement and
after the tree, which now work against the shorter period. The grade's worst path still has
an ``sg13g2_inv_1`` driving five pins (1.48 ns), which the repairs left because the path
meets.

Period budget
~~~~~~~~~~~~~

At 7.69 ns, 0.255 ns go to uncertainty and the scan flop takes 0.32 to 0.60 ns of setup, so
a register-to-register path has about 7.1 ns for clock to output, logic and wire before skew
and variation. The worst path of each class on the final database, at slow on sign-off's
parasitics (run g130-2, ``make g130-paths``), in ns:

=======================  ========  =====  =====  =====  ===========  ======  ======  =====  =========
class                    clk to Q  logic  wire   setup  uncertainty  skew    common  slack  variation
=======================  ========  =====  =====  =====  ===========  ======  ======  =====  =========
track unit to its gates  0.594     5.095  0.129  0.494  0.255        -0.639  0.155   0.636  0.326
track unit               0.594     5.491  0.170  0.408  0.255        -0.294  0.192   0.667  0.328
rotation multiplier      0.407     5.714  0.028  0.351  0.255        -0.166  0.065   0.832  0.443
lane accumulator         1.140     4.844  0.095  0.358  0.255        -0.295  0.149   0.856  0.349
integrator               1.277     4.572  0.078  0.368  0.255        -0.350  0.155   0.943  0.343
detector                 0.429     5.508  0.012  0.339  0.255        -0.325  0.221   1.034  0.279
SRAM read (``u_int1``)   6.777     0      0      0.324  0.255        +0.661  0.100   1.093  0.391
=======================  ========  =====  =====  =====  ===========  ======  ======  =====  =========

The columns add up to the period: clock to output (clk to Q) + logic + wire + setup + uncertainty - skew
(capture minus launch clock) - common path pessimism removed + slack. The delays hold the 5%
derates, and the last column is what these cost on the path, less the common clock path.
Wire is 0.1 ns at most. Logic and variation set the budget, so the grade's margin comes from
synthesis and sizing, and the clock tree must not spend it. The SRAM read takes 6.78 ns and
meets only because the macro's clock leads the capture register by 0.66 ns; with ideal clocks
it has 0.32 ns.

The lane accumulator's clock to output is 1.14 ns because ``s2_first`` selects the load of
all 48 accumulator bits of its lane; the integrator's worst start is likewise a register with
many loads. Both are one-cycle by architecture and keep about 0.9 ns.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

The grade keeps the 1.3 tree's structure (root gates at the trunk's end, leaves of eight,
repeaters at most 300 um apart, SRAM taps from each root gate) and changes two things. The
skew bound is 0.15 ns instead of 0.3 ns, because skew took 0.3 to 0.5 ns from every failing
path of 1.3 at 7.69 ns. The builder had hung two ``sg13g2_buf_16`` straight on the ``pclk``
pin (63 fF); ``flow/g130/post_cts.tcl`` puts one ``sg13g2_buf_2`` behind the pin, so that the
pin keeps 1.3's load of about 5 fF for the chip's APB clock tree.

The repair after the tree aims at 0.15 ns of setup slack by the flow's estimates, which read
the router's lowered via resistances. The ECO stage on the routed database is 1.3's
(``flow/eco_lib.tcl``), on sign-off's parasitics: setup by sizing under 0.30 ns, hold padded
an end at a time to 0.08 ns at fast (0.10 ns behind scan inputs), then limits, incremental
routing and fill. 1.3 padded to 0.06 ns and sign-off read 0.057 ns, so the grade keeps 30 ps
over the 0.05 ns bar. On the grade it found setup at +0.636 ns and hold at -0.003 ns at fast,
and added 11 cells.

Clock arrival by branch (``make g130-clock-branches``, and ``make eco3-clock-branches`` for
1.3), on sign-off's parasitics, midway between the early and late edge, as the mean of each
branch less the mean over all 6,945 ``core_clk`` register leaves (clock gates and SRAM clock
pins left out), in ns:

======================  =========  =========  ===========  =========  ===========
branch                  registers  1.3, slow  grade, slow  1.3, fast  grade, fast
======================  =========  =========  ===========  =========  ===========
all (mean)              6,945      2.261      2.152        0.954      0.920
free clock              1,223      -0.037     -0.031       -0.051     -0.029
``u_cg_bank``           1,918      -0.069     -0.047       -0.027     -0.015
``u_cg_integ``          2,037      +0.038     +0.018       +0.011     +0.002
``u_cg_track``          1,639      +0.061     +0.047       +0.057     +0.032
``u_cg_coef``           128        +0.002     +0.123       -0.013     +0.059
sample input registers  26         +0.071     -0.009       -0.009     -0.021
track input registers   2          +0.116     +0.077       +0.025     +0.034
track output registers  65         +0.064     +0.055       +0.012     +0.040
======================  =========  =========  ===========  =========  ===========

Every register of the grade lies within -0.10 and +0.15 ns of the mean at slow (2.050 to
2.306 ns), against -0.28 and +0.14 ns in 1.3, and within -0.06 and +0.07 ns at fast. The
coefficient branch is the latest; its 128 registers hold the coefficient words and the window
logic, whose paths have more than 4 ns to spare. The latest sink at slow with the 5% derate is
at 2.470 ns (``make g130-clock-report``), 230 ps under the 2.7 ns limit. The SRAM clocks lead
the mean by 0.37 to 0.47 ns at fast and 0.91 to 1.11 ns at slow, and the worst SRAM input hold
at fast is +0.245 ns (``u_coef0``). The flow's hold repair put 268 cells in front of macro
pins, 131 of them at ``u_track`` and 96 at ``u_echo`` (``make g130-sram-hold``).

Synchronizers
~~~~~~~~~~~~~

The block has two synchronizers on ``core_clk``: ``u_apb.u_request_sync``, which takes the
APB request into the core, and ``u_core_reset_sync.u_sync``, which releases the core reset.
The four on ``pclk`` (acknowledge, core busy, core ready, APB reset) keep their 20 ns. Each
is two ``sg13g2_sdfrbp_1`` in a row, and its MTBF is

    MTBF = exp(t_r / tau) / (2 T0 f_clk f_data)

with tau and T0 of the flop, measured in simulation at the slow corner (run mtbf-1, ``make
mtbf``, ``runs/mtbf-1.rst``): tau 114.3 ps and T0 18.1 ps for a rising input, the worse edge
(at typical 63.0 and 9.0 ps). T0 is the window on one side of the balance point, so the
formula takes it twice. The resolution time t_r is the setup slack of the hop between the two
stages at slow with the 5% derate and the 255 ps uncertainty already taken off (``make
g130-paths``): 6.739 ns for the request and 6.691 ns for the reset release in the grade.
1.3 timed at 7.69 ns has 6.628 and 6.702 ns, so about 7.45 and 7.52 ns at its own 8.51 ns.
With f_data bounded by one change every two ``pclk`` cycles (25 MHz), the request's MTBF is
3.5e20 s (1.1e13 years) at 130 MHz and the reset release's 2.3e20 s, against 1.9e23 and
3.7e23 s for 1.3 at 117.5 MHz. The shorter period costs a factor of 550 to 1,600 and leaves
the synchronizers far from any concern. The ``pclk`` synchronizers have 19 ns to resolve.

Power at 130 MHz
~~~~~~~~~~~~~~~~

The bench's power runs count cycles made for 117.5 MHz, so at 7.69 ns their samples arrive
at 2.21 MSPS and their pulses 180.7 us apart. On the grade's final netlist with the flow's
SPEF they give full load 30.153 mW of standard cells, idle 3.090 mW (10.25%) and partial load
16.699 mW (55.38%) (run own-checks-g130-2). 1.3's 25.540 mW would be 28.26 mW at 130 MHz. The grade spends 1.9 mW more, most
of it in the clock tree, 7.40 mW against 5.98 mW scaled (``make g130-power-split``, run
power-g130-1): its tree was built with a tighter skew bound and never had 1.2's power
recovery, which took 1,619 of 1,776 clock cells one or two sizes down. Flops take 14.58 mW,
clock gates 2.06 mW, logic 4.34 mW and repair buffers 1.68 mW, each about 1.3's times 1.106.

Run at a faster clock, a workload in cycles scales every part of the power alike, and the
ratios stay nearly 1.3's. A workload defined in time (2 MSPS, 200 us) does the same work in
the same number of cycles per pulse, so only the free-running part of the clock, which is
about the idle power, grows with the frequency. From the figures above, full load would then
be 27.26 + 0.106 x 2.794 = 27.56 mW at 130 MHz (the bench's figures divided by 1.106, plus
10.6% of the idle power) and partial load 15.39 mW, so idle would be 11.2% and partial 55.8%
of full load.

The grade's own power check therefore plays the same scenes timed for 7.69 ns, with a pulse
every 26,008 cycles and a sample every 65 cycles (run power-g130-2, ``make
g130-own-scripts``). On the same database it measures full load 27.552 mW, idle 3.090 mW
(11.21%) and partial load 15.395 mW (55.88%), as estimated, and inside the 31.0 mW, 14.0% and
59.0% that a rebuild must meet. The largest ``PULSE_CYCLES`` is 16,407, as on the cycle
counts. The grade's sign-off bench stays on the 1.1 cycle counts, because it plays the same
twelve runs as 1.3 and its ``power_mw`` goal of 39.4 mW was set on them.
