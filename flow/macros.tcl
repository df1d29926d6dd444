# Macro placement

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Keep x on the site grid and y on the common row and M4 track grid, so macro pins land on tracks
proc snap_x {x direction} {
    global core_left site_width
    set steps [expr {($x - $core_left) / $site_width}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$core_left + $steps * $site_width}]
}

proc snap_y {y} {
    global macro_y_step
    return [expr {$macro_y_step * round($y / $macro_y_step)}]
}

# Place one macro and report where it landed
proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro: %-48s %-4s at %8.3f %8.3f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# Measure a macro
proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# Check that each macro sits in the unit that owns it
foreach {master unit count} {
    fakeram_256x64 *ref* 4
    fakeram_256x128 *cur* 2
    fakeram7_64x28 *table* 2
    fakeregfile_128x64 *overlap* 2
} {
    set found [macros_of $master]
    if {[llength $found] != $count} {
        error "floorplan: expected $count $master, found [llength $found]"
    }
    foreach inst $found {
        if {![string match $unit [$inst getName]]} {
            puts "floorplan: warning, [$inst getName] is not inside a [string trim $unit *] unit"
        }
    }
}

# Pairs face a shared channel. The west macro of a pair is mirrored so that its pins,
# on the left edge in the library, face east into the channel.
set channels {}

# Place the reference pair at the south-west corner, two banks a column. Macros never abut,
# because their edge supply pins and obstructions on M4 then break the spacing rules.
lassign [macros_of fakeram_256x64] bank0 bank1 bank2 bank3
set width [width_of $bank0]
set height [height_of $bank0]
set west_x $core_left
set east_x [snap_x [expr {$west_x + $width + $reference_channel_width}] up]
set upper_y [expr {$macro_y_step * ceil(($core_bottom + $height + 2 * $macro_halo) / $macro_y_step)}]
place_at $bank1 $west_x $core_bottom MY
place_at $bank0 $west_x $upper_y MY
place_at $bank3 $east_x $core_bottom R0
place_at $bank2 $east_x $upper_y R0
lappend channels [list [expr {$west_x + $width}] $east_x [expr {$upper_y + $height}]]
set reference_right [expr {$east_x + $width}]

# Place the current pair east of it, with the segment fetch in its channel
lassign [macros_of fakeram_256x128] current0 current1
set width [width_of $current0]
set height [height_of $current0]
set west_x [snap_x [expr {$reference_right + 2 * $macro_halo}] up]
set east_x [snap_x [expr {$west_x + $width + $channel_width}] up]
place_at $current0 $west_x $core_bottom MY
place_at $current1 $east_x $core_bottom R0
lappend channels [list [expr {$west_x + $width}] $east_x [expr {$core_bottom + $height}]]
set current_right [expr {$east_x + $width}]
set band_top [expr {$core_bottom + $height}]

# Place the open-row store near the east edge, leaving room for the output unit beside the edge.
# Where that leaves too narrow a row west of the store, the store moves east.
lassign [macros_of fakeregfile_128x64] store0 store1
set width [width_of $store0]
set height [height_of $store0]
set narrowest [expr {$row_min_width + 2 * $macro_halo}]
set west_x [expr {$core_right - $east_gap - 2 * $width - $channel_width}]
if {$west_x - $current_right < $narrowest} {
    set west_x [expr {$current_right + $narrowest}]
}
set west_x [snap_x $west_x up]
set east_x [snap_x [expr {$west_x + $width + $channel_width}] up]
if {$core_right - $east_x - $width < $narrowest} {
    error "floorplan: the core is too narrow for the open-row store"
}
place_at $store0 $west_x $core_bottom MY
place_at $store1 $east_x $core_bottom R0
lappend channels [list [expr {$west_x + $width}] $east_x [expr {$core_bottom + $height}]]
set store_left $west_x
set store_middle [expr {$core_bottom + $height / 2.0}]

# Place the noise tables over the blend lanes, between the current window and the overlap-add
lassign [macros_of fakeram7_64x28] table0 table1
set width [width_of $table0]
set height [height_of $table0]
set east_end [expr {$tables_to_core_edge ? $core_right : $store_left}]
set middle [expr {($current_right + $east_end) / 2.0}]
set west_x [snap_x [expr {$middle - $width - $channel_width / 2.0}] down]
set east_x [snap_x [expr {$west_x + $width + $channel_width}] up]
set table_y [snap_y [expr {($band_top + $core_top - $height) / 2.0}]]
place_at $table0 $west_x $table_y MY
place_at $table1 $east_x $table_y R0

# Keep global placement out of the channel mouths, where routes leave the channels
foreach channel $channels {
    lassign $channel left right top
    set blockage [odb::dbBlockage_create $block \
        [dbu [expr {$left + $macro_halo}]] [dbu [expr {$top - $mouth_depth}]] \
        [dbu [expr {$right - $macro_halo}]] [dbu [expr {$top + $mouth_depth}]]]
    $blockage setSoft
}
puts "floorplan: [llength $channels] channel mouths blocked"
