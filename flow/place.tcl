source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $thread_count
# A design with spare cells places its logic around the groups that the spare stage fixed.
load_checkpoint [expr {$spare_cells ? "spares" : "pdn"}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# RESET SYNCHRONIZER
# The placer draws the synchronizer towards the middle of the reset tree that it drives, and
# on the three-band die that left 1.4 mm between the pin and the first stages, which the
# pin's budget does not cover. The flops are placed in a row right under the pin instead.
if {$reset_sync_at_pin} {
  set block [ord::get_db_block]
  set pin_box [[lindex [[$block findBTerm rst_core_n] getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set sync_y [expr {[microns [[$block getCoreArea] yMax]] - $reset_sync_rows_below_top * $row_height}]
  set offset 0.0
  foreach inst [$block getInsts] {
    if {[string match {u_clkgen.u_reset_sync.*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
      place_inst -name [$inst getName] -location [list [snap [expr {$pin_x + $offset}] $track_pitch_x 0] $sync_y] -status FIRM
      set offset [expr {$offset + [microns [[$inst getMaster] getWidth]] + $track_pitch_x}]
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed 1
if {$reset_sync_at_pin} {
  foreach inst [$block getInsts] {
    if {[string match {u_clkgen.u_reset_sync.*} [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# REPAIR
# Setup is repaired here too because the gather's write selects fan out across the strip and both
# columns, and their small drivers missed clk_core by half a nanosecond after repair_design alone.
estimate_parasitics -placement
with_test_nets_free {repair_design}
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
set timing [open $report_dir/place_timing.rpt w]
puts $timing [format "%-12s %10s %12s %10s" clock period_ns wns_ns tns_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $timing [format "%-12s %10.4f %12.4f %10.2f" $name [get_property $clock period] $wns $tns]
}
close $timing
puts [exec cat $report_dir/place_timing.rpt]
close [open $report_dir/place_paths.rpt w]
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} >> $report_dir/place_paths.rpt
}
report_design_area

# REGION DENSITY
set plan [plan_regions [llength [get_ports dec_valid*]]]
set density [open $report_dir/place_density.rpt w]
puts $density [format "%-10s %12s %12s %8s" region cells_um2 free_um2 density]
dict for {name figures} [region_density $plan] {
  lassign $figures cells free
  puts $density [format "%-10s %12.0f %12.0f %7.1f%%" $name $cells $free [expr {$free > 0 ? 100 * $cells / $free : 0}]]
}
close $density
puts [exec cat $report_dir/place_density.rpt]

save_checkpoint placed
