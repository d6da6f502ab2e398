# ==============================================================================
# kafue_perm_shift.sdc
# Permute unit top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock inputs come from the test clock in shift, so the two clocks are
# timed together. The lockup latch of chain 32 relies on that.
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
# test_mode is 1 in shift, so the reset synchronizers ignore the raw resets
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# The timing views are written with ::writing_views set, because the view
# writer would count the driving cell into every arc of the block.
if {!([info exists ::writing_views] && $::writing_views)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# A session that also times the slices' registers names the core_clk
# reference in ::port_reference_pin, because the helper's mean would then
# take in the slices and no longer be that of the top's own registers.
if {[info exists ::port_reference_pin]} {
    set core_arrival [list -clock core_clk -reference_pin $::port_reference_pin]
} else {
    set core_arrival [at_mean_arrival core_clk]
}
set ring_arrival [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

# Every port gets 40% of the shift period outside. The raw resets reach
# nothing while test_mode is 1, and take the same delay.
set core_inputs {iss_* lr_in* core_rst_n scan_en test_mode}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
}
set_input_delay  {*}$core_arrival -max 4000 [get_ports $core_inputs]
set_input_delay  {*}$core_arrival -min 0    [get_ports $core_inputs]

# Chain 32 ends on top core_clk registers, like the others.
set core_outputs [get_ports {res_* lr_out* scan_out*}]
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs

# ------------------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[32]}]
set_input_delay  {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0    $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0    [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The functional crossings end on first synchronizer stages, which are off the
# chains, or on the D pins of scan flops, which scan_en deselects. Nothing they
# capture in shift is shifted out, so their hold across the two trees is not
# timed. Setup stays timed at the shift period, and the scan path of chain 32
# keeps both checks.
set core_crossings [get_pins {u_override_sync.meta_q*/D u_counter.u_request_sync.meta_q*/D u_counter.count_q*/D u_counter.snapshot_q*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to $core_crossings
set ring_crossings [get_pins {u_ring_node.u_ack_sync.meta_q*/D u_ring_node.counter_data_q*/D}]
set_false_path -hold -from [get_clocks core_clk] -to $ring_crossings

# The global override enters each slice as an asynchronous input, bounded as
# in the functional mode: 533 ps from the top's register to the slice pin,
# and the slice's 300 ps from the pin, one 833 ps core cycle in all.
set slice_overrides [get_pins {g_slice*u_slice/ring_in_override}]
set_max_delay 533 -ignore_clock_latency -to $slice_overrides
set_false_path -hold -to $slice_overrides
