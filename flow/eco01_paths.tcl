# Slack of the paths that ECO 01 changes

set corners {ss ff}
source flow/load.tcl
set clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
read_spef $layout_dir/8_final.spef

# Collect the endpoints that the ECO changes, those of its new registers where they exist
set endpoints {}
foreach pattern {u_regs.reg_rdata\\\[8\\\]*/D u_regs.reg_rdata\\\[9\\\]*/D u_sequencer.nt_rdata*/D
        u_regs.table_select_q*/D u_regs.table_single_q*/D u_regs.nt_select*/D u_regs.nt_single*/D
        u_sequencer.pipe_nt_select*/D u_sequencer.pipe_nt_single*/D
        u_regs.table_index_q\\\[0\\\]*/SI u_regs.nt_index\\\[0\\\]*/SI u_sequencer.pipe_nt_index\\\[0\\\]*/SI
        u_block_pipe.u_table_even.u_ram.u_ram/we_in u_block_pipe.u_table_odd.u_ram.u_ram/we_in
        u_block_pipe.u_table_odd.u_ram.u_ram/ce_in u_block_pipe.u_table_odd.u_ram.u_ram/addr_in*} {
    lappend endpoints {*}[get_pins -quiet $pattern]
}
puts "paths: [llength $endpoints] endpoints"

# Report the worst setup and hold slack at each corner
set report [open $::env(PATHS_REPORT) w]
foreach corner $corners {
    foreach {side label} {max setup min hold} {
        set path [lindex [find_timing_paths -to $endpoints -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        set slack [get_property $path slack]
        set line [format "%s %s %.1f ps, %s to %s" $corner $label $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts "paths: $line"
        puts $report $line
    }
}
close $report
