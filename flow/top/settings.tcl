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
set slice_halo_south  1.068
set slice_halo_north  0.540
set strip_rows        13

# Slices are stepped on a grid that is a multiple of the site and of the M3,
# M5 and M7 pitches, so that every slice sees the same tracks.
set macro_x_grid      1.728

# The slice's side pins lie on M4 tracks of its own grid, so the slice row
# stands on a multiple of the M4 pitch, or the router finds no way into them.
set macro_y_grid      0.048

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
# M8 and M9 carry no signal. M8 is at its 2.0 um maximum on a 6 um pitch and
# M9 at 3.0 um, each with the 1.0 um wide-metal spacing, because at the power
# of the power-virus window the top's drop at the slice farthest from a bump
# of its net reached 2.29% with the array shifted (run ir-window-3.0). M8
# carries the current along the block and M9 across it.
set grid_m5 {M5 0.120 4.320 0.300}
set grid_m6 {M6 0.288 8.000 0.513}
set grid_m7 {M7 0.544 5.400 1.000}
set grid_m8 {M8 2.000 6.000 2.000}
set grid_m9 {M9 3.000 8.000 2.000}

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

# The P4 registers take their RVT twin at the swap. Synthesis gave all 512
# an LVT flop and repair left 263 at SLVT, and their short paths to the
# next flop's scan input took 539 hold cells, while the result ports kept
# +90.4 ps of setup at SS in sign-off (run hold-3.1-4).
set rvt_registers     {u_result_stage.g_group*.result_p4*}

# The last flop of a chain moves up to its scan_out port when placement left
# it further off than this, half the 10 um bound of the pin plan.
set scan_port_reach   5.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.55
set place_seed        1
set pnr_threads       4
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICGx*DC*}

# Repair gives no register a faster twin, so that the RVT registers above
# stay RVT. With these barred, placement also took the 600 other registers
# that synthesis had made LVT or SLVT, the operand registers among them, to
# RVT, and the spine broadcast kept +31.7 ps at SS in sign-off (run
# hold-3.1-5). The threshold stage's speed-up may still give a twin where
# hold keeps its margin.
set register_barred_cells {SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}

# Registers of each lane group, by module path; %d is the group. They must
# lie under their slice, out to the middle of the channels beside it.
set group_patterns    {u_operand_stage.g_group\\[%d\\].*_p0* u_result_stage.g_group\\[%d\\].*_p4*}
set valid_copy        {u_operand_stage.g_group\[%d\].valid_copy_p0*}
set valid_box         {8.0 4.05}

# The ring node, counter and reset logic stay by their pins on the west edge.
set west_patterns     {u_ring_node.* u_counter.* u_reset_control.* u_override_sync.*}
set west_width        20.0

# Spare clusters: two rows of twelve grid clusters along the spine, four in
# the north strip, and a byte cluster on the ring node's byte and valid
# registers as global placement leaves them (Kafue-PERM specification,
# section 18.3)
set spare_spine_columns  12
set spare_strip_columns  4
set spare_ring_registers {u_ring_node.out_data* u_ring_node.out_valid*}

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

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# From the tree on, each stage repairs the slow and the fast corner in one
# session. Reports after routing load one corner a session, as sign-off does.
set repair_corners    {SS FF}
set route_threads     6

proc corner_libs {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                            OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                            SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    return $libs
}

# The slice views come from the routed slice, one corner a file.
proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(SLICE_VIEWS)/${::slice_master}_$corner.lib
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set clock_wire_layer  M5

# The trunk runs 450 um from the west edge to the farthest slice, and every
# top register waits for it plus the slice's own insertion delay. SLVT
# buffers cut the estimated latency at the slow corner from 531 to 465 ps,
# which the 5% derates on port paths turn into about 7 ps of slack.
set clock_class       SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_tap_buffer  BUFx4_ASAP7_75t_SL
# A BUFx2 step at a slice clock pin added 26 ps at SS and overshot the
# 10 ps window from 13.6 ps early (run signoff-3.1-1). A BUFx12f drives the
# pin's wire faster and adds about 13 ps.
set clock_delay_cell  BUFx12f_ASAP7_75t_SL
set clock_max_skew    20
set clock_max_slew    60

# Sign-off holds the registers on port paths within 30 ps of their mean
# arrival. Delay cells go in front of a slice's clock pin until the mean of
# its slow and fast errors is no more than half this window early.
set slice_aim_window  10

# The aim times the clock on estimated wires, which put the top's registers
# later against the slices than the routed layout does. Each clock and corner
# gets the routed less the estimated mean error of the layout that made the
# offset, in the aim's own late SS and early FF terms: core_clk from run
# signoff-3.1-1, where the slices were 13.6 ps early at SS with no step, and
# ring_clk from run tracking-2.
set slice_aim_offset  {
    core_clk {SS 5.2 FF -8.7}
    ring_clk {SS -1.1 FF -4.0}
}

# Clock buffers leave a row whose cells fill more than this share of a
# 10 um window for the emptiest row within reach.
set clock_row_share   0.30
set clock_row_reach   4
set clock_row_window  10.0

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

set post_setup_margin 10
set post_hold_margin  10
set hold_cells        HB*xp67_ASAP7_75t_R
set hold_buffer_share 40

# The old destination is selected after P0, so no operand bit forks ahead of
# its register and no port takes hold cells of its own. The opcode and valid
# trees keep their trunks free of hold delay.
set port_hold_ports   {}
set port_hold_cells   {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set hold_guard_ports  {iss_opcode iss_valid}
set hold_guard_pins   {u_operand_stage.g_group*.opcode_p0*/D}

# A guard leaf of more gates than this takes the strong cell. A small leaf
# is SLVT too, because a BUFx2 of RVT put 37 ps on the issue valid's path to
# the far P0 clock gates, whose enable has the least time of any port path.
set guard_leaf_loads       4
set guard_leaf_cell        BUFx4f_ASAP7_75t_SL
set guard_leaf_strong_cell BUFx6f_ASAP7_75t_SL

# Clock reconvergence credit that the hand-off SDC of FF gives up on each
# port class, in ps, as the timer gives it on the routed top (make
# port-credit, runs credit-1 and credit-2). Hold repair asks it of the
# class's paths on top of the margin, and FF binds, since the same delay
# cells give more than SS gives up. An input's delay counts from a reference register whose clock
# path the timer does not credit, so the input classes lose nothing. The
# layout stages pass it to the SDC, as ::port_hold_credit, and the sessions
# that report timing or write the hand-off SDCs do not, so that they time
# the budgets themselves. Placement reads it too: with the credit in the
# repair sessions alone, the top placed and routed differently.
# Hold that the top's repair asks beyond the margin at the slice clock pins
# and at the P4 registers, in ps, so that the delay of the boundary's hold
# goes on the top's side, where the local broadcast to the slice under its
# lane group and the P3 to P4 paths have setup to spare. In the slice the
# same delay sat on every bc_table and rc_data pin, the far ones too, and
# held the slice to +7.6 ps at SS (run signoff-3.0-3). The layout stages
# pass it to the SDC as ::boundary_hold_aim, like the port credit, and the
# sessions that report timing or write the hand-off SDCs do not. Under the
# SDC's own name it had reached every session that reads these settings,
# the hand-off SDCs among them (run signoff-3.0-4). With 15 ps the bc_table
# class kept 9.5 ps over its budget at FF (run signoff-3.0-6).
set hold_boundary_aim 20

# Clock reconvergence credit that the hand-off SDC of SS gives up at setup
# on the result ports, in ps (check-handoff-sdc of run signoff-3.0-4, where
# res_data kept +18 ps with the project's SDC and missed by 29.2 ps with the
# hand-off one). The layout stages pass it to the SDC as ::port_setup_credit.
set setup_port_credit {
    res 48
}

set hold_port_credit {
    res      23
    lr_in    0
    lr_out   17
    ring_in  0
    ring_out 9
    scan_in  0
    scan_out 23
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The planning route of the placed top held every layer to 65% of its
# tracks. The final route gets the router's full capacity and must end with
# no overflow.
set final_route_adjustment 0.0
set route_iterations       100

# A detailed route that has not closed in this time stops with its markers.
set route_time_limit       5400

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Plain fillers in each threshold voltage, so that the implant layers of a
# row stay whole. Decap cells carry M1 shapes that can break spacing to wires
# already routed.
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# SLVT cells outside the clock trees go to LVT and then to RVT, and LVT
# cells to RVT, and every path left under the kept slack at SS takes its
# cells back one class, never past the class that a cell was routed in
# (Kafue-PERM specification, section 11). The kept slack leaves 10 ps over
# the 15 ps that each level must keep at sign-off. The stage times the
# layout on sign-off's own extraction, so every path keeps the same slack.
set threshold_steps            {L SL R L}
set threshold_keep_slack       25.0
