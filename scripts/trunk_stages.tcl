proc stop {message} {
  puts "FAIL: $message"
  puts "trunk stage report: could not run"
  exit 2
}

source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  stop "OUT is not set"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "reading $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc pin_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# LATEST SINK OF EACH CLOCK
# Register and macro clock pins by clock, as the arrival report finds them.
set latest [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [lindex $clocks 0]
  set arrival [get_property $pin arrival_max_rise]
  if {![dict exists $latest $clock] || $arrival > [lindex [dict get $latest $clock] 0]} {
    dict set latest $clock [list $arrival $pin]
  }
}
if {[dict size $latest] == 0} {
  stop "the layout has no clocked register pins"
}

# STAGES
# From the latest sink back to the clock port: each driving cell with its place, the wire run
# from the stage before (Manhattan), the arrival at its input and the delay of cell and wire.
set channel [open $::env(OUT) w]
puts $channel "corner\t$corner"
puts $channel "parasitics\t$parasitics"
puts $channel "layout\t$::env(DEF)"
puts $channel [join {clock stage cell x_um y_um run_um fanout arrival_ns stage_ns} \t]
dict for {clock entry} $latest {
  lassign $entry arrival pin
  lassign [sta::sta_to_db_pin $pin] sink
  if {$sink eq "" || $sink eq "NULL"} {
    stop "no pin [get_full_name $pin] in the layout"
  }
  set chain [list [list $sink [$sink getInst]]]
  set net [$sink getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set input $iterm
        }
      }
    }
    if {$input eq ""} {
      stop "[$inst getName] has no clock input"
    }
    lappend chain [list $input $inst]
    set net [$input getNet]
  }
  set rows {}
  set previous_x ""
  set previous_arrival 0.0
  foreach link [lreverse $chain] {
    lassign $link iterm inst
    lassign [inst_centre $inst] x y
    set run [expr {$previous_x eq "" ? 0.0 : abs($x - $previous_x) + abs($y - $previous_y)}]
    set fanout 0
    if {$iterm ne $sink} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
        }
      }
    }
    set at [pin_arrival $iterm]
    puts $channel [join [list $clock [$inst getName] [[$inst getMaster] getName] [format %.1f $x] [format %.1f $y] \
      [format %.0f $run] $fanout [format %.4f $at] [format %.4f [expr {$at - $previous_arrival}]]] \t]
    set previous_x $x
    set previous_y $y
    set previous_arrival $at
  }
}
close $channel
puts "trunk stages of [dict size $latest] clocks at the $corner corner written to $::env(OUT)"
