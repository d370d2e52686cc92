# Metal-only edits of release 1.7 of the 130 MHz grade, on the base with spares
# (flow/spares/metal.tcl). The worst setup end of the 1.6 grade is the enable of clockgate$_298,
# behind the lowest-match select of the track unit (runs/spares-1.rst, runs/metal-1.rst).
#
# 1. The tail of the cone. g130eco1_cell_602, an o21ai, drives a 120 um wire to the gate's
# enable (0.34 ns, with a 0.42 ns edge that also lengthens the gate's setup time). A spare
# buffer beside it drives the wire.
metal_spare spare_tl1_00_buf_4 {A g130eco1_net_1130 X new:metal_tail_gate}
metal_move {clockgate$_298} GATE new:metal_tail_gate

# 2. g130eco1_cell_481, a nand2 on the path, drives two side loads, one of them on the path to
# the second gate, clockgate$_428. A spare nand2 beside it, with the same inputs, takes both,
# so neither path waits for a buffer.
metal_spare spare_tl0_03_nand2_1 {A g130eco1_net_928 B g130eco1_net_931 Y new:metal_tail_481_clone}
metal_move g130eco1_cell_660 A new:metal_tail_481_clone
metal_move g130eco1_cell_673 A2 new:metal_tail_481_clone

# 3. The grade's t_valid register drives a copied nor4 of the 1.6 ECO, g130eco1_cell_718, 250 um
# away (tvalid-g130eco1). The spare buffer beside the register takes that branch, and the scan
# input of the next flop on the chain, whose wire alone kept t_valid 30 ps later than in the
# grade's 1.5 model (g130metal-6, g130metal-7 in runs/metal-1.rst); the register then drives
# only the port buffer and the spare.
metal_spare spare_near_00_buf_2 {A net1087 X new:metal_t_valid_branch}
metal_move g130eco1_cell_718 A new:metal_t_valid_branch
metal_move {u_track_unit.u_port.queued_report\[54\]$_DFFE_PP0P_} SCD new:metal_t_valid_branch

