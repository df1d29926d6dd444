# Placement

source flow/load.tcl
load_stage 3_pdn
set block [ord::get_db_block]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set start [clock seconds]

# Place once for the scan order
global_placement -density $place_density
puts "place: first placement took [expr {[clock seconds] - $start}] s"
source flow/scan_stitch.tcl

# Fix the spare islands of a base in place, after the chains are stitched so that no spare
# joins one
if {[info exists spare_kinds]} {
    place_spares
}

# Place again, driven by timing and routing, with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density
puts "place: global placement done at [expr {[clock seconds] - $start}] s"

# Buffer every port that switches, since sign-off wants no logic right at a port
buffer_ports

# Keep each port net on its buffer, since later timing repair may otherwise remap logic onto it
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net isSpecial] || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
    $net setDoNotTouch 1
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
puts "place: repair done at [expr {[clock seconds] - $start}] s"

# Legalize and tie new cells to the supplies
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Stop on any endpoint or port that the constraints leave untimed
check_setup -verbose > $layout_dir/4_place_setup.txt
if {[spare_setup_gaps $layout_dir/4_place_setup.txt] ne ""} {
    error "place: constraints leave gaps, see $layout_dir/4_place_setup.txt"
}

# Report timing and size
set report $layout_dir/4_place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} >> $report
report_design_area
report_worst_slack -max
report_tns

# Count cells by threshold flavour
set counts [dict create LVT 0 SLVT 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    switch -glob -- [$master getName] {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default { dict incr counts other }
    }
}
set slvt_share [expr {double([dict get $counts SLVT]) / $cells}]
puts [format "place: %d cells, LVT %d, SLVT %d (%.1f%%)" $cells \
    [dict get $counts LVT] [dict get $counts SLVT] [expr {100 * $slvt_share}]]
if {$slvt_share > $max_slvt_share} {
    puts "place: warning, SLVT share above [expr {100 * $max_slvt_share}]%"
}

# List the spares, and save the database and a DEF for the checks
check_spares 4_place
report_spare_reach 4_place
write_db $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
write_verilog -remove_cells [list $tap_cell] $layout_dir/4_place.v
puts "place: saved $layout_dir/4_place.odb, .def and .v after [expr {[clock seconds] - $start}] s"
