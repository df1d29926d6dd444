# Clock tree

set corners {ss ff}
source flow/load.tcl
source flow/scan_rules.tcl
load_stage 4_place
set block [ord::get_db_block]
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set start [clock seconds]

# Take the SRAM clock pins off the clock nets. The tree builder would put them on a macro
# tree of their own, clocked well before the registers, so they are hung on the register
# tree once it stands.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off for the tree"

# Build the trees, with the router's own options for the tree if the tool settings give any
set tree_options [expr {[info exists ::env(PNR_TREE_OPTIONS)] ? $::env(PNR_TREE_OPTIONS) : ""}]
clock_tree_synthesis {*}$tree_options
puts "cts: trees built at [expr {[clock seconds] - $start}] s"

# Tell whether a clock net reaches its port through buffers and inverters, without a clock gate
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Find the leaf buffers of each clock that drive registers and sit behind no gate
set leaves_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    set input [[$inst findITerm A] getNet]
    if {$registers == 0 || ![ungated $input]} continue
    dict lappend leaves_of [clock_root $input] $inst
}

# Hang each SRAM clock pin on a leaf buffer of its own, a copy of the nearest register leaf
# driven from the same net. The buffer stands just outside the macro edge that holds the pin.
set index 0
set sram_leaves {}
foreach entry $macro_clock_pins {
    lassign $entry iterm clock_net
    set port [[lindex [$clock_net getBTerms] 0] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves_of $port] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master sram_clock_leaf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - [dbu $macro_halo] - [$master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu $macro_halo]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_leaves $buffer
    puts [format "cts: %s/%s on %s, copied from %s %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$master getName] \
        [$nearest getName] [microns $nearest_distance]]
    incr index
}

# Stitch the chains again by clock leaf
source flow/scan_restitch.tcl

# Legalize the tree
detailed_placement
global_connect

# Read the constraints again, so that port budgets count from the mean clock arrival
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "cts: tree"

# Clock each SRAM ahead of the flops that write it. Its inputs need 50 ps of hold, which a
# flop's clock-to-output alone does not give when both are clocked together, so each SRAM
# leaf is moved up the tree, one buffer at a time, until the worst hold slack into its macro
# at either corner reaches the margin without hold buffers. Setup into the SRAMs has several
# hundred ps to spare.
for {set step 0} {$step < $sram_clock_steps} {incr step} {
    set moved 0
    foreach buffer $sram_leaves {
        set macro ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro [$iterm getInst]
            }
        }
        set pins [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
        set slack ""
        foreach corner $corners {
            set path [lindex [find_timing_paths -scenes $corner -path_delay min -to $pins] 0]
            if {$slack eq "" || [get_property $path slack] < $slack} {
                set slack [get_property $path slack]
            }
        }
        if {$slack >= $hold_margin} continue
        set input [$buffer findITerm A]
        set parent [driver_of [$input getNet]]
        if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
        set upper [[[$parent getInst] findITerm A] getNet]
        if {[llength [$upper getBTerms]] > 0} continue
        $input disconnect
        $input connect $upper
        puts [format "cts: %s moved up to %s, hold into %s was %.1f ps" [$buffer getName] \
            [$upper getName] [$macro getName] $slack]
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
}
report_corners "cts: SRAM clocks"

# Repair slew and load, setup at the slow corner and hold at both
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
tighten_input_hold
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "cts: repair done at [expr {[clock seconds] - $start}] s"

# Legalize and tie new cells to the supplies
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Report timing, skew and size
set report $layout_dir/5_cts_timing.txt
report_clock_latency -scenes ss > $report
report_clock_latency -scenes ff >> $report
report_clock_skew >> $report
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
}
report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
report_checks -scenes ff -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_design_area
report_corners "cts: repaired"

write_db $layout_dir/5_cts.odb
puts "cts: saved $layout_dir/5_cts.odb after [expr {[clock seconds] - $start}] s"
