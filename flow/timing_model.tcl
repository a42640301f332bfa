source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# LIBRARIES AND LAYOUT
# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output delays.
switch -- $corner {
  slow {
    set libs $slow_libs
  }
  fast {
    set libs $fast_libs
  }
  default {
    stop "corner $corner is neither slow nor fast"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb
set top [[ord::get_db_block] getName]

# CONSTRAINTS
# The SDC must have no driving cells, which the model would otherwise count into every arc.
set channel [open $::env(SDC)]
set sdc_text [read $channel]
close $channel
if {[regexp {\mset_driving_cell\M} $sdc_text]} {
  stop "$::env(SDC) sets a driving cell"
}

# Loads that the SDC sets after the parasitics are timed only once they are read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# WRITTEN MODEL
set raw_model $views_dir/written_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw_model

# GENERATED CLOCKS
# The model's arcs all start at clock ports. A clock made inside the block is
# given an internal pin of its own, driven from its master port, and the ports
# that it times are moved onto that pin.
set generated {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]

  # Master port
  set masters {}
  foreach start [get_fanin -to $source -startpoints_only -flat] {
    foreach other [all_clocks] {
      if {![get_property $other is_generated] && $start in [get_property $other sources]} {
        lappend masters $other
      }
    }
  }
  if {[llength $masters] != 1} {
    stop "$name has [llength $masters] master clock ports"
  }
  set master [lindex $masters 0]

  # Edges of the master
  set ratio [expr {[get_property $clock period] / [get_property $master period]}]
  lassign [$clock waveform] rise fall
  lassign [$master waveform] master_rise master_fall
  if {abs($ratio - round($ratio)) > 1e-6 || $rise != 0 || $master_rise != 0 || abs($fall - $master_fall) > 1e-15} {
    stop "$name is no whole division of [get_name $master] with its first high phase"
  }
  set edges [list 1 2 [expr {2 * round($ratio) + 1}]]
  lappend generated [list $name [get_name $master] $edges]
}

# PORT CLOCKS
# The clock of the registers behind each port, from the paths that start or end there.
set port_clock [dict create]
set generated_names [lmap entry $generated { lindex $entry 0 }]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set side endpoint_clock
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set side startpoint_clock
  }
  set clocks {}
  foreach path $paths {
    set clock [get_property $path $side]
    if {$clock ne ""} {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  set inside {}
  foreach clock $clocks {
    if {$clock in $generated_names} {
      lappend inside $clock
    }
  }
  if {[llength $inside] && [llength $clocks] > 1} {
    stop "[get_full_name $port] is timed by $clocks, and one model arc can't hold both"
  }
  if {[llength $inside]} {
    dict set port_clock [get_full_name $port] [lindex $inside 0]
  }
}

# DERATES
# The written arcs from a clock to an output leave out the derates, while the
# setup and hold arcs hold them, so the delay tables are derated here. That
# needs one factor for cells and nets on each side.
set derate [dict create early,cell_delay 1.0 early,net_delay 1.0 late,cell_delay 1.0 late,net_delay 1.0]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_timing_derate\s+(.*)$} $line -> words]} {
    continue
  }
  set side ""
  set kinds {}
  set factor ""
  foreach word $words {
    switch -- $word {
      -early - -late {
        set side [string range $word 1 end]
      }
      -cell_delay - -net_delay {
        lappend kinds [string range $word 1 end]
      }
      default {
        if {![string is double -strict $word] || $factor ne ""} {
          stop "set_timing_derate $words is more than a global factor"
        }
        set factor $word
      }
    }
  }
  if {$side eq "" || ![llength $kinds] || $factor eq ""} {
    stop "set_timing_derate $words could not be read"
  }
  foreach kind $kinds {
    dict set derate $side,$kind $factor
  }
}
foreach side {early late} {
  if {[dict get $derate $side,cell_delay] != [dict get $derate $side,net_delay]} {
    stop "the $side derates of cells and nets differ, and one delay table can't hold both"
  }
}
set early_derate [dict get $derate early,cell_delay]
set late_derate [dict get $derate late,cell_delay]

# Table values times a factor
proc scale_values {line factor} {
  if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
    return $line
  }
  set scaled [lmap value [split $numbers ,] { format %.6g [expr {[string trim $value] * $factor}] }]
  return "$head[join $scaled ,]$tail"
}

# REWRITTEN MODEL
set channel [open $raw_model]
set lines [split [read -nonewline $channel] \n]
close $channel

set pass_template clock_pass
set model {}
set depth 0
set pin ""
set pin_depth 0
set moved [dict create]
set timing_depth -1
set edge_arc 0
set early_arc 0
set table_depth -1
set derated 0
foreach line $lines {
  if {[regexp {^\s*/\*.*\*/\s*$} $line]} {
    continue
  }

  # Derated delay tables
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth $depth
    set edge_arc 0
    set early_arc 0
  } elseif {$timing_depth >= 0 && [regexp {timing_type : (rising_edge|falling_edge);} $line]} {
    set edge_arc 1
  } elseif {$timing_depth >= 0 && [regexp {^\s*sdf_cond\s*:} $line]} {
    set early_arc 1
  } elseif {$edge_arc && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    set table_depth $depth
  } elseif {$table_depth >= 0 && [regexp {^\s*(values\(|")} $line]} {
    set line [scale_values $line [expr {$early_arc ? $early_derate : $late_derate}]]
    incr derated
  }

  # Pass-through template
  if {[regexp {^\s*cell\s*\(} $line]} {
    lappend model \
      "  lu_table_template($pass_template) \{" \
      "    variable_1 : input_net_transition;" \
      "    index_1(\"0, 5\");" \
      "  \}"
  }

  # Arcs of generated-clock ports
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
    set pin $pin_name
    set pin_depth $depth
  }
  if {[dict exists $port_clock $pin] && [regexp {related_pin : "([^"]+)";} $line -> related]} {
    set inside [dict get $port_clock $pin]
    foreach entry $generated {
      lassign $entry name master
      if {$name eq $inside && $related eq $master} {
        set line [string map [list "\"$master\"" "\"$name\""] $line]
        dict incr moved $pin
      }
    }
  }
  lappend model $line
  incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
  if {$depth == $table_depth} {
    set table_depth -1
  }
  if {$depth == $timing_depth} {
    set timing_depth -1
    set edge_arc 0
  }

  # Generated clock groups
  if {[regexp {^\s*cell\s*\(} $line]} {
    foreach entry $generated {
      lassign $entry name master edges
      lappend model \
        "    generated_clock($name) \{" \
        "      clock_pin : \"$name\";" \
        "      master_pin : $master;" \
        "      edges([join $edges {, }]);" \
        "    \}"
    }
  }

  # Internal clock pins
  if {$pin ne "" && $depth == $pin_depth} {
    foreach entry $generated {
      lassign $entry name master
      if {$pin ne $master} {
        continue
      }
      lappend model \
        "    pin(\"$name\") \{" \
        "      direction : internal;" \
        "      clock : true;" \
        "      timing() \{" \
        "        related_pin : \"$master\";" \
        "        timing_sense : positive_unate;" \
        "        timing_type : combinational;" \
        "        cell_rise(scalar) \{" \
        "          values(\"0\");" \
        "        \}" \
        "        cell_fall(scalar) \{" \
        "          values(\"0\");" \
        "        \}" \
        "        rise_transition($pass_template) \{" \
        "          values(\"0, 5\");" \
        "        \}" \
        "        fall_transition($pass_template) \{" \
        "          values(\"0, 5\");" \
        "        \}" \
        "      \}" \
        "    \}"
    }
    set pin ""
  }
}
if {$depth != 0} {
  stop "$raw_model has unbalanced braces"
}
if {!$derated} {
  stop "$raw_model has no delay table from a clock to an output"
}
dict for {port clock} $port_clock {
  if {![dict exists $moved $port]} {
    stop "no arc of $port could be moved to $clock"
  }
}

# OUTPUT
set channel [open $views_dir/${top}_$corner.lib w]
puts $channel "/* Timing model of the routed $top at the $corner corner, written by flow/timing_model.tcl (make views). */"
puts $channel "/* Each arc from a clock to an output has two timing groups. The one with sdf_cond holds the early delays and the other the late ones. */"
puts $channel "/* Delays and checks hold the block's derates ($early_derate early, $late_derate late), so the chip's derates must not apply to this cell. */"
puts $channel "/* [join $generated_names { and }] are generated inside the block, and the arcs of their ports start at internal pins of the same names. */"
puts $channel "/* OpenSTA ignores generated_clock groups, so a top timed there creates these clocks on the internal pins itself. */"
puts $channel [join $model \n]
close $channel
puts "model: [dict size $port_clock] ports moved to [join $generated_names {, }]"
