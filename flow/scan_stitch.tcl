source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
load_checkpoint placed
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# FLOP DOMAINS
# A flop's domain is the clock gate or clock port that its clock pin traces back to.
set twin_masters [lmap {plain twin} [array get scan_twin] {set twin}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twin_masters} {
    lappend flops $inst
  }
}
set domain_count [dict create]
foreach inst $flops {
  set domain [clock_domain [$inst findITerm CLK]]
  set domain_of([$inst getName]) $domain
  dict incr domain_count $domain
}
dict for {domain count} $domain_count {
  puts "domain $domain: $count flops"
}

# CHAINS PER DOMAIN
# Every domain gets one chain, and each further chain goes to the domain whose chains are longest.
set chain_count [dict create]
foreach domain [dict keys $domain_count] {
  dict set chain_count $domain 1
}
for {set c [dict size $chain_count]} {$c < $num_scan_chains} {incr c} {
  set longest ""
  set longest_length 0.0
  dict for {domain count} $domain_count {
    set length [expr {double($count) / [dict get $chain_count $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# ORDER BY LOCATION
# Flops are ordered along a Hilbert curve over the die, so every cut of the order is a compact region.
# A synchronizer moves as one unit in stage order, so no chain ends on its first stage.
proc hilbert_index {x y order} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die [$block getDieArea]
set grid_order 10
set grid_step [expr {double(max([$die dx], [$die dy])) / (1 << $grid_order)}]
set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*sync.*chain)\\?\[(\d+)\\?\]} $name -> group stage]} {
    set key sync:$group
    dict set sync_stage $key $name $stage
  } else {
    set key $name
  }
  if {![dict exists $units $key]} {
    set box [$inst getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $grid_step)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $grid_step)}]
    dict set units $key [list $domain_of($name) [hilbert_index $x $y $grid_order] {}]
  }
  set unit [dict get $units $key]
  dict set units $key [lreplace $unit 2 2 [concat [lindex $unit 2] [list $name]]]
}
foreach key [dict keys $units] {
  if {[string match sync:* $key]} {
    set members [lindex [dict get $units $key] 2]
    set ordered [lsort -command [list apply {{stages a b} {
      expr {[dict get $stages $a] - [dict get $stages $b]}
    }} [dict get $sync_stage $key]] $members]
    dict set units $key [lreplace [dict get $units $key] 2 2 $ordered]
  }
}

# RESET PINS
# A flop counts as reset when its RESET_B is driven by logic or a port, not by a tie cell.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 0
    }
    if {![is_repeater $driver]} {
      return 1
    }
    set net [[repeater_input $driver] getNet]
  }
  return 0
}

# CUT INTO CHAINS
# Every chain ends on a flop with an asynchronous reset, so scan_out is known after a functional
# reset. The macro input registers have no reset and fill whole regions of the die, so the end of
# each chain is the free reset flop nearest to the last flop of an even cut, and the remaining
# flops are then cut evenly again.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach domain [lsort [dict keys $domain_count]] {
  set ordered {}
  dict for {key unit} $units {
    lassign $unit unit_domain index members
    if {$unit_domain eq $domain} {
      lappend ordered [list $index $members]
    }
  }
  set ordered [lsort -integer -index 0 $ordered]
  set pieces [dict get $chain_count $domain]
  set total [dict get $domain_count $domain]

  set anchors {}
  set candidates {}
  set done 0
  set piece 1
  set previous ""
  foreach entry $ordered {
    set members [lindex $entry 1]
    if {$previous ne "" && $piece < $pieces && $done + [llength $members] / 2.0 > $piece * double($total) / $pieces} {
      lappend anchors $previous
      incr piece
    }
    set previous [lindex $members end]
    incr done [llength $members]
    set inst [$block findInst [lindex $members 0]]
    if {[llength $members] == 1 && [has_reset $inst]} {
      lappend candidates [list [lindex $members 0] {*}[centre $inst]]
    }
  }
  lappend anchors $previous
  if {[llength $candidates] < $pieces} {
    error "$domain has [llength $candidates] flops with a reset for $pieces chains"
  }

  set ends {}
  foreach anchor $anchors {
    lassign [centre [$block findInst $anchor]] x y
    set nearest ""
    set nearest_distance 0
    foreach candidate $candidates {
      lassign $candidate name candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$name ni $ends && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    lappend ends $nearest
  }

  set rest [expr {$total - $pieces}]
  set chain {}
  set done 0
  set piece 1
  foreach entry $ordered {
    set members [lindex $entry 1]
    if {[lindex $members 0] in $ends} {
      continue
    }
    if {[llength $chain] > 0 && $piece < $pieces && $done + [llength $members] / 2.0 > $piece * double($rest) / $pieces} {
      lappend chains [list $domain [concat $chain [list [lindex $ends $piece-1]]]]
      set chain {}
      incr piece
    }
    set chain [concat $chain $members]
    incr done [llength $members]
  }
  lappend chains [list $domain [concat $chain [list [lindex $ends $piece-1]]]]
}
if {[llength $chains] != $num_scan_chains} {
  error "made [llength $chains] chains, expected $num_scan_chains"
}
# The functional constraints time the last chain's ports against hclk.
if {[lindex $chains end 0] ne "hclk" || [lsearch -index 0 [lrange $chains 0 end-1] hclk] >= 0} {
  error "the hclk flops must form the last chain alone"
}
foreach entry $chains {
  set last [lindex $entry 1 end]
  if {![has_reset [$block findInst $last]]} {
    error "a [lindex $entry 0] chain ends on $last, which has no reset"
  }
}

# STITCH
# Chains start at scan_in and end at scan_out in the order of their domains' names.
# The tie cell that held scan_out low in the RTL is removed.
proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_out]
    $output connect $net
  }
  return $net
}

set map [open $report_dir/scan_chains.txt w]
set order [open $report_dir/scan_order.txt w]
puts $map [format "%-6s %-12s %7s  %s" chain domain length "first_flop last_flop"]
puts $order "chain position flop"
set index 0
foreach entry $chains {
  lassign $entry domain members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$domain_of($name) ne $domain} {
      error "$name of $domain_of($name) in a $domain chain"
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [scan_output_net $inst]
    puts $order "$index $position [string map {\\ {}} $name]"
    incr position
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
      }
      $iterm disconnect
      set loaded 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
          incr loaded
        }
      }
      if {$loaded == 0} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts $map [format "%-6d %-12s %7d  %s %s" $index $domain [llength $members] \
    [string map {\\ {}} [lindex $members 0]] [string map {\\ {}} [lindex $members end]]]
  incr index
}
close $map
close $order
puts [exec cat $report_dir/scan_chains.txt]

# TIE TREES
# Repeaters behind a tie cell carry a constant, so repairs leave them weak and far apart, while
# sign-off still times their slew. Each such tree is taken apart, and every load then gets a tie
# cell of its own. Spare groups keep their own ties.
set ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend ties $inst
  }
}
set removed 0
foreach tie $ties {
  set value [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
  set root [[repeater_output $tie] getNet]
  set pending [list [list $root $value]]
  set repeaters {}
  set loads {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
        lappend pending [list [[repeater_output $inst] getNet] [expr {$level ^ $flip}]]
      } else {
        lappend loads [list $iterm $level]
      }
    }
  }
  set ported [lmap inst $repeaters {llength [[[repeater_output $inst] getNet] getBTerms]}]
  if {[llength $repeaters] == 0 || [tcl::mathop::+ 0 {*}$ported] > 0} {
    continue
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach inst $repeaters {
    set net [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set other ""
  foreach load $loads {
    lassign $load iterm level
    if {$level == $value} {
      $iterm connect $root
      continue
    }
    if {$other eq ""} {
      set master [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]
      set opposite [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$tie getName]_opposite]
      $opposite setLocation [[$tie getBBox] xMin] [[$tie getBBox] yMin]
      $opposite setPlacementStatus PLACED
      set other [odb::dbNet_create $block [$tie getName]_opposite]
      [repeater_output $opposite] connect $other
    }
    $iterm connect $other
  }
  incr removed [llength $repeaters]
}
puts "removed $removed repeaters behind tie cells"
set cell_library [get_name [get_libs sg13g2_stdcell*]]
foreach port $tie_ports {
  repair_tie_fanout $cell_library/$port
}

# PORT BUFFERS AND NEW WIRES
buffer_ports
estimate_parasitics -placement
with_test_nets_free {repair_design}
detailed_placement
check_placement -verbose

# SCAN ENABLE TREE
set tree [open $report_dir/scan_enable.rpt w]
puts $tree [format "%-6s %7s %7s %12s" level nets buffers max_fanout]
set level_nets [list [[$block findBTerm scan_en] getNet]]
set level 0
set worst_fanout 0
while {[llength $level_nets] > 0} {
  set next {}
  set buffers 0
  set max_fanout 0
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr buffers
        lappend next [[repeater_output $inst] getNet]
      }
    }
    set max_fanout [expr {max($max_fanout, $loads)}]
  }
  puts $tree [format "%-6d %7d %7d %12d" $level [llength $level_nets] $buffers $max_fanout]
  set worst_fanout [expr {max($worst_fanout, $max_fanout)}]
  set level_nets $next
  incr level
}
close $tree
puts [exec cat $report_dir/scan_enable.rpt]
if {$worst_fanout > $max_fanout_limit} {
  error "a net of the scan_en tree drives $worst_fanout loads"
}

save_checkpoint stitched
