Routing and the Metal5 core straps
==================================

Commands: ``make route final LANES=7 THREADS=8``. Global routing with the layer reserves of
``flow/route_layers.tcl``, repair at global route, antenna repair, detailed routing on Metal2
to Metal5, fill cells without decap, GDS.

The router is fast here: detailed routing of the whole block took 8 to 11 s. What decided the
runs was the supply grid. The Metal5 straps lie over Metal1 rails of their own net, so they
overlap instead of crossing, and the via stack between them is the question.

=================================  ===========  ===========  ===========
run                                route-1      route-2      route-3
=================================  ===========  ===========  ===========
Metal5 core strap width um         2.0          2.0          1.2
rail to strap vias                 one 4-cut    single cut   single cut
                                   stack a      every        every
                                   piece        7.56 um      7.56 um
router violations                  0            10,058       0
static drop VDD / VSS (slow)       17.3% /      0.43% /      0.48% /
                                   17.5%        0.54%        0.61%
=================================  ===========  ===========  ===========

Route-1 was clean, but the flow's final report showed::

   Worstcase IR drop: 2.07e-01 V
   Percentage drop  : 17.26 %

The worst nodes lay in rows 64 and 65, 144 and 145 and so on, every 16 rows, which are the
rails under the Metal5 straps. The grid generator had joined those rails only to the strap
above them, through the single stack at the middle of each strap piece, and not to the
TopMetal1 straps. A full-length stack would have closed every vertical track along each
strap. Splitting the stack into single cuts every 7.56 um (route-2, drop tried on the routed
database first) brought the drop to 0.43%, but the router's checker found::

   Violations left: 10058 Minimum Cut on Via4.

since the kit asks for two cuts into metal over 1.4 um wide. Route-3 narrows the straps to
1.2 um and closed with no violation. Without any rail to strap connection the grid generator
stops with PDN-0179 (it cannot close the channels between the macros).

Route-3 figures: 2,944,891 um of wire and 357,303 vias, no global-route edge over its full
capacity (94 edges over the reserved capacity, all with free tracks), 7 diodes and 141
jumpers from antenna repair, 0 antenna violations by the router's check. The drop figures
are the router's own analysis with its default activity, not the workload; sign-off measures
it again.

Runs route-4 and route-5: the scan input buffers
------------------------------------------------

A first full sign-off run on route-3 was stopped once it had passed the timing checks and
failed one electrical item::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

The flow buffers the ports before the scan hook stitches the chains, so a scan input reached
its first flop directly unless a later repair happened to buffer it. Route-4 gave every
``scan_in`` a buffer of its own beside its chain's first flop, and its sign-off run (stopped
after the timing checks to save the time of a whole run) failed again::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]
   fail hold/func/fast_1p32V_m40C: -0.041181 ns (at least 0), scan_in[6] to
        u_integrate.stored_high[127]$_DFFE_PP_/SCD; 1 of 16006 endpoints miss

The repair after global routing had removed two of the new buffers as useless, and with one
of them gone the path from ``scan_in[6]`` missed hold. The buffers are now dont-touch.
Route-5 also lets the SRAM clock chains take stages of up to 700 um (see the physical design
notes). It routed with no violation: 2,925,975 um of wire, 357,425 vias, 56 global-route
edges over the reserved capacity and none over the full one. Its sign-off run passed
electrical, slack, clocks, sdc, routing and power, and was stopped when equivalence failed::

   FAIL  equiv        5 of 6 items passed
         fail macros: 1 of 2258 macro inputs differ from the synthesised netlist: u_track.u_macro/A_CLK

The clock tap script keyed its tap buffers by the gate that a macro hangs on, and the free
clock of ``u_echo`` is tapped at the trunk's end, whose net is the clock input of the earliest
root gate, ``u_cg_track`` in this tree. ``u_track`` therefore found ``u_echo``'s tap and ran
on the ungated clock. The taps are now told apart by net, and the clock report names the gate
above each macro. Route-6, rebuilt from the tree, has every macro on its own gate and routed
with no violation (2,928,766 um of wire, 357,696 vias, 54 edges over the reserved capacity).
Route-6 is the database of the full sign-off run (``runs/signoff-1.rst``).

==========================  ===========  ===========  ===========
run                         route-4      route-5      route-6
==========================  ===========  ===========  ===========
ports without a buffer      2            0            0
sign-off slack              4 fail       pass         see below
``u_track`` clocked by      u_cg_track   core_clk     u_cg_track
SRAM lead ns                0.79-1.10    0.77-1.16    0.79-1.10
latest clock arrival ns     2.54         2.47         2.47
==========================  ===========  ===========  ===========

Run route-7: rows clear of the macros
-------------------------------------

The full sign-off run on route-6 (``runs/signoff-1.rst``) failed DRC on n-well spacing
(NW.b1, 260 markers) along the far edge of ``u_track``. Route-7 cuts the rows 4 um clear of
every macro above and below (``flow/cut_rows.tcl``), which removes the row that stood 2.18 um
above ``u_track``. It routed with no violation: 2,935,695 um of wire, 74 global-route edges
over the reserved capacity and none over the full one, 204 + 106 hold buffers, setup WNS
+1.732 ns and hold +0.240 ns at slow after the tree (placement estimates). Only the sign-off
DRC was run on it (``signoff run --only drc -D build=build/flow2``), not a whole run.
