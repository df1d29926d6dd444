# Routed ECO

set corners {ss ff}
source flow/load.tcl
set clock_tree_built 1
load_stage 7_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set start [clock seconds]

# Collect the signal nets that the router's checker marks
proc marked_nets {markers} {
    drt::check_drc -output_file $markers
    set marked {}
    set report [open $markers]
    foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
        if {[string match net:* $name]} continue
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $name ni $marked} {
            lappend marked $name
        }
    }
    close $report
    return $marked
}

# Route the marked nets again first, because extraction refuses a layout with shorts
set marked [marked_nets $layout_dir/7_eco_route_markers.rpt]
if {[llength $marked] > 0} {
    puts "eco: [llength $marked] nets marked after routing, routed again before timing"
    global_route -start_incremental
    foreach name $marked {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/7_eco_first_drc.rpt -verbose 1
}

# Time the routed wires
extract_wires $layout_dir/7_eco_first.spef
report_corners "eco: routed"
set marked [marked_nets $layout_dir/7_eco_markers.rpt]

# Find whether a corner misses setup, or hold by the margin above
tighten_input_hold
set setup_missed 0
set hold_missed 0
foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0} {
        set setup_missed 1
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < $eco_hold_margin} {
        set hold_missed 1
    }
}
puts "eco: [llength $marked] marked nets, setup missed $setup_missed, hold missed $hold_missed"

# Repair on the routed wires, and route again only what the repair and the markers touched
global_route -start_incremental
repair_design
if {$setup_missed} {
    repair_timing -setup -setup_margin 0
}
if {$hold_missed} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect
foreach name $marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/7_eco_drc.rpt -verbose 1
puts "eco: routed again at [expr {[clock seconds] - $start}] s"

# Check antennas, of which the technology LEF states no rules
set antennas [check_antennas -report_file $layout_dir/7_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Save before extraction, which drops the router's patches
check_spares 7_eco
write_db $layout_dir/7_eco.odb
puts "eco: saved $layout_dir/7_eco.odb after [expr {[clock seconds] - $start}] s"

# Report timing on extracted wires
extract_wires $layout_dir/7_eco.spef
set report $layout_dir/7_eco_timing.txt
report_clock_skew > $report
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
}
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_design_area
report_corners "eco: extracted"
