# ==============================================================================
# settings.tcl
# Settings of the top-level layout, by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                   OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}

set tap_cell    TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set lockup_cell DLLx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set slice_master  perm_slice
set slice_count   8

# The rows and the grid stop one core margin inside the die, so that no rail
# or strap end pokes out of it.
set core_margin       0.540

# The spine height comes from the broadcast, not from its cells: every cut
# between two slices is crossed by the 1,024 table trunks and about 150 other
# nets, on M2, M4 and M6 at about 65% use. 126 rows overflowed at that use in
# the global route, so the spine has 140.
set spine_rows        140
set slice_halo_south  1.080
set slice_halo_north  0.540
set strip_rows        13

# Slices are stepped on a grid that is a multiple of the site and of the M3,
# M5 and M7 pitches, so that every slice sees the same tracks.
set macro_x_grid      1.728
set channel_target    6.0
set edge_target       3.0

set tap_distance      25

set signal_layers     M2-M7
set clock_layers      M4-M7

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_south   M5
set pin_layer_north   M5
set pin_layer_west    M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps: layer width pitch offset (pitch is VDD to VDD; VSS sits half a pitch on)
set grid_m5 {M5 0.120 4.320 0.300}
set grid_m6 {M6 0.288 8.000 0.513}
set grid_m7 {M7 0.544 5.400 1.000}
set grid_m8 {M8 1.600 8.000 2.000}
set grid_m9 {M9 1.600 8.000 2.000}

set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

set bump_pitch        50.0
set pad_size          25.0
set feed_step         2.5

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# First stages of the synchronizers stay plain. The reset synchronizer flops
# have an asynchronous clear, which no scan flop of the kit has.
set plain_flop        DFFHQN*
set scan_map          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude      {*.meta_q*}
set chain_count       33

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.55
set place_seed        1
set pnr_threads       4
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICGx*DC*}

# Registers of each lane group, by module path; %d is the group. They must
# lie under their slice, out to the middle of the channels beside it.
set group_patterns    {u_operand_stage.g_group\\[%d\\].*_p0* u_result_stage.g_group\\[%d\\].*_p4*}
set valid_copy        {u_operand_stage.g_group\[%d\].valid_copy_p0*}
set valid_box         {8.0 4.05}

# The ring node, counter and reset logic stay by their pins on the west edge.
set west_patterns     {u_ring_node.* u_counter.* u_reset_control.* u_override_sync.*}
set west_width        20.0

set slew_margin       10
set cap_margin        10
set repair_timing     1
set setup_margin      0.0

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# The 1,024 table trunks share the spine rows but the top two.
set trunk_count       1024
set lane_rows_skipped 2
set broadcast_cell    BUFx4f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set route_adjustment  0.35

