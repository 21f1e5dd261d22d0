# CLOCK WIRES
# The platform's estimate for clock wires averages all layers. The tree runs on M5 and M6, whose
# resistance is well below that average, so the tree builder sizes its buffers on M5's values.
set_wire_rc -clock -layer M5
