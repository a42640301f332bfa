proc stop {message} {
  puts "FAIL: $message"
  puts "scan enable timing: could not run"
  exit 2
}

source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  stop "OUT is not set"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "reading $::env(SDC): $message"
}
if {$::env(CLOCKS) ne "propagated"} {
  stop "the change of scan_en is timed on the built tree, and CLOCKS is $::env(CLOCKS)"
}
set_propagated_clock [all_clocks]

# SCAN ENABLE FREE
# The shift constraints hold scan_en at 1. Freed, its rise into shift and its fall into
# capture are both timed against the shift clock, from the tester's port budget.
set scan_enable [get_ports scan_en]
if {[llength $scan_enable] != 1} {
  stop "the design has no port scan_en"
}
unset_case_analysis $scan_enable

# SCAN ENABLE PINS
# Every scan flop's SCE and every bank gate's SCE must be reached.
set scan_pins {}
foreach pin [get_pins -hierarchical */SCE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_sdfrbp* $cell] || [string match sg13g2_slgcp_* $cell]} {
    lappend scan_pins $pin
  }
}
if {[llength $scan_pins] == 0} {
  stop "no SCE pin of a scan flop or clock gate was found"
}

# PATHS
# One path to each scan enable pin, setup at the slow corner and hold at the fast one.
set delay [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set rows {}
set unreached {}
foreach transition {rise fall} {
  set paths [find_timing_paths -${transition}_from $scan_enable -to $scan_pins -path_delay $delay \
    -group_path_count [expr {2 * [llength $scan_pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      stop "unparsed slack $slack at $endpoint"
    }
    dict set reached $endpoint $slack
  }
  foreach pin $scan_pins {
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} {
      lappend unreached "$transition $name"
      continue
    }
    lappend rows [list $transition $name [dict get $reached $name]]
  }
}

# REPORT
set channel [open $::env(OUT) w]
puts $channel "# corner\t$::env(CORNER)\tcheck\t[expr {$delay eq "max" ? "setup" : "hold"}]\tparasitics\t$parasitics"
puts $channel "# scan_enable_pins\t[llength $scan_pins]\tunreached\t[llength $unreached]"
foreach name [lrange $unreached 0 19] {
  puts $channel "# unreached\t$name"
}
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
puts "scan enable timing: [llength $scan_pins] pins, [llength $rows] paths, [llength $unreached] unreached"
