# Floorplan

source flow/load.tcl
load_stage ""
set block [ord::get_db_block]

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^([A-Z]+x\d)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]
            && [dict exists $scan_twins $base]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_$suffix]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core to the row and track grid, with the die in the outline's ratio
# The die, not the core, has the outline's ratio, so the core is wider than
# that ratio by (2 aspect - 2) core_margin: solve h (aspect h + extra) = area.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set extra_width [expr {(2 * $aspect_ratio - 2) * $core_margin}]
set ideal_height [expr {(sqrt($extra_width ** 2 + 4 * $aspect_ratio * $core_area) - $extra_width) / (2 * $aspect_ratio)}]
set rows [expr {2 * int(round($ideal_height / (2 * $row_height)))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$width_step * round($aspect_ratio * $die_height / $width_step)}]
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $core_utilization}]]

# Keep the frozen die
if {$outline_frozen} {
    lassign $frozen_die die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    puts [format "floorplan: frozen die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" \
        $die_width $die_height $core_width $core_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place macros, taps and pins
source flow/macros.tcl
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
source flow/pins.tcl

# Report and save
report_design_area
write_db $layout_dir/1_floorplan.odb
puts "floorplan: saved $layout_dir/1_floorplan.odb"
