# ==============================================================================
# perm_slice_func.sdc
# Permute slice constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 833   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is 0 in functional use, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The timing views are written with ::writing_views set, because the view
# writer would count the driving cell into every arc of the slice.
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set ring_arrival [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# core_clk: broadcast and result
# ------------------------------------------------------------------------------

# The top takes 650 ps of the cycle for the table broadcast across the spine
# and 600 ps for the result on its way to P4, which leaves the slice 183 ps to
# its P1 registers and 233 ps from its P3 registers. The top's own part of
# the result path, from the slice pin to P4 along the lane group, took about
# 115 ps at SS on the candidate's layout (flat P3 to P4 setup +527.7 ps), so
# 600 ps leaves it most of the cycle. The index, old
# destination and mask come from the P0 registers of the slice's own lane
# group below it, with the old-destination select, and the top takes 550 ps
# of them. bc_valid comes from its own P0 copy under the slice, so the top
# takes only 250 ps of it.
set_input_delay  {*}$core_arrival -max 650 [get_ports {bc_table*}]
set_input_delay  {*}$core_arrival -max 550 [get_ports {bc_index* bc_old* bc_mask*}]
set_input_delay  {*}$core_arrival -max 250 [get_ports {bc_valid}]
set_output_delay {*}$core_arrival -max 600 [get_ports {rc_data*}]

# ------------------------------------------------------------------------------
# core_clk: load-return bus
# ------------------------------------------------------------------------------

# The top budgets are 500 ps in and 450 ps out. The top adds its own part of
# each path. lr_in passes a strip buffer and about 4 um of wire from the north
# port to the slice pin, taken as 50 ps at SS. lr_out crosses about 35 um of
# spine to a port buffer on the south edge, taken as 100 ps. The slice is
# therefore given 500 + 50 = 550 ps outside for lr_in and 450 + 100 = 550 ps
# outside for lr_out.
set_input_delay  {*}$core_arrival -max 550 [get_ports {lr_in*}]
set_output_delay {*}$core_arrival -max 550 [get_ports {lr_out*}]

# ------------------------------------------------------------------------------
# core_clk: reset
# ------------------------------------------------------------------------------

# core_rst_n is synchronous, from one top register that drives all eight
# slices along the spine. The top takes 600 ps of it.
set_input_delay {*}$core_arrival -max 600 [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# ring_clk: ring and reset
# ------------------------------------------------------------------------------

# Every ring node registers its byte. The slice keeps 4 ns on each side of its
# registers, which leaves 2 ns for the wire between two nodes. ring_rst_n is
# synchronous, from a top register, and gets the same share.
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_input_delay  {*}$ring_arrival -max 6000 $ring_inputs
set_output_delay {*}$ring_arrival -max 6000 [get_ports {ring_out_valid ring_out_data*}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The SLICE_CONTROL bits reach core_clk only through the enable and override
# synchronizers. One core cycle bounds the path, so that a new setting is seen
# at a known edge plus the synchronizer. Hold between the unrelated clocks is
# not timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ring_in_override is a ring_clk level from the top ring node, taken here by a
# core_clk synchronizer, so it is an asynchronous input of the slice. It gets
# 300 ps from the pin, and the top 533 ps from its register to the pin, which
# adds up to the one-cycle bound above.
set_input_delay {*}$ring_arrival 0 [get_ports ring_in_override]
set_max_delay 300 -ignore_clock_latency -from [get_ports ring_in_override]
set_false_path -hold -from [get_ports ring_in_override]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# 40% of their clock's period outside, as in shift. Chains 0 to 3 run on
# core_clk, and chain 4 is the ring-clock segment.
set_input_delay  {*}$core_arrival -max 333  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_arrival -max 333  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$ring_arrival -max 4000 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[4]}]

# ------------------------------------------------------------------------------
# Hold budgets on the partition pins
# ------------------------------------------------------------------------------

# Each minimum is the earliest arrival that the routed top gives the pin
# class, or on outputs the earliest that the top's capturing registers need,
# at SS or FF, whichever is lower, less a margin of 14 to 20 ps
# (Kafue-PERM specification, sections 9 and 19.4). The flat timing check
# proves every line at SS and FF, so a line must keep this form: one class,
# a number in ps and literal ports.
set_input_delay  {*}$core_arrival -min 14 [get_ports {core_rst_n}]
set_input_delay  {*}$ring_arrival -min 23 [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_output_delay {*}$ring_arrival -min -2 [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$core_arrival -min 17 [get_ports {bc_table*}]
set_input_delay  {*}$core_arrival -min 12 [get_ports {bc_index*}]
set_input_delay  {*}$core_arrival -min 23 [get_ports {bc_old*}]
set_input_delay  {*}$core_arrival -min 13 [get_ports {bc_mask*}]
set_input_delay  {*}$core_arrival -min 3 [get_ports {bc_valid}]
set_input_delay  {*}$core_arrival -min -25 [get_ports {lr_in*}]
set_output_delay {*}$core_arrival -min -25 [get_ports {rc_data*}]
set_output_delay {*}$core_arrival -min -10 [get_ports {lr_out*}]
set_input_delay  {*}$core_arrival -min -25 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_arrival -min -48 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$ring_arrival -min -12 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_arrival -min 16 [get_ports {scan_out[4]}]
