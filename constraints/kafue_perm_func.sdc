# ==============================================================================
# kafue_perm_func.sdc
# Permute unit top constraints, functional mode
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
# test_mode is 0 in functional use, so the reset synchronizers see the resets
set_case_analysis 0 [get_ports test_mode]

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

# The layout flow sets ::port_hold_credit to the credit of each port class.
# The hand-off SDCs give each port delay as a plain number, which cannot
# carry the clock reconvergence credit that this file's reference earns, so
# the layout asks each class's paths for that much more hold, and the paths
# then hold with the hand-off SDCs too. Sign-off reads this file without it.
set port_min [dict create res 0 lr_in 0 lr_out 0 ring_in 0 ring_out 0 scan_in 0 scan_out 0]
if {[info exists ::port_hold_credit]} {
    dict for {class credit} $::port_hold_credit {
        dict set port_min $class [expr {-$credit}]
    }
}

# The same SDCs lose the credit at setup too, up to 47.8 ps on res_data at
# SS (run signoff-3.0-4), so the layout flow sets ::port_setup_credit and its
# repair asks the result paths for that much more setup.
set result_max 550
if {[info exists ::port_setup_credit]} {
    set result_max [expr {550 + [dict get $::port_setup_credit res]}]
}

# The layout flow sets ::boundary_hold_aim, the hold that its repair asks
# beyond the uncertainty where a slice takes data from the top or the P4
# registers take it from a slice, so that the boundary's hold delay goes on
# the top's short local paths, which have setup to spare, and not on every
# slice pin. Sign-off, the reports and the hand-off read this file without
# it.
# The load-return inputs have no setup to spare, so their minimum delay takes
# the aim back and their hold delay stays where the budgets put it.
if {[info exists ::boundary_hold_aim]} {
    set boundary_hold [expr {10 + $::boundary_hold_aim}]
    set_clock_uncertainty -hold $boundary_hold [get_pins {g_slice*u_slice/core_clk}]
    set_clock_uncertainty -hold $boundary_hold [get_pins -of_objects [get_cells {u_result_stage.g_group*.result_p4*}] -filter "name == CLK"]
    dict set port_min lr_in [expr {[dict get $port_min lr_in] + $::boundary_hold_aim}]
}

# ------------------------------------------------------------------------------
# core_clk: issue and result
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_arrival -max 400 [get_ports iss_*]
set_input_delay  {*}$core_arrival -min 0           [get_ports iss_*]
set_output_delay {*}$core_arrival -max $result_max [get_ports res_*]
set_output_delay {*}$core_arrival -min [dict get $port_min res] [get_ports res_*]

# ------------------------------------------------------------------------------
# core_clk: load-return bus
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_arrival -max 500 [get_ports lr_in*]
set_input_delay  {*}$core_arrival -min [dict get $port_min lr_in] [get_ports lr_in*]
set_output_delay {*}$core_arrival -max 450 [get_ports lr_out*]
set_output_delay {*}$core_arrival -min [dict get $port_min lr_out] [get_ports lr_out*]

# ------------------------------------------------------------------------------
# ring_clk: register ring
# ------------------------------------------------------------------------------

set_input_delay  {*}$ring_arrival -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring_arrival -min [dict get $port_min ring_in] [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min [dict get $port_min ring_out] [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# 40% of their clock's period outside, as in shift. Chain 32 starts on the
# ring-clock registers and ends on top core_clk registers.
set core_scan_in {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay  {*}$core_arrival -max 333  [get_ports $core_scan_in]
set_input_delay  {*}$core_arrival -min [dict get $port_min scan_in] [get_ports $core_scan_in]
set_input_delay  {*}$ring_arrival -max 4000 [get_ports {scan_in[32]}]
set_input_delay  {*}$ring_arrival -min [dict get $port_min scan_in] [get_ports {scan_in[32]}]
set_output_delay {*}$core_arrival -max 333  [get_ports scan_out*]
set_output_delay {*}$core_arrival -min [dict get $port_min scan_out] [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# core_rst_n and ring_rst_n reach only the reset synchronizers beside their
# pins on the west edge. The input delay of 0 only starts the timed path, at
# the clock edge and not at a register's arrival, so that the bound counts
# from the pin as set_max_delay -ignore_clock_latency intends. Half a core
# cycle from the pin is ample for those synchronizers, and keeps an assertion
# inside the one edge of margin that the reset timing allows.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 416 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The paths between the clocks are the global override, the counter request
# with its operation and preset value, and the acknowledge with the snapshot,
# each into a synchronizer or into data that one qualifies. Chain 32 adds a
# scan path through its lockup latch, which only shift uses. One core cycle
# bounds them all, well inside the two synchronizer edges after which the
# qualified data is read. Hold between the unrelated clocks is not timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The global override also enters each slice at ring_in_override, where a
# core_clk synchronizer takes it. The top has 533 ps from its register to the
# slice pin, and the slice 300 ps from the pin, one core cycle in all.
set slice_overrides [get_pins {g_slice*u_slice/ring_in_override}]
set_max_delay 533 -ignore_clock_latency -to $slice_overrides
set_false_path -hold -to $slice_overrides
