# Setup paths of a routed stage

source flow/load.tcl
set clock_tree_built 1
load_stage $::env(PATHS_STAGE)
set_propagated_clock [all_clocks]
read_spef $layout_dir/$::env(PATHS_STAGE).spef
set out $::env(PATHS_OUT)

# Write every clk endpoint within 100 ps with its slack and the path's hold buffers
set table [open $out.tsv w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
    set holds 0
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        incr cells
        if {[string match hold* [get_full_name [get_property $pin instance]]]} {
            incr holds
        }
    }
    puts $table [join [list [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] \
        [format %.2f [get_property $path slack]] $cells $holds] \t]
}
close $table

# Write the worst paths with their clock trees
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $out.rpt
puts "paths: wrote $out.tsv and $out.rpt"
