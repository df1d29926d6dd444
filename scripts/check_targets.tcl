# Targets beside sign-off

source flow/settings.tcl

# Limits, which the environment can override to see a check fail
set starting_utilization_target 0.54
# The floorplan rounds the core to whole row pairs and the die width to a step, which moves the
# figure by up to 0.3 point either way. Once the die is frozen, it moves with the netlist instead,
# and it is held to half a point either side of the target.
set starting_utilization_below 0.003
set starting_utilization_above 0.003
set frozen_utilization_band 0.005
if {![info exists outline_frozen]} {
    set outline_frozen 0
}
if {[info exists ::env(TARGETS_OUTLINE_FROZEN)] && $::env(TARGETS_OUTLINE_FROZEN) ne ""} {
    set outline_frozen $::env(TARGETS_OUTLINE_FROZEN)
}
if {[info exists ::env(TARGETS_MAX_SLVT_SHARE)] && $::env(TARGETS_MAX_SLVT_SHARE) ne ""} {
    set max_slvt_share $::env(TARGETS_MAX_SLVT_SHARE)
}
if {[info exists ::env(TARGETS_STARTING_UTILIZATION)] && $::env(TARGETS_STARTING_UTILIZATION) ne ""} {
    set starting_utilization_target $::env(TARGETS_STARTING_UTILIZATION)
}

# Database and results
set stage $::env(TARGETS_STAGE)
if {$stage ni {floorplan layout}} {
    error "check-targets: unknown stage $stage"
}
set database $::env(TARGETS_DB)
set results [open $::env(TARGETS_RESULTS) a]
set failed 0

# Report one figure
proc result {status name detail} {
    global results failed
    puts "$status $name: $detail"
    puts $results "$status $name"
    if {$status eq "FAIL"} {
        incr failed
    }
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc size_of {box} {
    return [format "%.2f x %.2f um" [microns [$box dx]] [microns [$box dy]]]
}

# Tell cells that carry no logic
proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

puts "check-targets: reading $database for the $stage targets"
read_db $database
set block [ord::get_db_block]

# Starting utilization of the scan netlist and macros in the core
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {$area / $core_area}]
    set detail [format "%.1f%% of a %s core (die %s), sized at %.0f%%, target %.1f%%" \
        [expr {100 * $utilization}] [size_of $core] [size_of [$block getDieArea]] \
        [expr {100 * $core_utilization}] [expr {100 * $starting_utilization_target}]]
    set die [$block getDieArea]
    set die_size [list [format %.2f [microns [$die dx]]] [format %.2f [microns [$die dy]]]]
    if {!$outline_frozen} {
        result "NOT RUN" starting_utilization "$detail, not judged while the outline is open"
    } elseif {$die_size ne [list [format %.2f [lindex $frozen_die 0]] [format %.2f [lindex $frozen_die 1]]]} {
        result FAIL starting_utilization "$detail, die differs from the frozen [join $frozen_die { x }] um"
    } elseif {abs($utilization - $starting_utilization_target) < $frozen_utilization_band} {
        result PASS starting_utilization "$detail, frozen die"
    } else {
        result FAIL starting_utilization "$detail, frozen die, more than half a point from [expr {100 * $starting_utilization_target}]%"
    }
}

# Share of SLVT cells, leaving out taps, fill and decaps
if {$stage eq "layout"} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        result FAIL slvt_share "no logic cells in $database"
    } else {
        set share [expr {double($slvt) / $cells}]
        result [expr {$share <= $max_slvt_share ? "PASS" : "FAIL"}] slvt_share \
            [format "%.1f%%, %d SLVT of %d cells, at most %.0f%%" \
                [expr {100 * $share}] $slvt $cells [expr {100 * $max_slvt_share}]]
    }
}

close $results
exit [expr {$failed > 0}]
