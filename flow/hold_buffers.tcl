# Hold buffer count

set corners {ss ff}
source flow/load.tcl
source flow/scan_rules.tcl
set clock_tree_built 1
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "8_final"}]
load_stage $stage
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_values
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$layout_dir/hold_buffers.txt"}]

# Time the extracted wires at each corner where a SPEF is given, else the placement estimate
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
} elseif {[info exists ::env(HOLD_ESTIMATE)] && $::env(HOLD_ESTIMATE) eq "global_routing"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Tell a hold buffer from its name, which the repair gives it
proc hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"}]
}

# Follow a net back through buffers to the pin that launches it
proc launch_pin {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Sort every hold buffer into the class of the endpoint of the worst fast-corner hold path
# through it: an SI pin, an SRAM pin, a port at either end, or another register pin
set classes {scan sram port register}
set counts [dict create scan 0 sram 0 port 0 register 0]
set masters [dict create]
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set path [lindex [find_timing_paths -scenes ff -path_delay min -through [get_pins [$inst getName]/A]] 0]
    set class register
    if {$path ne ""} {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        if {[get_property $end is_port] || [get_property $start is_port]} {
            set class port
        } else {
            set end_inst [[sta::sta_to_db_pin $end] getInst]
            if {[[$end_inst getMaster] isBlock]} {
                set class sram
            } elseif {[get_property $end lib_pin_name] eq "SI"} {
                set class scan
            }
        }
    }
    dict incr counts $class
    dict incr masters [[$inst getMaster] getName]
}

# Count cells as placement counts them, without taps, fill and macros
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
}

# Count scan hops, and those whose two flops hang on different clock nets
set hops 0
set split_hops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set source [launch_pin $net]
    if {$source eq "" || [[$source getInst] findITerm CLK] eq "NULL"} continue
    incr hops
    if {[[[$source getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr split_hops
    }
}

set out [open $report_file w]
set total [tcl::mathop::+ {*}[dict values $counts]]
puts $out "stage $stage, $cells cells, $total hold buffers"
foreach class $classes {
    puts $out [format "%-9s %6d" $class [dict get $counts $class]]
}
puts $out "scan hops $hops, $split_hops between flops on different clock nets"
dict for {master count} $masters {
    puts $out [format "master %-24s %6d" $master $count]
}
close $out

# Report the worst hold paths of each class at the fast corner
set flops [get_cells -filter "ref_name =~ SDF*"]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
set endpoints [dict create \
    scan [get_pins -of_objects $flops -filter "lib_pin_name == SI"] \
    sram [get_pins -of_objects $macros -filter "direction == input"] \
    register [get_pins -of_objects $flops -filter "lib_pin_name == D"] \
    port [all_outputs]]
set paths_file [file rootname $report_file]_paths.txt
file delete $paths_file
foreach class $classes {
    set pins [dict get $endpoints $class]
    puts "hold: [llength $pins] $class endpoints"
    foreach corner $corners {
        report_checks -scenes $corner -path_delay min -to $pins -group_path_count 200 -endpoint_path_count 1 \
            -sort_by_slack -format end >> $paths_file
    }
    report_checks -scenes ff -path_delay min -to $pins -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded >> $paths_file
}
report_checks -scenes ff -path_delay min -from [all_inputs] -group_path_count 3 -format full_clock_expanded >> $paths_file
report_corners "hold: $stage"

# Write the hold slack of every endpoint within 50 ps at either corner, for comparison with sign-off
if {[info exists ::env(HOLD_SLACKS)]} {
    set slack_of [dict create]
    foreach corner $corners {
        foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 50] {
            set pin [get_full_name [get_property $path endpoint]]
            dict set slack_of $pin $corner [get_property $path slack]
        }
    }
    set out [open $::env(HOLD_SLACKS) w]
    dict for {pin figures} $slack_of {
        set row [list $pin]
        foreach corner $corners {
            lappend row [expr {[dict exists $figures $corner] ? [format %.2f [dict get $figures $corner]] : ""}]
        }
        puts $out [join $row \t]
    }
    close $out
    puts "hold: [dict size $slack_of] endpoint slacks written to $::env(HOLD_SLACKS)"
}
puts "hold: [join [split [string trim [exec cat $report_file]] \n] {; }]"
