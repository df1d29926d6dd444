# Spare islands on a routed layout

source flow/settings.tcl
set def_in $::env(SPARE_DEF_IN)
set out_dir $::env(SPARE_OUT_DIR)
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : "none"}]
if {$fault ni {none clocked chained}} {
    puts "plant: unknown fault '$fault', expected none, clocked or chained"
    exit 1
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def_in
set block [ord::get_db_block]
puts "plant: read $def_in"

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Index the rows and what sits in each
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_in_row [dict create]
set fill_in_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[[$inst getMaster] getName] in $fill_cells} {
            dict lappend fill_in_row $y $inst
        } else {
            dict lappend cells_in_row $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Place a cell on the free or filled sites nearest to a point, and take out the fill under it
proc place_near {inst center_x center_y} {
    global rows cells_in_row fill_in_row row_height
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y row} $rows {
        set dy [expr {abs($y + $row_height / 2 - $center_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set spans [expr {[dict exists $cells_in_row $y] ? [dict get $cells_in_row $y] : {}}]
        lappend spans [list [$box xMax] [$box xMax]]
        set start [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            set x [expr {max($start, min($center_x - $width / 2, $left - $width))}]
            set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$x + $width <= $left} {
                set cost [expr {$dy + abs($x + $width / 2 - $center_x)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y [$row getOrient]]
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    if {$best eq ""} {
        error "plant: no room for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend cells_in_row $y [list $x [expr {$x + $width}]]
    set kept {}
    foreach fill [expr {[dict exists $fill_in_row $y] ? [dict get $fill_in_row $y] : {}}] {
        set box [$fill getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
            odb::dbInst_destroy $fill
        } else {
            lappend kept $fill
        }
    }
    dict set fill_in_row $y $kept
}

# Build the islands, unless the layout has islands of its own and a spare flop is named
set flop_name [expr {[info exists ::env(SPARE_FLOP)] ? $::env(SPARE_FLOP) : "spare_0_flop_0"}]
if {![info exists ::env(SPARE_FLOP)]} {
    # The spare flop is the scan twin that the swap gives the design's x1 flop.
    set flop_master [dict get $scan_twins DFFHQNx1]_ASAP7_75t_L
    set island_kinds [list inv INVx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
        flop $flop_master flop $flop_master]
    set island_centers {{0.30 0.75} {0.55 0.70} {0.80 0.25} {0.50 0.95}}
    set core [$block getCoreArea]
    set db [ord::get_db]
    set island 0
    foreach center $island_centers {
        lassign $center fraction_x fraction_y
        set center_x [expr {round([$core xMin] + $fraction_x * [$core dx])}]
        set center_y [expr {round([$core yMin] + $fraction_y * [$core dy])}]
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${island}_tie]
        set low [odb::dbNet_create $block spare_${island}_low]
        [$tie findITerm L] connect $low
        place_near $tie $center_x $center_y
        set counts [dict create]
        foreach {kind master} $island_kinds {
            dict incr counts $kind
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${island}_${kind}_[expr {[dict get $counts $kind] - 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            place_near $inst $center_x $center_y
        }
        set box [$tie getBBox]
        puts [format "plant: island %d at (%.1f, %.1f) um, %d cells on %s" $island \
            [microns [$box xMin]] [microns [$box yMin]] [expr {[llength $island_kinds] / 2 + 1}] [$low getName]]
        incr island
    }
}

# Find the scan flop of the design nearest to a cell, optionally one whose QN feeds another scan flop's SI
proc nearest_flop {target need_successor} {
    global block
    set target_box [$target getBBox]
    set best {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set successor ""
        if {$need_successor} {
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    set successor $iterm
                }
            }
            if {$successor eq ""} continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - [$target_box xMin]) + abs([$box yMin] - [$target_box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $successor]
        }
    }
    if {$best eq ""} {
        error "plant: no scan flop of the design to use near [$target getName]"
    }
    return [lrange $best 1 end]
}

# Put the fault on the first island's first flop, or on the named one
set spare [$block findInst $flop_name]
if {$spare eq "NULL"} {
    error "plant: no spare flop $flop_name"
}
if {$fault eq "clocked"} {
    lassign [nearest_flop $spare 0] neighbour
    set clock_net [[$neighbour findITerm CLK] getNet]
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect $clock_net
    puts "plant: [$spare getName] clocked from [$clock_net getName], the clock net of [$neighbour getName]"
} elseif {$fault eq "chained"} {
    lassign [nearest_flop $spare 1] previous successor
    set link [[$previous findITerm QN] getNet]
    set splice [odb::dbNet_create $block [$spare getName]_splice]
    [$spare findITerm SI] disconnect
    [$spare findITerm SI] connect $link
    [$spare findITerm QN] connect $splice
    $successor disconnect
    $successor connect $splice
    puts "plant: [$spare getName] spliced into the chain between [$previous getName] and [[$successor getInst] getName]"
}

# Fill the gaps left and tie every new cell to the supplies
filler_placement -prefix FILLER_REFILL_ $fill_cells
add_global_connection -net $power_net -pin_pattern "^$power_net$" -power
add_global_connection -net $ground_net -pin_pattern "^$ground_net$" -ground
global_connect
check_placement

# Save the DEF and the netlist without taps and fill, as the flow's final stage does
file mkdir $out_dir
write_def $out_dir/8_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out_dir/8_final.v
puts "plant: saved $out_dir/8_final.def and 8_final.v with fault '$fault'"
