# SPARE GROUPS
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d+_y\d+)_\d+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "the start database holds no spare group"
}
set group_centre [dict create]
set free_mux [dict create]
set free_buffer [dict create]
foreach group [lsort [dict keys $groups]] {
  set sum_x 0.0
  set sum_y 0.0
  set muxes {}
  set buffers {}
  foreach inst [dict get $groups $group] {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $passed_over [$inst getName]] >= 0} {
      continue
    }
    if {$master eq $eco_mux_cell} {
      lappend muxes $inst
    } elseif {$master eq $eco_buffer_cell} {
      lappend buffers $inst
    }
  }
  set count [llength [dict get $groups $group]]
  dict set group_centre $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set free_mux $group [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes]
  dict set free_buffer $group $buffers
}
puts "eco: [dict size $groups] spare groups"

proc nearest_group {point kind} {
  global group_centre free_mux free_buffer
  set best ""
  set best_distance inf
  foreach group [lsort [dict keys $group_centre]] {
    if {$kind ne "" && [llength [dict get [set free_$kind] $group]] == 0} {
      continue
    }
    set d [distance $point [dict get $group_centre $group]]
    if {$d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no spare group has a free $kind"
  }
  return $best
}

# PLAN
# Each row is one spare used, one pin moved from a net to another, or one net to route again.
set spare_rows {}
set pin_rows {}
set new_nets {}
proc use_spare {inst group} {
  global spare_rows
  lassign [centre $inst] x y
  lappend spare_rows [list spare [$inst getName] [[$inst getMaster] getName] $group [format %.2f $x] [format %.2f $y]]
}
proc move_pin {inst pin net_name} {
  global pin_rows
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  lappend pin_rows [list pin [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net_name]
}

# TAG OF A FLAGGED TTI
# The flag is the net on the squash register's D pin: the half select of the descriptor's squash
# bit, reset and steady for the whole TTI. The register's output holds the previous TTI's flag when
# can_tag loads, so it is never used. A MUX2 a bit keeps out_tag on A0, takes the flag on S and
# leaves A1 on its tie-low. One buffer from the group nearest the flag's driver carries the flag
# to the eight selects, so the flag net gains one load and the buffer drives eight.
set squash [registers {^gen_pipe\\\[(\d+)\\\]\.u_pipe\.u_spread\.squash\$}]
set bits {}
foreach pipe [lsort -integer [dict keys $squash]] {
  set tags [registers [format {^gen_pipe\\\[%d\\\]\.u_pipe\.u_spread\.can_tag\\\[(\d)\\\]\$} $pipe]]
  if {[lsort -integer [dict keys $tags]] ne {0 1 2 3 4 5 6 7}} {
    error "pipeline $pipe has can_tag registers [lsort -integer [dict keys $tags]], not 0 to 7"
  }
  foreach bit [lsort -integer [dict keys $tags]] {
    set flop [dict get $tags $bit]
    set net [data_net $flop]
    lappend bits [list $pipe $bit $flop $net [centre [[driver $net] getInst]] [centre $flop]]
  }
}

# The flag buffer of each pipeline comes from the group nearest the flag's driver.
set flag_buffer [dict create]
foreach pipe [lsort -integer [dict keys $squash]] {
  set flag [data_net [dict get $squash $pipe]]
  set group [nearest_group [centre [[driver $flag] getInst]] buffer]
  set buffer [lindex [dict get $free_buffer $group] 0]
  dict set free_buffer $group [lrange [dict get $free_buffer $group] 1 end]
  dict set flag_buffer $pipe [list $group $buffer]
}

# GROUP CHOICE
# The drivers and registers of a pipeline's tag bits lie together, and its flag comes from up to
# 4 mm away on one buffer with eight loads, so the flag's slew binds and the tag legs have 4 ns of
# slack. The three pipelines' tag drivers and registers lie together. A bit takes a free MUX2
# from the window of whole group pitches round all of them, two at least, that holds one for
# every bit: the one nearest its flag buffer, so that the flag's run is shortest and the tag legs
# stay near. The pipeline whose flag runs farthest chooses first.
set columns [dict create]
set rows [dict create]
dict for {group centre} $group_centre {
  regexp {^spare_x(\d+)_y(\d+)$} $group -> column row
  dict lappend columns [scan $column %d] [lindex $centre 0]
  dict lappend rows [scan $row %d] [lindex $centre 1]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc grid_pitch {lines} {
  set first [lindex [lsort -integer [dict keys $lines]] 0]
  set last [lindex [lsort -integer [dict keys $lines]] end]
  return [expr {([mean [dict get $lines $last]] - [mean [dict get $lines $first]]) / ($last - $first)}]
}
set pitch_x [grid_pitch $columns]
set pitch_y [grid_pitch $rows]
puts [format "eco: group pitch %.1f x %.1f um" $pitch_x $pitch_y]

set reach {}
set box {inf inf -inf -inf}
foreach pipe [lsort -integer [dict keys $squash]] {
  set source [centre [lindex [dict get $flag_buffer $pipe] 1]]
  set sum 0.0
  set count 0
  foreach entry $bits {
    lassign $entry bit_pipe bit flop net from to
    if {$bit_pipe != $pipe} {
      continue
    }
    foreach point [list $from $to] {
      lassign $point x y
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
    set sum [expr {$sum + [distance $source $to]}]
    incr count
  }
  lappend reach [list $pipe [expr {$sum / $count}]]
}
for {set margin 2} {1} {incr margin} {
  lassign $box x1 y1 x2 y2
  set window [list [expr {$x1 - $margin * $pitch_x}] [expr {$y1 - $margin * $pitch_y}] \
    [expr {$x2 + $margin * $pitch_x}] [expr {$y2 + $margin * $pitch_y}]]
  set inside 0
  foreach mux [concat {*}[dict values $free_mux]] {
    lassign [centre $mux] x y
    if {$x >= [lindex $window 0] && $x <= [lindex $window 2] && $y >= [lindex $window 1] && $y <= [lindex $window 3]} {
      incr inside
    }
  }
  if {$inside >= [llength $bits]} {
    break
  }
  if {$margin == 5} {
    error "fewer than [llength $bits] free MUX2 within five group pitches of the tag bits"
  }
}
puts [format "eco: tag window (%.1f, %.1f) to (%.1f, %.1f), %d pitches round the tag bits, %d free MUX2" \
  {*}$window $margin $inside]
set placed [dict create]
set taken [dict create]
foreach item [lsort -real -decreasing -index 1 $reach] {
  lassign $item pipe
  set source [centre [lindex [dict get $flag_buffer $pipe] 1]]
  lassign $window x1 y1 x2 y2
  set pairs {}
  foreach entry $bits {
    lassign $entry bit_pipe bit flop net from to
    if {$bit_pipe != $pipe} {
      continue
    }
    foreach group [dict keys $free_mux] {
      foreach mux [dict get $free_mux $group] {
        lassign [centre $mux] x y
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
          continue
        }
        set at [list $x $y]
        lappend pairs [list [distance $source $at] [expr {[distance $from $at] + [distance $at $to]}] \
          $pipe $bit $group [$mux getName]]
      }
    }
  }
  foreach pair [lsort -real -index 0 [lsort -real -index 1 [lsort -index 5 $pairs]]] {
    lassign $pair run detour pipe bit group name
    if {[dict exists $placed $pipe,$bit] || [dict exists $taken $name]} {
      continue
    }
    dict set taken $name 1
    dict set placed $pipe,$bit [list $group [$block findInst $name] $run $detour]
  }
  foreach entry $bits {
    lassign $entry bit_pipe bit
    if {$bit_pipe == $pipe && ![dict exists $placed $pipe,$bit]} {
      error "no free MUX2 in the tag window for pipeline $pipe bit $bit"
    }
  }
}
foreach group [dict keys $free_mux] {
  dict set free_mux $group [lmap mux [dict get $free_mux $group] {
    if {[dict exists $taken [$mux getName]]} continue
    set mux
  }]
}

foreach pipe [lsort -integer [dict keys $squash]] {
  set flag [data_net [dict get $squash $pipe]]
  set flag_driver [driver $flag]
  lassign [dict get $flag_buffer $pipe] group buffer
  use_spare $buffer $group
  set flag_copy eco1_flag_p$pipe
  lappend new_nets $flag_copy
  move_pin $buffer A [$flag getName]
  move_pin $buffer X $flag_copy
  foreach entry $bits {
    lassign $entry bit_pipe bit flop net
    if {$bit_pipe != $pipe} {
      continue
    }
    lassign [dict get $placed $pipe,$bit] mux_group mux run detour
    set tag eco1_tag_p${pipe}_b$bit
    lappend new_nets $tag
    use_spare $mux $mux_group
    move_pin $mux S $flag_copy
    move_pin $mux A0 [$net getName]
    move_pin $mux X $tag
    move_pin $flop D $tag
    puts [format "eco: pipe %d bit %d on %s in %s, flag run %.1f um, tag detour %.1f um" $pipe $bit [$mux getName] \
      $mux_group $run $detour]
  }
  puts "eco: pipe $pipe flag [$flag getName] from [pin_name $flag_driver], buffer [$buffer getName] in $group"
}

# REVISION IN ID
# ahb_hrdata[9] takes the ID select: its D is a NAND2 of the core read data term and an active-low
# ID read term, found as the input whose cone holds no core read data register. Bit 4 becomes the
# old D or the ID read: an A21OI of the inverted old D and the active-low term, with B1 left on
# its tie-low, from the group nearest the register.
proc through_repeaters {net} {
  while {1} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $inst] && ![string match sg13g2_dlygate* $master]} {
      return $inst
    }
    if {[string match *inv* $master]} {
      error "an inverter drives [$net getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc cone_reaches {net pattern depth} {
  if {$depth == 0 || [llength [$net getBTerms]]} {
    return 0
  }
  set inst [[driver $net] getInst]
  if {[regexp $pattern [$inst getName]]} {
    return 1
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      if {[cone_reaches [$iterm getNet] $pattern [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc group_cell {group master} {
  global groups
  set found {}
  foreach inst [dict get $groups $group] {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $::passed_over [$inst getName]] < 0} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "spare group $group has no $master"
  }
  return [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] 0]
}

set hrdata [registers {^u_ahb\.ahb_hrdata\\\[(\d+)\\\]\$}]
set id_gate [through_repeaters [data_net [dict get $hrdata 9]]]
if {[[$id_gate getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nand2_4}} {
  error "ahb_hrdata\[9\] is driven through [$id_gate getName] ([[$id_gate getMaster] getName]), not a NAND2"
}
set id_read ""
foreach pin {A B} {
  set net [[$id_gate findITerm $pin] getNet]
  if {![cone_reaches $net {^u_ahb\.u_core\.read_data\\\[9\\\]} 4]} {
    if {$id_read ne ""} {
      error "both inputs of [$id_gate getName] are free of core read data"
    }
    set id_read $net
  }
}
if {$id_read eq ""} {
  error "no input of [$id_gate getName] is free of core read data"
}
set bit4 [dict get $hrdata 4]
set old_bit4 [data_net $bit4]
set group [nearest_group [centre $bit4] ""]
set inverter [group_cell $group $eco_inverter_cell]
set gate [group_cell $group $eco_id_gate_cell]
use_spare $inverter $group
use_spare $gate $group
move_pin $inverter A [$old_bit4 getName]
move_pin $inverter Y eco1_id_bit4_n
move_pin $gate A1 eco1_id_bit4_n
move_pin $gate A2 [$id_read getName]
move_pin $gate Y eco1_id_bit4
move_pin $bit4 D eco1_id_bit4
lappend new_nets eco1_id_bit4_n eco1_id_bit4
puts "eco: ID read term [$id_read getName] from [$id_gate getName], [$inverter getName] and [$gate getName] in $group"

# NETS TO ROUTE AGAIN
set route_nets [dict create]
foreach row $pin_rows {
  lassign $row kind inst pin old new
  foreach name [list $old $new] {
    if {$name ne "-"} {
      dict set route_nets $name 1
    }
  }
}
set plan_lines [list "# Written by make DESIGN=sbr3-eco1 eco-plan from sbr3's final database: spares used," \
  "# pins moved (instance, pin, net left, net joined) and nets routed again."]
foreach note $passed_notes {
  lappend plan_lines "# Passed over after a trial route: $note"
}
foreach row [concat [lsort -unique $spare_rows] $pin_rows] {
  lappend plan_lines [join $row \t]
}
foreach name [lsort [dict keys $route_nets]] {
  lappend plan_lines "route\t$name"
}
puts "eco: [llength [lsort -unique $spare_rows]] spares, [llength $pin_rows] pins, [dict size $route_nets] nets to route"

# FANOUT
# Loads of every net after the moves, against the library's limit.
set fanout [dict create]
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  dict set fanout $name [expr {$net eq "NULL" ? 0 : [llength [loads $net]]}]
}
foreach row $pin_rows {
  lassign $row kind inst pin old new
  set input [[[$block findInst $inst] findITerm $pin] isInputSignal]
  if {$input} {
    if {$old ne "-"} {
      dict incr fanout $old -1
    }
    dict incr fanout $new
  }
}
dict for {name count} $fanout {
  if {$count > $eco_max_fanout} {
    error "net $name would have $count loads, over $eco_max_fanout"
  }
}
