# Floorplan and scan check

source flow/settings.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$layout_dir/4_place.def"}]
set passed 0
set failed 0

# Report one check
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Measure boxes in microns
proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
source flow/scan_rules.tcl
puts "check: $def"

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Check the outline and utilization
lassign $die die_left die_bottom die_right die_top
set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
result [expr {abs($ratio - $aspect_ratio) < 0.01}] outline [format "die %.2f x %.2f um, ratio %.3f" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio]
result [expr {$core_utilization <= 0.54}] utilization_setting "core sized at [expr {100 * $core_utilization}]%, at most 54%"
# Leave fill out, so that a final DEF is measured like a placed one
set used 0.0
foreach inst [concat $cells $macros] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$used / $core_area}]
if {$placed_utilization_of eq "rows"} {
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set cell_area 0.0
    foreach inst $cells {
        if {[[$inst getMaster] getName] in $fill_cells} continue
        lassign [box_of $inst] x0 y0 x1 y1
        set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set row_utilization [expr {$cell_area / $row_area}]
    result [expr {$row_utilization <= $max_placed_utilization}] utilization \
        [format "%.0f um2 of cells, %.1f%% of %.0f um2 of rows, at most %.0f%%; %.1f%% of the core with the macros" \
            $cell_area [expr {100 * $row_utilization}] $row_area [expr {100 * $max_placed_utilization}] [expr {100 * $utilization}]]
} else {
    result [expr {$utilization <= $max_placed_utilization}] utilization \
        [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_placed_utilization}]]
}

# Check that macros lie inside the core and apart, with the window pairs on the south edge
set bad {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
        lappend bad "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
    if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram_256x128} && abs($y0 - $core_bottom) > 1e-6} {
        set stacked 0
        foreach other $macros {
            lassign [box_of $other] ox0 oy0 ox1 oy1
            set gap [expr {$y0 - $oy1}]
            if {abs($ox0 - $x0) < 1e-6 && $gap > -1e-6 && $gap < 2 * $macro_halo + $macro_y_step
                    && abs($oy0 - $core_bottom) < 1e-6} {
                set stacked 1
            }
        }
        if {!$stacked} {
            lappend bad "[$inst getName] not in a column on the south edge"
        }
    }
}
result [expr {[llength $macros] == 10 && $bad eq ""}] macro_places "[llength $macros] macros [join $bad {, }]"

# Check that macro pins face the logic they connect to. Each macro's pins must face the
# partner across its pair's channel, and the macro as placed must not need clearly more wire
# to its cells than its mirror image would. Placement moves logic from run to run, so only a
# mirror image with under three quarters of the wire fails. Only nets of a few pins count, so
# that clocks and broadcast nets don't outweigh the macro's own data and address logic.
set bad {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set placed 0.0
    set mirrored 0.0
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [box_of $iterm] px0 py0 px1 py1
        set pin_x [expr {($px0 + $px1) / 2.0}]
        set pin_sum [expr {$pin_sum + $pin_x}]
        incr pin_count
        if {[llength [$net getITerms]] > 5} continue
        set mirror_x [expr {$x0 + $x1 - $pin_x}]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock]} continue
            lassign [box_of $cell] cx0 cy0 cx1 cy1
            set cell_x [expr {($cx0 + $cx1) / 2.0}]
            set placed [expr {$placed + abs($cell_x - $pin_x)}]
            set mirrored [expr {$mirrored + abs($cell_x - $mirror_x)}]
        }
    }
    set pin_side [expr {$pin_sum / max($pin_count, 1) < ($x0 + $x1) / 2.0 ? "west" : "east"}]
    set partner_side ""
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]
                || abs($oy0 - $y0) > 1e-6} continue
        if {$ox0 >= $x1 && $ox0 - $x1 <= 2 * $channel_width} { set partner_side east }
        if {$x0 >= $ox1 && $x0 - $ox1 <= 2 * $channel_width} { set partner_side west }
    }
    if {$partner_side ne "" && $pin_side ne $partner_side} {
        lappend bad "[$inst getName] ([$inst getOrient]) has pins $pin_side, away from its pair's channel"
    }
    if {$mirrored < 0.75 * $placed} {
        lappend bad [format "%s (%s) needs %.0f um to its logic, mirrored %.0f um" \
            [$inst getName] [$inst getOrient] $placed $mirrored]
    }
    puts [format "check: %s (%s) pins %s, %.0f um to its logic, mirrored %.0f um" \
        [$inst getName] [$inst getOrient] $pin_side $placed $mirrored]
}
result [expr {$bad eq ""}] macro_orientation [expr {$bad eq "" ? "every macro faces its channel and logic" : [join $bad {, }]}]

# Check that pairs face a channel of the planned width, with a soft blockage at each open mouth
set spans [dict create]
set pair_master [dict create]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne "MY"} continue
    foreach other $macros {
        if {[$other getOrient] ne "R0" || [[$other getMaster] getName] ne [[$inst getMaster] getName]} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 || $ox0 - $x1 > 2 * $channel_width || abs($oy0 - $y0) > 1e-6} continue
        set key [format "%.3f %.3f" $x1 $ox0]
        set bottom [expr {min($y0, $oy0)}]
        set top [expr {max($y1, $oy1)}]
        if {[dict exists $spans $key]} {
            lassign [dict get $spans $key] old_bottom old_top
            set bottom [expr {min($bottom, $old_bottom)}]
            set top [expr {max($top, $old_top)}]
        }
        dict set spans $key [list $bottom $top]
        dict set pair_master $key [[$inst getMaster] getName]
    }
}
set bad {}
dict for {key span} $spans {
    lassign $key left right
    lassign $span bottom top
    set width [expr {$right - $left}]
    set planned [expr {[dict get $pair_master $key] eq "fakeram_256x64" ? $reference_channel_width : $channel_width}]
    if {abs($width - $planned) > 1.0} {
        lappend bad [format "channel at %.1f um is %.2f um wide" $left $width]
    }
    if {$top - $bottom < 4 * $mouth_depth} continue
    foreach end [list $bottom $top] {
        if {abs($end - $core_bottom) < 1e-6 || abs($end - $core_top) < 1e-6} continue
        set mouth [list $left [expr {$end - $mouth_depth / 2}] $right [expr {$end + $mouth_depth / 2}]]
        set blocked 0
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft] && [overlap [box_of $blockage] $mouth]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend bad [format "channel at %.1f um has no soft blockage at %.1f um" $left $end]
        }
    }
}
if {$reference_channel_width == $channel_width} {
    set planned_widths "of about $channel_width um"
} else {
    set planned_widths "of about $channel_width um, the reference pair's $reference_channel_width um"
}
result [expr {[dict size $spans] == 4 && $bad eq ""}] channels [expr {$bad eq "" ? "[dict size $spans] channels $planned_widths, mouths blocked" : "[dict size $spans] channels, [join $bad {, }]"}]

# Check keep-outs: no cell or row within a macro's halo, and no row narrower than the tap rule allows
set bad {}
foreach inst $macros {
    set keepout [grow [box_of $inst] [expr {$macro_halo - 0.001}]]
    foreach cell $cells {
        if {[overlap [box_of $cell] $keepout]} {
            lappend bad "[$cell getName] within the halo of [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlap [box_of $row] $keepout]} {
            lappend bad "row [$row getName] within the halo of [$inst getName]"
        }
    }
}
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    if {$x1 - $x0 < $row_min_width} {
        lappend bad [format "row [$row getName] is %.2f um wide" [expr {$x1 - $x0}]]
    }
}
result [expr {$bad eq ""}] keepouts [expr {$bad eq "" ? "[llength [$block getRows]] rows clear of every halo" : [join [lrange $bad 0 9] {, }]}]

# Check pin sides
proc side_of {bterm} {
    global die_left die_bottom die_right die_top
    lassign [box_of $bterm] x0 y0 x1 y1
    if {$x0 <= $die_left + 1e-6} { return west }
    if {$x1 >= $die_right - 1e-6} { return east }
    if {$y1 >= $die_top - 1e-6} { return north }
    if {$y0 <= $die_bottom + 1e-6} { return south }
    return inside
}

proc group_of {name groups} {
    foreach group $groups {
        if {[string index $group end] eq "_" ? [string match $group* $name] : $name eq $group} {
            return $group
        }
    }
    return ""
}

set bad {}
set lowest [dict create]
set highest [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend bad "$name unplaced"
        continue
    }
    set side [side_of $bterm]
    set expected ""
    foreach {edge groups} [list west $west_groups east $east_groups north $north_groups] {
        if {[group_of $name $groups] ne ""} {
            set expected $edge
        }
    }
    if {$side ne $expected} {
        lappend bad "$name on the $side edge, expected [expr {$expected eq "" ? "none" : $expected}]"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] in $power_only_layers} {
                lappend bad "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
    set group [group_of $name $west_groups]
    if {$side eq "west" && $group ne ""} {
        lassign [box_of $bterm] x0 y0 x1 y1
        if {![dict exists $lowest $group] || $y0 < [dict get $lowest $group]} { dict set lowest $group $y0 }
        if {![dict exists $highest $group] || $y1 > [dict get $highest $group]} { dict set highest $group $y1 }
    }
}
for {set index 1} {$index < [llength $west_groups]} {incr index} {
    set upper [lindex $west_groups [expr {$index - 1}]]
    set lower [lindex $west_groups $index]
    if {[dict exists $lowest $upper] && [dict exists $highest $lower]
            && [dict get $lowest $upper] <= [dict get $highest $lower]} {
        lappend bad "west pins of $upper and $lower interleave"
    }
}
result [expr {$bad eq ""}] pin_sides [expr {$bad eq "" ? "[llength [$block getBTerms]] ports on their edges, west grouped [join $west_groups {, }] from north to south" : [join [lrange $bad 0 9] {, }]}]

# Check routing layers: signals up to M7, and M8 and M9 for the supplies alone with their pins on top
set bad {}
proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[layer_number $low] < [layer_number M1] || [layer_number $high] > [layer_number M7]} {
        lappend bad "routing range $range reaches beyond M1 to M7"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set layers {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
        foreach layer $power_only_layers {
            if {$layer ni $layers} {
                lappend bad "[$net getName] has no straps on $layer"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
                        lappend bad "[$net getName] pin on [[$shape getTechLayer] getName]"
                    }
                }
            }
        }
        if {[llength [$net getBTerms]] == 0} {
            lappend bad "[$net getName] has no pins"
        }
    }
}
set in_nets 0
set file [open $def]
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {$in_nets && [regexp "(ROUTED|NEW) ([join $power_only_layers |]) " $line -> word layer]} {
        lappend bad "a signal net routed on $layer: [string trim $line]"
    }
}
close $file
result [expr {$bad eq ""}] routing_layers [expr {$bad eq "" ? "signals $signal_layers, clocks $clock_layers, supplies on [join $power_only_layers { and }] with pins on $supply_pin_layer" : [join [lrange $bad 0 9] {, }]}]

# Check that every flop is a scan flop with SE on the scan enable, through any buffers
proc through_buffers {net} {
    set reached {}
    set nets [list $net]
    while {$nets ne ""} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend reached [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend reached [list pin $iterm]
            }
        }
    }
    return $reached
}

# Spare flops carry this prefix and are left out of the scan items, because their clock, data,
# scan input and scan enable are tied low so that they sit on no chain. Each must still have
# every input on a tie-low cell, and a chain that reaches one fails.
set spare_prefix spare_
set plain {}
set scan_flops {}
set spares {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && [string match $spare_prefix* [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
set enable_loads 0
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach reached [through_buffers $enable_net] {
    lassign $reached kind iterm
    if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]
            && ![string match $spare_prefix* [[$iterm getInst] getName]]} {
        incr enable_loads
    }
}

# Check that every spare flop input is tied low
set untied {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            lappend untied "[$inst getName] [[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}
set spare_detail ""
if {$spares ne ""} {
    set spare_detail ", [llength $spares] spare flops left out, [llength $untied] spare inputs not tied low"
    if {$untied ne ""} {
        append spare_detail " ([join [lrange $untied 0 4] {, }])"
    }
}
result [expr {$plain eq "" && $enable_loads == [llength $scan_flops] && $untied eq ""}] scan_flops \
    "[llength $scan_flops] scan flops, $enable_loads with SE on $scan_enable$spare_detail, [llength $plain] without scan [join [lrange $plain 0 4] {, }]"

# Check eight chains from scan_in to scan_out, one clock each, none ending on a first stage
set bad {}
set in_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set root [lindex $scan_clock_of_chain $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next ""
        foreach reached [through_buffers $net] {
            lassign $reached kind object
            if {$kind eq "port"} {
                if {[$object getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                set next [$object getInst]
            }
        }
        if {$ended || $next eq ""} break
        if {[dict exists $in_chain [$next getName]]} {
            lappend bad "chain $chain meets [$next getName] a second time"
            break
        }
        dict set in_chain [$next getName] $chain
        if {[string match $spare_prefix* [$next getName]]} {
            lappend bad "chain $chain reaches spare flop [$next getName]"
        } else {
            set clock [clock_root [[$next findITerm CLK] getNet]]
            if {$clock ne $root} {
                lappend bad "chain $chain holds [$next getName] on $clock"
            }
        }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        lappend bad "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [first_stage $last $root]} {
        lappend bad "chain $chain ends on a synchronizer first stage [$last getName]"
    }
    if {$length == 0} {
        lappend bad "chain $chain is empty"
    }
    puts "check: chain $chain on $root, $length flops"
}
set missing 0
foreach inst $scan_flops {
    if {![dict exists $in_chain [$inst getName]]} {
        incr missing
    }
}
if {$missing > 0} {
    lappend bad "$missing scan flops in no chain"
}
result [expr {$bad eq ""}] scan_chains [expr {$bad eq "" ? "$scan_chains chains hold all [llength $scan_flops] scan flops" : [join [lrange $bad 0 9] {, }]}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
