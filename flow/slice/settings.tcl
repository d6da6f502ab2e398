# ==============================================================================
# settings.tcl
# Settings of the slice layout, by stage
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

# Liberty of one corner: SS, TT or FF
proc corner_libs {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz \
                            INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                            OA_${vt}_${corner}_nldm_211120.lib.gz \
                            SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                            SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend libs $::platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    return $libs
}

set tap_cell    TAPCELL_ASAP7_75t_R
set buffer_cell BUFx2_ASAP7_75t_R
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICGx*DC*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set design             perm_slice
set core_utilization   0.52
set core_margin        0.540
set edge_grid          0.540
set tap_distance       25
set signal_layers      M2-M6
set clock_layers       M4-M6
set top_signal_layer   M6

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Eight bit-plane columns side by side, column 0 at the west edge. South pins
# use M3 and M5, west and east pins M4 and M6.
set plane_columns      8
set south_layers       {M3 M5}
set north_layers       {M5}
set side_layers        {M4}
set pin_depth          0.200
set pin_edge_keepout   1.080

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps sit on the kit's stock 5.4 um pitch, which leaves about 92% of the
# M5 and 84% of the M6 tracks to signals. At global route the table bits load
# M5 to about 48% and M6 only to 20%. The hot band, where the decode and first
# select draw the most current, gets a second M6 pair at 2.7 um over half the
# height. Every column gets a second M5 pair at 2.7 um, because at the power
# of the power-virus window the clock buffers of the P1 band along the south
# edge drop 0.58% through their rails and via stacks to the nearest pair, and
# a second M6 pair there changed nothing (run ir-window-3.0).
set strap_pitch        5.400
set m5_strap_width     0.120
set m5_strap_spacing   0.072
set m5_strap_offset    0.300
set m6_strap_width     0.288
set m6_strap_spacing   0.096
set m6_strap_offset    0.513
set hot_band_x         {0.0 1.0}
set hot_band_y         {0.25 0.75}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_map           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude       {*meta_q*}
set scan_chains        {core_clk {0 1 2 3} ring_clk {4}}
set scan_enable_port   scan_en
set scan_enable_leaf   24

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.60

# Sixteen grid clusters of spare cells, four by four, each in the middle of
# its sixteenth of the core, and a byte cluster on the ring node's byte and
# valid registers, whose place is taken from global placement (Kafue-PERM
# specification, section 19.7)
set spare_grid            {4 4}
set spare_ring_registers  {u_ring_node.out_data* u_ring_node.out_valid*}

# Three inverters in a grid cluster rather than four, because at 1.0 GHz
# the slice placed 10,700 to 11,300 cells, of which the planned mix's 324
# spares would have been up to 3.03%, over the share's limit of 3%. Three
# NAND2 rather than two, because the NAND2 stand last but the inverters in
# a cluster and at 0.833 ns a corner register was 15.15 um from one, over
# the limit of 15 um (run signoff-3.0-4). The slice now places about
# 12,100 cells, so the 325 spares are about 2.7%.
set spare_mix_counts      {grid inv 3 grid nand2 3}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# From the tree on, every stage times the slow corner and the fast one in one
# session, so that setup and hold are repaired together.
set repair_corners     {SS FF}

proc read_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19, so the estimate takes M5.
set clock_wire_layer   M5

# Every clock cell, gates included, is SLVT like the top's tree, so that the
# slices' registers and the top's stay together at every corner
# (Kafue-PERM specification, section 11).
set clock_class        SL
set clock_root_buffer  BUFx12f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Sign-off holds the registers on port paths within 30 ps of their mean
# arrival, and the clock pins to 60 ps of slew at TT; 60 ps at SS leaves
# about 40 at TT.
set clock_max_skew     25
set clock_max_slew     60

# Repair aims 5 ps over the 15 ps that the slice must keep at SS. The
# rc_data outputs carry hold delay for their budget, and a 10 ps aim left
# them at +10.4 ps.
set setup_margin       20
set hold_margin        10

# The routed slice's paths under this slack at SS take faster twins of their
# cells (Kafue-PERM specification, section 19.5).
set speed_up_slack     25

# Before the speed-up, the routed slice's SLVT data cells go to LVT and then
# to RVT, each with the twin of the same pins, and every path left under the
# kept slack at SS takes its cells back one class, as at the top (Kafue-PERM
# specification, section 19.5). The clock trees and the spares stay as they
# are.
set threshold_steps       {L SL R L}
set threshold_keep_slack  25.0

# With the hold budgets of the assembled block, about 1,200 ends need hold
# delay. Hold repair may use the kit's smaller delay cells, which the
# platform bars with every other *xp* cell; one does the work of three
# BUFx2. HB4 is left out: on an lr_in path it took 135 ps at SS for about
# 38 ps of hold at FF, and the path missed setup (run signoff-3.0-2).
set hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set hold_buffer_share  40

# Hold repair may size the bc_table port buffers into delay cells, as in
# release 2.0, since each drives at most 16 um to its P1 register (8.3 um
# at the median). Held, every table bit took a hold cell of its own behind
# or ahead of its port buffer, 1,024 a slice drawing 151.5 uW (run
# hold-3.1-1). The other port buffers stay held.
set resizable_port_buffers {bc_table*}

# Hold repair adds RVT cells alone, since an LVT or SLVT buffer gives the
# least delay for the most leakage. It had put 57 such BUFx2 on the routed
# slice of release 3.0 (run hold-3.1-0).
set hold_barred_cells  {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL}

# Registers keep the class of the scan swap through repair. Setup repair at
# global route gave 81 registers an LVT or SLVT twin, 54 of them the P3
# result registers, whose faster clock to output then took hold cells on
# every rc_data path and on the load-return chain's scan inputs, while
# rc_data kept +36.4 ps of setup at SS in sign-off (run hold-3.1-0). The
# speed-up after routing may still give a register a twin where hold keeps
# its margin.
set register_barred_cells {SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# No layer is derated: the placed trial route met its demand on every layer,
# at 49% on M3 and 48% on M5 at most.
set route_adjustment   0.0

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A route that has not closed within the hour is stopped with its markers.
set route_time_limit   3600

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# The LVT port buffers that repair left go to RVT as well, under the same
# kept slack, as the top's LVT cells do: 644 of them held 9.1 uW of the
# slice's 76.4 uW at SS in release 3.0 (make leakage, run release-3.0).
# Those on the load-return inputs keep their class, because the top's paths
# into them bind through the slice view while the slice's own budget for
# them is looser. Taken to RVT, they left those top paths +10.3 ps at SS,
# against +25.9 ps in release 3.0 (run extraction-3.1-2).
set threshold_port_classes  {L}
set threshold_port_kept     lr_in*

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Plain fillers only, because the decap cells carry M1 shapes that can break
# spacing to wires that are already routed. Each threshold voltage needs its
# own, so that the implant layers of a row stay whole.
set filler_cells       {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
