# Hand-off views

set corners $::env(VIEW_CORNER)
source flow/load.tcl
set sdc $::env(VIEW_SDC)
set clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Extract the routed wires
set spef $layout_dir/views_$corners.spef
extract_wires $spef
report_corners "views: extracted"

# Write this corner's timing model
set liberty $handoff_dir/${design}_$corners.lib
write_timing_model -library_name ${design}_$corners $liberty
puts "views: wrote $liberty"

# Write the abstract and the parasitics once, in the slow session
if {$corners eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    file copy -force $spef $handoff_dir/$design.spef
    puts "views: wrote $handoff_dir/$design.lef and $handoff_dir/$design.spef"
}
