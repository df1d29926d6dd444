# Scan rules

# Find the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
set root_of_net [dict create]
proc clock_root {net} {
    global root_of_net
    set start [$net getName]
    if {[dict exists $root_of_net $start]} {
        return [dict get $root_of_net $start]
    }
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$root ne "" || $driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $input]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set root_of_net $start $root
    return $root
}

# Tell a synchronizer's first stage, which samples another clock's flop or a reset pin within two gates
proc first_stage {inst root} {
    global synchronizer_first_stage reset_ports
    if {[string match $synchronizer_first_stage [$inst getName]]} {
        return 1
    }
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set inputs {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $reset_ports} {
                    return 1
                }
            }
            set driver [driver_of $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} continue
            if {[$source findITerm CLK] ne "NULL" && [$source findITerm QN] ne "NULL"} {
                if {[clock_root [[$source findITerm CLK] getNet]] ne $root} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
        }
        set nets $inputs
    }
    return 0
}
