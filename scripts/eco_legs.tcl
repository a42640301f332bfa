proc stop {message} {
  puts "FAIL: $message"
  puts "ECO legs: could not run"
  exit 2
}

foreach name {DEF SPEF SDC OUT PLAN} {
  if {![info exists ::env($name)] || ![file readable $::env($name)] && $name ne "OUT"} {
    stop "$name is not set or cannot be read"
  }
}
if {[catch {source [file join [file dirname [info script]] .. flow settings.tcl]} message]} {
  stop "flow settings: $message"
}

# LAYOUT
# The constraints are read before the parasitics, so that the port budgets, which count from the
# registers' clock arrivals, are set as the sign-off run sets them.
if {[catch {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
} message]} {
  stop "reading the layout: $message"
}

# PLAN
# The ECO plan names the D pins that it moves and the nets that they leave, so the same legs
# are found on the layout before the ECO and after it.
set channel [open $::env(PLAN)]
set moved {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "pin" && [lindex $fields 2] eq "D"} {
    lappend moved [list [string map {\\ {}} [lindex $fields 1]] [lindex $fields 3]]
  }
}
close $channel
if {[llength $moved] != 25} {
  stop "the plan moves [llength $moved] D pins, not 25"
}

proc driver_pin {net_name} {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    stop "net $net_name is not in the layout"
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $pins] != 1} {
    stop "net $net_name has [llength $pins] driving pins"
  }
  return $pins
}

set rows {}
proc leg {name args} {
  global rows
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend rows [list $name none - -]
    return
  }
  set path [lindex $paths 0]
  lappend rows [list $name [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# TAG AND FLAG LEGS
# A tag leg runs through the driver of the bit's out_tag net, the flag leg through the driver of
# the net on the squash register's D pin, to the squash register and to the pipeline's can_tag.
foreach entry $moved {
  lassign $entry register old_net
  if {![regexp {^gen_pipe\[(\d+)\]\.u_pipe\.u_spread\.can_tag\[(\d)\]} $register -> pipe bit]} {
    continue
  }
  leg "tag p$pipe b$bit" -through [driver_pin $old_net] -to [get_pins $register/D]
  dict lappend tag_registers $pipe $register
}
foreach pipe [lsort [dict keys $tag_registers]] {
  set squash [get_cells -quiet "gen_pipe\\\[$pipe\\\].u_pipe.u_spread.squash\$_DFF_P_"]
  if {[llength $squash] != 1} {
    stop "pipeline $pipe has no squash register"
  }
  set flag [driver_pin [get_full_name [get_nets -of_objects [get_pins [get_full_name $squash]/D]]]]
  leg "flag p$pipe to squash" -through $flag -to [get_pins [get_full_name $squash]/D]
  leg "flag p$pipe to can_tag" -through $flag -to [get_pins [lmap register [dict get $tag_registers $pipe] {string cat $register /D}]]
}

# ID PATH
set id_register ""
foreach entry $moved {
  if {[string match u_ahb.ahb_hrdata\\\[4\\\]* [lindex $entry 0]]} {
    set id_register [lindex $entry 0]
  }
}
if {$id_register eq ""} {
  stop "the plan moves no ahb_hrdata\[4\] D pin"
}
leg "ID from ports" -from [all_inputs] -to [get_pins $id_register/D]

# The ID select of 1.1 reaches ahb_hrdata[9], whose value is 1 in ID alone.
set select_register [get_cells -quiet [regsub {\[4\]} $id_register {[9]}]]
if {[llength $select_register] != 1} {
  stop "no ahb_hrdata\[9\] register"
}
leg "ID select to bit 9" -from [all_inputs] -to [get_pins [get_full_name $select_register]/D]

# WORST PATH
# The release's worst setup path is taken by its start and end points from the earlier report.
leg "worst"
if {[info exists ::env(WORST)] && $::env(WORST) ne ""} {
  lassign [split $::env(WORST) ,] from to
  leg "release worst" -from [get_pins $from] -to [get_pins $to]
}

set out [open $::env(OUT) w]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
puts [exec column -t -s "\t" $::env(OUT)]
