# Detailed route

set corners {ss ff}
source flow/load.tcl
set clock_tree_built 1
load_stage 6_grt
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

# Route on the global guides, with the router's own antenna cure
detailed_route -output_drc $layout_dir/7_route_drc.rpt -verbose 1
puts "route: routed at [expr {[clock seconds] - $start}] s"

# Check antennas. The technology LEF states no antenna rules, so this is expected to find none.
set antennas [check_antennas -report_file $layout_dir/7_route_antenna.rpt]
puts "route: $antennas antenna violations"

# Save before extraction, which drops the router's patches
check_spares 7_route
write_db $layout_dir/7_route.odb
puts "route: saved $layout_dir/7_route.odb after [expr {[clock seconds] - $start}] s"

# Leave any violations to the ECO stage, since extraction refuses a layout with shorts
set report [open $layout_dir/7_route_drc.rpt]
set violations [llength [regexp -all -inline {violation type:} [read $report]]]
close $report
if {$violations > 0} {
    puts "route: $violations violations left for the ECO stage, timing not extracted"
} else {
    # Report timing on extracted wires
    extract_wires $layout_dir/7_route.spef
    set report $layout_dir/7_route_timing.txt
    report_clock_skew > $report
    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack -format end >> $report
        report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack -format end >> $report
    }
    report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} >> $report
    report_corners "route: extracted"
}
