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
# tree once it stands. A macro clock pin behind a clock gate of its own is found through the
# gate: the gate's clock input is taken off instead, and the gate is hung on the tree in the
# place of the pin's leaf.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}

# The clock gate that drives a macro clock pin alone from a clock net, or nothing
proc macro_clock_gate {iterm clock_nets} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
        return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        return ""
    }
    if {[[$gate findITerm CLK] getNet] ni $clock_nets} {
        return ""
    }
    return $gate
}

set macro_clock_pins {}
set gated_macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] in $clock_nets} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        } elseif {[set gate [macro_clock_gate $iterm $clock_nets]] ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend gated_macro_pins [list $iterm $gate [$gate_clock getNet]]
            $gate_clock disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off for the tree"
if {[llength $gated_macro_pins] > 0} {
    puts "cts: [llength $gated_macro_pins] SRAM clock gates taken off for the tree"
}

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

# Hang each SRAM clock gate in the place of its pin's leaf: on the net that drives the nearest
# register leaf from the same clock, just outside the macro edge that holds the pin.
foreach entry $gated_macro_pins {
    lassign $entry iterm gate clock_net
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
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK

    set macro_box [[$iterm getInst] getBBox]
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - [dbu $macro_halo] - $width}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu $macro_halo]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    lappend sram_leaves $gate
    puts [format "cts: %s/%s through %s, in the place of a copy of %s %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] \
        [$nearest getName] [microns $nearest_distance]]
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

# The clock input and output of an SRAM leaf: a buffer's, or a clock gate's
proc sram_leaf_pins {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return {CLK GCLK}
    }
    return {A Y}
}

# The inputs that a gated macro clock pin captures: on a register file, the read port's pins for
# its read clock and the write port's for its write clock; on an SRAM, all of them.
proc sram_port_pins {macro clock_pin pins} {
    set clock_pins 0
    foreach mterm [[$macro getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]]} {
            incr clock_pins
        }
    }
    if {$clock_pins < 2} {
        return $pins
    }
    set port [string index $clock_pin 0]
    set own {}
    foreach pin $pins {
        if {[string index [get_property $pin lib_pin_name] 0] eq $port} {
            lappend own $pin
        }
    }
    return $own
}

# Size each SRAM clock gate for its macro pin before it climbs: the smallest drive whose slew at
# the pin at the slow corner stays within the bound. The gate drives only that pin, from beside it,
# and an undersized gate's own delay would send it further up the tree than hold needs (run 19).
foreach gate $sram_leaves {
    if {[lindex [sram_leaf_pins $gate] 0] ne "CLK"} continue
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach size $sram_gate_sizes {
        set slew [get_property $pin slew_max]
        if {$slew <= $sram_gate_slew} break
        $gate swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        puts [format "cts: %s to %s, slew at %s was %.1f ps" [$gate getName] $size \
            [get_full_name $pin] $slew]
    }
    puts [format "cts: %s is %s, slew at %s %.1f ps" [$gate getName] [[$gate getMaster] getName] \
        [get_full_name $pin] [get_property $pin slew_max]]
}

# Clock each SRAM ahead of the flops that write it. Its inputs need 50 ps of hold, which a
# flop's clock-to-output alone does not give when both are clocked together, so each SRAM
# leaf is moved up the tree, one buffer at a time, until the worst hold slack into its macro
# at either corner reaches the margin without hold buffers. Setup into the SRAMs has several
# hundred ps to spare.
set sram_feeds [dict create]
for {set step 0} {$step < $sram_clock_steps} {incr step} {
    set moved 0
    foreach buffer $sram_leaves {
        lassign [sram_leaf_pins $buffer] input_pin output_pin
        set macro ""
        foreach iterm [[[$buffer findITerm $output_pin] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro [$iterm getInst]
                set macro_clock_pin [[$iterm getMTerm] getName]
            }
        }
        set pins [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
        if {$input_pin eq "CLK"} {
            set pins [sram_port_pins $macro $macro_clock_pin $pins]
        }
        set slack ""
        foreach corner $corners {
            set path [lindex [find_timing_paths -scenes $corner -path_delay min -to $pins] 0]
            if {$slack eq "" || [get_property $path slack] < $slack} {
                set slack [get_property $path slack]
            }
        }
        set target $hold_margin
        if {$input_pin eq "CLK"} {
            set target [expr {$hold_margin + $sram_gate_hold_extra}]
        }
        if {$slack >= $target} continue
        # A gate climbs through a feed buffer of its own once it has left its leaf (below)
        set climber $buffer
        set climber_pin $input_pin
        if {[dict exists $sram_feeds [$buffer getName]]} {
            set climber [dict get $sram_feeds [$buffer getName]]
            set climber_pin A
        }
        set input [$climber findITerm $climber_pin]
        set parent [driver_of [$input getNet]]
        if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
        set upper [[[$parent getInst] findITerm A] getNet]
        if {[llength [$upper getBTerms]] > 0} continue
        # A gate stays off the root buffer's net, whose wire would then run to the macro and slow
        # every branch of the tree (run 19)
        if {$input_pin eq "CLK"} {
            set grandparent [driver_of $upper]
            if {$grandparent ne "" && [llength [[[[$grandparent getInst] findITerm A] getNet] getBTerms]] > 0} continue
        }
        if {$input_pin eq "CLK"} {
            # A gate stands beside its macro, so on a net above its leaf its wire would run from the
            # middle of the tree to the macro and slow every branch below that net: in run 21 the
            # ports' registers under two such nets were clocked up to 51 ps after the mean. The gate
            # is fed instead by a buffer of its own, which takes the place of the parent buffer on
            # the net above and carries that wire alone; further climbs move the feed.
            set parent_inst [$parent getInst]
            lassign [$parent_inst getLocation] x y
            if {$climber eq $buffer} {
                set index [dict size $sram_feeds]
                set climber [odb::dbInst_create $block [[ord::get_db] findMaster $sram_gate_feed] \
                    sram_clock_feed_$index]
                # The net's name differs from the buffer's: with the same name, the sign-off's
                # extraction of run 23 left the twelve feed nets without parasitics.
                set feed_net [odb::dbNet_create $block sram_gate_clock_$index]
                $feed_net setSigType CLOCK
                [$climber findITerm Y] connect $feed_net
                $input disconnect
                $input connect $feed_net
                dict set sram_feeds [$buffer getName] $climber
                set input [$climber findITerm A]
            } else {
                $input disconnect
            }
            $input connect $upper
            $climber setLocation $x $y
            $climber setPlacementStatus PLACED
        } else {
            $input disconnect
            $input connect $upper
        }
        puts [format "cts: %s moved up to %s, hold into %s was %.1f ps" [$buffer getName] \
            [$upper getName] [$macro getName] $slack]
        incr moved
    }
    if {$moved == 0} break
    estimate_parasitics -placement
}
report_corners "cts: SRAM clocks"

# Even out the register tree again where the settings ask for it. The feeds of the climbing SRAM
# clock gates load shared nets high in the west half of the tree, which clocks the port
# registers below them late.
if {$even_tree_after_sram_clocks} {
    {*}$::env(PNR_TREE_EVEN)
    estimate_parasitics -placement
    report_corners "cts: tree evened"
}

# Repair slew and load, setup at the slow corner and hold at both
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement
tighten_input_hold
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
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

check_spares 5_cts
write_db $layout_dir/5_cts.odb
puts "cts: saved $layout_dir/5_cts.odb after [expr {[clock seconds] - $start}] s"
