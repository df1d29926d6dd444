# ECO 01: read select for the second noise table

# The stage edits release 1.0's final routed database. Every instance and net is found by its
# kept register name, by a macro pin or by a port, never by a generated name or a position.
set corners {ss ff}
source flow/load.tcl
set clock_tree_built 1
set start_db $::env(ECO_START_DB)
set patched_netlist $::env(ECO_NETLIST)
read_db $start_db
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set start [clock seconds]
set prefix eco01

# Find a start instance or fail
proc start_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco01: no instance $name in the start database"
    }
    return $inst
}

# Find the net on an instance pin, or fail
proc pin_net {inst_name pin} {
    set iterm [[start_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco01: no net on $inst_name/$pin"
    }
    return [$iterm getNet]
}

# Find a register by its synthesized name, whatever suffix synthesis gave it
proc register {name {added ""}} {
    global register_of
    if {![info exists register_of]} {
        set register_of [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set full [$inst getName]
            set cut [string first {$_} $full]
            if {$cut > 0} {
                set base [string map {\\ {}} [string range $full 0 [expr {$cut - 1}]]]
                dict lappend register_of $base $full
            }
        }
    }
    if {$added ne ""} {
        dict lappend register_of $name $added
    }
    if {![dict exists $register_of $name] || [llength [dict get $register_of $name]] != 1} {
        error "eco01: register $name is not one instance of the start database"
    }
    return [lindex [dict get $register_of $name] 0]
}

# Find the net that an input port's buffer drives
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco01: no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "eco01: port $port has [llength $loads] loads, expected its input buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco01: port $port drives [[$buffer getMaster] getName], expected a buffer"
    }
    return [[$buffer findITerm Y] getNet]
}

# Name the instance whose output is the register's QN
proc qn {name} {
    return [pin_net [register $name] QN]
}

# Keep the new cells and nets, and every net that gains or loses a pin
set new_insts {}
set touched {}
proc touch {net} {
    global touched
    if {[lsearch -exact $touched [$net getName]] < 0} {
        lappend touched [$net getName]
    }
}

proc new_net {name} {
    global prefix
    set net [odb::dbNet_create [ord::get_db_block] ${prefix}_net_$name]
    if {$net eq "NULL"} {
        error "eco01: net ${prefix}_net_$name exists"
    }
    touch $net
    return $net
}

# Add a cell with its pins on nets, placed at an anchor for the legalizer
proc add_cell {name master pins {anchor ""}} {
    global new_insts prefix
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco01: no cell $master"
    }
    set full [expr {[string match {u_*} $name] ? $name : "${prefix}_$name"}]
    set inst [odb::dbInst_create $block $lib_master $full]
    if {$inst eq "NULL"} {
        error "eco01: instance $full exists"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$anchor ne ""} {
        $inst setLocation {*}$anchor
        $inst setPlacementStatus PLACED
    }
    lappend new_insts $inst

    # Let later edits find a new register as they find a start one
    set cut [string first {$_} $full]
    if {$cut > 0} {
        register [string range $full 0 [expr {$cut - 1}]] $full
    }
    return $inst
}

# Move a start pin onto another net
proc move_pin {inst_name pin net} {
    set iterm [[start_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc location_of {inst_name} {
    return [[start_inst $inst_name] getLocation]
}

# Take the name that synthesis of the patched RTL gives a register
set patched [open $patched_netlist]
set patched_text [read $patched]
close $patched
proc patched_register {name} {
    global patched_text
    set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $name]\\\$_\[A-Z_0-9\]+_)\\s"
    if {![regexp $pattern $patched_text -> full]} {
        error "eco01: synthesis of the patched RTL has no register $name"
    }
    return $full
}

# Record and remove the fill, so that the new cells find free sites
set fill_masters $fill_cells
set fill_record {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        lappend fill_record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
puts "eco01: removed [llength $fill_record] fill cells"

# Start the incremental global route before the netlist changes
global_route -start_incremental

# Nets of the start database
set regs_clock [pin_net [register u_regs.table_index_q\[0\]] CLK]
set regs_enable [pin_net [register u_regs.table_index_q\[0\]] SE]
set cross_clock [pin_net [register u_regs.nt_index\[0\]] CLK]
set cross_enable [pin_net [register u_regs.nt_index\[0\]] SE]
set pipe_clock [pin_net [register u_sequencer.pipe_nt_index\[0\]] CLK]
set pipe_enable [pin_net [register u_sequencer.pipe_nt_index\[0\]] SE]
set even_ram u_block_pipe.u_table_even.u_ram.u_ram
set odd_ram u_block_pipe.u_table_odd.u_ram.u_ram

# Register side: TABLE and SINGLE, written with the index
# The decode gives take and an NT_INDEX address in the idle port state, out of reset, as the
# index register's own enable does.
set regs_at [location_of [register u_regs.table_index_q\[0\]]]
set cfg_reset_n [qn u_cfg_reset.sync_stage2_q]
set address_high [new_net address_high]
set address_low [new_net address_low]
set address_armed [new_net address_armed]
set index_address [new_net index_address]
set index_take [new_net index_take]
set index_write [new_net index_write]
set index_hold [new_net index_hold]
set write_low [new_net write_low]
set index_read [new_net index_read]
add_cell address_high NOR3x1_ASAP7_75t_L [list A [port_net reg_addr\[7\]] B [port_net reg_addr\[6\]] C [port_net reg_addr\[5\]] Y $address_high] $regs_at
add_cell address_low NOR3x1_ASAP7_75t_L [list A [port_net reg_addr\[3\]] B [port_net reg_addr\[2\]] C [port_net reg_addr\[1\]] Y $address_low] $regs_at
add_cell address_armed NOR3x1_ASAP7_75t_L [list A [port_net reg_addr\[0\]] B [qn u_regs.port_armed_q] C $cfg_reset_n Y $address_armed] $regs_at
add_cell index_address AND4x1_ASAP7_75t_L [list A $address_high B $address_low C $address_armed D [port_net reg_addr\[4\]] Y $index_address] $regs_at
add_cell index_take AND4x1_ASAP7_75t_L [list A $index_address B [qn u_regs.port_state_q\[0\]] C [qn u_regs.port_state_q\[1\]] D [port_net reg_req] Y $index_take] $regs_at
add_cell index_write AND2x2_ASAP7_75t_L [list A $index_take B [port_net reg_we] Y $index_write] $regs_at
add_cell index_hold INVx1_ASAP7_75t_L [list A $index_write Y $index_hold] $regs_at
add_cell write_low INVx1_ASAP7_75t_L [list A [port_net reg_we] Y $write_low] $regs_at
add_cell index_read AND2x2_ASAP7_75t_L [list A $index_take B $write_low Y $index_read] $regs_at

# Add the two field registers and their read-back into reg_rdata
foreach {field bit} {select 8 single 9} {
    set name [patched_register u_regs.table_${field}_q]
    set q_n [new_net table_${field}_n]
    set kept [new_net table_${field}_kept]
    set next [new_net table_${field}_next]
    add_cell table_${field}_kept NOR2x1_ASAP7_75t_L [list A $cfg_reset_n B $q_n Y $kept] $regs_at
    add_cell table_${field}_next AO22x1_ASAP7_75t_L [list A1 $index_write A2 [port_net reg_wdata\[$bit\]] B1 $index_hold B2 $kept Y $next] $regs_at
    add_cell $name SDFHx1_ASAP7_75t_L [list CLK $regs_clock SE $regs_enable D $next QN $q_n] $regs_at
    set rdata [register u_regs.reg_rdata\[$bit\]]
    set rdata_next [new_net rdata_${bit}_next]
    add_cell rdata_${bit}_next AO21x1_ASAP7_75t_L [list A1 $index_read A2 $kept B [pin_net $rdata D] Y $rdata_next] [location_of $rdata]
    move_pin $rdata D $rdata_next
}

# Clock side: copy the fields at the table accept, as the index is copied
set cross_at [location_of [register u_regs.nt_index\[0\]]]
set accept_low [new_net accept_low]
set accept [new_net accept]
set accept_n [new_net accept_n]
add_cell accept_low NOR2x1_ASAP7_75t_L [list A [qn u_regs.table_state_q\[0\]] B [qn u_regs.u_sync_table_req.sync_stage2_q] Y $accept_low] $cross_at
add_cell accept AND2x2_ASAP7_75t_L [list A $accept_low B [qn u_regs.table_state_q\[1\]] Y $accept] $cross_at
add_cell accept_n NAND2x1_ASAP7_75t_L [list A $accept_low B [qn u_regs.table_state_q\[1\]] Y $accept_n] $cross_at
foreach field {select single} {
    set name [patched_register u_regs.nt_$field]
    set q_n [new_net nt_${field}_n]
    set next [new_net nt_${field}_next]
    add_cell nt_${field}_next AOI22x1_ASAP7_75t_L [list A1 $accept A2 [qn u_regs.table_${field}_q] B1 $accept_n B2 $q_n Y $next] $cross_at
    add_cell $name SDFHx1_ASAP7_75t_L [list CLK $cross_clock SE $cross_enable D $next QN $q_n] $cross_at
}

# Sequencer: copy the fields with the index when a request is taken
set pipe_at [location_of [register u_sequencer.pipe_nt_index\[0\]]]
set request [new_net request]
set take_request [new_net take_request]
set take_request_n [new_net take_request_n]
add_cell request INVx1_ASAP7_75t_L [list A [qn u_regs.nt_req] Y $request] $pipe_at
add_cell take_request AND2x2_ASAP7_75t_L [list A $request B [qn u_sequencer.nt_busy_q] Y $take_request] $pipe_at
add_cell take_request_n NAND2x1_ASAP7_75t_L [list A $request B [qn u_sequencer.nt_busy_q] Y $take_request_n] $pipe_at
foreach field {select single} {
    set name [patched_register u_sequencer.pipe_nt_$field]
    set q_n [new_net pipe_${field}_n]
    set next [new_net pipe_${field}_next]
    add_cell pipe_${field}_next AOI22x1_ASAP7_75t_L [list A1 $take_request A2 [qn u_regs.nt_$field] B1 $take_request_n B2 $q_n Y $next] $pipe_at
    add_cell $name SDFHx1_ASAP7_75t_L [list CLK $pipe_clock SE $pipe_enable D $next QN $q_n] $pipe_at
}
set select_n [[ord::get_db_block] findNet ${prefix}_net_pipe_select_n]
set single_n [[ord::get_db_block] findNet ${prefix}_net_pipe_single_n]

# Table writes: each table's write enable gated by SINGLE and TABLE
# The router may have buffered the shared write enable apart for each table, so each gate takes
# its own table's net.
set even_at [location_of $even_ram]
set odd_at [location_of $odd_ram]
set select [new_net select]
add_cell select INVx2_ASAP7_75t_L [list A $select_n Y $select] $pipe_at
set even_write [new_net even_write]
set odd_write [new_net odd_write]
add_cell even_write OA21x2_ASAP7_75t_L [list A1 $single_n A2 $select_n B [pin_net $even_ram we_in] Y $even_write] $even_at
add_cell odd_write OA21x2_ASAP7_75t_L [list A1 $single_n A2 $select B [pin_net $odd_ram we_in] Y $odd_write] $odd_at
move_pin $even_ram we_in $even_write
move_pin $odd_ram we_in $odd_write

# Odd table: a register read enables it and sets its address, as for the even table
set read_n [qn u_sequencer.pipe_nt_re]
set read [new_net read]
add_cell read INVx1_ASAP7_75t_L [list A $read_n Y $read] $odd_at
set odd_enable [new_net odd_enable]
add_cell odd_enable OR2x2_ASAP7_75t_L [list A [pin_net $odd_ram ce_in] B $read Y $odd_enable] $odd_at
move_pin $odd_ram ce_in $odd_enable
for {set bit 0} {$bit < 6} {incr bit} {
    set index [new_net odd_index_$bit]
    set address [new_net odd_address_$bit]
    add_cell odd_index_$bit INVx1_ASAP7_75t_L [list A [qn u_sequencer.pipe_nt_index\[$bit\]] Y $index] $odd_at
    add_cell odd_address_$bit AO22x1_ASAP7_75t_L [list A1 $read A2 $index B1 $read_n B2 [pin_net $odd_ram addr_in\[$bit\]] Y $address] $odd_at
    move_pin $odd_ram addr_in\[$bit\] $address
}

# Read data: TABLE picks the word on its way to the sequencer's read register
# The even word reaches each read register through one pin of its next-state gate, found by
# walking back from the register's D input. Lane reads keep the even word as before.
proc cone_pins {net depth} {
    set pins {}
    if {$depth == 0} {
        return $pins
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        return $pins
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
            lappend pins {*}[cone_pins [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $pins
}

for {set bit 0} {$bit < 28} {incr bit} {
    set even_word [pin_net $even_ram rd_out\[$bit\]]
    set odd_word [pin_net $odd_ram rd_out\[$bit\]]
    set target [register u_sequencer.nt_rdata\[$bit\]]
    set entries {}
    foreach iterm [cone_pins [pin_net $target D] 3] {
        if {[$iterm getNet] eq $even_word} {
            lappend entries $iterm
        }
    }
    if {[llength $entries] != 1} {
        error "eco01: the even word's bit $bit enters $target at [llength $entries] pins"
    }
    set entry [lindex $entries 0]
    set chosen [new_net word_$bit]
    add_cell word_$bit AO22x1_ASAP7_75t_L [list A1 $select_n A2 $even_word B1 $select B2 $odd_word Y $chosen] \
        [[$entry getInst] getLocation]
    set entry_inst [[$entry getInst] getName]
    set entry_pin [[$entry getMTerm] getName]
    touch $even_word
    $entry disconnect
    $entry connect $chosen
}
puts "eco01: [llength $new_insts] cells added, [llength $touched] nets touched"

# Stitch each new register into the chain of its neighbour, just ahead of it
foreach {field neighbour} [list \
        u_regs.table_select_q u_regs.table_index_q\[0\] \
        u_regs.table_single_q u_regs.table_index_q\[0\] \
        u_regs.nt_select u_regs.nt_index\[0\] \
        u_regs.nt_single u_regs.nt_index\[0\] \
        u_sequencer.pipe_nt_select u_sequencer.pipe_nt_index\[0\] \
        u_sequencer.pipe_nt_single u_sequencer.pipe_nt_index\[0\]] {
    set inst [start_inst [patched_register $field]]
    set next [register $neighbour]
    set scan_in [pin_net $next SI]
    [$inst findITerm SI] connect $scan_in
    touch $scan_in
    move_pin $next SI [[$inst findITerm QN] getNet]
    puts "eco01: [$inst getName] stitched ahead of $next"
}

# Place the new cells in free sites next to their anchors, with every start cell locked
set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
proc lock_start_cells {} {
    global new_names status_of
    set status_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] in $new_names} continue
        dict set status_of [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
proc unlock_start_cells {} {
    global status_of
    set block [ord::get_db_block]
    dict for {name status} $status_of {
        [$block findInst $name] setPlacementStatus $status
    }
}
proc place_new_cells {} {
    global new_names
    set block [ord::get_db_block]
    foreach name $new_names {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "eco01: $name has no anchor"
        }
    }
    lock_start_cells
    detailed_placement
    unlock_start_cells
    check_placement
}
place_new_cells
global_connect

# Repair fanout, slew and hold on the ECO's own nets only, with every other net and cell held
proc hold_the_rest {} {
    global touched new_names
    set held_nets {}
    foreach net [get_nets *] {
        if {[get_full_name $net] ni $touched} {
            lappend held_nets $net
        }
    }
    set held_cells {}
    foreach inst [get_cells *] {
        if {[get_full_name $inst] ni $new_names} {
            lappend held_cells $inst
        }
    }
    set_dont_touch $held_nets
    set_dont_touch $held_cells
    puts "eco01: [llength $held_nets] nets and [llength $held_cells] cells held for repair"
    return [list $held_nets $held_cells]
}
estimate_parasitics -placement
lassign [hold_the_rest] held_nets held_cells
report_corners "eco01: edited"
set before [llength [$block getInsts]]
repair_design
tighten_input_hold
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_dont_touch $held_nets
unset_dont_touch $held_cells

# Count the repair's cells as new cells and place them like the rest
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_of $name] || $name in $new_names} continue
    lappend new_names $name
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            touch [$iterm getNet]
        }
    }
}
puts "eco01: repair added [expr {[llength [$block getInsts]] - $before}] cells"
place_new_cells
global_connect

# Put back the start fill wherever no new cell stands
set new_boxes {}
foreach name $new_names {
    set box [[$block findInst $name] getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach entry $fill_record {
    lassign $entry name master x y orient
    set fill_master [$db findMaster $master]
    set width [$fill_master getWidth]
    set height [$fill_master getHeight]
    set covered 0
    foreach box $new_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $fill_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco01: [llength $fill_record] fill cells removed, $restored put back where they stood"

# Route the changed nets only
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/8_eco01_drc.rpt -verbose 1
puts "eco01: routed after [expr {[clock seconds] - $start}] s"

# Fill the gaps left beside the new cells
filler_placement $fill_cells
global_connect
check_placement

# Report timing on extracted wires
extract_wires $layout_dir/8_final.spef
set report $layout_dir/8_eco01_timing.txt
report_clock_skew > $report
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end >> $report
}
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_design_area
report_corners "eco01: extracted"

# Save the database, the DEF and the netlist without taps and fill
write_db $layout_dir/8_final.odb
write_def $layout_dir/8_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $layout_dir/8_final.v
set changed [open $layout_dir/8_eco01_nets.txt w]
puts $changed [join [lsort $touched] \n]
close $changed
puts "eco01: saved $layout_dir/8_final.odb, .def and .v, [llength $touched] nets changed, after [expr {[clock seconds] - $start}] s"
