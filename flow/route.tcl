source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_checkpoint cts {slow fast}
set report_dir $::env(REPORT_DIR)

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
write_timing_report $report_dir/global_route_timing.rpt {slow fast}
write_insertion_report $report_dir/global_route_insertion.rpt
write_tap_report $report_dir/global_route_taps.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
with_test_nets_free {repair_design -slew_margin $slew_margin}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
add_shift_mode
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
write_timing_report $report_dir/global_route_repaired_timing.rpt {slow fast shift_slow shift_fast}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $report_dir/antenna.rpt
drt::check_drc -output_file $report_dir/final_drc.rpt

# The database is written ahead of extraction, which drops the router's patches.
save_checkpoint routed

# EXTRACTED TIMING
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/routed.spef
read_corner_spef $layout_dir/routed.spef {slow fast shift_slow shift_fast}
write_timing_report $report_dir/route_timing.rpt {slow fast shift_slow shift_fast}
write_insertion_report $report_dir/route_insertion.rpt
write_tap_report $report_dir/route_taps.rpt
report_design_area

# ELECTRICAL
# With the test pins free, so that the scan_en and test_mode trees are judged too.
with_test_nets_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [open $report_dir/route_electrical.rpt w]
  puts $electrical "max_slew_violations [sta::max_slew_violation_count]"
  puts $electrical "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $electrical "max_fanout_violations [sta::max_fanout_violation_count]"
  close $electrical
}
puts [exec cat $report_dir/route_electrical.rpt]
