# ==============================================================================
# perm_slice_shift.sdc
# Permute slice constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock inputs come from the test clock in shift, so the two clocks are
# timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# scan_en is 1 in shift, so scan flops take SI and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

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
# core_clk ports
# ------------------------------------------------------------------------------

# Every port gets 40% of the shift period outside. Chains 0 to 3 of the slice
# run on core_clk.
set_input_delay  {*}$core_arrival -max 4000 [get_ports {bc_* lr_in* core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {rc_data* lr_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ------------------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------------------

# Chain 4 is the ring-clock segment.
set_input_delay  {*}$ring_arrival -max 4000 [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[4]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {ring_out_* scan_out[4]}]

# ------------------------------------------------------------------------------
# Hold budgets on the partition pins
# ------------------------------------------------------------------------------

# As in func, from the routed top in shift at SS or FF, whichever is lower,
# less a margin of 14 to 20 ps (Kafue-PERM specification, sections 9 and
# 19.4), one class a line in the form that the flat timing check reads.
set_input_delay  {*}$core_arrival -min 14 [get_ports {core_rst_n scan_en}]
set_input_delay  {*}$ring_arrival -min 23 [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set_output_delay {*}$ring_arrival -min -2 [get_ports {ring_out_*}]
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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The first stages of the settings synchronizers are off the chains, and what
# they capture in shift is never shifted out. Their hold from ring_clk would
# only be a matter of skew between the two trees, so it is not timed. Setup
# stays timed at the shift period.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {*_sync.meta_q*/D}]

# ring_in_override stays an asynchronous input, with the same bound as in the
# functional mode.
set_input_delay {*}$ring_arrival 0 [get_ports ring_in_override]
set_max_delay 300 -ignore_clock_latency -from [get_ports ring_in_override]
set_false_path -hold -from [get_ports ring_in_override]
