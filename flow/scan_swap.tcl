# Scan flop swap

source flow/load.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# Swap each flop for its twin, keeping its name and nets, with SE on the scan enable.
# The swap is by new instance, because the database swaps only masters with equal pins.
set swapped 0
set without_twin {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z_]+x\d)_(ASAP7_75t_\w+)$} $master_name -> base suffix]} continue
    if {![dict exists $scan_twins $base]} {
        if {[string match *DFF* $base]} {
            lappend without_twin "[$inst getName] $master_name"
        }
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_$suffix]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# List flops that stay without scan
set report [open $layout_dir/2_scan_no_twin.txt w]
foreach line $without_twin {
    puts $report $line
}
close $report
puts "scan: $swapped flops swapped, [llength $without_twin] without a scan twin"
foreach line [lrange $without_twin 0 19] {
    puts "scan: no twin for $line"
}

write_db $layout_dir/2_scan.odb
puts "scan: saved $layout_dir/2_scan.odb"
