source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
load_extracted routed $layout_dir/routed.spef
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set scenes {slow fast shift_slow shift_fast}
write_timing_report $report_dir/eco_before_timing.rpt $scenes

# SNAPSHOT
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Repairs read the extracted wires and estimate only the nets that they change.
global_route -start_incremental

# LATE SINKS
# Registers whose clock arrives later than the limit get each repeater of their leaf tree, from the
# register up to its tap and through bank gates, one size larger, once. The spread across the ratio
# domains counts from the earliest macro pins, which sign-off's extraction reads earlier than the
# flow's, so the latest registers are pulled in here rather than the macro pins delayed.
if {$eco_late_sink_limit > 0.0} {
  set grown [dict create]
  set late 0
  foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $eco_late_sink_limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr late
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [regexp {^(clk_(core|half|quarter)|hclk)_(tap|trunk|pad)} [$driver getName]]} {
        break
      }
      if {[is_repeater $driver]} {
        dict set grown [$driver getName] $driver
      } elseif {![is_bank_gate $driver]} {
        break
      }
      set net [[repeater_input $driver] getNet]
    }
  }
  set db [ord::get_db]
  set resized 0
  foreach driver [dict values $grown] {
    set index [lsearch $tree_leaf_cells [[$driver getMaster] getName]]
    if {$index >= 0 && $index < [llength $tree_leaf_cells] - 1} {
      $driver swapMaster [$db findMaster [lindex $tree_leaf_cells [expr {$index + 1}]]]
      incr resized
    }
  }
  puts "eco late sinks: $late registers past $eco_late_sink_limit ns, $resized of [dict size $grown] leaf repeaters one size larger"
}

# TAP BALANCE
# The tree stage balances the taps on global routes, which read the long trunk runs slower than
# extraction does. Taps that are early on the extracted wires get pad buffers in front here,
# up to their target.
if {$eco_balance_taps} {
  set padded 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clk_(core|half|quarter)_tap_|hclk_tap)} [$inst getName]]} {
      continue
    }
    set target [expr {[string match *_tap_macro* [$inst getName]] ? $macro_insertion : $flop_insertion}]
    set arrival [lindex [tap_arrival $inst] 1]
    set input [repeater_input $inst]
    set pin [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set pad_delay $pad_delay_estimate
    if {$driver ne "" && [string match *_pad* [$driver getName]]} {
      set driver_input [repeater_input $driver]
      set pad_delay [expr {[get_property $pin arrival_max_rise] - \
        [get_property [sta::find_pin [$driver getName]/[[$driver_input getMTerm] getName]] arrival_max_rise]}]
    }
    set count [expr {int(($target - $arrival) / $pad_delay)}]
    if {$count < 1} {
      continue
    }
    set box [$input getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    for {set pad 0} {$pad < $count} {incr pad} {
      set name [lindex [regexp -inline {^(clk_(core|half|quarter)|hclk)} [$inst getName]] 0]_pad
      insert_buffer -buffer_cell $tree_pad_buffer -load_pins [list $pin] -location $location -buffer_name $name -net_name $name
    }
    puts [format "eco balance %s: %.3f ns, %d pads" [$inst getName] $arrival $count]
    incr padded $count
  }
  puts "eco balance: $padded pads"
}
# PORT REGISTERS
# Integration keeps release 1.x's clock latency at the registers that take a functional input port
# through logic or drive a functional output. For each clock in eco_port_targets, the port
# registers on one leaf net get pad buffers in front of their clock pins, as many whole pads as fit
# between their mean arrival and the target, so that no group passes it. The other registers on
# the net keep their arrival.
if {[dict size $eco_port_targets] > 0} {
  set skipped {clk_core hclk rst_core_n hresetn scan_en test_mode scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs] {
    set functional 1
    foreach pattern $skipped {
      if {[string match $pattern [get_full_name $port]]} {
        set functional 0
      }
    }
    if {$functional} {
      lappend inputs $port
    }
  }
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_out*]
  set port_cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set groups [dict create]
  foreach name [dict keys $port_cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"] {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength $clocks] != 1 || ![dict exists $eco_port_targets [lindex $clocks 0]]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend groups [lindex $clocks 0],[$net getName] $pin
    }
  }
  set padded 0
  dict for {key pins} $groups {
    lassign [split $key ,] clock net_name
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {int(([dict get $eco_port_targets $clock] - $mean) / $pad_delay_estimate)}]
    if {$count < 1} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    for {set pad 0} {$pad < $count} {incr pad} {
      insert_buffer -buffer_cell $tree_pad_buffer -load_pins $pins -location $location \
        -buffer_name ${clock}_port_pad -net_name ${clock}_port_pad
    }
    puts [format "eco port registers %s %s: %d at %.3f ns, %d pads" $clock $net_name [llength $pins] $mean $count]
    incr padded $count
  }
  puts "eco port registers: [dict size $port_cells] registers, $padded pads"
}
with_test_nets_free {repair_design -slew_margin $slew_margin}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
# Shift holds scan_en at 1. Freed here, its change into capture is repaired too, as the
# tester drives it from the same port budget as the other test inputs.
set_mode shift
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_case_analysis 1 [get_ports scan_en]
set_mode func

# PLACEMENT
# Cells that the repairs left alone are locked, so only new and resized cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $report_dir/eco_antenna.rpt
drt::check_drc -output_file $report_dir/eco_final_drc.rpt
save_checkpoint eco

# EXTRACTED TIMING
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/eco.spef
read_corner_spef $layout_dir/eco.spef $scenes
write_timing_report $report_dir/eco_timing.rpt $scenes
write_insertion_report $report_dir/eco_insertion.rpt
report_design_area

# ELECTRICAL
with_test_nets_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [open $report_dir/eco_electrical.rpt w]
  puts $electrical "max_slew_violations [sta::max_slew_violation_count]"
  puts $electrical "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $electrical "max_fanout_violations [sta::max_fanout_violation_count]"
  close $electrical
}
puts [exec cat $report_dir/eco_electrical.rpt]
