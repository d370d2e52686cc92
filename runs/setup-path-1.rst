setup-path-1: why the worst setup slack fell from +1.829 to +1.411 ns
======================================================================

Inputs: the sign-off timing reports of signoff-1 (route-6, ``build/signoff/mhd``) and
signoff-3 (route-10, ``build/clean2-build/signoff/mhd``), and path reports of our own made
with the router's timing engine on the final databases of route-6 (``build/flow``) and
route-10 (``build/clean2-build/flow``). These runs used the flow's slow Liberty files (the
platform's standard cells and the kit's SRAM models), ``constraints/func.sdc`` and each
build's sign-off parasitics, so that they give exactly the sign-off slacks (+2.670 and
+1.411 ns on the path below). The scripts lie in ``build/loose``, outside the repository.
Nothing in the design, the constraints or the flow was changed.

Cause
-----

The worst endpoint moved. Signoff-1's worst path (``u_track_unit.memory_word[33]`` to
``trk_mem_ren``, +1.829 ns) lies in the track unit, whose RTL changed in 8db9815, and that
endpoint now has +2.156 ns (worst from ``match[9]``). The APB read data took its place.
Its worst bit lost 0.48 ns (bit 4 at +1.886 ns in signoff-1, bit 7 at +1.411 ns in
signoff-3), and bit 7 alone lost 1.26 ns.

On bit 7 the clocks account for 0.15 ns. The capture flop is clocked 0.07 ns earlier, the
common part of the two clock paths is shorter (0.025 ns less pessimism removed), and setup
is 0.057 ns longer because D now arrives with a 0.34 ns slew. The other 1.11 ns lies in the
data path. The address decode that selects the read-out leg is 1.31 ns slower, and the
read-out mux and the clock to output gain 0.20 ns back. In route-10 the select passes ten
cells, all at drive 1, two of them driving 0.075 to 0.080 pF of fan-out (``_30014_`` and
``_30036_``, 1.23 ns together). In route-6 it passed five cells, two of them sized up to
drive 2 by the repair after the tree. Distance is not the cause. The data paths run 1,358
and 1,249 um in Manhattan steps, with 0.08 and 0.05 ns of RC delay, and route-10's decode
cells up to ``_33840_`` sit within 35 um of each other.

Synthesis alone does not explain it either. With ideal clocks and no wires the synthesized
paths into bit 7 from the same flops have 12 gates and 2.20 ns (route-6) and 14 gates and
2.07 ns (route-10), and the worst read bits have +5.29 and +5.43 ns. The repairs during
placement reworked this cone in both builds. Route-6 lost a synthesis buffer (``_29818_``)
at global placement and a gate (``_29866_``) at the repair after placement,
and route-10 lost three gates of its synthesized worst leg (``_30040_``, ``_30041_``,
``_33877_``). What is left as the worst leg into bit 7 is nine gates in route-6 and fourteen
in route-10, and the split follows the netlist. Route-7 (the netlist of route-6) also
reaches bit 7 through nine gates, and route-9 (the netlist of route-10) through fourteen.
On route-10's path every select gate keeps its synthesized cell in the final database, and
only ``rebuffer11516`` was added (sized up at the tree and down again at global routing,
like ``_33841_``). Setup repair stops at zero slack (the flow's setup margin and the ECO
stage's are both 0.0 ns), so at +1.4 ns nothing works on this path, and its slack is
whatever placement and sizing leave.

It is no fault, and the release stands at +1.411 ns with 1.4 ns of the 8.51 ns period
spare. If a later build needs the margin, we would size the decode cells of the register
read select in ``u_regs``, or clone the two nets of fan-out 4 and 6.

Report lines
------------

Route-10, bit 7, sign-off parasitics (cap in pF, times in ns)::

   3    0.1022    0.6476    0.7394    2.9819 ^ u_apb.access_addr[5]$_DFFE_PP0P_/Q_N (sg13g2_sdfrbp_1)
   4    0.0151    0.2461    0.3739    3.3605 v _30010_/Y (sg13g2_nand2_1)
   6    0.0796    0.4181    0.5643    3.9256 v _30014_/X (sg13g2_or2_1)
   2    0.0074    0.1803    0.2347    4.1642 ^ _30015_/Y (sg13g2_nor2_1)
   4    0.0750    0.7401    0.6637    4.8282 v _30036_/Y (sg13g2_nand2_1)
   2    0.0074    0.1960    0.2511    5.0828 ^ _30050_/Y (sg13g2_nand4_1)
   1    0.0041    0.0618    0.0986    5.1816 v _30058_/Y (sg13g2_inv_1)
   2    0.0076    0.1898    0.0942    5.2761 ^ _30059_/Y (sg13g2_o21ai_1)
   3    0.0243    0.1651    0.2878    5.5643 ^ _33840_/X (sg13g2_or3_1)
   6    0.0338    0.1949    0.2508    5.8173 v _33841_/Y (sg13g2_inv_1)
   7    0.0365    0.1964    0.3072    6.1297 v rebuffer11516/X (sg13g2_buf_1)
   1    0.0657    1.0055    0.4913    6.6237 ^ _34074_/Y (sg13g2_o21ai_1)
   1    0.0651    0.9737    1.1986    7.8350 v _34085_/Y (sg13g2_nand3_1)
   1    0.0074    0.2125    0.2830    8.1294 ^ _34090_/Y (sg13g2_nand2_1)
   1    0.0320    0.3392    0.3760    8.5059 v _34091_/Y (sg13g2_o21ai_1)
                                      1.4107   slack (MET)

Route-6, bit 7, sign-off parasitics::

   5    0.1018    0.6461    0.7714    3.0210 ^ u_apb.access_addr[6]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
   6    0.0637    0.2174    0.5411    3.5748 ^ _29812_/X (sg13g2_or4_2)
   7    0.0280    0.1204    0.1658    3.7483 v _29813_/Y (sg13g2_inv_2)
   6    0.0218    0.1594    0.1845    3.9341 ^ rebuffer7/Y (sg13g2_inv_1)
   5    0.0843    0.5353    0.5288    4.4636 ^ _33419_/X (sg13g2_or2_1)
   7    0.0260    0.2459    0.3766    4.8570 v _33420_/Y (sg13g2_inv_1)
   1    0.0623    0.8452    0.7730    5.6313 ^ _33689_/Y (sg13g2_a22oi_1)
   1    0.0221    0.5267    0.7052    6.3462 v _33691_/Y (sg13g2_nand4_1)
   1    0.0963    0.7371    0.7583    7.1075 ^ _33692_/Y (sg13g2_a21oi_2)
   1    0.0040    0.1554    0.2691    7.4030 v _33697_/Y (sg13g2_o21ai_1)
                                      2.6699   slack (MET)

Where the cells of route-10's path sit (um)::

   u_apb.access_addr[5]     1047, 1043
   _30010_ to _33840_       1059 to 1091, 934 to 949
   rebuffer11516             994,  851
   _34074_                   913,  847    336 um to _34085_
   _34085_                  1158,  937    266 um to _34090_
   _34090_, _34091_         1166, 1195 and 1179, 1206
   u_apb.rdata_hold[7]      1185, 1346

Figures
-------

================================  ========================  ========================
figure                            signoff-1 (route-6)       signoff-3 (route-10)
================================  ========================  ========================
worst setup, func, slow           +1.829 ns (trk_mem_ren)   +1.411 ns (rdata_hold[7])
``trk_mem_ren``                   +1.829 ns                 +2.156 ns
worst APB read data bit           +1.886 ns (bit 4)         +1.411 ns (bit 7)
endpoints below +2.0 ns           246                       360
bit 7: launch clock               2.250 ns                  2.243 ns
bit 7: clock to output            0.771 ns                  0.739 ns
bit 7: address decode             1.836 ns, 5 cells         3.148 ns, 10 cells
bit 7: read-out mux               2.546 ns, 4 cells         2.380 ns, 4 cells
bit 7: capture clock              2.080 ns                  2.010 ns
bit 7: pessimism removed          0.122 ns                  0.097 ns
bit 7: setup time                 0.384 ns                  0.441 ns
bit 7: slack                      +2.670 ns                 +1.411 ns
================================  ========================  ========================

With the flow's own SPEF in place of the sign-off parasitics, bit 7 reads +3.091 and
+1.887 ns, the same 1.2 ns apart.

Not checked
-----------

The placement logs of route-6 are gone (``build/flow`` keeps only the synthesis log), so we
could not read why its repairs left a shorter leg into bit 7 than route-10's did. Other
paths lost about 0.3 ns as well (``u_detect.power[31]`` from +1.929 to +1.612 ns), and this
shift was not traced. Route-7 and route-9 were compared by the gate count of their path to
bit 7 alone, from a run with the flow's SPEF and the kit's Liberty file. That file is newer
(revision 0.1.4) than the platform's 0.1.3 that the flow and sign-off read, gives other
slacks, and was not used for the figures above.
