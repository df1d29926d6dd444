# Spare cells

# Spare instances by name
proc spare_insts {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        }
    }
    return $spares
}

# One line a spare: master, place, status and every pin's net, then every spare tie net's pins.
# A load gained, a chain joined, a clock taken, a move or a resize each change this list.
proc spare_lines {block} {
    set lines {}
    set tie_nets {}
    foreach inst [spare_insts $block] {
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend pins "[[$iterm getMTerm] getName]=-"
                continue
            }
            if {[$net isSpecial]} continue
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
            if {[string match spare_* [$net getName]]} {
                lappend tie_nets [$net getName]
            }
        }
        lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]"
    }
    foreach name [lsort -unique $tie_nets] {
        set net [$block findNet $name]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend lines "net $name [llength [$net getBTerms]] ports [lsort $pins]"
    }
    return [lsort $lines]
}

# Write the spare list after a stage, and fail if a spare differs from the list of the placement
proc check_spares {stage} {
    global layout_dir spare_kinds
    if {![info exists spare_kinds]} {
        return
    }
    set block [ord::get_db_block]
    set lines [spare_lines $block]
    set file [open $layout_dir/spares_$stage.txt w]
    puts $file [join $lines \n]
    close $file
    set reference $layout_dir/spares_4_place.txt
    if {$stage eq "4_place"} {
        puts "spares: [llength [spare_insts $block]] spare cells listed in $layout_dir/spares_$stage.txt"
        return
    }
    set file [open $reference]
    set expected [split [string trimright [read $file] \n] \n]
    close $file
    set changed {}
    foreach line $expected {
        if {[lsearch -exact -sorted $lines $line] < 0} {
            lappend changed "was: $line"
        }
    }
    foreach line $lines {
        if {[lsearch -exact -sorted $expected $line] < 0} {
            lappend changed "now: $line"
        }
    }
    if {$changed ne ""} {
        puts [join [lrange $changed 0 19] \n]
        error "spares: [llength $changed] lines of the spare list differ after $stage from $reference"
    }
    puts "spares: [llength [spare_insts $block]] spare cells unchanged after $stage"
}

# Constraint gaps of check_setup -verbose, with the spare flops' own pins taken out. A spare
# flop's clock and data are tied low, so each spare flop must be listed as an unclocked
# register, and its pins as unconstrained endpoints; a spare flop missing from that list has
# been clocked, which fails as a gap of its own.
proc spare_setup_gaps {report} {
    global spare_kinds
    set block [ord::get_db_block]
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set unclocked {}
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
            lappend kept $line
            continue
        }
        set pin [string trim $line]
        if {$pin eq ""} continue
        if {[info exists spare_kinds] && [string match spare_* $pin]} {
            if {[string match "unclocked register*" $section]} {
                lappend unclocked [lindex [split $pin /] 0]
            }
            continue
        }
        lappend kept $line
    }
    if {![info exists spare_kinds]} {
        return [lsearch -all -inline -not -regexp $lines {^\s*$}]
    }
    set gaps {}
    foreach line $kept {
        if {![string match "Warning: There*" $line]} {
            lappend gaps $line
        }
    }
    if {[info exists spare_kinds]} {
        foreach inst [spare_insts $block] {
            if {[[$inst getMaster] isSequential] && [lsearch -exact $unclocked [$inst getName]] < 0} {
                lappend gaps "[$inst getName] is a spare flop with a clock"
            }
        }
    }
    return $gaps
}

# Place islands of spare cells on a grid over the standard-cell area, clear of the macros'
# halos. Each island's inputs are tied low by a tie cell of its own. The island's cells stand
# in two rows at the grid point, fixed before the timing-driven placement so that it places the
# logic around them.
proc place_spares {} {
    global spare_pitch spare_kinds spare_tie spare_clearance macro_halo row_height
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_lx [microns [$core xMin]]
    set core_ly [microns [$core yMin]]
    set core_ux [microns [$core xMax]]
    set core_uy [microns [$core yMax]]

    # Macro keep-outs, with the halo and a clearance
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set margin [expr {$macro_halo + $spare_clearance}]
        lappend keepouts [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
            [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
    }

    # Row orientations, and the fixed cells that a spare must not overlap, by row
    set orient_of_row [dict create]
    foreach row_object [$block getRows] {
        dict set orient_of_row [lindex [$row_object getOrigin] 1] [$row_object getOrient]
    }
    set fixed_of_row [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        dict lappend fixed_of_row [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Grid at the pitch, centred on the core, with its outer points at least 5 um inside
    set columns [expr {int(floor(($core_ux - $core_lx - 10.0) / $spare_pitch)) + 1}]
    set lines [expr {int(floor(($core_uy - $core_ly - 10.0) / $spare_pitch)) + 1}]
    set first_x [expr {($core_lx + $core_ux - ($columns - 1) * $spare_pitch) / 2}]
    set first_y [expr {($core_ly + $core_uy - ($lines - 1) * $spare_pitch) / 2}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters {}
    foreach kind [concat $spare_kinds [list $spare_tie]] {
        set master [[ord::get_db] findMaster $kind]
        if {$master eq "NULL"} {
            error "spares: no master $kind"
        }
        lappend masters $master
    }

    set island 0
    set skipped 0
    for {set row 0} {$row < $lines} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$first_x + $column * $spare_pitch}]
            set y [expr {$first_y + $row * $spare_pitch}]

            # Two rows of cells, about half the island's width each side of the point
            set width 0
            foreach master $masters {
                incr width [$master getWidth]
            }
            set half_width [expr {[microns $width] / 4 + 1.0}]
            set half_height [expr {1.5 * $row_height}]

            # Move a point that falls in a keep-out to the nearest clear place within a
            # quarter pitch, or leave it out
            set candidates [list [list $x $y]]
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                foreach candidate [list [list [expr {$kx0 - $half_width}] $y] [list [expr {$kx1 + $half_width}] $y] \
                        [list $x [expr {$ky0 - $half_height}]] [list $x [expr {$ky1 + $half_height}]]] {
                    lassign $candidate cx cy
                    if {abs($cx - $x) <= $spare_pitch / 4 && abs($cy - $y) <= $spare_pitch / 4} {
                        lappend candidates $candidate
                    }
                }
            }
            set found 0
            foreach candidate [lsort -real -index 2 [lmap candidate $candidates {
                    lassign $candidate cx cy
                    list $cx $cy [expr {hypot($cx - $x, $cy - $y)}]}]] {
                lassign $candidate cx cy
                if {$cx - $half_width < $core_lx + 1.0 || $cx + $half_width > $core_ux - 1.0 \
                        || $cy - $half_height < $core_ly + 1.0 || $cy + $half_height > $core_uy - 1.0} continue
                set clear 1
                foreach keepout $keepouts {
                    lassign $keepout kx0 ky0 kx1 ky1
                    if {$cx - $half_width < $kx1 && $cx + $half_width > $kx0 && $cy - $half_height < $ky1 && $cy + $half_height > $ky0} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr skipped
                continue
            }
            set x $cx
            set row_y [expr {$core_ly + $row_height * floor(($cy - $core_ly) / $row_height)}]

            # Create the tie cell and the island
            set tie_net [odb::dbNet_create $block "spare_${island}_low"]
            set cells {}
            set counts [dict create]
            foreach master $masters kind [concat $spare_kinds [list $spare_tie]] {
                if {$kind eq $spare_tie} {
                    set name "spare_${island}_tie"
                } else {
                    regexp {^([A-Z]+[0-9]*)} $kind -> base
                    set base [string tolower $base]
                    dict incr counts $base
                    set name "spare_${island}_${base}_[expr {[dict get $counts $base] - 1}]"
                }
                lappend cells [odb::dbInst_create $block $master $name]
            }

            # Place the cells left to right in two rows, each past any fixed cell in its way
            set half [expr {([llength $cells] + 1) / 2}]
            foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] offset {0 1} {
                set cell_y [dbu [expr {$row_y + $offset * $row_height}]]
                set cell_x [expr {[dbu [expr {$x - $half_width + 1.0}]] / $site_width * $site_width}]
                if {![dict exists $orient_of_row $cell_y]} {
                    error "spares: no row at [microns $cell_y] um"
                }
                set orient [dict get $orient_of_row $cell_y]
                set fixed [expr {[dict exists $fixed_of_row $cell_y] ? [dict get $fixed_of_row $cell_y] : {}}]
                foreach inst $part {
                    set width [[$inst getMaster] getWidth]
                    foreach span [lsort -integer -index 0 $fixed] {
                        lassign $span left right
                        if {$cell_x < $right && $cell_x + $width > $left} {
                            set cell_x [expr {($right + $site_width - 1) / $site_width * $site_width}]
                        }
                    }
                    $inst setOrient $orient
                    $inst setLocation $cell_x $cell_y
                    $inst setPlacementStatus LOCKED
                    incr cell_x $width
                }
            }

            # Tie every input low and keep the gates from repair
            foreach inst $cells {
                if {[[$inst getMaster] getName] eq $spare_tie} {
                    [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] connect $tie_net
                    $inst setDoNotTouch 1
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                if {![[$inst getMaster] isSequential]} {
                    $inst setDoNotTouch 1
                }
            }
            $tie_net setDoNotTouch 1
            incr island
        }
    }
    puts "spares: $island islands of [llength $spare_kinds] cells and a tie cell on a grid of $columns by $lines, $skipped points in macro keep-outs"
}

# After a metal-only ECO: every spare that the ECO did not use is as the base left it, and the
# tie nets have lost only the used spares' pins
proc check_spares_after_eco {used reference} {
    set file [open $reference]
    set expected {}
    foreach line [split [string trimright [read $file] \n] \n] {
        if {[lindex $line 0] in $used} continue
        if {[lindex $line 0] eq "net"} {
            set pins [lsearch -all -inline -not -regexp [lrange $line 4 end] "^([join $used |])/"]
            set line "net [lindex $line 1] [lindex $line 2] ports [lsort $pins]"
        }
        lappend expected $line
    }
    close $file
    set lines {}
    foreach line [spare_lines [ord::get_db_block]] {
        if {[lindex $line 0] ni $used} {
            lappend lines $line
        }
    }
    set changed {}
    foreach line [lsort $expected] {
        if {[lsearch -exact -sorted $lines $line] < 0} {
            lappend changed "was: $line"
        }
    }
    foreach line $lines {
        if {[lsearch -exact -sorted [lsort $expected] $line] < 0} {
            lappend changed "now: $line"
        }
    }
    if {$changed ne ""} {
        puts [join [lrange $changed 0 19] \n]
        error "spares: [llength $changed] lines of the unused spares differ from $reference"
    }
    puts "spares: [llength $used] spares used, the other [expr {[llength [spare_insts [ord::get_db_block]]] - [llength $used] + 1}] unchanged"
}

# Distance from each standard cell to the centre of the nearest island, weighted by cell area,
# written beside the spare list: the island count, the share within a few distances and the
# farthest cell
proc report_spare_reach {stage} {
    global layout_dir spare_kinds
    if {![info exists spare_kinds]} {
        return
    }
    set block [ord::get_db_block]
    set sums [dict create]
    foreach inst [spare_insts $block] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
        set box [$inst getBBox]
        dict lappend sums $island [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set centres {}
    dict for {island points} $sums {
        set sx 0.0
        set sy 0.0
        foreach point $points {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        lappend centres [list [microns [expr {$sx / [llength $points]}]] [microns [expr {$sy / [llength $points]}]]]
    }
    set distances {}
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e9
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set total [expr {$total + $area}]
        lappend distances [list $nearest $area [$inst getName] $x $y]
    }
    set distances [lsort -real -index 0 $distances]
    set shares {}
    foreach bound {8 12 13 20 25} {
        set within 0.0
        foreach entry $distances {
            if {[lindex $entry 0] > $bound} break
            set within [expr {$within + [lindex $entry 1]}]
        }
        lappend shares [format "%.1f%% within %d um" [expr {100 * $within / $total}] $bound]
    }
    set running 0.0
    set p95 0.0
    foreach entry $distances {
        set running [expr {$running + [lindex $entry 1]}]
        if {$running >= 0.95 * $total} {
            set p95 [lindex $entry 0]
            break
        }
    }
    lassign [lindex $distances end] farthest area name x y
    set line [format "spares: %d islands, %s, 95%% of the cell area within %.1f um, farthest %.1f um (%s at %.1f %.1f)" \
        [llength $centres] [join $shares {, }] $p95 $farthest $name $x $y]
    puts $line
    set file [open $layout_dir/spares_reach_$stage.txt w]
    puts $file $line
    close $file
}
