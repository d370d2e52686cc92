Integrating mhd
===============

``mhd`` is a flat hard block of 2,072.64 x 1,602.72 um with eight SRAM macros. It uses
Metal1 to Metal5 for signals and Metal5 with TopMetal1 for its supply grid, and leaves
TopMetal2 to the chip. This note gives what the chip team needs to place it, supply it,
clock it and test it. Figures name the run that made them; runs/runs.csv gives each run's
commit. The sections before Release 1.1 give release 1.0's figures. The release sections, from
Release 1.1 on, say what each release changed (the section 130 MHz grade is release 1.4), and
the last of them is the current release.

Outline and pins
----------------

The block's origin is its lower left corner, and the core sits 10.08 um in from the west
and east edges and 11.34 um from the south and north edges. Pins are 2 um apart, on Metal3
on the west and east edges and on Metal4 on the north and south edges, each group centred on
the logic that reads it.

=====  =====  ======  =============================================  ==========================
edge   pins   layer   ports                                          place
=====  =====  ======  =============================================  ==========================
west   28     Metal3  ``core_clk`` (first), ``core_rst_n``,          ``core_clk`` at the middle
                      ``s_data``, ``s_valid``, ``s_start``           of band D, samples at
                                                                     band L
east   66     Metal3  ``t_data``, ``t_valid``, ``t_ready``           middle of band D
north  83     Metal4  ``pclk``, ``presetn``, ``apb_*``               centre of the spine
south  18     Metal4  ``scan_en``, ``test_mode``, ``scan_in[7:0]``,  centre of the spine
                      ``scan_out[7:0]``
=====  =====  ======  =============================================  ==========================

Bands L and D are described in the physical notes (section Rows and bands); band D holds
the clock root at the centre of the block. The sample stream comes from the down-converter
on the west, the track port goes to the host bridge on the east.

Supply
------

The block has one supply pair, VDD at 1.2 V and VSS. Its pins are TopMetal1 straps, 6 um
wide, running north to south across the whole block, VDD and VSS alternating so that each
net has a strap every 75.6 um. The straps continue over the macros, and the abstract lists
their parts over the standard-cell bands as the VDD and VSS pins. The chip joins them from
TopMetal2 straps that cross them, with vias wherever a TopMetal2 strap of the same net lies
over a TopMetal1 pin; no other connection is needed, because every rail, Metal5 strap and
SRAM supply bar inside the block reaches the TopMetal1 straps.

The static drop of the block itself, fed at all its TopMetal1 pins with the workload's
power, is 0.033% on VDD and 0.037% on VSS (0.40 and 0.45 mV, run signoff-3). The
specification's 3% per rail is shared between the levels because their drops add, so the
chip grid above the TopMetal1 pins may use the rest, 2.96% or 35.5 mV of 1.2 V on each rail.
The block draws 33.91 mW at full load at the typical corner, 4.84 mW of it in the SRAMs, and
2.88 mW in idle with clocks running (runs signoff-3 and own-checks-3).

Clocks
------

=============  =========  ============================================================
clock          period     insertion delay at slow with 5% derate (run own-checks-3)
=============  =========  ============================================================
``core_clk``   8.51 ns    2.124 ns mean at the registers, 2.267 ns latest at any
                          register or SRAM clock pin (limit 2.7 ns)
``pclk``       20 ns      0.492 ns mean, 0.500 ns latest; asynchronous to ``core_clk``,
                          and the crossing is internal
=============  =========  ============================================================

The down-converter that launches the samples must see its clock with the same delay as the
block's registers, the mean figure above, because the 3.4 ns input budget of ``s_*`` counts
from that mean arrival. The same holds for the host bridge on the track port and for the APB
master on ``pclk``. In scan shift both clocks run at 25 MHz.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, and the block
meets it at slow, typical and fast with the specification's 255 ps setup and 50 ps hold
uncertainty. The block's Liberty models (``make views``) carry these arcs for the chip's
timing.

====================================  =======  ============================================
ports                                 clock    budget outside the block
====================================  =======  ============================================
``s_data``, ``s_valid``, ``s_start``  core     input delay 3.4 ns
``t_data``, ``t_valid``               core     output delay 4.3 ns
``t_ready``                           core     input delay 4.3 ns
``apb_*`` inputs and outputs          pclk     input and output delay 9 ns
``scan_in``, ``scan_out``             either   2 ns in functional mode, 10 ns in shift
====================================  =======  ============================================

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. They may be asserted together, in either order and in any
cycle of an APB transfer.

==============  ==========================================  ================================
reset           minimum low time                            clears
==============  ==========================================  ================================
``core_rst_n``  8 ``pclk`` and 4 ``core_clk`` periods       the core's configuration,
                (160 ns at the nominal clocks)              counters, pipelines and track flags
``presetn``     4 ``pclk`` and 4 ``core_clk`` periods       the APB slave
==============  ==========================================  ================================

Both clocks must run while a reset is low for its minimum time. Memory contents survive
both resets. The specification (section Resets) gives what each reset alone does to an
access in progress.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6 are clocked by
``core_clk`` and chain 7 by ``pclk``; each chain shifts on the rising edge from
``scan_in[n]`` to ``scan_out[n]``.

============================  =========================================================
control                       use
============================  =========================================================
``test_mode`` = 1             the resets come straight from their pins, past the
                              synchronizers; hold it for the whole test
``scan_en`` = 1               every flop loads from its scan input and every clock gate
                              is open; shift at 25 MHz
``core_rst_n``, ``presetn``   held high during shift
============================  =========================================================

The chains of the signed-off database hold 993 flops each (chains 0 to 5), 987 (chain 6)
and 91 (chain 7), 7,036 in all (run own-checks-3). In functional use
``test_mode`` and ``scan_en`` must be tied low.

Keep-outs and what the block needs
----------------------------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block, so the chip
routes over it on TopMetal2 only, and may not place cells or fill inside its outline. The
block needs from the chip:

* VDD and VSS on TopMetal2 straps crossing its TopMetal1 pins, with the chip's own drop
  inside the share given above;
* ``core_clk`` and ``pclk`` at its pins, balanced against the block's insertion delay for
  the interfaces that share them;
* both resets with their minimum lengths, and ``test_mode`` and ``scan_en`` low outside
  test;
* a down-converter, host bridge and APB master that meet the port budgets above.

Release 1.1
-----------

Release 1.1 is a functional ECO on the 1.0 layout. Pins, pin order, outline and every 1.0
cell's place are unchanged, so a chip floorplan built for 1.0 takes 1.1 as it is. The
change a host sees is in the specification's sections Held track port and Track unit timing:
while four maps wait for their sweep, a second pulse is held in the echo history and
``STATUS.BACKLOG`` (bit 4) reads 1, and later pulses are overruns counted in
``DROPS.PULSES``. A host that holds ``t_ready`` low for long should therefore expect
dropped pulses rather than maps swept with another pair's track parameters. The views below
are written from the ECO's database by ``make eco1-views`` into the build's ``eco1/views``
folder, and the clock figures above were measured again on it (run own-checks-eco1-1:
``core_clk`` 2.137 ns mean, 2.279 ns latest).

Release 1.2
-----------

Release 1.2 is a power recovery on the 1.1 layout. The function, pins, pin order, outline and
every 1.1 cell's place are unchanged, so a chip floorplan built for 1.0 or 1.1 takes it as it
is. Clock tree cells are smaller, 561 hold cells are gone and some logic is one size down
(``doc/physical.rst``, section Power recovery of release 1.2). What changes for the chip is
its power figures and the timing views.

==================================  ===========  ===========  ==========================
standard cells, typical (mW)        1.1          1.2          run
==================================  ===========  ===========  ==========================
full load (own workload window)     26.939       25.463       own-checks-eco2-2
partial load                        14.980       14.059       own-checks-eco2-2
idle                                2.886        2.524        own-checks-eco2-2
==================================  ===========  ===========  ==========================

The eight SRAMs add 4.843 mW at full load in both releases. Sign-off's workload power,
macros included, fell from 33.95 to 32.35 mW (eco1-c, eco2-c), and the block's own static
drop is 0.032% on VDD and 0.035% on VSS (eco2-c), so the share of the 3% left to the chip is
as before. The clock tree is slower, so the
block's clock arrives later: ``core_clk`` at the port registers 2.302 ns mean at slow with the
derate (2.151 ns in 1.1), 2.494 ns latest at any register (own report, final SPEF), and
``pclk`` 0.830 ns (0.505 ns). A chip whose clock tree was balanced against the 1.1 views must
be balanced again against the 1.2 views. The rebuilt Liberty models give the new clock to
output times. The 47 track port outputs whose hold cells were removed now see their flop's
net, so their pin capacitance grew from 1 to 2 fF to up to 18 fF and their clock to output by
about 0.1 ns. Input pin capacitances are within 15% of 1.1's, and ``pclk`` fell from 12 to
4 fF. The read-back wrapper at slow gives setup +3.271 and hold +0.243 ns at the ports
(3.220 and 0.303 ns in 1.1), and at fast hold +0.116 ns (0.099 ns). ``make eco2-views``
writes the 1.2 views into the build's ``eco2/views`` folder, one timing view a corner, each in
a session of its own, and reads each back (own-checks-eco2-2); The 1.1 Liberty, netlist, SPEF and GDS
must be replaced. The LEF abstract differs from 1.1's only in the antenna areas of its pins
(pins, layers, obstructions and supply shapes are the same), and the two SDC files differ only
in the register clock pin that each port budget names as its ``-reference_pin``, now the
register nearest the new mean arrival of each clock; every budget value is 1.1's (a
comparison of the 1.1 views of run signoff-4 with the 1.2 views of run signoff-5).

Release 1.3
-----------

Release 1.3 is the 1.2 layout re-timed on the kit's standard-cell Liberty, revision 0.1.4,
with a timing ECO: 431 cells added (404 hold cells and 27 slew buffers), 59 clock buffers
and inverters one size up, no cell of 1.2 removed or moved (``doc/physical.rst``, section
Library update of release 1.3). The function, pins, pin order, outline and supply grid are
1.2's, so a chip floorplan built for an earlier release takes it as it is.

Which Liberty made each view. The 1.3 views (``make eco3-views``, in the build's
``eco3/views`` folder) are made on 0.1.4, from the kit's files at each corner, one corner a
session, with the kit's SRAM views. Their SPEF files are sign-off's parasitics: the
technology LEF's via resistances and the nominal extraction, with the capacitance unit
scaled by 1.12 in ``mhd_slow.spef`` and 0.88 in ``mhd_fast.spef``. The views of 1.0, 1.1 and
1.2 were made on the flow platform's 0.1.3 copy with the flow's own extraction, whose via
resistances are ten times lower; that extraction put the block's clock about 0.15 ns
earlier than sign-off does (run lib-1). The netlist, LEF, GDS and SDC views do not depend on
the revision.

What changes against the 1.2 views (``make eco3-views-compare``, run views-cmp-1; the first
entry of each table, the larger of rise and fall):

==================================  =====================  =====================  =====================
model arcs, 1.2 to 1.3 (mean;       slow                   typical                fast
range)
==================================  =====================  =====================  =====================
clock to output                     +0.192 ns; +0.106 to   +0.092; +0.034 to      +0.053; -0.033 to
                                    +0.393                 +0.181                 +0.126
input setup                         +0.108; -0.032 to      +0.090; +0.003 to      +0.072; +0.009 to
                                    +0.554 (``scan_in``)   +0.374                 +0.256
input hold                          +0.003; -0.278         -0.015; -0.172 to      -0.017; -0.114 to
                                    (``scan_in[6]``) to    +0.057                 +0.042
                                    +0.124
``core_clk`` minimum period         7.532 to 8.143 ns      4.849 to 5.186         3.277 to 3.472
``core_clk`` pin capacitance        37.2 to 54.0 fF        37.9 to 53.0           38.6 to 53.0
==================================  =====================  =====================  =====================

Clock to output and input setup grow because the block's clock arrives later in the 1.3
views, mostly through the parasitics, and the paths from the ``scan_in`` inputs gained hold
cells, which lengthen those paths: their setup requirement rises and their hold requirement falls. The root inverter behind ``core_clk`` went from
``sg13g2_inv_4`` to ``sg13g2_inv_8``, so the chip's clock tree sees 54 fF at that pin
instead of 37 fF. Sign-off puts ``core_clk`` at the port registers 2.242 ns mean at slow
with the derate (1.2: 2.302 ns on 0.1.3) and the port skew at 0.138 ns (0.172 ns), and the
latest clock sink at 2.624 ns by the own report (eco3-c, own-checks-eco3-1). A chip whose
tree was balanced against the 1.2 views must be balanced again. The read-back of the 1.3 views (own-checks-eco3-1) gives the wrapper around the
models setup +3.171 and hold +0.359 ns at slow, and hold +0.122 ns at fast; the netlist with
the views' SPEF and SDC gives setup +0.367 ns at slow and hold +0.050 ns at fast.

A chip that still times with 0.1.3. The same database and parasitics give, with 0.1.3 in
place of 0.1.4 (``make eco3-views-013``, run views-cmp-1), models whose arcs are smaller:
clock to output by 0.049 ns on average at fast (0.074 at slow), input hold by 0.029 ns at
fast (at most 0.071 ns, on ``scan_in[0]``), input setup by 0.021 ns at fast and the
``core_clk`` pin capacitance by 5.3 fF at fast. So:

* Use the 1.3 models as they are, with the chip's own cells on whichever revision it uses.
  Models rebuilt from the netlist with 0.1.3 would understate the block's input hold by up to
  71 ps at fast and its clock to output by up to 0.10 ns at slow.
* Flat timing of the block's netlist with 0.1.3 reads the inside of the block better than
  sign-off does on 0.1.4: on the 1.2 database 0.1.3 read hold about 0.10 ns and setup at
  slow about 0.28 ns better (runs eco2-c and lib-1), so it is not expected to show a miss
  that 0.1.4 does not have; it was not run on 1.3. It does not stand in for the block's
  sign-off, which is on 0.1.4 (eco3-c).
* At the boundary, a chip cell on 0.1.3 against a block arc on 0.1.4 mixes two
  characterisations. The two revisions' tables are equal to within 15 ps; the difference is
  the input capacitance ranges, so the chip's own nets into and out of the block carry the
  error of the chip's revision, not the block's.

Power. Full-load standard-cell power is 25.540 mW (1.2: 25.463), idle 2.553 mW and partial
14.112 mW (own-checks-eco3-1, on 0.1.4 typical as before); the SRAMs add 4.843 mW. The
block's own static drop is 0.035% on its worse rail (eco3-c), as in 1.2.
Sign-off's workload power, macros included, is 33.01 mW on 0.1.4 (eco3-c), against
32.93 mW for 1.2 on 0.1.4 (lib-1-power) and 32.35 mW for 1.2 on 0.1.3 (eco2-c).

130 MHz grade
-------------

The grade is a second implementation of the same block for a chip that runs ``core_clk`` at
up to 130 MHz (7.69 ns). Its function is 1.1's, and its outline, pins, pin order, pin
shapes, supply pins and grid are 1.3's: ``flow/views/compare_lef.py`` finds the two
abstracts equal pin by pin, with only the antenna figures of 69 pins differing (``make
g130-views-compare``, run views-g130-1). A chip floorplan built for 1.3 takes it as it is.
Everything inside is new, so the timing views, the netlist, the SPEF and the GDS are its own,
in the build's ``g130/views`` folder. The two grades share the cell name ``mhd`` and no file
says which grade it holds, so keep each grade's views in a folder of its own and never mix
one grade's LEF or GDS with the other's Liberty.

What an integrator sees differ, 1.3 to the grade (views-g130-1; each model arc's first table
entry, the larger of rise and fall):

==================================  ==========================  ==========================  ==========================
figure                              slow                        typical                     fast
==================================  ==========================  ==========================  ==========================
``core_clk`` period                 8.51 to 7.69 ns             same                        same
minimum period of the model         8.143 to 7.054 ns           5.186 to 4.400              3.472 to 2.975
clock to output, mean (range)       -0.334 (-1.303 to +0.132)   -0.188 (-0.715 to +0.108)   -0.099 (-0.380 to +0.091)
input setup, mean (range)           +0.255 (-0.155 to +0.672)   +0.124 (-0.125 to +0.333)   +0.062 (-0.112 to +0.198)
input hold, mean (range)            -0.308 (-0.548 to -0.003)   -0.165 (-0.290 to +0.010)   -0.088 (-0.158 to +0.029)
``core_clk`` pin capacitance        54.0 to 43.0 fF             53.0 to 41.5                53.0 to 40.3
``pclk`` pin capacitance            4.6 to 4.7 fF               4.7 to 4.7                  4.9 to 4.7
==================================  ==========================  ==========================  ==========================

The budgets outside the block are the same in ns for both grades (``doc/physical.rst``,
section 130 MHz grade), so a chip that met them for 1.3 meets them for the grade as long as
its own paths also meet 7.69 ns. The APB to core crossing is bounded to one core period,
7.69 ns. Sign-off puts ``core_clk`` at the port registers 2.140 ns after the pin at slow with
the derate (1.3: 2.242 ns), with 0.155 ns of port skew (0.138 ns), and ``pclk`` at its
registers 0.573 ns after its pin (0.833 ns) (g130-a, eco3-c). The latest clock sink is at
2.470 ns by the own report (1.3: 2.624 ns). A chip tree balanced against the 1.3 views must be
balanced again for the grade, whose clock arrives about 0.1 ns earlier.

Cycles and time. The block counts in ``core_clk`` cycles. The pulse deadline of 23,500 cycles
is the 200 us interpulse period at 117.5 MHz; at 130 MHz the same count is 180.7 us, and the
block needs 16,407 cycles for a pulse of a 32-chip code at either clock (126.2 us at 130 MHz,
139.6 us at 117.5 MHz). ``PULSE_CYCLES`` and every other figure that the registers give in
cycles mean 10.6% less time at 130 MHz. A sample stream of 2 MSPS is one sample every 65.0
cycles at 130 MHz against 58.75 at 117.5 MHz. The minimum reset lengths of the resets table,
in cycles of each clock, stay as they are.

Power. Sign-off's workload power at 7.69 ns, macros included, is 38.55 mW (g130-a), against
33.01 mW for 1.3 at 8.51 ns. Full-load standard-cell power is 30.153 mW, idle 3.090 mW and
partial 16.699 mW (own-checks-g130-2), and the SRAMs add 5.358 mW. The chip's supply must
deliver about 17% more current at full load than for 1.3. The block's own static drop is
0.043% on its worse rail (g130-a), against 0.035% for 1.3.

Release 1.6
-----------

Release 1.6 is a functional ECO on both current layouts: 1.3 at 117.5 MHz and the 130 MHz
grade. Pins, pin order, outline, macros, grid and the place of every cell that the ECO left
alone are those of the layout it starts from, and ``flow/views/compare_lef.py`` finds each new
abstract equal to its release's pin by pin (``make eco4-views-compare`` and
``g130eco1-views-compare``, runs own-checks-eco4-1 and own-checks-g130eco1-1). A chip
floorplan built for 1.3 or for the grade takes the matching 1.6 layout as it is, and the views
drop in from the build's ``eco4/views`` and ``g130eco1/views`` folders.

A host sees two changes, both to meet the specification (design review rows 98 and 99):

* After a map that ends with the track unit idle, the sweep starts in the cycle after the map
  ends, so the first report of that map comes with ``t_valid`` one cycle earlier than in
  releases 1.0 to 1.5. A read of the track window let in just before that cycle no longer
  holds the start back.
* ``DROPS.DETECTIONS`` counts a drop at the end of the cycle in which it happens, a full-FIFO
  drop one cycle and a no-free-track drop two cycles earlier than before, and both drops of
  one cycle together. A read carried out in the cycle after a drop sees it.

A host that waits for ``t_valid`` and reads ``DROPS`` as a running count needs no change.

The timing views move little. In 1.6 at 117.5 MHz the models' arcs move by at most 0.013 ns
(own-checks-eco4-1). In the grade, ``t_valid`` leaves 0.169 ns later at slow (1.843 to
2.013 ns) and 0.095 ns later at fast, because a gate of the new sweep start logic loads the
``t_valid`` register from 330 um away without a buffer (run tvalid-g130eco1). Its 4.3 ns
budget outside the block still holds. Setup inside the block has less margin than before:
+0.166 ns at slow in 1.6 (1.3: +0.485) and +0.059 ns in the grade (+0.658), both on the new
sweep start logic of the track unit (``runs/eco4-1.rst``, ``runs/g130eco1-1.rst``). Power
does not change beyond 0.01 mW.

Release 1.7
-----------

Release 1.7 changes no function: ``rtl/``, the 1.6 patch and the testbench are those of 1.6.
It comes in two steps on each grade, both judged by the sign-off command.

The base adds about 1,040 spare cells and 316 tie cells to the 1.6 layout on all layers
(``doc/physical.rst``, section Spare cells of release 1.7). No 1.6 cell moved, changed size
or went; only fill made room. A chip sees:

* Spare cells by type, 117.5 MHz (grade in parentheses): ``buf_2`` 98 (97), ``nand2_1`` 98
  (97), ``nor2_1`` 98 (97), ``inv_1`` 94 (95), ``a21oi_1`` 78 (79), ``dlygate4sd3_1`` 78 (79),
  ``a22oi_1`` 74, ``inv_4``, ``buf_8``, ``o21ai_1``, ``mux2_1``, ``xor2_1`` and ``sdfrbp_1`` 60
  each, ``nand4_1`` 18, ``nor2b_1`` 16, ``and2_1`` 14, ``inv_2`` 5 (3), ``buf_4`` 4 (2), and 2
  each of ``nor4_1``, ``nor3_1`` and ``nand3_1``: 1,041 spares in 84 clusters (1,037 in 83),
  2.4% of the logic cells, and 316 tie cells in each (``plan.txt`` of each build's ``spares``
  and ``g130spares`` folder, written by ``flow/spares/plan.py``).
* Region: every logic cell lies within 150 um of a cluster (139.4 and 138.9 um at most),
  clusters sit among the standard cells, more in the track unit, register file, APB and
  detector, and small ones at the SRAMs' pin edges. A select set of 19 gates lies within 31 um
  of the lowest-match select of the track unit, tail sets beside the last gates before its
  clock gate enables, and a ``buf_2`` and ``inv_2`` within 13 um of ``t_valid``'s register.
* How to find them: every spare is named ``spare_<cluster>_<n>_<cell>`` and every tie cell
  of the spares ``spare_<cluster>_tie<n>``; in the netlist or DEF, the prefix ``spare_`` finds
  all of them. Their inputs are tied low, their outputs open. The 60 spare flops per grade
  have clock, reset and every input tied low: they are no clock sinks, sit on no scan chain
  (the chains keep 7,030 flops), and hold 0.
* Power and timing: full-load standard-cell power rises by 0.006 mW at 117.5 MHz and in the
  grade (own-checks-spares-1, own-checks-g130spares-2); setup at slow falls by 6 ps at 117.5 MHz
  (+0.159 against +0.166 ns, so-spares-2) and by 22 ps in the grade's base (+0.037 against
  +0.059 ns, so-g130spares-2), more than the 10 ps that the base was allowed; hold at fast moves
  by less than 1 ps. The metal-only ECO of each grade then lifts setup well above 1.6's.

The metal-only ECO then connects a few spares to win back the setup margin that 1.6 spent on
the track unit's select: at 117.5 MHz a spare nor2b skips the chain of the lowest-match
select, and two spare buffers take a long wire and two side loads; in the grade a spare buffer
drives the clock gate enable's long wire, a spare nand2 clones a gate for its side loads, and
a spare buffer beside ``t_valid``'s register takes the branch that 1.6 added to it. 11 nets
change in each grade (``runs/metal-1.rst``). The cells, fill and every base layer (Activ, GatPoly,
contacts and the rest below Metal1) are those of the base: the sign-off command's frozen check
holds the base layers. The changed wiring uses Metal1 to Metal5 and Via1 to Via4; TopMetal1,
TopMetal2 and the supply grid are untouched (``flow/spares/wires_changed.py`` on the two DEFs).
Setup at slow rises to +0.326 ns (from +0.166) at 117.5 MHz and +0.315 ns (from +0.059) in
the grade (runs so-metal-t1, so-g130metal-t1).

The timing views: at 117.5 MHz the models' arcs move by at most 0.011 ns against 1.6
(``t_data[42]``), and the model's own minimum period at slow falls from 8.426 to 8.263 ns. In
the grade, ``t_valid`` leaves 0.364 ns earlier at slow than in 1.6, and against the grade's 1.5
model 62 ps earlier at slow (2.862 against 2.924 ns), 35 ps at typical (1.808 against
1.843 ns) and 21 ps at fast (1.214 against 1.235 ns): the register now drives only the port
buffer and one spare buffer, where in 1.5 it also drove the next flop's scan input. A chip
that timed ``t_valid``'s hold against the 1.5 model at fast has 21 ps less there; the 4.3 ns
budget outside the block holds. The grade's minimum period at slow falls from 7.708 to
7.449 ns. Every other arc moves by at most 0.011 ns (own checks of release-9,
``make metal-views-compare`` and ``g130metal-views-compare``).

Pins, pin order and outline are 1.6's, and ``flow/views/compare_lef.py`` finds each 1.7
abstract equal to 1.6's pin by pin. The views carry their release and grade in their file
names (``mhd_1.7.*`` and ``mhd_1.7_g130.*``, written by ``make metal-views-release`` and
``g130metal-views-release`` into ``views/release`` of each build folder) and in a first
comment line, and the GDS in its library name; the macro stays ``mhd``.

Release 1.8
-----------

Release 1.8 changes what a core reset does at two places. The registers at the coefficient
memories' address, bit-mask, data and enable pins and the ``t_data`` register have no reset,
so a core reset changes none of those pins at an untimed moment: a coefficient window write
that meets a reset writes the addressed word or nothing, and a report that the host takes as
the reset falls is whole. The memories' clock gate closes with
the reset, so they take no clock edge after its first edge, and a mix that the pin registers
may take at that edge is never written (design review row 129, ``make eco5-reset-window`` and
``g130eco5-reset-window``). One case is open: a reset whose clear of the gate's enable reaches
the gate inside its latch's setup and hold window for the edge that takes a window write can cut
that edge short, and the memories' models do not say what the addressed word then holds. At
slow the reset must fall between 3.776 and 3.505 ns before that edge (4.207 and 3.972 ns in the
grade; design review row 130). ``t_valid`` still falls with the reset. After a core reset
``t_data`` holds no defined value until the first report, and it has no meaning while
``t_valid`` is low (the specification, section Resets). The function is otherwise 1.7's, and
the testbench and its cases are unchanged.

Both grades' 1.8 layouts are their 1.7 layouts with a metal-only change: the reset pins of the
78 registers move from the reset tree onto 13 spare inverters (15 in the grade) whose inputs
were tied low in 1.7, and the 6 (8) reset buffers left without loads are retired with their
inputs tied low (``doc/physical.rst``, section Metal-only ECO of release 1.8). A chip sees:

* Cells and layers: no cell is added, removed, moved or resized, and the base layers, fill
  included, are 1.7's (the sign-off command's frozen check). 40 nets change in the 117.5 MHz
  layout and 37 in the grade's, on Metal1 to Metal5.
* Spares: 13 of the 159 spare inverters are used (15 of 158 in the grade). Every other
  spare is as 1.7 left it.
* Timing and power: setup, hold and clock insertion inside the block are those of 1.7, and the
  timing models keep 1.7's ports and arcs. New wires pass beside two port nets. At 117.5 MHz
  ``t_data[1]`` leaves 36 ps later at slow (3.102 against 3.066 ns). In the grade ``t_ready``
  gains 5.6 fF of input capacitance and needs 70 ps more setup at slow (-0.099 against
  -0.169 ns), well inside its 4.3 ns budget. Every other arc moves by at most 13 ps, and the
  grade's ``t_valid`` leaves 4 ps later at slow than in 1.7 (2.866 ns, 59 ps earlier than the
  grade's 1.5 model; ``make eco5-views-compare`` and ``g130eco5-views-compare``). The workload power rises by less than
  1 uW.
* Pins, pin order, outline and abstract are 1.7's. The views carry ``mhd_1.8`` and
  ``mhd_1.8_g130`` in their file names and first lines (``make eco5-views-release`` and
  ``g130eco5-views-release``).

Hand-off views
--------------

``make views`` writes the views of the final routed database into the build's ``views``
folder, and ``make views-check`` reads each back and fails if one can't be read.

===============  ============================================  ===============================
view             file                                          how it is made
===============  ============================================  ===============================
GDS              ``mhd.gds``                                   the flow's final GDS, copied
LEF abstract     ``mhd.lef``                                   the router's abstract writer on
                                                               the final database, with the
                                                               used layers obstructed
Liberty          ``mhd_slow.lib``, ``mhd_typ.lib``,            one timing model a corner, each
                 ``mhd_fast.lib``                              in a session of its own, from
                                                               the functional constraints
                                                               without their driver lines
netlist          ``mhd.v``                                     the routed netlist without fill
parasitics       ``mhd_slow.spef``, ``mhd_typ.spef``,          one extraction with the kit's
                 ``mhd_fast.spef``                             nominal rules
constraints      ``mhd_func.sdc``, ``mhd_shift.sdc``           each mode's constraints read at
                                                               slow with the tree built and
                                                               written out with numbers only
===============  ============================================  ===============================

The kit has calibrated extraction rules only at nominal. Up to 1.2 the three SPEF files
hold the same extraction, the flow's, and the models were written from it at every corner,
on the platform's Liberty 0.1.3. From 1.3 on they hold sign-off's parasitics (the technology
LEF's via resistances, and the nominal capacitance scaled by 1.12 at slow and 0.88 at fast),
and the models are written from them on the kit's Liberty 0.1.4 (section Release 1.3). The models carry the 5% derate and leave out the clock-crossing
bounds, so they can be tighter than the block at ports whose paths cross clocks. The two SDC
files stand alone, with no sourced file, and each port budget is written against a register
clock pin near the mean clock arrival (``-reference_pin``), chosen at slow. ``scan_en``,
``test_mode`` and ``apb_paddr[1:0]`` have no arcs in the models: the first two are held by
case analysis and the last two reach no logic.

The 130 MHz grade's views are made the same way from its own final database (``make
g130-views``, in the build's ``g130/views`` folder), on 0.1.4 with sign-off's parasitics and
the grade's functional constraints (``constraints/g130/func.sdc``), and read back. Their
read-back gives the wrapper around the models setup +3.169 ns and hold +0.329 ns at slow and
hold +0.124 ns at fast, and the netlist with the views' SPEF and SDC gives setup +0.636 ns
at slow and hold +0.080 ns at fast, the hold that sign-off reads (views-g130-1).
