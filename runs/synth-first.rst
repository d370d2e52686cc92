First synthesis of the full RTL
===============================

Command: ``make synth`` (LANES 8), and the synthesis script with LANES 7 and 6 for the
count. Slow corner, ``constraints/func.sdc``, registers kept by name, clock gating on.

=======  ===========  ==================================  =======  =====================
LANES    std cells    logic (no buffers, ties)            flops    cell area um2
=======  ===========  ==================================  =======  =====================
8        48,608       45,340                              7,463    777,030
7        46,014       42,866                              7,218
6        43,855       40,705                              6,973
=======  ===========  ==================================  =======  =====================

The synthesis estimate met 8.51 ns with 0.32 ns to spare at LANES 8. A lane costs about
2,300 cells, in line with the plan's 2,200, but the whole is about 50% over the planned
32,000 at every lane count, so LANES 6 is the nearest to 32,000 and still 37% over it.
The excess lies outside the bank. Cell area by unit, with each gate given to the first
register whose input cone holds it (``flow/floorplan.py``), on the netlist of run place-3:

================  ===========  ===========
unit              area um2     plan, cells
================  ===========  ===========
u_track_unit      282,900      2,700
u_detect          60,800       2,400
u_integrate       51,200       1,200
u_seq             49,100       600
u_drain           43,500       700 (with scale)
u_regs            43,400       1,500 (with apb)
u_rotate          41,100       3,200
one lane          30,500       2,200
================  ===========  ===========

The track unit alone has 2,647 flops and about 283,000 um2, roughly ten times its
estimate, and is the first place to look for area. The sequencer, drain and register file
are each several times their estimates too.

Only four clock gates were inferred (24 bits), beside the four root gates. The enables of
the other registers are kept as multiplexers, so the fine-grained gating that the power
targets count on is not in this netlist yet.

The RTL changed three times during the placement runs below (48,625, 47,918 and 47,222
cells), so their figures are not on one netlist.
