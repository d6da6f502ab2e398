# ==============================================================================
# flat_shift.sdc
# Slice exceptions of the shift mode in the flat design
# ==============================================================================

# Read after the top's shift constraints in the flat run only. The slices'
# own shift constraints hold these exceptions at their ports and registers,
# and the top's sign-off sees the slices as timing views, where none of
# these pins exist.

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The first stages of each slice's enable, override and global override
# synchronizers are off the chains, so what they capture in shift is never
# shifted out. Their hold from ring_clk is only skew between the two trees
# and is not timed, as in the slice. Setup stays timed at the shift period.
set slice_first_stages [get_pins {g_slice*u_slice/*_sync.meta_q*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to $slice_first_stages

# The global override keeps its bound of one core cycle from the top's
# register to the slice's synchronizer, which the two levels share as 533 ps
# and 300 ps at the slice pin.
set slice_overrides [get_pins {g_slice*u_slice/ring_in_override}]
set_max_delay 833 -ignore_clock_latency -through $slice_overrides
set_false_path -hold -through $slice_overrides
