# Release 1.6, synthesis additions for the ECO (read after synth.sdc)

# Drop count
# DROPS.DETECTIONS now adds the drops of the cycle, which come from the track unit's decision,
# so the count's adder ends a path that starts in the track unit. Its cells are placed into the
# finished layout beside their cones, far from where synthesis expects them, and the wire across
# the block is not in its estimate. The path gets 4.5 ns, so that synthesis builds the carries
# as a tree and leaves the rest of the period to that wire.
set_max_delay 4.5 -to [get_pins {u_regs.detection_drop_count*/D}]

# Track engine state
# The copied sweep start cone ends at the enable of the engine state's clock gate, and it has
# no budget. An exception on that path makes synthesis keep a multiplexer in place of the gate,
# and the ECO rounds need the gates that the database has (run eco4-3).
