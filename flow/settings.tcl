# Layout settings

# Design and files
set design tnr
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "build/synth/tnr.v"}]
set sdc [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]

# Runs repeat exactly only at a fixed thread count.
set threads 8

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64}

# Corner libraries, LVT base and SLVT for repair
# The ports' driving cell is an RVT buffer, read for the constraints alone.
set corner_libs {}
foreach {corner tag} {ss SS ff FF} {
    set files {}
    foreach vt {LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    dict set corner_libs $corner $files
}

set dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFHQN* DFFLQN* DFFASRHQN*
    DHL* DLL*
}
set max_slvt_share 0.35

# Floorplan
# The core holds the scan netlist's cells and the macros at this share, in the ratio below.
set core_utilization 0.54
# The RTL is frozen, so the outline is judged against the starting utilization. The die was set at the
# freeze and is kept through later RTL changes.
set outline_frozen 1
set frozen_die {213.84 142.56}
set aspect_ratio 1.5
set site asap7sc7p5t
set row_height 0.270
# Die and core widths step by 0.432 um, the common multiple of the site and the M5 pitch.
set width_step 0.432
# Eight rows, 40 sites, 45 M4 tracks and five width steps.
set core_margin 2.16

# Macros
# Macro rows step by 2.16 um, the common multiple of the row height and the M4 pitch.
set macro_y_step 2.16
set channel_width 20.0
# The reference pair's channel can be set apart from the others.
set reference_channel_width $channel_width
set east_gap 20.0
# The noise tables are centred between the current pair and the open-row store, or the east
# edge of the core where a layout's settings ask for it.
set tables_to_core_edge 0
set macro_halo 1.08
set row_min_width 14.0
set mouth_depth 5.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_over_macro M6
set pin_layer_vertical M5
set pin_edge_margin 4.0
set pin_pitch 0.96
set west_groups {mv_ cur_ ref_}
set east_groups {out_}
set north_groups {reg_ clk cfg_clk rst_n cfg_rst_n scan_}

# Scan
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_enable scan_en
set scan_chains 8
set scan_clock_of_chain {clk clk clk clk clk clk clk cfg_clk}
set reset_ports {rst_n cfg_rst_n}
set synchronizer_first_stage *sync_stage1_q*

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset [expr {$m6_pitch / 2.0}]
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set mesh_width 1.6
set mesh_spacing 1.6
# M8 carries no signals, so it runs at half the pitch of the M9 pins to shorten the M7 runs.
set m8_pitch 10.8
set m9_pitch 21.6
set macro_strap_width 0.12
set macro_strap_pitch 4.32
# The noise tables and the register files lie under few M6 and M7 straps, so their own M5 straps
# are wide and dense to spread each macro's current onto those few.
set small_macro_masters {fakeram7_64x28 fakeregfile_128x64}
set small_strap_width 0.312
set small_strap_pitch 1.08
# pdngen's default arrays break the V6 and V8 spacing rules on these pitches.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set supply_pin_layer M9
# The platform gives M8 and M9 no resistance, so the drop analysis stops without these.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}

# Placement
set place_density 0.60
set setup_margin 0
# Repair and the clock tree add cells, and routing needs room above this share of the core, or
# of the rows where a layout's settings measure against them.
set max_placed_utilization 0.70
set placed_utilization_of core

# Clock tree
# Clock wires are estimated on M5, whose resistance is under half of the platform's clock figure.
set clock_wire_layer M5
# The register tree is evened out again after the SRAM clock step only where a layout's own
# settings ask for it.
set even_tree_after_sram_clocks 0
# An SRAM leaf is moved up the register tree by at most this many buffers.
set sram_clock_steps 4
# A clock gate of an SRAM pin is sized up through these drives until the pin's slew at the slow
# corner is within this bound, two thirds of the sign-off limit of 60 ps. A macro clock pin takes
# 25 fF, which ICGx5 drives at about 52 ps and ICGx8DC at about 35 (run 19).
set sram_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_gate_slew 40
# Once a gate leaves its leaf, it is fed by a buffer of its own on the net above (run 21).
set sram_gate_feed BUFx12f_ASAP7_75t_L
# A clock gate climbs until hold into its macro clears the margin by this much more, because the
# repairs after the climb take up to about this much from those paths: in run 20 a gate that
# stopped just above the margin left 102 hold buffers on SRAM inputs.
set sram_gate_hold_extra 15
# Hold is repaired on the estimates to the routed ECO's margin, so that few endpoints are left to it.
set hold_margin 6
# The router's hold repair also pads endpoints that meet the margin with up to about 17 ps to
# spare on the estimates. That padding placed 410 of release 1.3's 930 hold buffers, and its count
# moves by hundreds with small changes of the tree. A layout's own settings can keep the hold
# repairs to the endpoints that miss the margin. Releases 1.0 to 1.4 were built with the padding.
set hold_repair_misses_only 0

# Input ports are repaired to this much more, because their budget counts from one register's
# clock arrival, which this extraction and sign-off's read apart with no common path to cancel
# it. In run 09, sign-off read input hold up to 10.2 ps below this flow.
set port_hold_extra 5

# Routing capacity
set routing_adjustment 0.25

# Routed ECO
# In runs 08 and 09, sign-off read hold between registers up to 4.9 ps below this flow's
# extraction on the same endpoints, so the ECO repairs hold to 6 ps.
set eco_hold_margin 6

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# A speed grade's own settings, read over these
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
