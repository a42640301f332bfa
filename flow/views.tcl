source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

read_db $layout_dir/final.odb
set block [ord::get_db_block]
set top [$block getName]

# NETLISTS
# Fill cells hold no devices, so both netlists leave them out.
write_verilog -remove_cells $fill_cells $views_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${top}_pg.v

# PARASITICS
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/nominal.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/${top}_abstract.lef
set channel [open $views_dir/${top}_abstract.lef]
set lines [split [read -nonewline $channel] \n]
close $channel

set wiring_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1

# Pins and obstructions
set pin_layers [dict create]
set pin_shapes [dict create]
set pin_use [dict create]
set obstruction [dict create]
set obstruction_order {}
set kept {}
set section ""
set pin ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]
  if {$section eq "" && [string match #* $first]} {
    continue
  }
  if {$section eq "obs"} {
    if {$first eq "END"} {
      set section ""
      lappend kept OBSTRUCTIONS
    } elseif {$first eq "LAYER"} {
      set layer [lindex $words 1]
      lappend obstruction_order $layer
      dict lappend obstruction $layer $line
    } else {
      dict lappend obstruction $layer $line
    }
    continue
  }
  if {$section eq "" && $first eq "PIN"} {
    set section pin
    set pin [lindex $words 1]
    dict set pin_layers $pin {}
    dict set pin_shapes $pin 0
  } elseif {$section eq "pin" && $first eq "END" && [lindex $words 1] eq $pin} {
    set section ""
  } elseif {$section eq "pin" && $first eq "USE"} {
    dict set pin_use $pin [lindex $words 1]
  } elseif {$section eq "pin" && $first eq "LAYER" && [lindex $words end] eq ";"} {
    set layer [lindex $words 1]
    if {$layer ni [dict get $pin_layers $pin]} {
      dict lappend pin_layers $pin $layer
    }
  } elseif {$section eq "pin" && $first in {RECT POLYGON}} {
    dict incr pin_shapes $pin
  } elseif {$section eq "" && $first eq "OBS"} {
    set section obs
    continue
  }
  lappend kept $line
}

# Whole file read
if {![llength [dict keys $pin_layers]]} {
  stop "the abstract has no pins"
}
if {$section ne ""} {
  stop "the abstract ends inside a $section section"
}

# PIN CHECKS
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
foreach port $ports {
  if {![dict exists $pin_shapes $port] || [dict get $pin_shapes $port] == 0} {
    stop "port $port has no shape in the abstract"
  }
}
foreach pin [dict keys $pin_layers] {
  if {$pin ni $ports} {
    stop "the abstract has a pin $pin that the layout lacks"
  }
  set use [expr {[dict exists $pin_use $pin] ? [dict get $pin_use $pin] : "SIGNAL"}]
  foreach layer [dict get $pin_layers $pin] {
    if {$use in {POWER GROUND}} {
      if {$layer ne $supply_layer} {
        stop "supply pin $pin has a shape on $layer, not only on $supply_layer"
      }
    } elseif {$layer ni $wiring_layers} {
      stop "signal pin $pin has a shape on $layer, outside $wiring_layers"
    }
  }
}

# OBSTRUCTIONS
# The chip owns everything above Metal5 apart from the supply pins, so the
# obstructions on other layers are dropped.
set obstruction_lines {}
foreach layer $wiring_layers {
  if {![dict exists $obstruction $layer]} {
    stop "the abstract has no obstruction on $layer"
  }
  lappend obstruction_lines {*}[dict get $obstruction $layer]
}
foreach layer [lsort -unique $obstruction_order] {
  if {$layer ni $wiring_layers} {
    puts "obstruction on $layer dropped"
  }
}

# OUTPUT
set channel [open $views_dir/$top.lef w]
puts $channel "# Abstract of the routed $top, written by flow/views.tcl (make views)."
foreach line $kept {
  if {$line eq "OBSTRUCTIONS"} {
    puts $channel "  OBS"
    foreach obstruction_line $obstruction_lines {
      puts $channel $obstruction_line
    }
    puts $channel "  END"
  } else {
    puts $channel $line
  }
}
close $channel
puts "abstract: [llength $ports] pins, obstructions on $wiring_layers"
