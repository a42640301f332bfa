proc stop {message} {
  puts "FAIL: $message"
  puts "hand-off SDC: could not run"
  exit 2
}

foreach name {STEP OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ARRIVALS
# The routed block in one mode at one corner, with the libraries of the layout,
# gives each clock's reference register and the early and late clock arrival there.
if {$::env(STEP) eq "arrival"} {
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
  set channel [open $::env(OUT) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      stop "$name has no reference register in $::env(DEF)"
    }
    set pin [lindex $words 3]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "$name reaches [get_full_name $pin] with no arrival"
    }
    puts $channel [list $name [get_full_name $pin] $late $early]
  }
  close $channel
  puts "clock arrivals of $::env(CORNER) written to $::env(OUT)"
  exit 0
}
if {$::env(STEP) ne "write"} {
  stop "STEP is $::env(STEP), not arrival or write"
}

# INPUTS
foreach name {SDC SLOW_ARRIVALS FAST_ARRIVALS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or cannot be read"
  }
}
# Setup budgets take the late arrival at the slow corner and hold budgets
# the early arrival at the fast corner, as the timer does with a reference pin.
foreach {side corner variable} {max slow SLOW_ARRIVALS min fast FAST_ARRIVALS} {
  set channel [open $::env($variable)]
  foreach line [split [read -nonewline $channel] \n] {
    lassign $line clock pin late early
    dict set arrival $side $clock [expr {$side eq "max" ? $late : $early}]
    dict set reference $side $clock $pin
  }
  close $channel
}

# RECORDING INTERPRETER
# The constraints run in an interpreter of their own, where object queries
# return their own text and each SDC command adds a line with its arguments
# as numbers.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
  set_driving_cell set_input_transition set_load set_timing_derate set_max_transition
  set_max_fanout set_max_capacitance set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}

proc query {name args} {
  if {[llength $args] == 0} {
    return "\[$name\]"
  }
  set words {}
  foreach word $args {
    if {[string match -* $word]} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  return "\[$name [join $words]\]"
}

proc number {value} {
  set text [format %.6f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text in {"" "-0"} ? "0" : $text}]
}

proc word {value} {
  if {[string is double -strict $value]} {
    return [number $value]
  }
  if {[string match {\[*\]} $value] || [string match -* $value]} {
    return $value
  }
  if {[regexp {^[A-Za-z0-9_.]+$} $value]} {
    return $value
  }
  return "{$value}"
}

proc record {name args} {
  global output
  if {$name in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
    foreach line [resolve $name $args] {
      lappend output $line
    }
    return
  }
  lappend output [join [concat $name [lmap value $args { word $value }]]]
}

# A delay from a reference register becomes a delay from the clock port, with
# the register's clock arrival added to an input delay and taken from an output delay.
proc resolve {name arguments} {
  global arrival
  set sides {}
  set kept {}
  set value ""
  set clock ""
  set objects ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -clock {
        set clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        incr index
      }
      -max - -min {
        lappend sides [string range $argument 1 end]
      }
      -add_delay - -rise - -fall {
        lappend kept $argument
      }
      default {
        if {[string match -* $argument]} {
          stop "$name $argument with a reference pin is not handled"
        } elseif {$value eq ""} {
          set value $argument
        } else {
          set objects $argument
        }
      }
    }
  }
  if {$clock eq "" || ![string is double -strict $value] || $objects eq ""} {
    stop "$name [join $arguments] could not be read"
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  set lines {}
  foreach side $sides {
    if {![dict exists $arrival $side $clock]} {
      stop "no $side arrival of $clock for $name"
    }
    set delay [expr {$value + $sign * [dict get $arrival $side $clock]}]
    lappend lines [join [list $name -clock $clock -source_latency_included {*}$kept -$side [number $delay] $objects]]
  }
  return $lines
}

interp create constraints
foreach name $sdc_commands {
  interp alias constraints $name {} record $name
}
foreach name $query_commands {
  interp alias constraints $name {} query $name
}
interp alias constraints at_mean_arrival {} mean_arrival
interp alias constraints source {} source_file

proc mean_arrival {clock} {
  return [list -clock $clock -reference_pin "mean arrival of $clock"]
}

# The file that defines at_mean_arrival gives way to the arrivals themselves,
# and any other file is read as part of the constraints.
proc source_file {file} {
  global arrivals_replaced
  if {![file readable $file]} {
    stop "$file cannot be read"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {proc\s+at_mean_arrival\s} $text]} {
    set arrivals_replaced 1
    return
  }
  interp eval constraints $text
}

# CONSTRAINTS
set channel [open $::env(SDC)]
set lines [split [read -nonewline $channel] \n]
close $channel

set arrivals_replaced 0
set written {}
set comments {}
set gap 0
set command ""
set first_line 0
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      if {[llength $comments]} {
        lappend comments ""
      } else {
        set gap 1
      }
      continue
    }
    if {[string match #* [string trim $line]]} {
      lappend comments $line
      continue
    }
    set first_line $number
  }
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} {
    continue
  }
  set output {}
  set was_sourced $arrivals_replaced
  if {[catch {interp eval constraints $command} message]} {
    stop "[file tail $::env(SDC)] line $first_line: $message"
  }
  set command ""
  if {$arrivals_replaced && !$was_sourced} {
    set comments [list \
      "# Port delays count from the clock edge at the block's clock port. Each holds the" \
      "# clock arrival at the register nearest the mean arrival of its clock in the routed" \
      "# block, late at the slow corner for -max and early at the fast corner for -min, so" \
      "# a generated clock's source latency is already in it. These registers were read." ]
    foreach clock [lsort [dict keys [dict get $arrival max]]] {
      foreach side {max min} corner {slow fast} kind {late early} {
        lappend comments [format "#   %s, %s ns %s at %s, %s" $clock \
          [number [dict get $arrival $side $clock]] $kind $corner [dict get $reference $side $clock]]
      }
    }
  }
  if {![llength $output]} {
    continue
  }
  while {[llength $comments] && [lindex $comments end] eq ""} {
    set comments [lrange $comments 0 end-1]
  }
  if {[llength $written] && $gap} {
    lappend written ""
  }
  lappend written {*}$comments
  lappend written {*}$output
  set comments {}
  set gap 0
}
if {$command ne ""} {
  stop "[file tail $::env(SDC)] ends inside a command that starts on line $first_line"
}

# CHECKS
set text [join $written \n]
set commands [join [lsearch -all -inline -not -regexp $written {^\s*(#|$)}] \n]
foreach {pattern reason} {
  {\$} "a variable"
  {^\s*source\M} "a source command"
  {mean arrival of} "an unresolved reference pin"
  {(^|[\s\{])/[A-Za-z]} "an absolute path"
} {
  if {[regexp -line $pattern $commands]} {
    stop "the written SDC still holds $reason"
  }
}

set channel [open $::env(OUT) w]
puts $channel "# Written by scripts/handoff_sdc.tcl (make views) from [file tail $::env(SDC)] and the routed layout."
puts $channel $text
close $channel
puts "hand-off SDC written to $::env(OUT)"
