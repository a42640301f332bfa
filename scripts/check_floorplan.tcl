set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc stop {message} {
  puts "FAIL: $message"
  puts "floorplan check: could not run"
  exit 2
}

# INPUTS
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
foreach name {settings.tcl stage.tcl plan.tcl} {
  if {![file readable $flow_dir/$name]} {
    stop "flow setting file $flow_dir/$name cannot be read"
  }
}
if {![info exists ::env(LAYOUT_DIR)]} {
  set ::env(LAYOUT_DIR) [pwd]
}
if {[catch {
  source $flow_dir/settings.tcl
  source $flow_dir/stage.tcl
  source $flow_dir/plan.tcl
} message]} {
  stop "flow settings: $message"
}
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  stop "placed DEF [expr {[info exists ::env(DEF)] ? $::env(DEF) : {(DEF not set)}}] cannot be read"
}
if {[catch {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  stop "$::env(DEF) holds no rows"
}
puts "checking $::env(DEF)"

# ROUTING LAYERS
if {$min_routing_layer ne "Metal1" || $max_routing_layer ne "Metal5"} {
  fail "routing layers are $min_routing_layer-$max_routing_layer in the flow settings, not Metal1-Metal5"
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# MACROS
set num_pipes 0
foreach bterm [$block getBTerms] {
  if {[regexp {^dec_valid(\[\d+\])?$} [$bterm getName]]} {
    incr num_pipes
  }
}
if {$num_pipes == 0} {
  stop "no dec_valid port, so the pipeline bands are unknown"
}
set plan [plan_regions $num_pipes]
lassign [dict get $plan core] core_left core_bottom core_right core_top
set centre [expr {($core_left + $core_right) / 2}]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 3 + 3 * $num_pipes} {
  fail "[llength $macros] macros, expected [expr {3 + 3 * $num_pipes}]"
}

proc inside {box region} {
  lassign $box x1 y1 x2 y2
  lassign $region rx1 ry1 rx2 ry2
  set tolerance 0.001
  return [expr {$x1 >= $rx1 - $tolerance && $y1 >= $ry1 - $tolerance && $x2 <= $rx2 + $tolerance && $y2 <= $ry2 + $tolerance}]
}

foreach inst $macros {
  set name [$inst getName]
  set box [inst_box $inst]
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name has orientation [$inst getOrient], not R0"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set macro_centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {[regexp {gen_pipe\\?\[(\d+)\\?\][./]u_pipe[./].*gen_macro\\?\[(\d+)\\?\]} $name -> p m]} {
    if {$p >= $num_pipes || ![inside $box [dict get $plan band$p]]} {
      fail "macro $name lies outside the band of pipeline $p"
    }
  } elseif {[regexp {u_(rm|ch|lc)_mem} $name -> memory]} {
    if {![inside $box [dict get $plan north]]} {
      fail "macro $name lies outside the north strip"
    } elseif {$memory eq "lc" && $macro_centre < $centre} {
      fail "macro $name is not at the north-east"
    } elseif {$memory ne "lc" && $macro_centre > $centre} {
      fail "macro $name is not at the north-west"
    }
  } else {
    fail "macro $name belongs to no region of the plan"
  }
}

# UTILIZATION
lassign [dict get $plan core] x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%, limit %.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * $core_utilization}] [expr {100 * $max_utilization}]]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# HALOS
set halos {}
foreach inst $macros {
  lappend halos [list [$inst getName] [inst_box $inst $macro_halo]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [inst_box $inst]
  foreach halo $halos {
    lassign $halo macro keepout
    if {[box_overlap $box $keepout] > 0} {
      incr intruders
      if {$intruders <= 10} {
        fail "cell [$inst getName] lies in the halo of $macro"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in macro halos"
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# PINS
proc pin_side {bterm} {
  global die_box
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lassign $die_box dx1 dy1 dx2 dy2
      set distances [list [expr {$x - $dx1}] west [expr {$dx2 - $x}] east [expr {$y - $dy1}] south [expr {$dy2 - $y}] north]
      set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      return [list $nearest $x $y $layer]
    }
  }
  return {}
}
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set bus_width [dict create]
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} bus
  dict incr bus_width $bus
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placement [pin_side $bterm]
  if {$placement eq ""} {
    fail "port $name has no pin"
    continue
  }
  lassign $placement side x y layer
  if {$layer ni $signal_layers} {
    fail "pin $name is on $layer, outside Metal1-Metal5"
  }
  regsub {\[\d+\]$} $name {} bus
  set band ""
  switch -glob $name {
    can_phase { set want east }
    dec_* { set want west; set band band[expr {[port_bit $name] / ([dict get $bus_width $bus] / $num_pipes)}] }
    can_* { set want east; set band band[expr {[port_bit $name] / ([dict get $bus_width $bus] / $num_pipes)}] }
    ahb_* - clk_core - hclk - rst_* - hresetn { set want north }
    scan_* - test_mode { set want south }
    default { set want "" }
  }
  if {$want eq ""} {
    fail "port $name has no side in the plan"
  } elseif {$side ne $want} {
    fail "pin $name is on the $side edge, not the $want edge"
  } elseif {$band ne ""} {
    lassign [dict get $plan $band] - band_bottom - band_top
    if {$y < $band_bottom || $y > $band_top} {
      fail [format "pin %s at y %.2f is not beside %s (%.2f to %.2f)" $name $y $band $band_bottom $band_top]
    }
  }
}

# REGION DENSITY
dict for {name figures} [region_density $plan] {
  lassign $figures cells free
  set density [expr {$free > 0 ? $cells / $free : 0}]
  puts [format "density %-9s %5.1f%%" $name [expr {100 * $density}]]
  if {$density > $max_region_density} {
    fail [format "cell density in %s is %.1f%%, above %.0f%%" $name [expr {100 * $density}] [expr {100 * $max_region_density}]]
  }
}

# MACRO INPUT DRIVERS
# Inputs are traced back through buffers and inverters. A register that drives a macro pin
# must have its reset pins tied inactive.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc trace_back {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $driver
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return NULL
}

proc reset_tied_off {register pin} {
  set iterm [$register findITerm $pin]
  if {$iterm eq "NULL"} {
    return 1
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [trace_back $net]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"}]
}

set checked 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr checked
    set driver [trace_back [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set register [$driver getInst]
    if {[$register findITerm CLK] eq "NULL"} {
      continue
    }
    foreach pin {RESET_B SET_B} {
      if {![reset_tied_off $register $pin]} {
        fail "macro pin [$macro getName]/[$mterm getName] is driven by register [$register getName], whose $pin is not tied off"
      }
    }
  }
}
puts "traced $checked macro inputs"

# CONTEXT MACRO FEEDERS
# The context macros' input registers must see only registers that change at a
# clock edge, also while the core reset asserts. Every register one level back
# from them, through any logic, must therefore have its reset pins tied off too.
proc feeding_registers {register} {
  set found {}
  set visited [dict create]
  set pending {}
  foreach iterm [$register getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK RESET_B SET_B}} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {[dict size $visited] > 20000} {
      stop "the fan-in of [$register getName] is too large to trace"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] eq "NULL"} {
      lappend found $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $found]
}

set feeders 0
foreach macro $macros {
  if {[[$macro getMaster] getName] ne $context_macro} {
    continue
  }
  set input_registers {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [trace_back [$iterm getNet]]
    if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"} {
      lappend input_registers [$driver getInst]
    }
  }
  foreach register [lsort -unique $input_registers] {
    foreach feeder [feeding_registers $register] {
      incr feeders
      foreach pin {RESET_B SET_B} {
        if {![reset_tied_off $feeder $pin]} {
          fail "context macro [$macro getName] is fed through [$register getName] by register [$feeder getName], whose $pin is not tied off"
        }
      }
    }
  }
}
if {$feeders == 0} {
  stop "no register feeds the context macros' input registers"
}
puts "traced $feeders registers that feed the context macros' input registers"

# SPARE CELLS
source [file join [file dirname [info script]] check_spares.tcl]

# VERDICT
if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
exit 0
