# Fill and final database

source flow/load.tcl
load_stage 7_eco

# Fill every gap in the rows and tie the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement

# Save the database, the DEF and the netlist without taps and fill
check_spares 8_final
report_spare_reach 8_final
write_db $layout_dir/8_final.odb
write_def $layout_dir/8_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $layout_dir/8_final.v
puts "finish: saved $layout_dir/8_final.odb, .def and .v"
