# Metal-only edits of release 1.7 at 117.5 MHz, on the base with spares (flow/spares/metal.tcl).
# The worst setup end of 1.6 is the enable of clockgate$_428, behind the lowest-match select of
# the track unit (runs/spares-1.rst, runs/metal-1.rst).
#
# 1. The accumulating chain of the select. The path from u_track_unit.match[1] enters it at
# eco4_cell_619/C1 (net eco4_net_1143) and runs through 13 single-load cells, eco4_cell_619 to
# eco4_cell_639. A 1 on that net forces every later cell of the chain to its controlling value,
# so the chain's output is ~X & Y0, where Y0 is the chain with X at 0. The chain therefore
# starts from a tied 0, and one spare nor2b joins the late net after it: the late signal crosses
# one gate in place of thirteen, and no net gains a load.
metal_tie eco4_cell_619 C1
metal_spare spare_sel_14_nor2b_1 {A eco4_net_1143 B_N eco4_net_1188 Y new:metal_select_skip}
metal_move eco4_cell_644 C new:metal_select_skip

# 2. The prefix chain of the select ends in eco4_cell_522, a nor4 whose four series pull-ups
# drive an 80 um wire to eco4_cell_637 (0.80 ns). A spare buffer beside it takes the wire.
metal_spare spare_tl0_01_buf_2 {A eco4_net_984 X new:metal_prefix_wire}
metal_move eco4_cell_637 B2 new:metal_prefix_wire

# 3. eco4_cell_646 on the path drives two side loads as well; a spare buffer beside it takes them.
metal_spare spare_tl2_01_buf_2 {A eco4_net_1198 X new:metal_tail_646_side}
metal_move eco4_cell_654 A2 new:metal_tail_646_side
metal_move eco4_cell_658 B1 new:metal_tail_646_side
