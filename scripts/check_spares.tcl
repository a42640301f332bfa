# Run alone on a DEF (make check-spares reads the final one), or sourced by the floorplan check.
if {[info procs fail] eq ""} {
  set failures 0
  proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
  }
  proc stop {message} {
    puts "FAIL: $message"
    puts "spare check: could not run"
    exit 2
  }
  set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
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
    stop "DEF [expr {[info exists ::env(DEF)] ? $::env(DEF) : {(DEF not set)}}] cannot be read"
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
  puts "checking the spare cells of $::env(DEF)"
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set standalone 1
} else {
  set standalone 0
}

# SPARE PLAN
# Run alone with SPARE_PLAN set, the check reads the plan of a metal-only ECO, a tab-separated
# file with '#' comment lines and three kinds of row:
#   spare INSTANCE MASTER GROUP X_UM Y_UM   a spare that the ECO uses, centred at X_UM Y_UM
#   pin INSTANCE PIN OLD_NET NEW_NET        a pin that leaves OLD_NET and joins NEW_NET ("-": open)
#   route NET                               a net that the ECO reroutes
# Each moved pin must be on its new net, every net that gains or loses a pin rerouted, and a
# listed spare drive what the plan connects. Spares the plan leaves out stay as built.
set plan_spares [dict create]
set plan_pins [dict create]
set plan_routes [dict create]
set plan_driven_before [dict create]
set plan_path ""
if {$standalone && [info exists ::env(SPARE_PLAN)]} {
  set plan_path $::env(SPARE_PLAN)
  if {$plan_path eq ""} {
    stop "SPARE_PLAN is set and empty"
  }
}

proc plan_error {line message} {
  global plan_path
  fail "$plan_path line $line: $message"
}

proc read_spare_plan {path} {
  global block plan_spares plan_pins plan_routes plan_driven_before
  if {[catch {
    set channel [open $path r]
    set text [read $channel]
    close $channel
  } message]} {
    stop "spare plan $path cannot be read: $message"
  }
  set columns [dict create spare 6 pin 5 route 2]
  set line 0
  set rows 0
  foreach row [split $text \n] {
    incr line
    if {[string index $row 0] eq "#" || [string trim $row] eq ""} {
      continue
    }
    incr rows
    set fields [split $row \t]
    set kind [lindex $fields 0]
    if {![dict exists $columns $kind]} {
      plan_error $line "unknown row kind '$kind'"
      continue
    }
    if {[llength $fields] != [dict get $columns $kind]} {
      plan_error $line "a $kind row of [llength $fields] columns, not [dict get $columns $kind]"
      continue
    }
    switch -- $kind {
      spare {
        lassign $fields kind name master group x y
        if {[dict exists $plan_spares $name]} {
          plan_error $line "spare $name is listed twice"
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          plan_error $line "instance $name is not in the layout"
          continue
        }
        if {![regexp {^(spare_x\d+_y\d+)_\d+$} $name -> prefix]} {
          plan_error $line "$name is no spare cell"
          continue
        }
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
          plan_error $line "master $master is not in the layout"
        } elseif {[[$inst getMaster] getName] ne $master} {
          plan_error $line "spare $name is a [[$inst getMaster] getName], not a $master"
        }
        if {$group ne $prefix} {
          plan_error $line "spare $name belongs to group $prefix, not $group"
        }
        lassign [inst_box $inst] bx1 by1 bx2 by2
        set cx [expr {($bx1 + $bx2) / 2}]
        set cy [expr {($by1 + $by2) / 2}]
        if {![string is double -strict $x] || ![string is double -strict $y]} {
          plan_error $line "centre '$x' '$y' of $name is not two numbers"
        } elseif {abs($x - $cx) > 0.005 || abs($y - $cy) > 0.005} {
          plan_error $line [format "spare %s is centred at (%.3f, %.3f), not at (%s, %s)" $name $cx $cy $x $y]
        }
        dict set plan_spares $name $line
      }
      pin {
        lassign $fields kind name pin old new
        set key [list $name $pin]
        if {[dict exists $plan_pins $key]} {
          plan_error $line "pin $name/$pin is listed twice"
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          plan_error $line "instance $name is not in the layout"
          continue
        }
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL"} {
          plan_error $line "pin $name/$pin is not in the layout"
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL"} {
          plan_error $line "pin $name/$pin is a [$mterm getSigType] pin"
          continue
        }
        if {$old eq $new} {
          plan_error $line "pin $name/$pin stays on $old"
        }
        if {$new eq "-" && [$mterm getIoType] eq "INPUT"} {
          plan_error $line "input $name/$pin is left open"
        }
        # net keeps its old loads
        if {$old ne "-" && [$mterm getIoType] in {OUTPUT INOUT}} {
          dict set plan_driven_before $old 1
        }
        dict set plan_pins $key [list $line $old $new]
      }
      route {
        set net [lindex $fields 1]
        if {[dict exists $plan_routes $net]} {
          plan_error $line "net $net is listed twice"
          continue
        }
        if {[$block findNet $net] eq "NULL"} {
          plan_error $line "net $net is not in the layout"
        }
        dict set plan_routes $net $line
      }
    }
  }
  if {$rows == 0} {
    stop "spare plan $path holds no rows"
  }
  dict for {key row} $plan_pins {
    set name [lindex $key 0]
    if {[regexp {^spare_x\d+_y\d+_\d+$} $name] && ![dict exists $plan_spares $name]} {
      plan_error [lindex $row 0] "pin [join $key /] moves, and no spare row lists $name"
    }
  }

  # REROUTES
  # Nets gaining or losing pins
  set unrouted [dict create]
  dict for {key row} $plan_pins {
    lassign $row line old new
    foreach net [list $new $old] change {gains loses} {
      if {$net eq "-" || [dict exists $plan_routes $net] || [dict exists $unrouted $net]} {
        continue
      }
      if {$change eq "loses" && [$block findNet $net] eq "NULL"} {
        continue
      }
      dict set unrouted $net 1
      plan_error $line "net $net $change pin [join $key /] and has no route row"
    }
  }

  # MOVED PINS
  dict for {key row} $plan_pins {
    lassign $row line old new
    lassign $key name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$now ne $new} {
      fail "planned pin $name/$pin is on $now, not on its planned net $new"
    }
  }
}

# Planned net of a pin, or "".
proc planned_net {iterm} {
  global plan_pins
  set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {![dict exists $plan_pins $key]} {
    return ""
  }
  return [lindex [dict get $plan_pins $key] 2]
}

# Loads of a listed spare's output: planned pins, a tie cell's spare inputs, and the old loads of
# a net whose driver the plan removes. Returns the count less spare inputs.
proc check_planned_output {iterm} {
  global tie_ports plan_driven_before
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  set name "[$inst getName]/[$mterm getName]"
  set is_tie [expr {[lsearch -exact $tie_ports "[[$inst getMaster] getName]/[$mterm getName]"] >= 0}]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set net_name [$net getName]
  set kept [dict exists $plan_driven_before $net_name]
  set loads 0
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set other_name "[[$other getInst] getName]/[[$other getMTerm] getName]"
    if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
      fail "spare output $name shares net $net_name with the driver $other_name"
    } elseif {[planned_net $other] eq $net_name || $kept} {
      incr loads
    } elseif {!$is_tie || ![string match spare_* [[$other getInst] getName]]} {
      fail "spare output $name drives $other_name, which the plan does not put on $net_name"
    }
  }
  foreach bterm [$net getBTerms] {
    if {$kept && [$bterm getIoType] eq "OUTPUT"} {
      incr loads
    } else {
      fail "spare output $name drives the port [$bterm getName], which the plan does not put on $net_name"
    }
  }
  return $loads
}

# A design without spare cells (spare_cells 0) must hold no spare_* instance. One with them must
# hold whole groups of the settings' mix, each cell fixed with every input tied by a tie cell of
# the spares and its output open, and every logic placement site near a group: the rows are
# sampled at each row's centre line, every 9.6 um along it and at its ends, so the figure is
# within 4.8 um of the exact one.
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  }
}
if {!$spare_cells} {
  if {$plan_path ne ""} {
    fail "spare plan $plan_path for a design without spare cells"
  }
  if {[llength $spare_insts]} {
    fail "[llength $spare_insts] spare_* instances in a design without spare cells, such as [[lindex $spare_insts 0] getName]"
  } else {
    puts "spare cells: none, as the design's settings say"
  }
} else {
  set expected [dict create]
  foreach group_row $spare_group {
    foreach cell $group_row {
      dict incr expected $cell
    }
  }
  set group_cells [dict create]
  foreach inst $spare_insts {
    if {![regexp {^(spare_x\d+_y\d+)_\d+$} [$inst getName] -> prefix]} {
      fail "spare instance [$inst getName] belongs to no group"
      continue
    }
    dict lappend group_cells $prefix $inst
  }
  if {[dict size $group_cells] == 0} {
    fail "the design's settings ask for spare cells, and the layout holds no spare group"
  }
  if {$plan_path ne ""} {
    read_spare_plan $plan_path
  }
  set mix_faults 0
  set untied 0
  set unfixed 0
  set driving 0
  set centres {}
  set spare_area 0.0
  foreach prefix [lsort [dict keys $group_cells]] {
    set counts [dict create]
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach inst [dict get $group_cells $prefix] {
      set master [$inst getMaster]
      dict incr counts [$master getName]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {![$inst isFixed]} {
        if {[incr unfixed] <= 5} {
          fail "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
      }
      lassign [inst_box $inst] bx1 by1 bx2 by2
      set x1 [expr {min($x1, $bx1)}]
      set y1 [expr {min($y1, $by1)}]
      set x2 [expr {max($x2, $bx2)}]
      set y2 [expr {max($y2, $by2)}]
      set listed [dict exists $plan_spares [$inst getName]]
      set pins {}
      set loads 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        set net [$iterm getNet]
        lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        if {$listed && [$mterm getIoType] eq "OUTPUT"} {
          set loads [check_planned_output $iterm]
        } elseif {$listed && [planned_net $iterm] ne ""} {
          # held by its pin row
        } elseif {[$mterm getIoType] eq "INPUT"} {
          set tied 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              set driver [$other getInst]
              if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match spare_* [$driver getName]] \
                  && [lsearch -exact $tie_ports "[[$driver getMaster] getName]/[[$other getMTerm] getName]"] >= 0} {
                set tied 1
              }
            }
          }
          if {!$tied && [incr untied] <= 5} {
            fail "spare input [$inst getName]/[$mterm getName] is not tied by a spare tie cell"
          }
        } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
          set is_tie [expr {[lsearch -exact $tie_ports "[$master getName]/[$mterm getName]"] >= 0}]
          foreach other [$net getITerms] {
            if {$other eq $iterm} {
              continue
            }
            if {!$is_tie || ![string match spare_* [[$other getInst] getName]]} {
              if {[incr driving] <= 5} {
                fail "spare output [$inst getName]/[$mterm getName] drives [[$other getInst] getName]/[[$other getMTerm] getName]"
              }
            }
          }
          if {[llength [$net getBTerms]]} {
            if {[incr driving] <= 5} {
              fail "spare output [$inst getName]/[$mterm getName] drives a port"
            }
          }
        }
      }
      if {$listed} {
        puts [format "spare used: %s %s at (%.2f, %.2f), %s, %d planned loads" [$inst getName] [$master getName] \
          [expr {($bx1 + $bx2) / 2}] [expr {($by1 + $by2) / 2}] [join $pins " "] $loads]
        if {$loads == 0} {
          plan_error [dict get $plan_spares [$inst getName]] "spare [$inst getName] is listed, and its output drives no load that the plan connects"
        }
      }
    }
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
      if {[incr mix_faults] <= 5} {
        fail "spare group $prefix holds {[lsort -stride 2 $counts]}, not the mix {[lsort -stride 2 $expected]}"
      }
    }
    lappend centres [list $prefix [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  if {$plan_path ne ""} {
    set used [dict create]
    set left [dict create]
    foreach inst $spare_insts {
      set cell [[$inst getMaster] getName]
      dict incr used $cell 0
      dict incr left $cell 0
      dict incr [expr {[dict exists $plan_spares [$inst getName]] ? "used" : "left"}] $cell
    }
    set used_list {}
    set left_list {}
    foreach cell [lsort [dict keys $left]] {
      if {[dict get $used $cell]} {
        lappend used_list "$cell [dict get $used $cell]"
      }
      lappend left_list "$cell [dict get $left $cell]"
    }
    puts [format "spare plan %s: %d spares used (%s), %d pins moved, %d nets rerouted" $plan_path \
      [dict size $plan_spares] [join $used_list ", "] [dict size $plan_pins] [dict size $plan_routes]]
    puts "spares left: [join $left_list {, }]"
  }
  foreach {count what} [list $mix_faults "groups differ from the mix" $unfixed "spares are not fixed" \
      $untied "spare inputs are untied" $driving "spare outputs drive logic"] {
    if {$count > 5} {
      fail "[expr {$count - 5}] more $what"
    }
  }

  # Distance from every logic placement site to the nearest group centre, with the centres in
  # bins of 300 um: a centre found within 300 um is the nearest, and past that all are searched.
  set bin 300.0
  set bins [dict create]
  foreach centre $centres {
    lassign $centre prefix cx cy
    dict lappend bins "[expr {int(floor($cx / $bin))}],[expr {int(floor($cy / $bin))}]" [list $cx $cy]
  }
  set worst 0.0
  set worst_at {}
  set sample_step 9.6
  foreach row [$block getRows] {
    lassign [list [microns [[$row getBBox] xMin]] [microns [[$row getBBox] yMin]] \
      [microns [[$row getBBox] xMax]] [microns [[$row getBBox] yMax]]] rx1 ry1 rx2 ry2
    set y [expr {($ry1 + $ry2) / 2}]
    set by [expr {int(floor($y / $bin))}]
    set xs {}
    for {set x $rx1} {$x < $rx2} {set x [expr {$x + $sample_step}]} {
      lappend xs $x
    }
    lappend xs $rx2
    foreach x $xs {
      set bx [expr {int(floor($x / $bin))}]
      set nearest inf
      for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
          if {[dict exists $bins $i,$j]} {
            foreach centre [dict get $bins $i,$j] {
              lassign $centre cx cy
              set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
            }
          }
        }
      }
      if {$nearest > $bin} {
        foreach centre $centres {
          lassign $centre prefix cx cy
          set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
  set logic_area [expr {$cell_area - $spare_area}]
  puts [format "spare cells: %d in %d groups, %.1f um2, %.2f%% of the other standard cells (%.0f um2)" \
    [llength $spare_insts] [dict size $group_cells] $spare_area [expr {100 * $spare_area / $logic_area}] $logic_area]
  puts [format "utilization %.1f%% with the spares, %.1f%% without" [expr {100 * $utilization}] \
    [expr {100 * ($logic_area + $macro_area) / $core_area}]]
  puts [format "spare cells: farthest logic placement site %.1f um from a group, at (%.1f, %.1f); limit %.0f um" \
    $worst {*}$worst_at $spare_max_distance]
  if {$worst > $spare_max_distance} {
    fail [format "logic placement site (%.1f, %.1f) is %.1f um from the nearest spare group, over %.0f um" \
      {*}$worst_at $worst $spare_max_distance]
  }
}

if {$standalone} {
  if {$failures > 0} {
    puts "spare check: $failures failures"
    exit 1
  }
  puts "spare check: passed"
  exit 0
}
