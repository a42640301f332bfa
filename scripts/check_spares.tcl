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
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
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
    }
    if {[lsort -stride 2 $counts] ne [lsort -stride 2 $expected]} {
      if {[incr mix_faults] <= 5} {
        fail "spare group $prefix holds {[lsort -stride 2 $counts]}, not the mix {[lsort -stride 2 $expected]}"
      }
    }
    lappend centres [list $prefix [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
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
