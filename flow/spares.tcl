source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $thread_count
load_checkpoint pdn
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# SPARE CELLS
# Groups of spare gates, each with its own tie cells, for a fix made in metal alone. They go in
# ahead of placement, fixed, so that the placer and every later stage work round them. One group
# sits in each tile of a grid over the core, as near the tile's centre as free rows allow, and
# tiles that macros cover whole get none. Every cell and net of a group is named spare_*.
if {!$spare_cells} {
  error "this design carries no spare cells (spare_cells is 0): its placement starts from the power grid"
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan [plan_regions [llength [get_ports dec_valid*]]]
lassign [dict get $plan core] core_left core_bottom core_right core_top
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# GROUP SHAPE
# The group is drawn in rows of cells, left to right, one list a row.
set group_width 0.0
set group_inputs 0
set group_ties 0
foreach group_row $spare_group {
  set width 0.0
  foreach cell $group_row {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the libraries"
    }
    set width [expr {$width + [microns [$master getWidth]]}]
    if {$cell eq $spare_tie_cell} {
      incr group_ties
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr group_inputs
      }
    }
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_group] * $row_height}]
if {$group_inputs > $group_ties * $spare_tie_fanout} {
  error "a spare group has $group_inputs inputs, more than its $group_ties tie cells can hold at $spare_tie_fanout each"
}

# FREE ROWS
# Row segments by height, less the rows that the reset synchronizer and the clock gates take
# at the top of the core.
set top_keep_out [expr {$core_top - $spare_top_rows_kept * $row_height}]
set free_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [$box yMin]]
  if {$y + $row_height > $top_keep_out + 1e-6} {
    continue
  }
  dict lappend free_rows [format %.3f $y] [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}

proc interval_overlap {a b} {
  set result {}
  foreach first $a {
    lassign $first a1 a2
    foreach second $b {
      lassign $second b1 b2
      set lo [expr {max($a1, $b1)}]
      set hi [expr {min($a2, $b2)}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# The free span common to the group's rows, from the row at height y upwards.
proc group_span {y} {
  global free_rows spare_group row_height
  set span {}
  for {set r 0} {$r < [llength $spare_group]} {incr r} {
    set key [format %.3f [expr {$y + $r * $row_height}]]
    if {![dict exists $free_rows $key]} {
      return {}
    }
    set row_span {}
    foreach segment [dict get $free_rows $key] {
      lappend row_span [lrange $segment 0 1]
    }
    set span [expr {$r == 0 ? $row_span : [interval_overlap $span $row_span]}]
  }
  return $span
}

proc row_orient {y} {
  global free_rows
  return [lindex [lindex [dict get $free_rows [format %.3f $y]] 0] 2]
}

# GRID
# A tile of pitch p keeps every point of it within p / sqrt(2) of its centre, so the largest pitch
# that keeps each site within spare_max_distance of a tile centre sets the number of tiles.
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set tile_limit [expr {$spare_max_distance * sqrt(2)}]
set columns [expr {int(ceil($core_width / $tile_limit))}]
set tile_rows [expr {int(ceil($core_height / $tile_limit))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $tile_rows}]
puts [format "spare grid: %d x %d tiles of %.1f x %.1f um" $columns $tile_rows $pitch_x $pitch_y]

set row_keys [lsort -real [dict keys $free_rows]]
set groups {}
for {set j 0} {$j < $tile_rows} {incr j} {
  set tile_y1 [expr {$core_bottom + $j * $pitch_y}]
  set tile_y2 [expr {$tile_y1 + $pitch_y}]
  set cy [expr {($tile_y1 + $tile_y2) / 2}]
  for {set i 0} {$i < $columns} {incr i} {
    set tile_x1 [expr {$core_left + $i * $pitch_x}]
    set tile_x2 [expr {$tile_x1 + $pitch_x}]
    set cx [expr {($tile_x1 + $tile_x2) / 2}]
    set best {}
    set best_distance inf
    foreach key $row_keys {
      set y $key
      if {$y < $tile_y1 || $y + $group_height > $tile_y2} {
        continue
      }
      foreach interval [group_span $y] {
        lassign $interval a b
        set a [expr {max($a, $tile_x1)}]
        set b [expr {min($b, $tile_x2)}]
        if {$b - $a < $group_width} {
          continue
        }
        set x_low [expr {$core_left + ceil(($a - $core_left) / $site_width - 1e-6) * $site_width}]
        set x_high [expr {$core_left + floor(($b - $group_width - $core_left) / $site_width + 1e-6) * $site_width}]
        if {$x_high < $x_low} {
          continue
        }
        set x [snap [expr {$cx - $group_width / 2}] $site_width $core_left]
        set x [expr {min(max($x, $x_low), $x_high)}]
        set distance [expr {hypot($x + $group_width / 2 - $cx, $y + $group_height / 2 - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
    }
    if {[llength $best]} {
      lappend groups [list $i $j {*}$best]
    }
  }
}

# CELLS
# Each input is tied low, eight at most to a tie cell of the group's own. Outputs stay open.
set cell_count 0
set cell_area 0.0
set counts [dict create]
foreach group $groups {
  lassign $group i j x0 y0
  set prefix [format "spare_x%02d_y%02d" $i $j]
  set inputs {}
  set ties {}
  set members {}
  set index 0
  for {set r 0} {$r < [llength $spare_group]} {incr r} {
    set y [expr {$y0 + $r * $row_height}]
    set orient [row_orient $y]
    set x $x0
    foreach cell [lindex $spare_group $r] {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
      incr index
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend members $inst
      set x [expr {$x + [microns [$master getWidth]]}]
      incr cell_count
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      dict incr counts $cell
      if {$cell eq $spare_tie_cell} {
        lappend ties $inst
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }
  set tie_index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block [format "%s_tie%d" $prefix $tie_index]]
    [$tie findITerm $spare_tie_pin] connect $net
    foreach iterm [lrange $inputs 0 [expr {$spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set inputs [lrange $inputs $spare_tie_fanout end]
    $net setDoNotTouch 1
    incr tie_index
  }
  # Repairs and the placer leave the group as it stands.
  foreach inst $members {
    $inst setDoNotTouch 1
  }
}
global_connect

# REPORT
# The share is taken of the standard-cell area that the tree and repairs will bring the logic to.
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $report_dir/spares.rpt w]
puts $report [format "groups %d on a %d x %d grid, pitch %.1f x %.1f um" [llength $groups] $columns $tile_rows $pitch_x $pitch_y]
puts $report [format "cells %d, area %.1f um2, %.2f%% of the logic's expected area (%.0f um2 now, +%.1f%% for the tree and repairs)" \
  $cell_count $cell_area [expr {100 * $cell_area / ($logic_area * (1 + $tree_and_repair))}] $logic_area [expr {100 * $tree_and_repair}]]
foreach cell [lsort [dict keys $counts]] {
  puts $report [format "  %-18s %5d" $cell [dict get $counts $cell]]
}
close $report
puts [exec cat $report_dir/spares.rpt]

save_checkpoint spares
