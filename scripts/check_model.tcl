proc stop {message} {
  puts "FAIL: $message"
  puts "model check: could not run"
  exit 2
}

foreach name {STEP CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
switch -- $::env(CORNER) {
  slow {
    set check setup
    set delay max
  }
  fast {
    set check hold
    set delay min
  }
  default {
    stop "CORNER is not set to slow or fast"
  }
}

# PORT SLACKS
# The worst path through each port, with the clocks at its two ends.
proc write_port_slacks {file check delay} {
  set channel [open $file w]
  set timed 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      puts $channel [join [list $name $check - - -] \t]
      continue
    }
    set worst [lindex $paths 0]
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
      set clock [get_property $worst $side]
      # A path from an unclocked start gives the clock as NULL rather than empty.
      lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    }
    puts $channel [join [list $name $check [format %.4f [get_property $worst slack]] {*}$clocks] \t]
    incr timed
  }
  close $channel
  puts "$timed ports timed for $check, written to $file"
}

# FLAT BLOCK
# The routed block with its own constraints, one corner a session.
if {$::env(STEP) eq "flat"} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  foreach name {DEF SDC SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      stop "$name is not set or cannot be read"
    }
  }
  if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    stop "CORNER is not set to slow or fast"
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib [set $::env(CORNER)_libs] {
    read_liberty $lib
  }
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(SDC)} message]} {
    stop "reading $::env(SDC): $message"
  }
  set_propagated_clock [all_clocks]
  # Loads that the SDC sets after the parasitics are timed only once they are read again.
  read_spef $::env(SPEF)
  write_port_slacks $::env(OUT) $check $delay
  exit 0
}
if {$::env(STEP) ne "model"} {
  stop "STEP is $::env(STEP), not flat or model"
}

# MODEL IN A TOP
foreach name {MODEL HANDOFF_SDC WORK_DIR} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or cannot be read"
  }
}
set instance u_block
set channel [open $::env(MODEL)]
set model_text [read $channel]
close $channel
if {![regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $model_text -> cell]} {
  stop "$::env(MODEL) holds no cell"
}

# The top passes every port of the model straight through, buses as buses.
set widths [dict create]
set directions [dict create]
set internal {}
foreach {- name direction} [regexp -all -inline {\n\s*pin\("([^"]+)"\)\s*\{\s*\n\s*direction : (\w+);} $model_text] {
  if {$direction eq "internal"} {
    lappend internal $name
    continue
  }
  if {![regexp {^([A-Za-z0-9_]+)(?:\[(\d+)\])?$} $name -> base bit]} {
    stop "port $name of the model has no plain name"
  }
  dict set directions $base $direction
  set top_bit [expr {$bit eq "" ? -1 : $bit}]
  if {![dict exists $widths $base] || [dict get $widths $base] < $top_bit} {
    dict set widths $base $top_bit
  }
}
if {![dict size $directions]} {
  stop "$::env(MODEL) has no ports"
}
set top ${cell}_model_top
set netlist $::env(WORK_DIR)/$top.v
set channel [open $netlist w]
puts $channel "module $top ([join [dict keys $directions] {, }]);"
set connections {}
dict for {base direction} $directions {
  set msb [dict get $widths $base]
  puts $channel "  $direction [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$base;"
  lappend connections ".$base\($base\)"
}
puts $channel "  $cell $instance ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# The top's driving cells come from the cell library of the corner.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_liberty [lindex [set $::env(CORNER)_libs] 0]
read_liberty $::env(MODEL)
read_verilog $netlist
link_design $top

# HAND-OFF CONSTRAINTS
# Clocks made inside the block go on the model's internal pins of the same
# names. Derates are already inside the model's delays, and exceptions on the
# block's inner points have nothing to hold in a model, so both are left out.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read -nonewline $channel] \n]
close $channel
set kept {}
set left_out [dict create]
set command ""
foreach line $lines {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  regexp {^(\S+)} $text -> name
  if {$name eq "create_generated_clock"} {
    if {![regexp -- {-name\s+(\S+)} $text -> clock]} {
      stop "a generated clock has no name: $text"
    }
    if {$clock ni $internal} {
      stop "the model has no internal pin for $clock"
    }
    if {![regexp {^(.*)\s(\[get_pins [^\]]*\])$} $text -> head target]} {
      stop "the target of $clock could not be read: $text"
    }
    lappend kept "$head \[get_pins {$instance/$clock}\]"
  } elseif {$name eq "set_timing_derate" || [regexp {\[get_(pins|cells|nets)\M} $text]} {
    dict incr left_out $name
  } else {
    lappend kept $text
  }
}
set translated $::env(WORK_DIR)/[file rootname [file tail $::env(HANDOFF_SDC)]]_$::env(CORNER).sdc
set channel [open $translated w]
puts $channel [join $kept \n]
close $channel
dict for {name count} $left_out {
  puts "left out of the model's constraints: $count $name"
}
if {[catch {read_sdc $translated} message]} {
  stop "reading $translated: $message"
}
foreach clock $internal {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    stop "the hand-off SDC defines no clock $clock"
  }
}
set_propagated_clock [all_clocks]
write_port_slacks $::env(OUT) $check $delay
