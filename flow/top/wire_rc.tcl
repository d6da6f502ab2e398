# ==============================================================================
# wire_rc.tcl
# Wire estimates of the top before routing
# ==============================================================================

# The kit's estimate averages blocks of short wires on M2 and M3. The top is
# mostly long spine wires on M4 and above, so placement is timed with M4 for
# horizontal and M5 for vertical wires; the global route times real layers.
set_wire_rc -signal -layers {M4 M5}
