# ECO 02: table lock, in metal alone on the spare-cell base

# The stage rewires spare cells of the base's final routed database and adds, removes, moves and
# resizes nothing. Every start net is found from a kept register name, a port or a macro pin,
# and each logic net that it reuses is proved by the ports that it decodes.
set corners {ss ff}
source flow/load.tcl
source flow/scan_rules.tcl
set clock_tree_built 1
set start_db $::env(ECO_START_DB)
set patched_netlist $::env(ECO_NETLIST)
read_db $start_db
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

# Find a register by its synthesized name, whatever suffix synthesis gave it
proc register {name} {
    global register_of
    if {![info exists register_of]} {
        set register_of [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set full [$inst getName]
            set cut [string first {$_} $full]
            if {$cut > 0} {
                dict lappend register_of [string map {\\ {}} [string range $full 0 [expr {$cut - 1}]]] $inst
            }
        }
    }
    if {![dict exists $register_of $name] || [llength [dict get $register_of $name]] != 1} {
        error "eco02: register $name is not one instance of the start database"
    }
    return [lindex [dict get $register_of $name] 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco02: no net on [$inst getName]/$pin"
    }
    return [$iterm getNet]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco02: [$inst getName] drives no net"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Name the input port that a net carries through buffers, or nothing
proc port_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_inst $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [master_of $driver]]} {
            return ""
        }
        set net [pin_net $driver A]
    }
    return ""
}

# The loads of a net whose masters match a pattern, exactly one of them
proc one_load {net pattern what} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [master_of [$iterm getInst]]]} {
            lappend found [$iterm getInst]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "eco02: [llength $found] loads of [$net getName] match $what ($pattern)"
    }
    return [lindex $found 0]
}

# The input of a gate whose driver passes a test, exactly one of them
proc one_input {inst test what} {
    set found {}
    foreach net [input_nets $inst] {
        if {[uplevel 1 [list apply [list net $test] $net]]} {
            lappend found $net
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "eco02: [llength $found] inputs of [$inst getName] are $what"
    }
    return [lindex $found 0]
}

# The ports that a gate's inputs carry, sorted
proc input_ports {inst} {
    set ports {}
    foreach net [input_nets $inst] {
        lappend ports [port_of $net]
    }
    return [lsort $ports]
}

# The net on which an input port reaches the logic, below its buffer and hold buffers
proc port_logic_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        set logic 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|HB)} [master_of [$iterm getInst]]]} {
                set next [output_net [$iterm getInst]]
            } else {
                set logic 1
            }
        }
        if {$logic || $next eq ""} {
            return $net
        }
        set net $next
    }
    error "eco02: no logic below port $port"
}

# Keep every net that gains or loses a pin
set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco02_net_$name]
    if {$net eq "NULL"} {
        error "eco02: net eco02_net_$name exists"
    }
    touch $net
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Take the name that synthesis of the patched RTL gives a register
set patched [open $patched_netlist]
set patched_text [read $patched]
close $patched
proc patched_register {name} {
    global patched_text
    set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $name]\\\$_\[A-Z_0-9\]+_)\\s"
    if {![regexp $pattern $patched_text -> full]} {
        error "eco02: synthesis of the patched RTL has no register $name"
    }
    return $full
}

# Nets of the start database
# The table path starts at one AND gate of the take, the NT_DATA decode, the clk domain out of
# reset, ENABLE low, and the idle port out of cfg_clk reset. Its ENABLE input takes the new
# refusal term.
set enable_n [pin_net [register u_regs.ctrl_enable_q] QN]
set table_start [one_load $enable_n AND* "the table-path start"]
set enable [output_net [one_load $enable_n INV* "the ENABLE inverter"]]
set idle_gates {}
foreach iterm [[pin_net [register u_regs.port_state_q\[0\]] QN] getITerms] {
    set inst [$iterm getInst]
    if {[string match AND2* [master_of $inst]] && [pin_net [register u_regs.port_state_q\[1\]] QN] in [input_nets $inst]} {
        lappend idle_gates $inst
    }
}
if {[llength $idle_gates] != 1} {
    error "eco02: [llength $idle_gates] gates decode the idle port state"
}
set idle [output_net [lindex $idle_gates 0]]
set take_gate [one_load $idle AND3* "the take"]
if {[port_of [lindex [input_nets $take_gate] end]] ne "reg_req" && "reg_req" ni [input_ports $take_gate]} {
    error "eco02: the take gate [$take_gate getName] does not read reg_req"
}
set take [output_net $take_gate]
set idle_ready [one_input $table_start {
    set driver [driver_inst $net]
    expr {$driver ne "" && [string match AND2* [master_of $driver]] && $::idle in [input_nets $driver]}
} "the idle port out of reset"]
set take_data [one_input $table_start {
    set driver [driver_inst $net]
    expr {$driver ne "" && [string match AND2* [master_of $driver]] && $::take in [input_nets $driver]}
} "the take of NT_DATA"]
set data_decode [driver_inst [lindex [lsearch -all -inline -not -exact [input_nets [driver_inst $take_data]] $take] 0]]

# Address bits of the NT_DATA decode, each proved by its ports
set low_zero [one_input $data_decode {
    set driver [driver_inst $net]
    expr {$driver ne "" && [string match INV* [master_of $driver]]
        && [input_ports [driver_inst [pin_net $driver A]]] eq [list reg_addr\[0\] reg_addr\[1\]]}
} "reg_addr\[1:0\] = 0"]
set high_one [one_input $data_decode {
    set driver [driver_inst $net]
    expr {$driver ne "" && [string match INV* [master_of $driver]]
        && [string match OR4* [master_of [driver_inst [pin_net $driver A]]]]}
} "reg_addr\[7:4\] = 1"]
set high_gate [driver_inst [pin_net [driver_inst $high_one] A]]
set high_ports {}
set upper_zero ""
foreach net [input_nets $high_gate] {
    if {[port_of $net] ne ""} {
        lappend high_ports [port_of $net]
    } else {
        set upper_zero $net
    }
}
if {[lsort $high_ports] ne [list reg_addr\[5\] reg_addr\[6\] reg_addr\[7\]] || $upper_zero eq ""
        || ![string match INV* [master_of [driver_inst $upper_zero]]]
        || [input_ports [driver_inst [pin_net [driver_inst $upper_zero] A]]] ne [list reg_addr\[4\] reg_addr\[5\] reg_addr\[6\] reg_addr\[7\]]} {
    error "eco02: [$high_gate getName] is not the decode of reg_addr\[7:4\] = 1"
}
set bit3_low [one_input $data_decode {
    set driver [driver_inst $net]
    expr {$driver ne "" && [string match INV* [master_of $driver]] && [port_of [pin_net $driver A]] eq "reg_addr\[3\]"}
} "reg_addr\[3\] = 0"]
set bit2 ""
foreach net [input_nets [driver_inst [one_input $data_decode {
    set driver [driver_inst $net]
    expr {$driver ne "" && [string match OR3* [master_of $driver]]}
} "reg_addr\[2\] or the rest"]]] {
    if {[port_of $net] eq "reg_addr\[2\]"} {
        set bit2 $net
    }
}
if {$bit2 eq ""} {
    error "eco02: no reg_addr\[2\] in the NT_DATA decode"
}

# STATUS read select: the idle port, out of reset, at STATUS, as the busy bit reads it
set busy [output_net [one_load [pin_net [register u_regs.status_busy_q] QN] INV* "the busy inverter"]]
set busy_read [one_load $busy AO332* "the busy read"]
set status_at [pin_net $busy_read C1]
if {[pin_net $busy_read C2] ne $busy} {
    error "eco02: [$busy_read getName] does not read busy on C2"
}

# Port inputs below their hold buffers, and the cfg_clk reset
set write [port_logic_net reg_we]
set write_data [port_logic_net reg_wdata\[0\]]
set cfg_reset [pin_net [register u_cfg_reset.sync_stage2_q] QN]

# Register inputs that the ECO changes
set error_reg [register u_regs.reg_err]
set rdata0_reg [register u_regs.reg_rdata\[0\]]
set rdata2_reg [register u_regs.reg_rdata\[2\]]
foreach name {enable_n enable idle take idle_ready take_data low_zero high_one bit3_low bit2 status_at write write_data cfg_reset} {
    puts "eco02: $name on [[set $name] getName]"
}

# Spares by kind, nearest first to the register port
set port_at [[register u_regs.reg_err] getLocation]
set used {}
proc take_spare {kind} {
    global port_at used
    set best ""
    set best_distance 0
    foreach inst [spare_insts [ord::get_db_block]] {
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || [$inst getName] in $used} continue
        lassign [$inst getLocation] x y
        set distance [expr {hypot($x - [lindex $port_at 0], $y - [lindex $port_at 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco02: no spare $kind left"
    }
    lappend used [$best getName]

    # Free the spare from repair's hold and take its inputs off the tie
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
        $net setDoNotTouch 0
        $iterm disconnect
        touch $net
    }
    puts [format "eco02: %s for %s, %.1f um from the register port" [$best getName] $kind [microns $best_distance]]
    return $best
}

# Rewire a spare gate: its pins on nets, its output on a new net
proc gate {kind name pins} {
    set inst [take_spare $kind]
    set output [new_net $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    [$inst findITerm [expr {$kind eq "sdfh" ? "QN" : "Y"}]] connect $output
    return $output
}

# Start the incremental global route before the netlist changes
global_route -start_incremental

# LOCK register
set lock_gate [take_spare sdfh]
set lock_name [patched_register u_regs.table_lock_q]
set lock_n [new_net lock_n]
[$lock_gate findITerm QN] connect $lock_n
set lock [gate inv lock [list A $lock_n]]

# NT_LOCK decode: the idle port out of reset taking a request at 0x18
set bit23 [gate nor2 bit23 [list A $bit2 B $bit3_low]]
set high_low [gate and2 high_low [list A $high_one B $low_zero]]
set lock_address [gate and2 lock_address [list A $high_low B $bit23]]
set take_ready [gate and2 take_ready [list A $take B $idle_ready]]
set lock_take_n [gate nand2 lock_take_n [list A $take_ready B $lock_address]]
set lock_take [gate inv lock_take [list A $lock_take_n]]

# LOCK takes reg_wdata[0] on a write at 0x18, and clears in cfg_clk reset
set load_n [gate nand2 load_n [list A $lock_take B $write]]
set load [gate inv load [list A $load_n]]
set kept_n [gate aoi22 kept_n [list A1 $load A2 $write_data B1 $load_n B2 $lock]]
set lock_next [gate nor2 lock_next [list A $kept_n B $cfg_reset]]

# A table write is refused while LOCK is 1, as while ENABLE is 1. ENABLE enters the table
# decision at two gates: the table-path start, which takes its complement, and the gate that
# answers the taken request at once, which takes it beside the take.
set ready [gate aoi21 ready [list A1 $lock A2 $write B $enable]]
set refused [gate inv refused [list A $ready]]
foreach iterm [$table_start getITerms] {
    if {[$iterm getNet] eq $enable_n} {
        move_pin $table_start [[$iterm getMTerm] getName] $ready
    }
}
set answer_gates {}
foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && $take in [input_nets [$iterm getInst]]} {
        lappend answer_gates $iterm
    }
}
if {[llength $answer_gates] != 1} {
    error "eco02: [llength $answer_gates] gates read ENABLE beside the take"
}
set answer [[lindex $answer_gates 0] getInst]
move_pin $answer [[[lindex $answer_gates 0] getMTerm] getName] $refused

# reg_err is 0 for an access at 0x18
set error_next [pin_net $error_reg D]
set error_kept [gate and2 error_kept [list A $error_next B $lock_take_n]]
move_pin $error_reg D $error_kept

# Read-back: NT_LOCK bit 0 and STATUS bit 2
set read_lock [gate nor2 read_lock [list A $write B $lock_n]]
set rdata0_next [pin_net $rdata0_reg D]
set rdata0_n [gate aoi21 rdata0_n [list A1 $read_lock A2 $lock_take B $rdata0_next]]
set rdata0 [gate inv rdata0 [list A $rdata0_n]]
move_pin $rdata0_reg D $rdata0
set status_take [gate and2 status_take [list A $status_at B $take]]
set rdata2_next [pin_net $rdata2_reg D]
set rdata2_n [gate aoi21 rdata2_n [list A1 $read_lock A2 $status_take B $rdata2_next]]
set rdata2 [gate inv rdata2 [list A $rdata2_n]]
move_pin $rdata2_reg D $rdata2

# The LOCK flop: clock from the nearest cfg_clk leaf, scan enable from a flop there, and
# spliced into the cfg_clk chain ahead of that flop
lassign [$lock_gate getLocation] lock_x lock_y
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
    if {![string match SDF* [master_of $inst]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set root [clock_root $clock]
    if {$root ne "cfg_clk"} continue
    set driver [driver_inst $clock]
    lassign [$driver getLocation] x y
    set distance [expr {hypot($x - $lock_x, $y - $lock_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
set leaf [pin_net $nearest CLK]
[$lock_gate findITerm CLK] connect $leaf
touch $leaf
[$lock_gate findITerm SE] connect [pin_net $nearest SE]
touch [pin_net $nearest SE]
[$lock_gate findITerm D] connect $lock_next
[$lock_gate findITerm SI] connect [pin_net $nearest SI]
touch [pin_net $nearest SI]
move_pin $nearest SI $lock_n
$lock_gate rename $lock_name
puts [format "eco02: %s is LOCK, on leaf %s (driver %.1f um away), ahead of %s in the cfg_clk chain" \
    $lock_name [$leaf getName] [microns $nearest_distance] [$nearest getName]]

# Tie nets keep their hold
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [string match spare_*_low $name]} {
        $net setDoNotTouch 1
    }
}
puts "eco02: [llength $used] spares used, [llength $touched] nets touched"

# Route the changed nets only, with every other wire left in place
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/8_eco02_drc.rpt -verbose 1
puts "eco02: routed after [expr {[clock seconds] - $start}] s"

# Report timing on extracted wires, the ECO's own endpoints first
extract_wires $layout_dir/8_final.spef
set report $layout_dir/8_eco02_timing.txt
set endpoints [list [$lock_gate getName]/D [$error_reg getName]/D [$rdata0_reg getName]/D [$rdata2_reg getName]/D]
set file [open $report w]
close $file
foreach corner $corners {
    foreach delay {max min} {
        foreach endpoint $endpoints {
            report_checks -scenes $corner -path_delay $delay -to [get_pins $endpoint] -format full_clock_expanded >> $report
        }
        report_checks -scenes $corner -path_delay $delay -through [get_pins [$table_start getName]/*] -format end >> $report
    }
}
report_clock_skew >> $report
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
}
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
foreach corner $corners {
    foreach delay {max min} {
        set worst ""
        foreach endpoint $endpoints {
            set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -to [get_pins $endpoint]] 0]
            if {$path eq ""} {
                error "eco02: no $delay path to $endpoint at $corner"
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts [format "eco02: ECO endpoints at %s, %s slack %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
    }
}
report_corners "eco02: extracted"

# Save the database, the DEF, the netlist and the edit list
check_spares_after_eco $used $::env(SPARE_LIST)
write_db $layout_dir/8_final.odb
write_def $layout_dir/8_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $layout_dir/8_final.v
set file [open $layout_dir/8_eco02_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
set file [open $layout_dir/8_eco02_spares.txt w]
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst $lock_name]
    }
    lassign [$inst getLocation] x y
    puts $file [format "%s %s %.3f %.3f %.1f" $name [master_of $inst] [microns $x] [microns $y] \
        [microns [expr {hypot($x - [lindex $port_at 0], $y - [lindex $port_at 1])}]]]
}
close $file
puts "eco02: saved $layout_dir/8_final.odb, .def and .v, [llength $touched] nets changed, after [expr {[clock seconds] - $start}] s"
