# Session setup

source flow/settings.tcl
set_thread_count $threads
file mkdir $layout_dir

# Read layers, cells and macros
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Read the slow corner, or the corners that the stage names, cells first for the units
if {![info exists corners]} {
    set corners ss
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [dict get $corner_libs $corner] {
        read_liberty {*}$scope $lib
    }
    foreach macro $macro_masters {
        read_liberty {*}$scope $lib_dir/$macro.lib
    }
}

# Spare cells of a layout whose settings name them
source flow/spares.tcl

# Load a saved stage, or the netlist when none is given
proc load_stage {stage} {
    global design netlist sdc layout_dir
    if {$stage eq ""} {
        read_verilog $netlist
        link_design $design
    } else {
        read_db $layout_dir/$stage.odb
    }
    read_sdc $sdc
}

# Set wire values for estimates and drop analysis
proc set_wire_values {} {
    global platform m8_resistance m9_resistance
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# Tighten the minimum input delays by the ports' extra hold margin, for repair only
proc tighten_input_hold {} {
    global port_hold_extra reset_ports
    set references [dict create]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {$name in $reset_ports} continue
        set path [lindex [find_timing_paths -from $port -path_delay min] 0]
        if {$path eq ""} continue
        set clock [get_property $path startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} continue
        set clock_name [get_full_name $clock]
        if {![dict exists $references $clock_name]} {
            dict set references $clock_name [at_mean_arrival $clock_name]
        }
        set_input_delay {*}[dict get $references $clock_name] -min [expr {-$port_hold_extra}] $port
    }
}

# Give the router's own hold repair options where the settings limit it to missed endpoints
proc hold_repair_options {} {
    global hold_repair_misses_only
    if {$hold_repair_misses_only} {
        return $::env(PNR_HOLD_MISSES_ONLY)
    }
    return {}
}

# Convert units
proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Find the macros of one master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# Report setup and hold slack at each corner, in ps
proc report_corners {stage} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage [$scene name] {*}$figures]
    }
}

# Extract the routed wires and hand them to the timer through a SPEF file
proc extract_wires {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
