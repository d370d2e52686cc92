grade-1: what a 130 MHz grade needs
===================================

Before laying out the grade we timed the routed 1.3 database at 7.69 ns and synthesized the
1.1 function at 7.69 ns, to see which paths miss, why, and what the new implementation has to
do differently. Every figure here is at the slow corner (1.08 V, 125 C) on the kit's Liberty
0.1.4, with the grade's constraints (``constraints/g130/func.sdc``: 255 ps setup uncertainty,
5% derates, port budgets from the mean clock arrival).

============================================  ===================================================
command (commit 8388b50 with the scripts of    what it gives
this record)
============================================  ===================================================
``make g130-synth``                           the 1.1 RTL (``eco/mhd_eco1.patch`` on a copy)
                                              synthesized at 7.69 ns with the release script
``make g130-analysis``                        ``flow/grade_paths.tcl`` on the 1.3 final database
                                              with sign-off's parasitics (``make eco3-parasitics``)
                                              and on the grade's placed netlist with ideal clocks;
                                              ``flow/grade_triage.py`` groups the paths
============================================  ===================================================

The timer here is the router's, with the parasitics that sign-off extracts (the technology
LEF's via resistances, capacitance times 1.12 at slow). On 1.3 at 8.51 ns it reads +0.367 ns,
where sign-off read +0.485 ns (eco3-c), so it is the more pessimistic of the two by about
0.12 ns.

1.3 at 7.69 ns
--------------

Setup misses by 0.453 ns at 40 endpoints (total -8.134 ns). Hold is unchanged (+0.147 ns at
slow). Every failing endpoint is register to register inside the core clock, in five groups:

================  ================  =====  ======  ======  ======  ======  ================
from              to                ends   worst   stages  cells   wires   capture - launch
================  ================  =====  ======  ======  ======  ======  ================
``u_scale``       ``u_rotate``      8      -0.453  33      7.240   0.030   -0.380
``u_track_unit``  ``u_track_unit``  23     -0.416  22      7.240   0.069   -0.508
``u_regs``        ``u_track_unit``  4      -0.335  17      7.094   0.143   -0.315
``u_detect``      ``u_detect``      2      -0.234  40      7.203   0.021   -0.475
``g_lane[n]``     ``g_lane[n]``     3      -0.109  29      6.934   0.077   -0.417
================  ================  =====  ======  ======  ======  ======  ================

Stages count the launching flop, and cell delay includes its clock to output. Three causes
stand out.

Clock skew. Every failing path is captured earlier than it is launched, by 0.32 to 0.51 ns.
The rotation path launches from ``u_scale`` on the bank branch (2.334 ns at the flop) and is
captured in ``u_rotate`` on the integration branch (1.954 ns). The 1.0 tree was built with a
0.3 ns skew bound, and 1.2 and 1.3 resized clock cells after that.

Weak drivers. On each worst path, 0.75 to 4.4 ns of delay sits in cells whose input slew is
over 0.3 ns. The rotation path has an ``sg13g2_xor2_1`` driving five pins (0.38 ns), an
``sg13g2_nand2_1`` driving six (0.54 ns) and an ``sg13g2_inv_1`` driving eight (0.44 ns). The
1.0 repair stopped at zero slack at 8.51 ns and 1.2 sized logic with slack down, so nothing
was sized for a shorter period.

Logic depth. The paths are 17 to 40 stages deep, and the scan flop alone takes 0.34 ns of
setup and 0.3 to 0.6 ns of clock to output. Wire is not a cause: 0.02 to 0.14 ns a path.

The same timer by path class, with the grade's final database (run g130-2, ``make
g130-paths``) beside it:

=========================  ===========  =============  ====================================
class                      1.3, 7.69    grade, final   notes
=========================  ===========  =============  ====================================
rotation multiplier        -0.453       +0.832         ``u_scale.out_phasor_*`` to ``u_rotate.product_*``
lane multiplier            +0.388       +0.912         stage 0 to stage 1
lane adder                 +1.087       +1.449         stage 1 to stage 2
lane accumulator loop      +0.114       +0.888         stage 3 back to itself
lane accumulator, all      -0.109       +0.856         ``s2_first`` loads all 48 bits (1.14 ns clock to output)
sample broadcast           +3.962       +4.239         ``u_echo_read.sample`` to every lane
coefficient broadcast      +3.587       +4.215         ``u_seq.coef_word`` to every lane
SRAM read                  +0.894       +1.093         macro output to its capture register
SRAM inputs                +3.768       +3.851
root gate enables          +5.015       +4.990         ``u_seq.cg_*_en`` to the four root gates
inferred gate enables      +0.015       +0.636         track unit
register read select       +1.006       +1.224         ``u_regs`` to ``u_apb.rdata_hold``
track unit                 -0.416       +0.667
detector                   -0.234       +1.034
integrator                 +0.496       +0.943
sample inputs              +2.420       +2.480         3.4 ns outside the block
track port in              +0.842       +1.026         ``t_ready`` to a clock gate
track port out             +1.871       +1.969         4.3 ns outside the block
APB to core crossing       +6.701       +6.449         bounded to 7.69 ns
core to APB crossing       +17.563      +17.850        bounded to 20 ns
APB outputs                +9.788       +9.964
=========================  ===========  =============  ====================================

Synthesis at 7.69 ns
--------------------

The release script (``tools/synth.tcl``) with the grade's constraints gives 33,190 cells
(31,733 logic, 1,447 buffers, 2 ties, 7,036 flops, 1,207 clock gates), 101 more than the 1.1
synthesis at 8.51 ns. Its own layout estimate meets 7.69 ns with 0.18 ns to spare, latest
path ``u_scale.out_phasor_i[1]`` to ``u_rotate.product_qi[24]``; the same path arrives 0.90
ns earlier than in the 8.51 ns synthesis (7.070 against 7.968 ns in the estimate). A trial at
the synthesis tool's high effort kept a build with 0.009 ns to spare and 0.2% less area, so
the grade keeps the release script as it is.

The netlist placed in the 1.3 floorplan, with ideal clocks and estimated wires (``make
g130-analysis``), has +0.320 ns. The worst ends are the SRAM reads, which with ideal clocks
lose the SRAM clock lead: the 512 x 64 macros take 6.77 ns from clock to output at slow.
The logic classes come next, the track unit at +0.575 ns, the lanes at +0.721 ns and the
rotation at +0.762 ns.

What the grade needs, and where the risk lies
---------------------------------------------

* Rotation multiplier, track unit, detector and lanes: the new synthesis and sizing for the
  shorter period close them with ideal clocks. The risk is skew, which took 0.3 to 0.5 ns
  from each of them in 1.3, so the grade's tree gets a skew bound of 0.15 ns.
* Lane accumulator loop: the loop itself had +0.114 ns in 1.3, but the first-chip select
  ``s2_first`` drives all 48 accumulator bits of its lane and missed. It stays one cycle by
  architecture, so sizing and placement must keep it.
* Coefficient and sample broadcast: 3.6 to 4.0 ns to spare. No risk.
* SRAM reads: they meet only with the SRAM clock lead (0.4 to 0.9 ns at the capture
  registers), since the read itself takes 6.77 ns. The SRAM clock lead must stay, and it also sets the
  macros' input hold at fast, so the grade keeps the 1.3 tap chains.
* Root gate enables: 5 ns to spare. The inferred gates of the track unit had only 15 ps in
  1.3, because a gate's clock pin sits 0.8 ns above its registers.
* Register read select in ``u_regs``: +1.0 ns. Low risk.
* Port paths: the budgets stay in ns, so the share inside the block shrinks by 0.82 ns. The
  track port input to its clock gate had +0.84 ns, the lowest. Sample inputs and the track
  outputs keep about 2 ns.
* APB crossing: the bound falls to one core period, 7.69 ns, against 1 ns of actual path.
  No risk.
* Hold: 1.3's hold margin at fast was 7 ps. The grade's ECO pads to 0.08 ns.
* SRAM input slew: on 1.3, 15 of the 2,258 macro inputs have a slew at slow over 0.357 ns,
  the aim of the router's repair (60% of the macros' 0.595 ns limit), worst
  ``u_coef1.u_macro/A_DIN[6]`` at 0.468 ns; these are the inputs of its crosstalk warning.
  The grade's repairs must keep them under the aim.

``doc/physical.rst``, section 130 MHz grade, derives the period budget and the settings from
these figures. Not checked here: typical and fast setup of 1.3 at 7.69 ns, and the shift mode,
whose period does not change.
