# Global route

set corners {ss ff}
source flow/load.tcl
set clock_tree_built 1
load_stage 5_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use
set start [clock seconds]

# Keep M5 off the pin edge of every macro. Each M4 pin there ends 24 nm from a supply strap inside the
# macro, so only a wire along M4 reaches it cleanly, and a via dropped from M5 shorts to the strap.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_strip 0.1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x2 [$box xMax]
        set x1 [expr {$x2 - [dbu $pin_strip]}]
    } else {
        set x1 [$box xMin]
        set x2 [expr {$x1 + [dbu $pin_strip]}]
    }
    odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# Route, and stop on any overflow
set congestion $layout_dir/6_grt_congestion.rpt
global_route -congestion_report_file $congestion -verbose
puts "grt: routed at [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_corners "grt: routed"

# Repair on the global routes, rerouting what the repair touched
global_route -start_incremental
repair_design
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -global_routing
tighten_input_hold
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
read_sdc $sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion
puts "grt: repair done at [expr {[clock seconds] - $start}] s"

# Report timing and size
estimate_parasitics -global_routing
set report $layout_dir/6_grt_timing.txt
report_clock_skew > $report
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
}
report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
report_design_area
report_corners "grt: repaired"

check_spares 6_grt
write_db $layout_dir/6_grt.odb
puts "grt: saved $layout_dir/6_grt.odb after [expr {[clock seconds] - $start}] s"
