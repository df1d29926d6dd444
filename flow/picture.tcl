# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

proc microns_of {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Show cells, wires, macros and pins without the supply grid. A marked picture, such as the
# spare islands', shows the marked instances without signal wires and fill, in the whole die.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.27}]
if {[info exists ::env(PICTURE_MARK)]} {
    select -type Inst -name $::env(PICTURE_MARK) -highlight 0
    set die [[ord::get_db_block] getDieArea]
    save_image -resolution $resolution \
        -area [list [microns_of [$die xMin]] [microns_of [$die yMin]] [microns_of [$die xMax]] [microns_of [$die yMax]]] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
        -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
} else {
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
}
