# RUN
set threads 8

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT SLVT}
if {[info exists ::env(FLOW_VT)]} { set vt_list $::env(FLOW_VT) }

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry power. M1 holds only the
# cells' own pins and rails, so the router starts at M2.
set signal_layers M2-M7
set clock_layers M5-M7
set supply_layers {M1 M2 M8 M9}

# FLOORPLAN
set utilization_target 0.62
set aspect_ratio 1.6
set core_margin 2.16
set channel_width 8.1
set pair_gap 0.54
set macro_halo 0.54
set mouth_depth 4.32

# SRAM columns from the west, each group with a pattern on the instance name
# and its number of columns. Each column holds one north and one south SRAM.
set sram_master fakeram_256x128
set sram_groups {
  stripe {u_window*stripe*} 3
  line   {u_window*line*}   2
  luma   {u_window*luma_store*} 1
  bank   {u_filter*u_coeff_select*} 2
}

# PINS
# Width of the strips that hold the stream ports' register slices
set port_strip 21.6
# Setup slack that the flow aims for on the paths from the stream and
# parameter inputs, beyond their budgets, in ps (10% of the period)
set port_aim 68
set port_aim_inputs {cdef_* bnd_* prm_* wb_ready}

set pin_sides {
  left   {cdef_* bnd_*}
  right  {wb_*}
  top    {prm_* apb_* clk rst_n pclk presetn}
  bottom {scan_* test_mode}
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m8_width 1.6
set m8_pitch 12.288
set m9_width 1.0
set m9_pitch 13.86
set stack_cut_pitch 0.114

# SCAN
set scan_flop DFFHQNx1_ASAP7_75t_*
set scan_twin SDFHx1_ASAP7_75t_
set scan_cells SDFH*
set scan_keep_out {*sync_first* *stage_first* *stage_second*}
set scan_chains {clk 7 pclk 1}

# PLACEMENT
set place_density 0.70
set max_sinks 32
set copy_margin 4
set copy_keep_out {*sync_first* *sync_out* *stage_first* *stage_second* rst_tree_*_1* rst_tree_*_2*}
set spare_pitch 40.0

# CLOCK TREE
# Port registers must sit within 30 ps of the mean clock arrival, so the tree
# is built to that skew. Hold is repaired at FF with a margin, and the SRAMs'
# inputs get their 50 ps of hold from the Liberty view.
set clock_ndr_spacing *2
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_skew 30
set hold_margin 10
set sram_clock_buffer BUFx4_ASAP7_75t_R
set sram_clock_least_shift 30
set sram_clock_shift_max 120
set sram_clock_least_gain 5

# ECO AND FILL
set eco_setup_margin 5
set filler_masters {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
