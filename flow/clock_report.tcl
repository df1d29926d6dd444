# Clock network and SRAM clock gate report

# On the final database and the routed extraction (7_eco.spef) at each corner: the clock network's buffers, gates and
# wire, and for every clock gate that drives an SRAM clock pin its drive, its place beside the pin,
# its clock arrival, the pin's slew, its enable's setup slack at SS and hold slack at both corners,
# and the worst hold slack into the inputs that the pin captures.

set corners {ss ff}
source flow/load.tcl
source flow/scan_rules.tcl
set clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_values
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$layout_dir/7_eco.spef"}]
foreach corner $corners {
    read_spef -corner $corner $spef
}
set report_file $layout_dir/clock_report.txt
set out [open $report_file w]

# Clock network: the cells that drive clock nets, and the wire of those nets
set buffers 0
set gates 0
set length 0
set nets 0
set masters [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr length [$wire getLength]
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
        incr gates
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        incr buffers
        dict incr masters $master
    }
}
puts $out [format "clock nets %d, wire %.1f um" $nets [microns $length]]
puts $out "clock buffers and inverters $buffers, clock gates $gates"
dict for {master count} $masters {
    puts $out [format "master %-24s %6d" $master $count]
}

# SRAM clock gates
puts $out ""
puts $out [format "%-58s %-20s %6s %8s %7s %8s %8s %8s %8s" gate master "um" "clk_ss" "slew" \
    "en_setup" "en_hold" "en_hold" "sram_hold"]
puts $out [format "%-58s %-20s %6s %8s %7s %8s %8s %8s %8s" "" "" "to pin" "ps" "ps" "ss ps" "ss ps" "ff ps" "ps"]
set worst_enable ""
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set macro_iterm ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_iterm $iterm
        }
    }
    if {$macro_iterm eq ""} continue
    incr count
    set name [$inst getName]
    set macro [$macro_iterm getInst]
    set clock_pin [[$macro_iterm getMTerm] getName]
    lassign [$macro_iterm getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set gate_clock [get_pins $name/CLK]
    set enable [get_pins $name/ENA]
    set arrival [lindex [get_property $gate_clock arrival_max_rise] 0]
    set slew [get_property [get_pins [$macro getName]/$clock_pin] slew_max]
    set setup [get_property [lindex [find_timing_paths -scenes ss -path_delay max -to $enable] 0] slack]
    set hold_ss [get_property [lindex [find_timing_paths -scenes ss -path_delay min -to $enable] 0] slack]
    set hold_ff [get_property [lindex [find_timing_paths -scenes ff -path_delay min -to $enable] 0] slack]
    # The inputs that this clock pin captures: a register file's port pins by their first letter
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    if {$clock_pin ne "clk"} {
        set own {}
        foreach pin $inputs {
            if {[string index [get_property $pin lib_pin_name] 0] eq [string index $clock_pin 0]} {
                lappend own $pin
            }
        }
        set inputs $own
    }
    set sram_hold ""
    foreach corner $corners {
        set slack [get_property [lindex [find_timing_paths -scenes $corner -path_delay min -to $inputs] 0] slack]
        if {$sram_hold eq "" || $slack < $sram_hold} {
            set sram_hold $slack
        }
    }
    if {$worst_enable eq "" || $setup < $worst_enable} {
        set worst_enable $setup
    }
    puts $out [format "%-58s %-20s %6.1f %8.1f %7.1f %8.1f %8.1f %8.1f %8.1f" $name [$master getName] \
        $distance $arrival $slew $setup $hold_ss $hold_ff $sram_hold]
}
puts $out "SRAM clock gates $count, worst enable setup slack at ss [expr {$worst_enable eq "" ? "none" : [format %.1f $worst_enable]}] ps"
close $out
puts "clock: [join [split [string trim [exec cat $report_file]] \n] {; }]"
