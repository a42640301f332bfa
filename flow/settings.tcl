# PATHS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set layout_dir $::env(LAYOUT_DIR)

# LIBRARIES
set buffer_macro RM_IHPSG13_2P_1024x32_c2_bm_bist
set context_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$buffer_macro.lef \
  $sram_dir/lef/$context_macro.lef]
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$buffer_macro.gds \
  $sram_dir/gds/$context_macro.gds]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${buffer_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${context_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${buffer_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${context_macro}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set thread_count 8

# FLOORPLAN
set site_name CoreSite
set core_utilization 0.63
set tree_and_repair 0.184        ;# cell area that the tree, repair and ECO add, measured on the first gated layout to pass sign-off
set aspect_ratio 1.5
set core_margin_y 7.56           ;# 18 tracks
set core_margin_x 11.52          ;# about 1.5 times the y margin, on the site grid, so the die stays 3:2
set north_strip 200.0
set macro_halo 20.0
set channel_width 80.0
set min_column 300.0             ;# ingest, rate match and address of a band at 65%, with room for pins
set min_logic_strip 272.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_routing_layer Metal1
set max_routing_layer Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_length 1.0

# SCAN
array set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set num_scan_chains 16
set tie_ports {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set max_fanout_limit 8           ;# the cell library's, clock nets included

# POWER GRID
set rail_width 0.44
set strap_width_metal5 2.2
set strap_pitch_metal5 75.6
set strap_width_top 4.4
set top_straps_per_macro 10
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# PLACEMENT
set place_density 0.60
set reset_sync_at_pin 0          ;# the placer places the core reset synchronizer
set reset_sync_rows_below_top 10
set max_region_density 0.65
set max_utilization 0.70

# SPARE CELLS
# Release 1.0 (sbr) carries none. A design that sets spare_cells gets groups of spare gates,
# fixed ahead of placement by flow/spares.tcl, one group a tile of a grid over the core.
set spare_cells 0
set spare_max_distance 200.0     ;# um, from any logic placement site to the nearest group's centre
set spare_top_rows_kept 16       ;# the reset synchronizer and the clock gates take rows at the top
set spare_tie_cell sg13g2_tielo  ;# ties every spare input low
set spare_tie_pin L_LO
set spare_tie_fanout 8           ;# the library's fanout limit
# One list a row of the group, bottom row first, drawn left to right.
set spare_group {
  {sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nand2_2
   sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_tielo sg13g2_tielo}
  {sg13g2_and2_2 sg13g2_or2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_xor2_1 sg13g2_xor2_1
   sg13g2_tielo sg13g2_tielo}
  {sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_buf_4 sg13g2_tielo sg13g2_tielo sg13g2_tiehi}
}

# CLOCK TREES
array set clock_root {
  clk_core    u_clkgen.u_gate_core.u_cell
  clk_half    u_clkgen.u_gate_half.u_cell
  clk_quarter u_clkgen.u_gate_quarter.u_cell
  hclk        hclk
}
set gate_rows_below_top 6
set gate_spacing 8.0
set tree_style trunk             ;# trunk, or builder for the tree builder alone
set trunk_buffer_cell sg13g2_buf_16
set tap_buffer sg13g2_buf_16
set min_tap_sinks 16
set tap_tile 500.0               ;# at most eight tiles (um) to a band side, so a strip buffer drives eight taps
set tree_pad_buffer sg13g2_buf_2
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_leaf_slew 0.12           ;# ns at the slow corner, at the output of each leaf tree cell
set tree_late_allowance 0.06     ;# ns that a tap already past its target may come later by
set tree_cluster_size 8
set tree_max_skew 0.2
set clone_gates_by_tile 1        ;# a gate clone in each tile that holds enough of a bank's registers
set clone_min_span 400.0         ;# um, the spread of a gate's registers from which it is cloned by tile
set clone_min_sinks 8
set clone_merge_distance 250.0   ;# um, the farthest a small group of registers joins another group's clone
set flop_insertion 2.65          ;# ns at the slow corner, for every ratio clock, up from 2.5 to lift the early taps to the late ones
set macro_insertion 2.5          ;# early, because the SRAM inputs need more hold than the flops
set insertion_tolerance 0.05
set extraction_offset 0.09       ;# extraction read the taps this much earlier than global routes (median of 65)
set max_pad_rounds 8
set max_pads_per_round 8
set hold_margin 0.05             ;# the ECO closes what is left on extracted wires
set shift_hold_margin 0.05

# ROUTING
# Metal2 and Metal3 are held back most, because crowding them slows detailed routing on this kit.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set slew_margin 10              ;# at 30 the later repairs left nine scan_en and rebuffer pins over at sign-off, at 10 one (2.515 ns)
set setup_margin 0.3             ;# sign-off's slow corner reads long paths up to 0.35 ns later than the flow's extraction
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set rcx_rules $platform_dir/rcx_patterns.rules
array set cut_resistance {
  Cont    22.0
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1 4.0
  TopVia2 2.2
}                                ;# ohms a cut, from the technology LEF

# ECO
set eco_setup_margin 0.1         ;# port paths read up to 0.09 ns later at sign-off, whose reference register differs
set eco_balance_taps 0            ;# taps stay as the tree stage balanced them on global routes
set eco_late_sink_limit 0.0      ;# ns of late clock arrival past which a register's leaf tree grows; 0 leaves it
set pad_delay_estimate 0.10      ;# ns, one pad buffer on extracted wires at the slow corner
set eco_port_targets {}          ;# clock and mean port-register arrival (ns) that the ECO pads early port registers up to
set eco_hold_margin 0.05         ;# on extracted wires, where the hold margin of the global routes would only add cells

# DESIGN SETTINGS
# A design's own file (flow/DESIGN.tcl) changes what differs from the released two-pipeline block.
if {[info exists ::env(DESIGN)]} {
  set design_settings [file join [file dirname [info script]] $::env(DESIGN).tcl]
  if {[file exists $design_settings]} {
    source $design_settings
  }
}
