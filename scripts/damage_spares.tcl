proc stop {message} {
  puts "damage_spares: $message"
  exit 2
}

# INPUTS
# DEF and SPARE_PLAN are read, OUT is the damaged DEF, and OUT with .expected for .def lists the
# failure lines that the spare check must print for it.
foreach name {DEF SPARE_PLAN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {[catch {source [file join [file dirname [info script]] .. flow settings.tcl]} message]} {
  stop "flow settings: $message"
}
if {[catch {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}
set block [ord::get_db_block]
if {[catch {
  set channel [open $::env(SPARE_PLAN) r]
  set text [read $channel]
  close $channel
} message]} {
  stop "spare plan: $message"
}

# PLAN
set listed {}
set old_nets [dict create]
foreach row [split $text \n] {
  if {[string index $row 0] eq "#" || [string trim $row] eq ""} {
    continue
  }
  set fields [split $row \t]
  switch -- [lindex $fields 0] {
    spare {
      lappend listed [lindex $fields 1]
    }
    pin {
      dict set old_nets [list [lindex $fields 1] [lindex $fields 2]] [lindex $fields 3]
    }
  }
}

proc is_tie_output {iterm} {
  global tie_ports
  return [expr {[lsearch -exact $tie_ports "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"] >= 0}]
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]] && [is_tie_output $iterm]} {
      return 1
    }
  }
  return 0
}

# LISTED INPUT BACK ON ITS TIE
# The first listed spare input that the plan moves goes back to the tie net it left, or to a tie
# net of its group.
set victim NULL
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set key [list $name [$mterm getName]]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [dict exists $old_nets $key]} {
      set victim $iterm
      break
    }
  }
  if {$victim ne "NULL"} {
    break
  }
}
if {$victim eq "NULL"} {
  stop "the plan moves no input of a listed spare"
}
set inst [$victim getInst]
set tie_net [$block findNet [dict get $old_nets [list [$inst getName] [[$victim getMTerm] getName]]]]
if {![tie_driven $tie_net]} {
  regexp {^(spare_x\d+_y\d+)_\d+$} [$inst getName] -> prefix
  set tie_net NULL
  foreach other [$block getInsts] {
    if {[string match ${prefix}_* [$other getName]]} {
      foreach iterm [$other getITerms] {
        if {[is_tie_output $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] eq $spare_tie_pin} {
          set tie_net [$iterm getNet]
          break
        }
      }
    }
    if {$tie_net ne "NULL"} {
      break
    }
  }
}
if {$tie_net eq "NULL"} {
  stop "no tie net for [$inst getName]"
}
set planned_net [$victim getNet]
set planned_name [expr {$planned_net eq "NULL" ? "-" : [$planned_net getName]}]
$victim disconnect
$victim connect $tie_net
set input_line "FAIL: planned pin [$inst getName]/[[$victim getMTerm] getName] is on [$tie_net getName], not on its planned net"
puts "damage: [$inst getName]/[[$victim getMTerm] getName] back from $planned_name on [$tie_net getName]"

# UNLISTED OUTPUT ON LOGIC
# The first unlisted spare gate by name drives the first logic net with a driver and loads.
set spare_names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lsearch -exact $listed [$inst getName]] < 0} {
    lappend spare_names [$inst getName]
  }
}
set spare NULL
foreach name [lsort $spare_names] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![is_tie_output $iterm] && [$iterm getNet] eq "NULL"} {
      set spare $iterm
      break
    }
  }
  if {$spare ne "NULL"} {
    break
  }
}
if {$spare eq "NULL"} {
  stop "no unlisted spare gate with an open output"
}
set logic_net NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? "drivers" : "loads"}]
  }
  if {$drivers == 1 && $loads > 0} {
    set logic_net $net
    break
  }
}
if {$logic_net eq "NULL"} {
  stop "no logic net with a driver and loads"
}
$spare connect $logic_net
set output_line "FAIL: spare output [[$spare getInst] getName]/[[$spare getMTerm] getName] drives "
puts "damage: [[$spare getInst] getName]/[[$spare getMTerm] getName] on [$logic_net getName]"

# OUTPUT
file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
set channel [open [file rootname $::env(OUT)].expected w]
puts $channel $input_line
puts $channel $output_line
close $channel
puts "wrote $::env(OUT)"
