proc stop {message} {
  puts "FAIL: $message"
  puts "power estimate: could not run"
  exit 2
}

foreach name {DEF SDC ACTIVITY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {$name ne "OUT" && ![file readable $::env($name)]} {
    stop "$name $::env($name) cannot be read"
  }
}
set ::env(LAYOUT_DIR) [file dirname $::env(DEF)]
source [file join [file dirname [info script]] .. flow settings.tcl]

# LIBRARIES
# Typical corner, as sign-off's power check reads it.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set typical_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${buffer_macro}_typ_1p20V_25C.lib \
  $platform_dir/lib/${context_macro}_typ_1p20V_25C.lib]
if {[catch {
  foreach lib $typical_libs {
    read_liberty $lib
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    stop "reading $::env(SPEF): $message"
  }
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "reading $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# ACTIVITY
# Pins of the sign-off run's netlist keep their activity. Cells that a later layout adds or
# renames (tree buffers, clones, repair buffers) take the activity that propagates from them.
namespace eval ::so {}
if {[catch {source $::env(ACTIVITY)} message]} {
  stop "reading $::env(ACTIVITY): $message"
}
set annotated 0
set total_pins 0
foreach pin [get_pins -hierarchical *] {
  incr total_pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}

# REPORT
set channel [open $::env(OUT) w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum 0.0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  set sum [expr {$sum + [lindex $values 3]}]
  puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
}
close $channel
set json [open [file rootname $::env(OUT)].json w]
puts $json [format {{"figures": {"power_mw": %.6f}, "parasitics": "%s", "annotated_pins": %d, "pins": %d}} \
  [expr {$sum * 1e3}] $parasitics $annotated $total_pins]
close $json
puts [format "power estimate: %.3f mW, %d of %d pins annotated, parasitics %s" [expr {$sum * 1e3}] $annotated \
  $total_pins $parasitics]
