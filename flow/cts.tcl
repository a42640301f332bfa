source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $thread_count
load_checkpoint stitched {slow fast}
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set ratio_clocks {clk_core clk_half clk_quarter}

# CLOCK GATES
# The three gates stand side by side right under the clk_core pin, so the trees start together.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set gate_y [expr {[microns [[$block getCoreArea] yMax]] - $gate_rows_below_top * $row_height}]
set offset [expr {-$gate_spacing}]
foreach clock $ratio_clocks {
  place_inst -name $clock_root($clock) -location [list [snap [expr {$pin_x + $offset}] $track_pitch_x 0] $gate_y]
  set offset [expr {$offset + $gate_spacing}]
}
detailed_placement
foreach clock $ratio_clocks {
  [$block findInst $clock_root($clock)] setPlacementStatus FIRM
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Buffer in front of the given pins, at a place in microns; returns the new instance.
proc trunk_buffer {cell pins location name} {
  set pins [lmap iterm $pins {sta_pin $iterm}]
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

if {$tree_style eq "trunk"} {
  # TRUNK POINTS
  # Each ratio clock runs from a root beside its gate along the north strip to the tops of the two
  # channels, down each channel to a point halfway between the band strips, and from there to the
  # strip of each band, which feeds the taps of that band side. North taps hang on the channel tops.
  # Every macro clock pin has a tap of its own, fed from the channel or, in the north, its top.
  set plan [plan_regions [llength [get_ports dec_valid*]]]
  set num_pipes [dict get $plan num_pipes]
  lassign [dict get $plan core] core_left core_bottom core_right core_top
  lassign [dict get $plan north] - north_bottom
  lassign [dict get $plan slot rm] - context_y
  set north_y [expr {($north_bottom + $context_y - $macro_halo) / 2}]
  set channel_x {}
  foreach name {channel0 channel1} {
    lassign [lindex [dict get $plan $name] 0] left
    lappend channel_x [expr {$left + $channel_width / 2}]
  }
  set middle_x [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2}]
  set side_span [list [list $core_left $middle_x] [list $middle_x $core_right]]
  lassign [dict get $plan row] row_left row_right
  set strip_centres {}
  for {set p 0} {$p < $num_pipes} {incr p} {
    lassign [dict get $plan band$p] - bottom - top
    lassign [dict get $plan slot buffer$p.0] - macro_y
    dict set band_box $p [list $bottom $top]
    dict set strip $p [list $bottom [expr {$macro_y - $macro_halo - $row_height}]]
    dict set strip_y $p [expr {($bottom + $macro_y - $macro_halo) / 2}]
    lappend strip_centres [dict get $strip_y $p]
  }
  dict set band_box north [list $north_bottom $core_top]
  set channel_y [expr {([lindex $strip_centres 0] + [lindex $strip_centres end]) / 2}]
  set root_location [list $pin_x [expr {$gate_y - 2 * $row_height}]]

  # A band has tiles down each edge column and across its strip, and the strip tiles take the
  # channel sinks too. The north strip has tiles across. No tile reaches over a macro.
  proc sink_tile {x y} {
    global band_box middle_x row_left row_right macro_halo core_left core_right side_span tap_tile
    set side [expr {$x < $middle_x ? 0 : 1}]
    dict for {band box} $band_box {
      lassign $box bottom top
      if {$y >= $bottom && ($y < $top || $band eq "north")} {
        break
      }
    }
    if {$band ne "north" && $x < $row_left - $macro_halo} {
      set left $core_left
      set right [expr {$row_left - $macro_halo}]
      set part west
    } elseif {$band ne "north" && $x > $row_right + $macro_halo} {
      set left [expr {$row_right + $macro_halo}]
      set right $core_right
      set part east
    } else {
      lassign [lindex $side_span $side] left right
      set part strip
    }
    set columns [expr {int(ceil(($right - $left) / $tap_tile))}]
    set column [expr {min($columns - 1, int(($x - $left) / (($right - $left) / $columns)))}]
    set row 0
    if {$part ne "strip"} {
      set rows [expr {int(ceil(($top - $bottom) / $tap_tile))}]
      set row [expr {min($rows - 1, int(($y - $bottom) / (($top - $bottom) / $rows)))}]
    }
    return $band.$side.$part$column.$row
  }

  # GATE CLONES
  # A bank gate whose registers lie far apart gets a clone in each tile that holds enough of them,
  # placed among them. Its leaf tree then stays inside the tile, instead of running across the die
  # from wherever the one gate was placed.
  if {$clone_gates_by_tile} {
    set clones 0
    foreach inst [$block getInsts] {
      if {![is_bank_gate $inst]} {
        continue
      }
      set output [$inst findITerm GCLK]
      set groups [dict create]
      set sink_xs {}
      set sink_ys {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [pin_location $iterm] x y
          lappend sink_xs $x
          lappend sink_ys $y
          dict lappend groups [sink_tile $x $y] $iterm
        }
      }
      if {[llength $sink_xs] == 0} {
        continue
      }
      set span [expr {[tcl::mathfunc::max {*}$sink_xs] - [tcl::mathfunc::min {*}$sink_xs] + \
        [tcl::mathfunc::max {*}$sink_ys] - [tcl::mathfunc::min {*}$sink_ys]}]
      if {[dict size $groups] < 2 || $span < $clone_min_span} {
        # The placer can leave a gate by the logic of its enable, far from its registers.
        lassign [centroid [lsearch -all -inline -not [concat {*}[dict values $groups]] {}]] x y
        $inst setLocation [expr {round($x * [[ord::get_db_tech] getDbUnitsPerMicron])}] \
          [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        continue
      }

      # A small group joins the group with the nearest centroid where that is near. The largest
      # group stays on the gate, which moves among its registers too.
      set order [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
        [lmap {tile pins} $groups {list $tile $pins}]]
      set kept {}
      foreach entry $order {
        lassign $entry tile pins
        if {[llength $pins] >= $clone_min_sinks || [llength $kept] == 0} {
          lappend kept [list $tile $pins]
          continue
        }
        lassign [centroid $pins] x y
        set nearest 0
        set nearest_distance ""
        for {set index 0} {$index < [llength $kept]} {incr index} {
          lassign [centroid [lindex $kept $index 1]] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
          }
        }
        if {$nearest_distance > $clone_merge_distance} {
          lappend kept [list $tile $pins]
          continue
        }
        lset kept $nearest 1 [concat [lindex $kept $nearest 1] $pins]
      }
      lassign [centroid [lindex $kept 0 1]] x y
      $inst setLocation [expr {round($x * [[ord::get_db_tech] getDbUnitsPerMicron])}] \
        [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      set index 0
      foreach entry [lrange $kept 1 end] {
        lassign $entry tile pins
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$iterm isInputSignal]} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect $net
          }
        }
        set net [odb::dbNet_create $block [$inst getName]_clone${index}_gclk]
        [$clone findITerm GCLK] connect $net
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [centroid $pins] x y
        $clone setLocation [expr {round($x * [[ord::get_db_tech] getDbUnitsPerMicron])}] \
          [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        $clone setPlacementStatus PLACED
        incr clones
      }
    }
    global_connect
    detailed_placement
    puts "gate clones: $clones"
  }

  # PORT BUFFER
  set gate_pins [lmap clock $ratio_clocks {[$block findInst $clock_root($clock)] findITerm CLK}]
  trunk_buffer $trunk_buffer_cell $gate_pins [list $pin_x [expr {$gate_y + $row_height}]] clk_core_trunk_port

  # SINKS BY TILE
  # Flops are grouped by tiles of each band side and of the north strip, one tap a tile, which keeps
  # every leaf tree small and every trunk buffer within the fanout limit.
  set taps {}
  foreach clock $ratio_clocks {
    set root [$block findInst $clock_root($clock)]
    set root_net [[$root findITerm GCLK] getNet]
    set tiles [dict create]
    set macro_pins {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_location $iterm] x y
      set side [expr {$x < $middle_x ? 0 : 1}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins [list $iterm $side [expr {$y >= $north_bottom ? "north" : "channel"}]]
        continue
      }
      set tile [sink_tile $x $y]
      # Bank gates get a tap of their own in each tile, so that their clock pins come early by the
      # delay of the gate and its leaf tree, instead of at the time of the tile's plain registers.
      set kind [expr {[is_bank_gate [$iterm getInst]] ? "gates" : "flops"}]
      dict lappend tiles $tile.$kind $iterm
    }

    # Tiles with few sinks join the nearest full tile of their band side, which saves pads.
    foreach tile [dict keys $tiles] {
      set pins [dict get $tiles $tile]
      if {[llength $pins] >= $min_tap_sinks} {
        continue
      }
      lassign [centroid $pins] x y
      lassign [split $tile .] band side - - kind
      set nearest ""
      set nearest_distance 0.0
      dict for {other other_pins} $tiles {
        if {$other eq $tile || [llength $other_pins] < $min_tap_sinks || ![string match $band.$side.*.$kind $other]} {
          continue
        }
        lassign [centroid $other_pins] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      if {$nearest ne ""} {
        dict set tiles $nearest [concat [dict get $tiles $nearest] $pins]
        dict unset tiles $tile
      }
    }

    # TAPS
    set loads [dict create]
    set groups [dict create]
    dict for {tile pins} $tiles {
      lassign [split $tile .] band side
      lassign [centroid $pins] x y
      if {$band eq "north"} {
        set y [clamp $y $north_bottom $north_y]
      } elseif {[string match *.strip* $tile]} {
        set y [clamp $y {*}[dict get $strip $band]]
      }
      set location [list $x $y]
      set tap [trunk_buffer $tap_buffer $pins $location ${clock}_tap_$band]
      lappend taps [list $clock $tile flop $tap]
      dict lappend loads $band.$side [repeater_input $tap]
      set group [expr {[string match *.strip* $tile] ? "strip" : "column"}]
      dict lappend groups [expr {$band eq "north" ? "north.$side" : "$band.$side.$group"}] [repeater_input $tap]
    }
    foreach entry $macro_pins {
      lassign $entry iterm side level
      lassign [pin_location $iterm] x y
      set macro_y [microns [[[$iterm getInst] getBBox] yMin]]
      set location [list $x [expr {$macro_y - $macro_halo - $row_height}]]
      set tap [trunk_buffer $tap_buffer [list $iterm] $location ${clock}_tap_macro]
      lappend taps [list $clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" macro $tap]
      dict lappend loads $level.$side [repeater_input $tap]
      set group north.$side
      dict for {band box} $band_box {
        lassign $box bottom top
        if {$band ne "north" && $y >= $bottom && $y < $top} {
          set group $band.$side.macro
        }
      }
      dict lappend groups $group [repeater_input $tap]
    }

    # Loads over the fanout limit are split into runs from west to east, each with a buffer.
    proc fanout_groups {pins} {
      global max_fanout_limit
      set count [expr {int(ceil([llength $pins] / double($max_fanout_limit)))}]
      set sorted [lsort -real -index 1 [lmap iterm $pins {list $iterm [lindex [pin_location $iterm] 0]}]]
      set size [expr {int(ceil([llength $pins] / double($count)))}]
      set result {}
      for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend result [lmap entry [lrange $sorted $start [expr {$start + $size - 1}]] {lindex $entry 0}]
      }
      return $result
    }

    # TRUNK BUFFERS
    set root_loads {}
    if {$num_pipes > 2} {
      # With three bands one channel buffer would drive each band's strip buffer and its macro
      # taps, more than the fanout limit. Each band side instead gets a buffer in the channel at
      # its strip, which feeds a buffer for the strip tiles, one for the column tiles and one for
      # the macro taps. The north taps get a buffer of their own. Every flop tap is then as many
      # stages from the root as in two bands, and no run is repeated, because a buffer stage
      # costs more than the wire it would shorten.
      foreach side {0 1} {
        set x [lindex $channel_x $side]
        set top_loads {}
        for {set p 0} {$p < $num_pipes} {incr p} {
          set band_loads {}
          foreach group {strip column macro} {
            if {![dict exists $groups $p.$side.$group]} {
              continue
            }
            foreach pins [fanout_groups [dict get $groups $p.$side.$group]] {
              lassign [centroid $pins] group_x group_y
              if {$group eq "strip"} {
                set group_y [clamp $group_y {*}[dict get $strip $p]]
              }
              set buffer [trunk_buffer $trunk_buffer_cell $pins [list $group_x $group_y] ${clock}_trunk_$group$p.$side]
              lappend band_loads [repeater_input $buffer]
            }
          }
          if {[llength $band_loads] > 0} {
            set band_buffer [trunk_buffer $trunk_buffer_cell $band_loads [list $x [dict get $strip_y $p]] \
              ${clock}_trunk_band$p.$side]
            lappend top_loads [repeater_input $band_buffer]
          }
        }
        if {[dict exists $groups north.$side]} {
          foreach pins [fanout_groups [dict get $groups north.$side]] {
            lassign [centroid $pins] north_x
            set north_buffer [trunk_buffer $trunk_buffer_cell $pins [list $north_x $north_y] ${clock}_trunk_north$side]
            lappend top_loads [repeater_input $north_buffer]
          }
        }
        if {[llength $top_loads] > 0} {
          set top [trunk_buffer $trunk_buffer_cell $top_loads [list $x $north_y] ${clock}_trunk_top$side]
          lappend root_loads [repeater_input $top]
        }
      }
      trunk_buffer $trunk_buffer_cell $root_loads $root_location ${clock}_trunk_root
      continue
    }
    foreach side {0 1} {
      set x [lindex $channel_x $side]
      set channel_loads {}
      for {set p 0} {$p < $num_pipes} {incr p} {
        if {[dict exists $loads $p.$side]} {
          foreach pins [fanout_groups [dict get $loads $p.$side]] {
            set strip_buffer [trunk_buffer $trunk_buffer_cell $pins [list $x [dict get $strip_y $p]] \
              ${clock}_trunk_strip$p.$side]
            lappend channel_loads [repeater_input $strip_buffer]
          }
        }
      }
      if {[dict exists $loads channel.$side]} {
        set channel_loads [concat $channel_loads [dict get $loads channel.$side]]
      }
      set top_loads {}
      if {[llength $channel_loads] > 0} {
        set middle [trunk_buffer $trunk_buffer_cell $channel_loads [list $x $channel_y] ${clock}_trunk_channel$side]
        lappend top_loads [repeater_input $middle]
      }
      if {[dict exists $loads north.$side]} {
        set top_loads [concat $top_loads [dict get $loads north.$side]]
      }
      if {[llength $top_loads] > 0} {
        set top [trunk_buffer $trunk_buffer_cell $top_loads [list $x $north_y] ${clock}_trunk_top$side]
        lappend root_loads [repeater_input $top]
      }
    }
    trunk_buffer $trunk_buffer_cell $root_loads $root_location ${clock}_trunk_root
  }

  # HCLK TAP
  # hclk needs no trunk, since its flops sit together at the north centre. Its tap is padded to the
  # same insertion as the ratio clocks, so the crossings meet hold in shift mode, where both clocks
  # are timed as one.
  set hclk_pins {}
  foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend hclk_pins $iterm
    }
  }
  lassign [centroid $hclk_pins] x y
  set tap [trunk_buffer $tap_buffer $hclk_pins [list $x [clamp $y $north_bottom $north_y]] hclk_tap]
  lappend taps [list hclk north flop $tap]

  # The trunk is legalized and then held, so repairs leave it where it was planned.
  detailed_placement
  set trunk_nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clk_(core|half|quarter)_(trunk|tap)|hclk_tap)} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      set net [[repeater_input $inst] getNet]
      lappend trunk_nets [$net getName]
      set fanout [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
      if {$fanout > $max_fanout_limit} {
        error "trunk net [$net getName] drives $fanout loads"
      }
    }
  }
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach net [lsort -unique $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $net
  }

  # LEAF TREES
  set leaf_nets {}
  foreach entry $taps {
    lassign $entry - - kind tap
    if {$kind eq "flop"} {
      lappend leaf_nets [[[repeater_output $tap] getNet] getName]
    }
  }
  # Each bank gate sits among the sinks of its tile and drives a leaf tree of its own. Those trees
  # are built first, so that the tap trees see the delay behind each gate and reach its clock pin early.
  set gate_nets {}
  foreach inst [$block getInsts] {
    if {[is_bank_gate $inst]} {
      lappend gate_nets [[[repeater_output $inst] getNet] getName]
    }
  }
  clock_tree_synthesis -clk_nets $gate_nets -clone_clock_gates -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
  clock_tree_synthesis -clk_nets $leaf_nets -clone_clock_gates -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew

  # LEAF SIZING
  # The tree builder drives its clusters with sg13g2_buf_16, which takes several times the power
  # that the load of a cluster needs. Each flop tap's tree is sized down to its load, smallest cell
  # first, until every cell meets the slew aim, and the balance pads take up the extra delay.
  proc tree_repeaters {tap} {
    set cells {}
    set pending [list [[repeater_output $tap] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          lappend cells $inst
        }
        if {[is_repeater $inst] || [is_bank_gate $inst]} {
          lappend pending [[repeater_output $inst] getNet]
        }
      }
    }
    return $cells
  }

  proc output_slew {inst} {
    return [get_property [sta_pin [repeater_output $inst]] slew_max]
  }

  proc size_trees {cells floor} {
    global tree_leaf_cells tree_leaf_slew
    set db [ord::get_db]
    set block [ord::get_db_block]
    set sizes [lrange $tree_leaf_cells [lsearch $tree_leaf_cells $floor] end]
    foreach inst $cells {
      $inst swapMaster [$db findMaster $floor]
    }
    for {set round 0} {$round < [llength $sizes]} {incr round} {
      estimate_parasitics -placement
      set upsized 0
      foreach inst $cells {
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < [llength $sizes] - 1 && [output_slew $inst] > $tree_leaf_slew} {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
          incr upsized
        }
      }
      if {$upsized == 0} {
        break
      }
    }
  }

  # Every flop tap's tree starts from the smallest cell. A tap whose mean arrival would pass its
  # target, or a late tap's own mean by more than the allowance, tries the next larger floor, and
  # keeps the tree as built when even the largest passes it.
  set target(flop) [expr {$flop_insertion + $extraction_offset}]
  detailed_placement
  global_route
  estimate_parasitics -global_routing
  set built [dict create]
  set open {}
  foreach entry $taps {
    lassign $entry clock region kind tap
    if {$kind ne "flop"} {
      continue
    }
    set cells [tree_repeaters $tap]
    foreach inst $cells {
      dict set built [$inst getName] [[$inst getMaster] getName]
    }
    set limit [expr {max($target(flop) - $insertion_tolerance, [lindex [tap_arrival $tap] 1] + $tree_late_allowance)}]
    lappend open [list $tap $cells $limit]
  }
  foreach floor [lrange $tree_leaf_cells 0 end-1] {
    size_trees [concat {*}[lmap entry $open {lindex $entry 1}]] $floor
    detailed_placement
    global_route
    estimate_parasitics -global_routing
    set late {}
    foreach entry $open {
      lassign $entry tap cells limit
      if {[lindex [tap_arrival $tap] 1] > $limit} {
        lappend late $entry
      }
    }
    puts "leaf sizing from [lindex $floor 0]: [expr {[llength $open] - [llength $late]}] taps sized, [llength $late] late"
    set open $late
    if {[llength $open] == 0} {
      break
    }
  }
  set db [ord::get_db]
  foreach entry $open {
    foreach inst [lindex $entry 1] {
      $inst swapMaster [$db findMaster [dict get $built [$inst getName]]]
    }
  }
  set counts [dict create]
  foreach name [dict keys $built] {
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  puts "leaf sizing: [llength $open] taps keep their trees as built, cells now $counts"

  # BALANCE
  # Taps that arrive early get pad buffers in front, until each is within the tolerance of its target.
  # A tap takes as many whole pads as fit in its shortfall at the delay of the pad next to it, or
  # one while it has none. Arrivals are judged on global routes, because placement estimates price
  # the long trunk wires about 0.4 ns slower than extraction finds them at the edge columns.
  proc pin_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
  }

  set target(flop) [expr {$flop_insertion + $extraction_offset}]
  set target(macro) [expr {$macro_insertion + $extraction_offset}]
  detailed_placement
  global_route
  for {set round 0} {$round < $max_pad_rounds} {incr round} {
    estimate_parasitics -global_routing
    set padded 0
    global_route -start_incremental
    foreach entry $taps {
      lassign $entry clock region kind tap
      set arrival [lindex [tap_arrival $tap] 1]
      set shortfall [expr {$target($kind) - $arrival}]
      if {$shortfall < $insertion_tolerance} {
        continue
      }
      set input [repeater_input $tap]
      set driver ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set count 1
      if {$driver ne "" && [string match *_pad* [$driver getName]]} {
        set pad_delay [expr {[pin_arrival $input] - [pin_arrival [repeater_input $driver]]}]
        set count [expr {max(1, min($max_pads_per_round, int($shortfall / $pad_delay)))}]
      }
      lassign [pin_location $input] x y
      for {set pad 0} {$pad < $count} {incr pad} {
        trunk_buffer $tree_pad_buffer [list [repeater_input $tap]] [list $x $y] ${clock}_pad
      }
      puts [format "round %d %s: %.3f ns, %d pads" $round [$tap getName] $arrival $count]
      incr padded $count
    }
    detailed_placement
    global_route -end_incremental
    puts "balance round $round: $padded pads"
    if {$padded == 0} {
      break
    }
  }
  if {$padded > 0} {
    error "the taps were not balanced in $max_pad_rounds rounds"
  }
  write_insertion_report $report_dir/cts_insertion.rpt
  write_tap_report $report_dir/cts_taps.rpt
} else {
  # STOCK TREES
  clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -no_gate_clones
  estimate_parasitics -placement
  write_insertion_report $report_dir/cts_insertion.rpt
}

# TIMING REPAIR
# Port delays count from the mean arrival at the registers, so the constraints are read again over the tree.
# Hold is left to the repair on global routes. Repaired here on placement estimates, it padded the
# context unit's write data with up to 4.5 ns of delay cells, which then cost setup at the slow
# corner, while sign-off read 1.9 ns of hold slack on those paths.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
add_shift_mode
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_timing_report $report_dir/cts_timing.rpt {slow fast shift_slow shift_fast}
report_clock_skew > $report_dir/cts_skew.rpt
report_design_area

save_checkpoint cts
