# Causeway-TNR functional mode, speed grade 1200: clk at 1.2 GHz
#
# Arranged by clock and interface as release 1.0's. Every port budget keeps 1.0's share of the clk
# period, and the crossings and resets are bounded by one clk period.

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# Scan enable
# Scan enable is held low so that the scan muxes and clock-gate test inputs stay on their functional path.
set_case_analysis 0 [get_ports scan_en]

# Drive, load and fanout
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 24 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg_clk [at_mean_arrival cfg_clk]

# Stripe inputs on clk (west): 40% of the period outside, 50% on the reference stream
set stream_inputs [get_ports {cur_tvalid cur_tdata[*] cur_tlast cur_tuser[*] mv_valid mv_data[*]}]
set_input_delay {*}$at_clk -max 333 $stream_inputs
set_input_delay {*}$at_clk -min 0 $stream_inputs

set reference_inputs [get_ports {ref_tvalid ref_tdata[*] ref_tlast ref_tuser[*]}]
set_input_delay {*}$at_clk -max 417 $reference_inputs
set_input_delay {*}$at_clk -min 0 $reference_inputs

# Stream outputs on clk (west and east)
set stream_outputs [get_ports {ref_tready mv_ready out_tvalid out_tdata[*] out_tlast out_tuser[*] out_underrun}]
set_output_delay {*}$at_clk -max 333 $stream_outputs
set_output_delay {*}$at_clk -min 0 $stream_outputs

# Register port on cfg_clk (north)
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$at_cfg_clk -max 2000 $register_inputs
set_input_delay {*}$at_cfg_clk -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$at_cfg_clk -max 2000 $register_outputs
set_output_delay {*}$at_cfg_clk -min 0 $register_outputs

# Scan ports (north)
# Chains 0 to 6 shift on clk and chain 7 on cfg_clk. The scan data ports carry no function in
# this mode and get the budgets of the other ports on their chain's clock.
set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$at_clk -max 333 $scan_clk_inputs
set_input_delay {*}$at_clk -min 0 $scan_clk_inputs
set_output_delay {*}$at_clk -max 333 $scan_clk_outputs
set_output_delay {*}$at_clk -min 0 $scan_clk_outputs
set_input_delay {*}$at_cfg_clk -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$at_cfg_clk -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$at_cfg_clk -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and cfg_rst_n are asynchronous at the pins and reach only their two-flop synchronizers.
# Their delay is bounded to one clk period from the pin, and hold is not checked because the
# synchronizer takes the level at any clock edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossing between clk and cfg_clk
# The two clocks are asynchronous. Every path between them ends in a synchronizer first stage or
# in data held stable under a synchronized handshake, so its delay is bounded to one clk period
# without clock latency, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
