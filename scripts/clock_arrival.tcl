proc stop {message} {
  puts "FAIL: $message"
  puts "clock arrival report: could not run"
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
  stop "insertion delay needs propagated clocks, and CLOCKS is $::env(CLOCKS)"
}
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers that take a functional input port through logic, or drive a functional output.
# Clocks, resets, test pins and scan ports are left out.
set skipped {clk_core hclk rst_core_n hresetn scan_en test_mode scan_in* scan_out*}
set inputs {}
set outputs {}
foreach port [all_inputs] {
  set functional 1
  foreach pattern $skipped {
    if {[string match $pattern [get_full_name $port]]} {
      set functional 0
    }
  }
  if {$functional} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match scan_out* $name]} {
    lappend outputs $port
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  stop "no functional input or output ports"
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# CLOCK PINS
# Arrivals are the late rising-edge arrivals with the SDC's derates, measured from the
# clock's source port (clk_core for the two divided clocks).
set rows {}
set unclocked {}
set shared {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend shared "$name ([join $clocks {, }])"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "no arrival at $name"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  set side [expr {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]] ? "port" : "core"}]
  lappend rows [join [list pin [lindex $clocks 0] $kind $side [format %.4f $arrival] $name] \t]
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 4]"
}
if {[llength $shared]} {
  stop "[llength $shared] register clock pins have more than one clock, such as [lrange $shared 0 4]"
}
if {[llength $rows] == 0} {
  stop "the layout has no register clock pins"
}

# REPORT
file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel "corner\t$corner"
puts $channel "parasitics\t$parasitics"
puts $channel "clocks\t$::env(CLOCKS)"
puts $channel "layout\t$::env(DEF)"
puts $channel [join $rows \n]
close $channel
puts "[llength $rows] clock pin arrivals at the $corner corner written to $::env(OUT)"
