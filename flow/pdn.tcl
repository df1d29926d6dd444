# Power grid

source flow/load.tcl
load_stage 2_scan
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid from rails, straps for the via stacks, and the mesh with the block's pins on top
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$m7_pitch / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch \
    -offset [expr {$m8_pitch / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch \
    -offset [expr {$m9_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Add M5 straps over the M4 supply pins of the large SRAMs
set large_macro_masters {}
foreach master $macro_masters {
    if {$master ni $small_macro_masters} {
        lappend large_macro_masters $master
    }
}
define_pdn_grid -name macros -macro -cells [join $large_macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Add denser and wider straps over the small macros
define_pdn_grid -name small_macros -macro -cells [join $small_macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid small_macros -layer M5 -width $small_strap_width -pitch $small_strap_pitch \
    -offset [expr {$small_strap_pitch / 2.0}]
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

pdngen

# Check that both nets reach every cell and macro
set_wire_values
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

write_db $layout_dir/3_pdn.odb
puts "pdn: saved $layout_dir/3_pdn.odb"
