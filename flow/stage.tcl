set flow_dir [file dirname [file normalize [info script]]]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# With both corners the session times slow and fast at once, and repairs meet both.
proc load_checkpoint {stage {corners slow}} {
  global slow_libs fast_libs layout_dir platform_dir dont_use_cells min_routing_layer max_routing_layer
  if {$corners eq "slow"} {
    foreach lib $slow_libs {
      read_liberty $lib
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $layout_dir/$stage.odb
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_corner_rc [expr {$corners eq "slow" ? "" : $corners}]
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# WIRE PARASITICS
# Sign-off times the slow corner with the extraction rules' capacitance 12% up and the fast
# corner with it 12% down. The platform's estimates are nominal, and at nominal capacitance
# the first gated layout met setup that sign-off then missed by 0.14 ns, so estimates and
# extracted parasitics are scaled per corner in the same way. An empty scene list sets the
# single slow corner of a session without define_corners.
array set capacitance_scale {slow 1.12 fast 0.88}

proc scene_scale {scene} {
  global capacitance_scale
  foreach corner {slow fast} {
    if {[string match *$corner $scene]} {
      return $capacitance_scale($corner)
    }
  }
  error "scene $scene is neither slow nor fast"
}

proc set_corner_rc {scenes} {
  global platform_dir
  set channel [open $platform_dir/setRC.tcl]
  set commands [split [read $channel] \n]
  close $channel
  foreach scene [expr {[llength $scenes] ? $scenes : "slow"}] {
    set scale [scene_scale $scene]
    foreach command $commands {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $command]} {
        continue
      }
      set words [regexp -all -inline {\S+} $command]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
      if {[llength $scenes]} {
        lappend words -corner $scene
      }
      {*}$words
    }
  }
}

# The platform's via figures, which the estimates keep, are a tenth of the technology LEF's and
# stay in the database, where extraction would take them too. Extraction gets the LEF's instead:
# at 2 ohms a cut the flow read the fast corner's clock trunk 0.2 ns early against sign-off.
proc set_cut_resistance {} {
  global cut_resistance
  foreach {layer ohms} [array get cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# The nominal extraction is written once and read into each scene scaled for its corner.
proc read_corner_spef {nominal scenes} {
  global flow_dir
  foreach corner {slow fast} {
    set scaled [file rootname $nominal]_$corner.spef
    if {![file exists $scaled] || [file mtime $scaled] < [file mtime $nominal]} {
      exec awk -v capacitance=[scene_scale $corner] -f $flow_dir/scale_spef.awk $nominal > $scaled
    }
    foreach scene $scenes {
      if {[string match *$corner $scene]} {
        read_spef -corner $scene $scaled
      }
    }
  }
}

# The shift constraints join the session as a mode of their own, with a slow and a fast scene,
# so that repairs and reports cover both modes. Naming the first mode clears its constraints,
# which are then read again.
proc add_shift_mode {} {
  global slow_libs fast_libs
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode shift
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
  }
  set_corner_rc {shift_slow shift_fast}
  set_mode func
  set ::shift_mode_added 1
}

# Port budgets count from the register whose clock arrives nearest the mean, chosen while the
# constraints are read. Read ahead of the parasitics, as load_checkpoint does, the choice fell on
# one that extraction put 0.14 ns ahead of sign-off's. On a routed database the extraction is
# therefore read first, and each mode's constraints after its scenes have their wires.
proc load_extracted {stage nominal} {
  global slow_libs fast_libs layout_dir dont_use_cells min_routing_layer max_routing_layer
  set ::clock_tree_built 1
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $layout_dir/$stage.odb
  set_corner_rc {slow fast}
  read_corner_spef $nominal {slow fast}
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
  }
  set_corner_rc {shift_slow shift_fast}
  read_corner_spef $nominal {shift_slow shift_fast}
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  set ::shift_mode_added 1
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

proc save_checkpoint {stage} {
  global layout_dir
  file mkdir $layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
}

# TEST NETS
# The functional constraints hold scan_en and test_mode at 0 by case analysis, and the
# timer then gives their nets no slew, so a repair sizes their trees for fanout alone:
# one scan_en leaf of the first gated layout ran 1.5 mm on a sg13g2_buf_1 and broke the
# slew limit at sign-off. Repairs and electrical reports free both pins for their run.
proc with_test_nets_free {script} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set failed [catch {uplevel 1 $script} result]
  set_case_analysis 0 $test_ports
  if {$failed} {
    error $result
  }
  return $result
}

# CLOCK AND BUFFER TRACING
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]
}

# A clock gate of a register bank, which the clock passes through below the clock generator.
proc is_bank_gate {inst} {
  global clock_root
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach {clock root} [array get clock_root] {
    if {$root eq [$inst getName]} {
      return 0
    }
  }
  return 1
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc repeater_input {inst} {
  if {[is_bank_gate $inst]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# The clock whose root (a gate instance or a port, from clock_root) drives this pin through repeaters.
proc clock_domain {iterm} {
  global clock_root
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        foreach {clock root} [array get clock_root] {
          if {$root eq [$bterm getName]} {
            return $clock
          }
        }
        error "[[$iterm getInst] getName] is clocked from port [$bterm getName], which is no clock root"
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    foreach {clock root} [array get clock_root] {
      if {$root eq [$driver getName]} {
        return $clock
      }
    }
    if {![is_repeater $driver] && ![is_bank_gate $driver]} {
      error "[[$iterm getInst] getName] is clocked through [$driver getName], which is no repeater, bank gate or clock root"
    }
    set net [[repeater_input $driver] getNet]
  }
  error "[[$iterm getInst] getName] has an undriven clock pin"
}

# REPORTS
# Worst and total negative slack of every capture clock, for setup and hold, at each corner.
proc write_timing_report {file corners} {
  set out [open $file w]
  puts $out [format "%-12s %-6s %10s %10s %10s %10s %8s" clock corner setup_wns setup_tns hold_wns hold_tns hold_ends]
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set figures {}
      foreach delay {max min} {
        set worst [find_timing_paths -path_group $name -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set tns 0.0
        set failing [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        foreach path $failing {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        lappend figures $wns $tns [llength $failing]
      }
      lassign $figures setup_wns setup_tns - hold_wns hold_tns hold_ends
      puts $out [format "%-12s %-6s %10.4f %10.3f %10.4f %10.3f %8d" $name $corner $setup_wns $setup_tns $hold_wns $hold_tns $hold_ends]
    }
  }
  close $out
  puts [exec cat $file]
}

# Late clock arrival at every register and macro clock pin, by domain, at the slowest corner loaded.
proc write_insertion_report {file} {
  set figures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
      set pins {A_CLK B_CLK}
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      set kind flop
      set pins CLK
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
      dict lappend figures "[clock_domain $iterm] $kind" $arrival
    }
  }
  set out [open $file w]
  puts $out [format "%-12s %-6s %6s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns]
  foreach key [lsort [dict keys $figures]] {
    set arrivals [dict get $figures $key]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts $out [format "%-12s %-6s %6d %8.3f %8.3f %8.3f" {*}$key [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  }
  close $out
  puts [exec cat $file]
}

# Mean late arrival at the sinks below a clock tap, through the leaf tree.
proc tap_arrival {tap} {
  set sinks {}
  set pending [list [[repeater_output $tap] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repeater [$iterm getInst]] || [is_bank_gate [$iterm getInst]]} {
        lappend pending [[repeater_output [$iterm getInst]] getNet]
      } else {
        lappend sinks [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  set sum 0.0
  foreach arrival $sinks {
    set sum [expr {$sum + $arrival}]
  }
  return [list [llength $sinks] [expr {$sum / [llength $sinks]}] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]
}

# Every tap of the designed trunk, by the names that the clock tree stage gives them.
proc write_tap_report {file} {
  set out [open $file w]
  puts $out [format "%-28s %8s %8s %6s %8s %8s %8s" tap x y sinks mean_ns min_ns max_ns]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_(core|half|quarter)_tap_|hclk_tap)} [$inst getName]]} {
      set box [$inst getBBox]
      puts $out [format "%-28s %8.1f %8.1f %6d %8.3f %8.3f %8.3f" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] {*}[tap_arrival $inst]]
    }
  }
  close $out
}
