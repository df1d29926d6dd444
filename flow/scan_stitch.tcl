# Scan chain stitch

set block [ord::get_db_block]

source flow/scan_rules.tcl

# Order a set of flops as a U in each of several strips: down the west half, up the east half
proc order_by_location {flops strips} {
    set by_x [lsort -real -index 1 $flops]
    set count [llength $by_x]
    set chains {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set members [lrange $by_x $first $last]
        set half [expr {[llength $members] / 2}]
        set down [lsort -real -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set up [lsort -real -increasing -index 2 [lrange $members $half end]]
        set chain {}
        foreach entry [concat $down $up] {
            lappend chain [lindex $entry 0]
        }
        lappend chains $chain
    }
    return $chains
}

# Sort scan flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops_of $root [list $inst $x $y]
}
dict for {root flops} $flops_of {
    puts "scan: [llength $flops] flops on $root"
    if {$root ni $scan_clock_of_chain} {
        error "scan: flops on $root belong to no chain"
    }
}

# Cut each clock's flops into its chains
set chains {}
foreach root [lsort -unique $scan_clock_of_chain] {
    set strips [llength [lsearch -all $scan_clock_of_chain $root]]
    set ordered [order_by_location [dict get $flops_of $root] $strips]
    set index 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {[lindex $scan_clock_of_chain $chain] eq $root} {
            dict set chains $chain [lindex $ordered $index]
            incr index
        }
    }
}

# Stitch scan_in through SI and QN to scan_out. A chain that would end on a synchronizer's
# first stage takes the nearest earlier flop as its last.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [dict get $chains $chain]
    set root [lindex $scan_clock_of_chain $chain]
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {![first_stage [lindex $flops $last] $root]} break
    }
    if {$last < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $output connect $net
        }
    }

    # Keep the port buffer that the netlist has on scan_out, and move its input off the tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        $port disconnect
        $port connect $net
    }
    puts "scan: chain $chain on $root, [llength $flops] flops, last [[lindex $flops end] getName]"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        puts "scan: removed [$inst getName], a tie cell without loads"
        odb::dbInst_destroy $inst
    }
}
