# Scan chain stitch by clock leaf

# The chains are stitched again once the tree stands, in the order of a walk down the tree, so
# that neighbouring flops in a chain hang on one leaf net or on sibling leaves. A hop between
# such flops sees little skew and keeps most of its clock path common, so it needs no hold
# buffer. The source sets block and uses the procs of flow/scan_rules.tcl.

# Tell a cell that passes the clock on, and name its clock input
proc tree_input {inst} {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        return CLK
    }
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
        return A
    }
    return ""
}

# Find the flops and tree cells that a clock net drives
proc tree_children {net} {
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        } elseif {[tree_input $inst] eq $pin} {
            lappend cells $inst
        }
    }
    return [list $flops $cells]
}

# Find the centre of the flops below a clock net
proc tree_centre {net} {
    global centre_of
    set name [$net getName]
    if {[dict exists $centre_of $name]} {
        return [dict get $centre_of $name]
    }
    lassign [tree_children $net] flops cells
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lassign [tree_centre [$iterm getNet]] x y below
                if {$below > 0} {
                    set sum_x [expr {$sum_x + $x * $below}]
                    set sum_y [expr {$sum_y + $y * $below}]
                    incr count $below
                }
            }
        }
    }
    set centre [expr {$count > 0 ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count] : {0 0 0}}]
    dict set centre_of $name $centre
    return $centre
}

# Walk down the tree from a clock net and append its flops to the order. At each net the flops
# and the subtrees are taken nearest first, from the last flop taken.
proc walk_tree {net} {
    global order position
    lassign [tree_children $net] flops cells
    set items {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend items [list flop $flop $x $y]
    }
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lassign [tree_centre [$iterm getNet]] x y below
                if {$below > 0} {
                    lappend items [list tree [$iterm getNet] $x $y]
                }
            }
        }
    }
    while {[llength $items] > 0} {
        lassign $position here_x here_y
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 2] - $here_x) + abs([lindex $item 3] - $here_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind object x y
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set position [list $x $y]
        } else {
            walk_tree $object
        }
    }
}

# Find the net that feeds the first SI of a chain, past the port buffer
proc chain_head {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Find the pin that takes the last QN of a chain, the port buffer's input where there is one
proc chain_tail {chain} {
    global block
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [driver_of [$port getNet]]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    return $port
}

# Order each clock's flops by the walk down its tree
set chains {}
foreach root [lsort -unique $scan_clock_of_chain] {
    set centre_of [dict create]
    set order {}
    set root_net [[$block findBTerm $root] getNet]
    set position [list 0 0]
    walk_tree $root_net
    set strips [llength [lsearch -all $scan_clock_of_chain $root]]
    puts "scan: $root tree holds [llength $order] flops in $strips chains"

    # Cut the order into the chains of this clock
    set index 0
    set total [llength $order]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {[lindex $scan_clock_of_chain $chain] ne $root} continue
        set first [expr {$index * $total / $strips}]
        set last [expr {($index + 1) * $total / $strips - 1}]
        dict set chains $chain [lrange $order $first $last]
        incr index
    }
}

# Check that the walk found every scan flop once. Spare flops are left out by name, since
# their clocks are tied and they belong to no chain; one that the walk reaches is counted and
# fails the check.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set found [llength [lsort -unique [concat {*}[dict values $chains]]]]
if {$found != $scan_flops} {
    error "scan: the clock trees reach $found of $scan_flops scan flops"
}

# Take every SI and chain end off its old net, and note the buffers that fed only them. Spare
# flops keep their tied SI.
set old_nets {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
}

# Stitch again. A chain that would end on a synchronizer's first stage takes the nearest
# earlier flop as its last.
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

    set net [chain_head $chain]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            $output connect $net
        }
    }
    set tail [chain_tail $chain]
    if {[$tail getNet] ne "NULL"} {
        lappend old_nets [[$tail getNet] getName]
    }
    $tail disconnect
    $tail connect $net
    puts "scan: chain $chain on $root restitched, [llength $flops] flops, last [[lindex $flops end] getName]"
}

# Remove buffers and nets that fed only the old chain
set removed 0
while {[llength $old_nets] > 0} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
        lappend old_nets [$input_net getName]
    }
}
puts "scan: removed $removed buffers of the old chains"
