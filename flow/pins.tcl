# Pin placement

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Collect the ports of each group in name order
proc ports_of {groups} {
    set names {}
    foreach group $groups {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string index $group end] eq "_" ? [string match $group* $name] : $name eq $group} {
                lappend matched $name
            }
        }
        set names [concat $names [lsort -dictionary $matched]]
    }
    return $names
}

# Snap a coordinate to the nearest track of a layer
proc on_track {value layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set origin [microns $origin]
    set step [microns $step]
    return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# Find the macros on the west edge, which west pins cross on the upper layer
set west_macro_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box xMin]] - $macro_halo <= $core_left} {
        lappend west_macro_spans [list [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}

proc over_west_macro {y} {
    global west_macro_spans
    foreach span $west_macro_spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Place the west inputs from north to south over the whole edge
set names [ports_of $west_groups]
set top [expr {$core_top - $pin_edge_margin}]
set step [expr {($top - $core_bottom - $pin_edge_margin) / ([llength $names] - 1)}]
set index 0
foreach name $names {
    set y [expr {$top - $index * $step}]
    set layer [expr {[over_west_macro $y] ? $pin_layer_over_macro : $pin_layer_horizontal}]
    place_pin -pin_name $name -layer $layer -location [list 0 [on_track $y $layer]] -force_to_die_boundary
    incr index
}
puts "pins: [llength $names] on the west edge"

# Place the output stream on the east edge beside the open-row store
set names [ports_of $east_groups]
set bottom [expr {$store_middle - $pin_pitch * ([llength $names] - 1) / 2.0}]
set index 0
foreach name $names {
    set y [on_track [expr {$bottom + $index * $pin_pitch}] $pin_layer_horizontal]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
    incr index
}
puts "pins: [llength $names] on the east edge"

# Place the control port, clocks, resets and scan on the north edge, centred
set names [ports_of $north_groups]
set left [expr {$die_width / 2.0 - $pin_pitch * ([llength $names] - 1) / 2.0}]
set index 0
foreach name $names {
    set x [on_track [expr {$left + $index * $pin_pitch}] $pin_layer_vertical]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
    incr index
}
puts "pins: [llength $names] on the north edge"

# Check that every port has a side
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    } else {
        puts "pins: [$bterm getName] has no side"
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "pins: [expr {[llength [$block getBTerms]] - $placed}] ports left unplaced"
}
