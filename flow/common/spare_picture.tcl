# ==============================================================================
# spare_picture.tcl
# Placed layout with the spare cells marked
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ------------------------------------------------------------------------------
# Layout, dim
# ------------------------------------------------------------------------------

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Highlight group 3 is magenta and group 1 yellow.
set gates [select -type Inst -name spare_c* -highlight 3]
set ties  [select -type Inst -name spare_tie_c* -highlight 1]
puts "spare-picture: $gates spare gates and $ties ties of [$block getName] marked"
if {$gates == 0} {
    error "spare-picture: no spare gates in $::env(PICTURE_DEF)"
}

# Cluster labels
# A cluster is a few microns across, only a few pixels in the top's picture,
# so its name is written beside it, toward the middle of the die, where the
# edge cannot clip it.
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box yMax]
}
set y_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
dict for {cluster points} $clusters {
    set x_sum    0.0
    set y_bottom [$die yMax]
    set y_top    [$die yMin]
    foreach {x y_low y_high} $points {
        set x_sum    [expr {$x_sum + $x}]
        set y_bottom [expr {min($y_bottom, $y_low)}]
        set y_top    [expr {max($y_top, $y_high)}]
    }
    set x_label [expr {$x_sum / ([llength $points] / 3) / $dbu}]
    if {$y_top < $y_middle} {
        set position [list $x_label [expr {$y_top / double($dbu) + 0.5}]]
        set anchor   "bottom center"
    } else {
        set position [list $x_label [expr {$y_bottom / double($dbu) - 0.5}]]
        set anchor   "top center"
    }
    add_label -position $position -anchor $anchor -color magenta -size $::env(PICTURE_LABEL_SIZE) c$cluster
}

# The viewer only warns when it cannot write, so the file is looked for.
file delete -force $::env(PICTURE_FILE)
save_image -area $whole -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
    error "spare-picture: $::env(PICTURE_FILE) was not written"
}
