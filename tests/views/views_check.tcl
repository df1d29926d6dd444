# Timing views read back

set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set figures_file $::env(VIEW_FIGURES)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]

# Read the abstract and this corner's model, and the buffer that drives the ports
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/tnr.lef
read_liberty $handoff_dir/tnr_$corner.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_verilog tests/views/tnr_chip.v
link_design tnr_chip
puts "views-check: $corner: read [llength [get_ports *]] wrapper ports, tnr master [[[[ord::get_db_block] findInst u_tnr] getMaster] getName]"

# Count the abstract's pins against the model's
set lef_pins 0
foreach terminal [[[[ord::get_db_block] findInst u_tnr] getMaster] getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
        incr lef_pins
    }
}
set model_pins [llength [get_pins u_tnr/*]]
puts "views-check: $corner: $lef_pins LEF pins, $model_pins model pins"

# Clocks as in the functional mode of the sign-off configuration
create_clock -name clk -period $::env(VIEW_CLK_PERIOD) [get_ports clk]
create_clock -name cfg_clk -period $::env(VIEW_CFG_CLK_PERIOD) [get_ports cfg_clk]
set_clock_uncertainty -setup $::env(VIEW_CLK_SETUP_UNCERTAINTY) [get_clocks clk]
set_clock_uncertainty -setup $::env(VIEW_CFG_CLK_SETUP_UNCERTAINTY) [get_clocks cfg_clk]
set_clock_uncertainty -hold $::env(VIEW_CLK_HOLD_UNCERTAINTY) [get_clocks clk]
set_clock_uncertainty -hold $::env(VIEW_CFG_CLK_HOLD_UNCERTAINTY) [get_clocks cfg_clk]
set_propagated_clock [all_clocks]

# Read each clock's insertion delay from the model, at the ideal edge that the model was written for
set insertion [dict create]
foreach clock {clk cfg_clk} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock [get_clocks $clock]]
    if {![regexp {([-\d.]+)\s+([-\d.]+) internal clock latency} $text -> early late]} {
        error "views-check: $corner: no internal latency for $clock in the model"
    }
    dict set insertion $clock [list $early $late]
    puts "views-check: $corner: $clock insertion $early to $late ps"
}

# Drive and load the ports
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the sign-off's mean register arrival, as the block's own constraints do, because
# the model's arcs start at the clock pin. Those constraints take the reference register's late arrival for
# the latest input and its early arrival for the earliest, so the input side gets the 5% derate.
set arrival_clk $::env(ARRIVAL_CLK)
set arrival_cfg_clk $::env(ARRIVAL_CFG_CLK)
set late_clk [expr {1.05 * $arrival_clk}]
set early_clk [expr {0.95 * $arrival_clk}]
set late_cfg_clk [expr {1.05 * $arrival_cfg_clk}]
set early_cfg_clk [expr {0.95 * $arrival_cfg_clk}]

set stream_inputs [get_ports {cur_tvalid cur_tdata[*] cur_tlast cur_tuser[*] mv_valid mv_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -max [expr {$::env(VIEW_STREAM_INPUT) + $late_clk}] $stream_inputs
set_input_delay -clock clk -min $early_clk $stream_inputs

set reference_inputs [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser[*]}]
set_input_delay -clock clk -max [expr {$::env(VIEW_REFERENCE_INPUT) + $late_clk}] $reference_inputs
set_input_delay -clock clk -min $early_clk $reference_inputs

set stream_outputs [get_ports {ref_tready mv_ready out_tvalid out_tdata[*] out_tlast out_tuser[*] out_underrun scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -max [expr {$::env(VIEW_STREAM_OUTPUT) - $arrival_clk}] $stream_outputs
set_output_delay -clock clk -min [expr {-$arrival_clk}] $stream_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay -clock cfg_clk -max [expr {$::env(VIEW_REGISTER_INPUT) + $late_cfg_clk}] $register_inputs
set_input_delay -clock cfg_clk -min $early_cfg_clk $register_inputs

set register_outputs [get_ports {reg_ack reg_err reg_rdata[*] scan_out[7]}]
set_output_delay -clock cfg_clk -max [expr {$::env(VIEW_REGISTER_OUTPUT) - $arrival_cfg_clk}] $register_outputs
set_output_delay -clock cfg_clk -min [expr {-$arrival_cfg_clk}] $register_outputs

# Leave the resets out, whose bound ignores clock latency
set_false_path -from [get_ports {rst_n cfg_rst_n}]

# Find the worst slack of each kind over the ports
set data_inputs [concat $stream_inputs $reference_inputs $register_inputs]
set outputs [concat $stream_outputs $register_outputs]
set figures [open $figures_file w]
foreach {figure ports side direction} [list \
        input_setup $data_inputs max -from \
        input_hold $data_inputs min -from \
        output_setup $outputs max -to \
        output_hold $outputs min -to] {
    set worst ""
    set worst_port ""
    set timed 0
    set untimed {}
    foreach port $ports {
        set path [lindex [find_timing_paths $direction $port -path_delay $side] 0]
        if {$path eq ""} {
            lappend untimed [get_full_name $port]
            continue
        }
        incr timed
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_port [get_full_name $port]
        }
    }
    puts "views-check: $corner: $figure [format %.1f $worst] ps at $worst_port, $timed of [llength $ports] ports timed"
    puts $figures "$figure\t$worst\t$worst_port\t$timed\t[llength $ports]"
    if {[llength $untimed]} {
        puts "views-check: $corner: $figure has no path from [join $untimed { }]"
    }
}

foreach clock {clk cfg_clk} {
    lassign [dict get $insertion $clock] early late
    puts $figures "insertion_early_$clock\t$early\t$clock\t1\t1"
    puts $figures "insertion_late_$clock\t$late\t$clock\t1\t1"
}
puts $figures "lef_pins\t$lef_pins\ttnr\t1\t1"
puts $figures "model_pins\t$model_pins\ttnr\t1\t1"
close $figures
puts "views-check: $corner: wrote $figures_file"
