source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $thread_count

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sbr_top
read_sdc $::env(SDC)
set block [ord::get_db_block]

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set twin [$db findMaster $scan_twin([$master getName])]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area * (1 + $tree_and_repair) + $macro_area) / $core_utilization}]
puts [format "core sizing: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $core_utilization}]]

# OUTLINE GOAL
# Where the design's limits set one, the core gives way where the die at 3:2 would pass it. The width
# w then solves (w + 2 mx) (w / 1.5 + 2 my) = goal, and the snapping below rounds down to stay inside it.
if {![info exists ::env(OUTLINE_GOAL)]} {
  error "OUTLINE_GOAL is not set: give the die_area_um2 goal in um2, or none"
}
set max_die_area $::env(OUTLINE_GOAL)
set round_down 0
if {$max_die_area ne "none"} {
  set goal_a [expr {1.0 / $aspect_ratio}]
  set goal_b [expr {2 * $core_margin_x / $aspect_ratio + 2 * $core_margin_y}]
  set goal_c [expr {4 * $core_margin_x * $core_margin_y - $max_die_area}]
  set goal_width [expr {(-$goal_b + sqrt($goal_b * $goal_b - 4 * $goal_a * $goal_c)) / (2 * $goal_a)}]
  set round_down [expr {$goal_width * $goal_width / $aspect_ratio < $core_area}]
  if {$round_down} {
    set core_area [expr {$goal_width * $goal_width / $aspect_ratio}]
    puts [format "core sizing: held to the outline goal, core %.0f um2 at %.1f%%" $core_area \
      [expr {100 * ($cell_area * (1 + $tree_and_repair) + $macro_area) / $core_area}]]
  }
} else {
  puts "core sizing: no outline goal in the design's limits"
}

lassign [master_size $buffer_macro] buffer_width buffer_height
lassign [master_size $context_macro] context_width context_height
set min_width [expr {3 * $buffer_width + 2 * $channel_width + 2 * ($min_column + $macro_halo)}]
set min_band [expr {$buffer_height + 2 * $macro_halo + $min_logic_strip}]
set num_pipes [llength [get_ports dec_valid*]]
set min_height [expr {$north_strip + $num_pipes * $min_band}]
set core_width [expr {max(sqrt($core_area * $aspect_ratio), $min_width, $min_height * $aspect_ratio)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set snap [expr {$round_down ? "floor" : "ceil"}]
set core_height [expr {[tcl::mathfunc::$snap [expr {$core_width / $aspect_ratio / $row_height}]] * $row_height}]
set core_width [expr {[tcl::mathfunc::$snap [expr {$core_height * $aspect_ratio / $track_pitch_x}]] * $track_pitch_x}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# One pitch pair on every signal layer keeps Metal2 and Metal4 on the cells' 0.48 um pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS
set plan [plan_regions $num_pipes]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $buffer_macro} {
    if {![regexp {gen_pipe\\?\[(\d+)\\?\][./]u_pipe[./].*gen_macro\\?\[(\d+)\\?\]} $name -> p m]} {
      error "buffer macro $name has no pipeline and index in its name"
    }
    set slot buffer$p.$m
  } elseif {$master eq $context_macro} {
    if {![regexp {u_(rm|ch|lc)_mem} $name -> memory]} {
      error "context macro $name is not one of rm, ch, lc"
    }
    set slot $memory
  } else {
    continue
  }
  place_macro -macro_name $name -location [dict get $plan slot $slot] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "placed $name at [dict get $plan slot $slot] ($slot)"
  incr placed
}
if {$placed != 3 + 3 * $num_pipes} {
  error "placed $placed macros, expected [expr {3 + 3 * $num_pipes}]"
}

# HALOS AND CHANNELS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach channel [concat [dict get $plan channel0] [dict get $plan channel1]] {
  lassign $channel x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 + $macro_halo}] $y1 [expr {$x2 - $macro_halo}] $y2] -soft
}

# PINS
# Pins are spread evenly over an edge segment, in the order given, on the layer's tracks.
proc spread_pins {names side low high} {
  global pin_layer_vertical pin_layer_horizontal pin_length track_pitch_x track_pitch_y die_width die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    switch $side {
      west  { set layer $pin_layer_horizontal; set location [list [expr {$pin_length / 2}] [snap $position $track_pitch_y 0]] }
      east  { set layer $pin_layer_horizontal; set location [list [expr {$die_width - $pin_length / 2}] [snap $position $track_pitch_y 0]] }
      north { set layer $pin_layer_vertical; set location [list [snap $position $track_pitch_x 0] [expr {$die_height - $pin_length / 2}]] }
      south { set layer $pin_layer_vertical; set location [list [snap $position $track_pitch_x 0] [expr {$pin_length / 2}]] }
    }
    if {$side eq "west" || $side eq "east"} {
      set size [list $pin_length 0.2]
    } else {
      set size [list 0.2 $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Bits of pipeline p are the p-th slice of each bus.
proc pipeline_bits {pattern p num_pipes} {
  set names {}
  set slice [expr {[llength [get_ports $pattern]] / $num_pipes}]
  foreach port [port_names $pattern] {
    if {![regexp {\[(\d+)\]$} $port -> bit]} {
      set bit 0
    }
    if {$bit / $slice == $p} {
      lappend names $port
    }
  }
  return $names
}

for {set p 0} {$p < $num_pipes} {incr p} {
  lassign [dict get $plan band$p] - bottom - top
  set west {}
  foreach pattern {dec_valid* dec_ready* dec_last* dec_tag* dec_llr*} {
    set west [concat $west [pipeline_bits $pattern $p $num_pipes]]
  }
  spread_pins $west west $bottom $top
  set east {}
  foreach pattern {can_valid* can_ready* can_tag* can_chip_i* can_chip_q*} {
    set east [concat $east [pipeline_bits $pattern $p $num_pipes]]
  }
  spread_pins $east east $bottom $top
}
lassign [dict get $plan north] - north_bottom - north_top
spread_pins [port_names can_phase] east $north_bottom $north_top

set north_inputs [port_names {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set north_clocks {rst_core_n clk_core hclk hresetn}
set north_outputs [port_names {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set north [concat $north_inputs $north_clocks $north_outputs]
# The AHB and clock pins sit as near the die centre as the gap between the context macros allows.
set pin_pitch [expr {4 * $track_pitch_x}]
set half_span [expr {[llength $north] * $pin_pitch / 2}]
lassign [dict get $plan slot ch] ch_x
lassign [dict get $plan slot lc] lc_x
set gap_left [expr {$ch_x + $context_width + $macro_halo + $half_span}]
set gap_right [expr {$lc_x - $macro_halo - $half_span}]
if {$gap_left > $gap_right} {
  error "north pins do not fit between the context macros"
}
set centre [expr {min(max($die_width / 2, $gap_left), $gap_right)}]
spread_pins $north north [expr {$centre - $half_span}] [expr {$centre + $half_span}]

set south [concat {scan_en test_mode} [port_names scan_in*] [port_names scan_out*]]
spread_pins $south south [lindex [dict get $plan row] 0] [lindex [dict get $plan row] 1]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

save_checkpoint floorplan
