route-8: idle power at its cause
================================

Inputs: commit 8db9815 (RTL, constraints and flow as committed there), built to the final
database in ``build/flow-a`` with ``make final`` and ``make eco final`` at 8 threads; power
ratios by ``make check-power-ratios`` on that database.

Cause
-----

Own checks on route-6 (own-checks-1) put idle at 14.98% of full load, 0.02 points inside the
specification's 15%. We split the idle window's power by instance (``report_power
-instances`` with the same SAIF and SPEF, grouped by cell kind and by the unit of the flops
behind each clock gate)::

   clock tree buffers     2.809 mW
   clock gates            0.646 mW   360 gates on the free clock
   flip-flops             0.574 mW
   other logic            0.077 mW
   total                  4.109 mW

   free-clock gates by unit     gates   flops behind   power
   u_track_unit                   164         1,358    0.294 mW
   u_regs                          83           421    0.149 mW
   u_seq                           47           255    0.084 mW
   u_ingest                        26           149    0.047 mW
   u_echo_read                     23           133    0.041 mW
   u_apb                           14            76    0.025 mW

896 of the track unit's flops were the detection FIFO's entries, written on the free clock
because detections and map ends were taken while the track gate might be closed. Each gate
on the free clock costs its own clock pin and the leaf buffers that reach it, every cycle.

Fix
---

The FIFO is written only by the detector, which runs behind ``u_cg_integ``. Its write side,
its storage, the count of ended maps and the new parameter slots moved to the integration
clock; only the drop counter stays on the free clock. The sequencer already holds that gate
open while a detection, a map end or a map start is active.

Result
------

==========================  ==============  ==============
figure                      route-6         route-8
==========================  ==============  ==============
idle                        4.107 mW        2.898 mW
partial                     15.828 mW       14.980 mW
full load                   27.408 mW       26.927 mW
idle / full                 14.98%          10.76%
partial / full              57.75%          55.63%
clock tree buffers (idle)   2.809 mW        1.877 mW
clock gates (idle)          0.646 mW        0.363 mW
==========================  ==============  ==============

Both ratios now sit inside the margins asked of a rebuild (idle at most 14.0%, partial at
most 59.0%). The remaining free-clock load is the register file, the sequencer, ingest, echo
read and the crossing, about 200 gates and 290 flops without enables. Synthesis' gates hold
about eight flops each; fewer, larger gates on the free clock would save more, but were not
tried.

The flow on this database: setup +1.553 ns at slow and hold +0.039 ns at fast before the ECO
stage, which added 149 hold cells and left hold at +0.100 ns (``make eco``, extracted
parasitics); insertion 2.308 ns latest at slow with derate; synthesis 33,102 cells (31,476
logic), 7,036 flops, 1,207 clock gates. Activity comes from runs without cell delays, so
glitch power is left out.
