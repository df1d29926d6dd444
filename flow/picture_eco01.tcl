# ECO 01 picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Highlight the ECO's cells around the noise tables, without the supply grid and the fill
foreach pattern {eco01_* u_regs.table_select_q* u_regs.table_single_q* u_regs.nt_select* u_regs.nt_single* \
        u_sequencer.pipe_nt_select* u_sequencer.pipe_nt_single*} {
    select -type Inst -name $pattern -highlight 0
}
save_image -resolution 0.08 -area {88 100 186 142} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
