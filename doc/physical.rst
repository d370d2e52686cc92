Physical design of mhd
======================

This note derives the outline, the bands, the supply grid and the clock tree of the block
from the synthesized netlist and the kit's views. The scripts that carry it out are
``flow/floorplan.py`` (outline, macros, channels, pins), ``flow/pdn.tcl`` with
``flow/pdn_join.tcl`` (grid), ``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl`` (scan).
The tools behind each step are listed in ``tools/README.rst``.

Outline
-------

The core is sized from the first placed scan netlist at 54% utilization, counting
standard-cell and macro area over core area, with width over height at 1.3. The floorplan
script counts every flop at the area of ``sg13g2_sdfrbp_1`` (68.9 um2 against 52.6 for the
plain flop), since the flow swaps them right after the floorplan.

With the netlist of run place-4 (see ``runs/``) the figures are:

================================  ===============
standard cells, scan flops        868,700 um2
eight SRAM macros                 944,700 um2
core at 54%                       3,356,700 um2
core (width x height)             2,089.4 x 1,606.5 um
die margin (x, y)                 10.08, 11.34 um
================================  ===============

The margins keep the core on the site grid (0.48 um) and the row grid (3.78 um), so that
the rows start at the core edge and nothing is lost to snapping. The outline is frozen at
RTL freeze. Until then it follows the synthesized size on every run.

Rows and bands
--------------

Every macro is 784.48 um wide with its pins on one long edge, so the macros stand in two
columns flush with the west and east core edges. The spine between them is
2,089.4 - 2 x 784.48 = 520.5 um wide. Four macro rows and three bands of logic are stacked
from north to south:

=====  ======================  =======================  ======================  ==========
row    west                    spine                    east                    height um
=====  ======================  =======================  ======================  ==========
N      ``u_coef0``, pins down  APB                      ``u_coef1``, pins down  64.36
L      lanes 0 to 3, ingest    broadcast, drain, scale  lanes 7 to 4            417.24
M1     ``u_echo``, pins up     sequencer, root gates    ``u_track``, pins down  191.34
D      rotator, detector       clock root               track unit              417.24
M2     ``u_int0``, pins down                            ``u_int1``, pins down   191.34
I      integrator                                                               129.96
S      ``u_int2``, pins up     scan pins                ``u_int3``, pins up     191.34
=====  ======================  =======================  ======================  ==========

A band spans both columns and the spine. Its height is the area of its units at 65%
density over the full core width, plus 40 um for each macro pin edge that faces it (two for
band L, one for band D, two for band I). What is left of the core height after the macros
(1,606.5 - 638.4 = 968.1 um) is shared out in proportion to that need. Units are found in
the flat netlist by the register names of their instances; a gate belongs to the unit of the
first register whose input cone holds it.

For run place-4 this gives:

====  ==========  =============  ==========  ======================
band  cells um2   need um        height um   density after channels
====  ==========  =============  ==========  ======================
L     377,300     358            417.2       0.54
D     427,800     355            417.2       0.54
I      39,600     109            130.0       0.38
====  ==========  =============  ==========  ======================

The track unit alone is 283,500 um2, twice what band D east can hold by itself, so it
spreads into the spine of band D. The APB logic (23,900 um2) fills the north spine to 71%.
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
The macros themselves keep a 2 um halo.

Pins
----

Pins are placed by the floorplan script at fixed positions, 2 um apart, on Metal3 on the
west and east edges and on Metal4 on the north and south edges.

=====  ================================================  =============================
edge   ports                                             height or place
=====  ================================================  =============================
west   ``core_clk`` (first), ``core_rst_n``              middle of band D
west   ``s_data``, ``s_valid``, ``s_start``              middle of band L
east   ``t_data``, ``t_valid``, ``t_ready``              middle of band D
north  ``pclk``, ``presetn``, ``apb_*``                  centre of the spine
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  centre of the spine
=====  ================================================  =============================

Supply grid
-----------

The grid has three parts.

=================  =========  ==========  ==========  ==============================
shapes             layer      width um    pitch um    joined to
=================  =========  ==========  ==========  ==============================
rails              Metal1     0.44        3.78        TopMetal1, by via stacks
straps (pins)      TopMetal1  6.0         75.6        rails, macro straps
macro straps       Metal5     4.0         24 (pairs)  macro Metal4 bars, TopMetal1
=================  =========  ==========  ==========  ==============================

The TopMetal1 straps are the block's supply pins, and the chip joins them from TopMetal2.
Over each macro, pairs of Metal5 straps (VDD then VSS, 2 um apart) are put inside every
band of its supply bars, taken from the macro's LEF by query: VDD! from the pin edge to
38.8 um, VDDARRAY! from 45.5 um to the far edge, VSS! over the full height. The 64x64
macros have only 18.9 um of VDDARRAY!, which gets one pair centred in it. The script mirrors
the bands for macros placed pins up. ``VDDARRAY!`` joins VDD.

Horizontal Metal5 straps over the standard-cell rows were planned as well, but they lie
parallel to the Metal1 rails and over them, so they can join the rails only where they
overlap, and the grid generator refused the combination (rails left without a via up under
every strap). The rails therefore join TopMetal1 directly through via stacks at each
crossing, and Metal5 carries straps only over the macros.

The core grid and each macro grid stop their TopMetal1 straps short of each other. The
straps are placed on the same positions, and ``flow/pdn_join.tcl`` closes each gap with a
short piece, so every macro strap reaches the block pins (246 gaps).

Drop budget. The limit is 3% of 1.2 V, 36 mV on each rail. We take a full-load
standard-cell power of 150 mW, which is an estimate from the synthesized size and not a
measurement, spread over the 868,700 um2 of cells at 65% density: 0.11 uW/um2, or
0.094 uA/um2 at 1.2 V. A VDD rail serves a 7.56 um tall strip (two half rows each side),
so it carries i = 0.71 uA per um. The Metal1 rail has 0.135 ohm/sq over 0.44 um, so
r = 0.31 ohm/um. Fed from both ends by TopMetal1 straps of one net L = 75.6 um apart, the
largest drop on the rail is

   i r L^2 / 8 = 0.71e-6 x 0.31 x 75.6^2 / 8 = 0.16 mV.

Each crossing feeds i L = 54 uA through a via stack of five levels of about 2 ohm each with
two or more cuts, about 0.3 mV. A macro draws its current through at least four Metal5
pairs, which the TopMetal1 straps cross every 75.6 um. With 20 mW per macro (an estimate)
each strap carries 4.2 mA, or 5.4 uA per um along its 784 um, at 0.026 ohm/um for 4 um of
Metal5, so its largest drop is 5.4e-6 x 0.026 x 75.6^2 / 8 = 0.1 mV. The grid therefore
stays near 1 mV, far inside 36 mV, and the pitch is set by the via density that the router
can live with rather than by the drop. Sign-off measures the drop on the final layout with
the workload's power.

Clock tree
----------

The root is the middle of the spine in band D, where ``core_clk`` enters on the west edge
beside the root gates. The farthest register is about 1,050 um across and 890 um up from
there, 1,940 um of Manhattan wire. With buffers every 150 to 200 um on the trunk (about
0.12 ns each at slow), two clock gates on the way (0.25 ns each) and three leaf levels of
fan-out 8 for about 7,400 sinks, the insertion delay comes to about 2.1 ns, or 2.3 ns with
the 5% derate, under the 2.4 ns aim and the 2.7 ns limit.

The SRAM clock pins are to be tapped about 1.0 ns ahead of the register leaves at slow,
which leaves the 512x64 read (6.48 ns clock to output) about 2.4 ns for wire and setup and
covers most of the macros' input hold (1.05 ns on ``A_DIN`` at slow). The flow builds the
tree with ``CTS_CLUSTER_SIZE`` 8, because the kit's fan-out limit of 8 holds on clocks too,
and re-reads the constraints after the tree so that port budgets count from the mean
clock arrival. Neither the early SRAM taps nor the fixed place of the root gates is built
yet: in the first tree (``runs/cts-1.rst``) the SRAM clock pins arrive with the leaves at
2.4 ns, and the root gates sit 1.1 to 1.6 ns down the trunk.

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
