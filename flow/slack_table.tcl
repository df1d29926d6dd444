# Coefficient path slack table

source flow/load.tcl
set clock_tree_built 1
load_stage 8_final
set_propagated_clock [all_clocks]
extract_wires $layout_dir/8_final.spef

# Sort the D pins of the path's registers by stage: the forward transform's output register
# is stage 0, and the divider's registers take the stage of their index.
set stages [dict create]
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} continue
    if {[regexp {^u_block_pipe\.u_fdct_\w+\.coef_q\[} $name]} {
        set stage 0
        set group coef_q
    } elseif {[regexp {^u_block_pipe\.u_lane\d+\.st(\d+)_(\w+?_q)} $name -> stage register]} {
        set group st${stage}_$register
    } elseif {[regexp {^u_block_pipe\.u_lane\d+\.(div_\w+?_q)\[(\d+)\]} $name -> register stage]} {
        set group "$register\[$stage\]"
    } else {
        continue
    }
    dict lappend stages $stage [list $group $pin]
}

# Write each stage's registers and worst setup slack
set file $layout_dir/coef_path_slack.txt
set table [open $file w]
puts $table "Coefficient path, worst setup slack at the slow corner on extracted wires (ps)"
puts $table ""
puts $table [format "%-5s  %-58s  %5s  %8s  %s" Stage Registers Bits Slack "Worst endpoint"]
set worst_overall ""
foreach stage [lsort -integer [dict keys $stages]] {
    set groups {}
    set worst ""
    set worst_pin ""
    foreach entry [dict get $stages $stage] {
        lassign $entry group pin
        if {$group ni $groups} {
            lappend groups $group
        }
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst_overall eq "" || $worst < $worst_overall} {
        set worst_overall $worst
    }
    puts $table [format "%-5d  %-58s  %5d  %8.1f  %s" $stage [join [lsort $groups] " "] \
        [llength [dict get $stages $stage]] $worst $worst_pin]
}
puts $table ""
puts $table [format "Worst slack on the path: %.1f ps" $worst_overall]
close $table
puts "slack: stages 0 to [lindex [lsort -integer [dict keys $stages]] end], worst [format %.1f $worst_overall] ps, see $file"
