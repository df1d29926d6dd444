# Causeway-TNR synthesis

lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# Read the slow libraries, LVT first for the units
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read the RVT buffers for the ports' driving cell alone
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the macros last, since their views are in ns
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read layers and outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells that scan or layout can't take
# DFFHQx4 and the other flops here have no scan twin. Scan flops are swapped in after the
# floorplan, and clock gates come only from the RTL's own instances.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    DHL* DLL* SDF* ICG*
}

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and constraints
read_rtl -top tnr -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc

# Leave margin for placement
# Synthesis keeps no margin of its own, so cell delays are derated 5% beyond the sign-off
# derate here. That costs about 1% of area and spares the layout most repair.
set_timing_derate -late 1.10 -cell_delay

# Synthesize
file mkdir $out
synthesize -stages $out/stages

# Write netlist and reports
write_netlist $out/tnr.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells by threshold flavour
set counts [dict create LVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    switch -regexp -- [get_property $cell ref_name] {
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        default { dict incr counts other }
    }
}
set total [expr [join [dict values $counts] +]]
set report [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-5s %7d" cells $total]
close $report
puts "synthesis: $total cells, SLVT [dict get $counts SLVT]"
