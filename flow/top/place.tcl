# ==============================================================================
# place.tcl
# Scan swap, port buffers, regions, placement and broadcast
# ==============================================================================

source $::env(TOP_FLOW)/settings.tcl
set out $::env(TOP_BUILD)

read_db $out/3_pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
set timing_driven 0
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
    read_liberty $::env(SLICE_LIB)
    set timing_driven 1
}
set ::port_hold_credit $hold_port_credit
set ::boundary_hold_aim $hold_boundary_aim
set ::port_setup_credit $setup_port_credit
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
source $::env(TOP_FLOW)/wire_rc.tcl
set_thread_count $pnr_threads
set_dont_use $dont_use
set_dont_use $register_barred_cells
source $::env(TOP_FLOW)/lanes.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# The shared swap keeps each flop's name, place and nets; SE joins scan_en
# here and SI is joined when the chains are stitched by place.
set scan_report $out/reports/4_scan_swap.txt
source $::env(COMMON_FLOW)/scan_swap.tcl

set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin ne "NULL"} {
        $pin connect $scan_enable
    }
}

# RVT result registers
set swapped 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![string match $rvt_registers $plain] || ![regexp {^(SDF\S+_ASAP7_75t_)(L|SL|R)$} $master -> stem]} {
        continue
    }
    if {![$inst swapMaster [$db findMaster ${stem}R]]} {
        error "$plain could not take ${stem}R"
    }
    incr swapped
}
if {$swapped == 0} {
    error "no register matches $rvt_registers"
}
puts "result registers: $swapped as RVT"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A port that reaches a slice pin with no cell of the top between them gets a
# buffer of its own, because the slice pin cannot be repaired from the top.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)} [$inst getName] -> index
        dict set slices $index $inst
    }
}

set core         [$block getCoreArea]
set core_left    [microns [$core xMin]]
set core_right   [microns [$core xMax]]
set core_bottom  [microns [$core yMin]]
set core_top     [microns [$core yMax]]
set strip_y      [expr {$core_top - $strip_rows * $row_height}]
set valid_top    [expr {$core_bottom + ($spine_rows - 1) * $row_height}]

set strip_buffers {}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [plain_name $bterm]
    if {$name in {core_clk ring_clk} || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set on_slice 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
            set on_slice 1
        }
    }
    if {!$on_slice} {
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set north [expr {$y > $strip_y}]
    if {$north} {
        set y [expr {$strip_y + $row_height}]
    } elseif {$x < $core_left} {
        set x [expr {$core_left + 1.0}]
    } else {
        set y [expr {$core_bottom + $row_height}]
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net]
    if {$north} {
        lappend strip_buffers [$block findInst [get_full_name $buffer]]
    }
    incr port_buffers
}
puts "port buffers: $port_buffers, [llength $strip_buffers] of them in the north strip"

# ------------------------------------------------------------------------------
# Regions from the data flow
# ------------------------------------------------------------------------------

proc make_region {name type boxes members} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
            [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    }
    foreach inst $members {
        $region addInst $inst
    }
    return $region
}

make_region north_strip EXCLUSIVE [list [list $core_left $strip_y $core_right $core_top]] $strip_buffers

set members {}
foreach inst [$block getInsts] {
    dict set members [plain_name $inst] $inst
}

proc take {pattern} {
    set found {}
    foreach name [dict keys $::members $pattern] {
        lappend found [dict get $::members $name]
        dict unset ::members $name
    }
    return $found
}

# The valid copy of each slice sits right under its bc_valid pin.
for {set index 0} {$index < $slice_count} {incr index} {
    set pin [[dict get $slices $index] findITerm bc_valid]
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lassign $valid_box width height
    set copy [take [format $valid_copy $index]]
    if {[llength $copy] != 1} {
        error "valid copy of slice $index: found [llength $copy] registers"
    }
    make_region valid_$index EXCLUSIVE \
        [list [list [expr {$x - $width / 2}] [expr {$valid_top - $height}] [expr {$x + $width / 2}] $valid_top]] $copy
}

set west {}
foreach pattern $west_patterns {
    lappend west {*}[take $pattern]
}
make_region west_logic EXCLUSIVE \
    [list [list $core_left $core_bottom [expr {$core_left + $west_width}] $valid_top]] $west
puts "west logic: [llength $west] cells"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_connect

# The placer buffers no nets: the broadcast is built by script below, and
# the rest is repaired from the legal places.
set options [list -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0]
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Two rows of grid clusters along the spine and one in the north strip; the
# channels between the slices have no rows. The byte cluster goes on the ring
# node's byte as global placement left it, and every cluster is fixed before
# the broadcast and the detailed placement work round it.
source $::env(COMMON_FLOW)/register_places.tcl
set ring [register_places ring $spare_ring_registers]

set spine_top [expr {$core_bottom + $spine_rows * $row_height}]
set spare_clusters {}
for {set column 0} {$column < $spare_spine_columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $spare_spine_columns}]
    foreach share {0.25 0.75} {
        lappend spare_clusters [list grid $x [expr {$core_bottom + $share * ($spine_top - $core_bottom)}]]
    }
}
for {set column 0} {$column < $spare_strip_columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $spare_strip_columns}]
    lappend spare_clusters [list grid $x [expr {($strip_y + $core_top) / 2}]]
}
lappend spare_clusters [list byte {*}[dict get $ring centroid]]
set spare_report $out/reports/4_spares.txt
source $::env(COMMON_FLOW)/spares.tcl

# ------------------------------------------------------------------------------
# Broadcast
# ------------------------------------------------------------------------------

# The lane groups are put back under their slices first, since each trunk's
# inverter goes next to its register. The trunks are built before the chains
# are stitched, so that the stitching sees the final places.
hold_lane_groups
build_broadcast
spine_lanes
detailed_placement

write_db  $out/4_1_global.odb
write_def $out/4_1_global.def
