mtbf-1: metastability of the synchronizer flop
==============================================

Every synchronizer of the block is two ``sg13g2_sdfrbp_1`` in a row. The kit gives no
metastability figures, so we measured the flop's resolution time constant (tau) and window
(T0) in simulation, for the synchronizer MTBF of the 130 MHz grade (``doc/physical.rst``,
section 130 MHz grade).

``flow/mtbf/metastability.py`` (``make mtbf``, commit of this record) writes an ngspice deck
of the kit's transistor netlist of the cell (``libs.ref/sg13g2_stdcell/spice``) with the
kit's MOS models (``cornerMOSlv.lib``, sections ``mos_ss`` at 1.08 V and 125 C and ``mos_tt``
at 1.2 V and 25 C). ``SCE`` and ``SCD`` are tied low, ``RESET_B`` high, ``Q`` carries 10 fF
(about four loads), and ``CLK`` and ``D`` are ramps of 100 ps (10 to 90%). The script finds
the balance point of ``D`` against ``CLK`` by bisection to under 1e-18 s, samples the clock to
output time at 21 offsets from 1e-15 to 1e-10 s on the capture side, and fits t_cq = a - tau
ln(offset) over the longest run of points whose local slopes agree within 2.5%. T0 is the
offset at which the fit meets the nominal t_cq0. It fails when ngspice fails, the bisection
does not close, the fit has fewer than six points or r2 under 0.98, or a repeat at half the
time step moves tau by more than 5%.

=========  =======  ========  =======  ========  ======  ========  ========================
corner     D edge   tau, ps   T0, ps   t_cq0     points  r2        tau at 0.5 ps step
=========  =======  ========  =======  ========  ======  ========  ========================
slow       rise     114.25    18.05    352.8 ps  7       0.99996   115.33 (+0.9%)
slow       fall     110.61    33.49    318.6 ps  12      0.99999   110.61
typical    rise     62.98     9.01     234.6 ps  9       0.99996   62.98
typical    fall     59.45     18.96    209.7 ps  11      0.99997   59.57 (+0.2%)
=========  =======  ========  =======  ========  ======  ========  ========================

A rising input is the worse edge at both corners. The whole run took about 18 minutes on four
cores. The table is the output of the script as it stood before its last change, a check that
fails when ngspice stops before the end of a run; one simulation repeated with the final
script gave the same clock to output (382.565 ps), and the whole run was not repeated.

What the figures leave out. The local slope still rises slightly towards the balance point:
at slow with a rising input it is about 116 ps between 1 and 10 fs, so tau for very long
resolution times may be a few percent over 114 ps. The edges are ideal ramps, not driven by
cells, and ``Q_N`` is unloaded. The fast corner was not simulated, since its tau is the
smallest. No silicon figure exists to compare with.
