source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ROTATED MACRO
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_macro} {
    set macro $inst
    break
  }
}
if {$macro eq "NULL"} {
  error "no buffer macro in $::env(DEF)"
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
write_def $out_dir/rotated.def
$macro setOrient R0
$macro setPlacementStatus $status

# RESET ON A MACRO DRIVER
# The register behind the macro's first address pin gets the reset of an ordinary register.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

set net [[$macro findITerm A_ADDR[0]] getNet]
set register [driver_of $net]
while {[$register findITerm CLK] eq "NULL"} {
  set register [driver_of [[$register findITerm A] getNet]]
}
set reset_net NULL
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [[driver_of [$reset getNet]] getMaster] ne [[ord::get_db] findMaster sg13g2_tiehi]} {
    set reset_net [$reset getNet]
    break
  }
}
if {$reset_net eq "NULL"} {
  error "no register with a reset in $::env(DEF)"
}
set original_net [[$register findITerm RESET_B] getNet]
[$register findITerm RESET_B] disconnect
[$register findITerm RESET_B] connect $reset_net
write_def $out_dir/reset.def
[$register findITerm RESET_B] disconnect
[$register findITerm RESET_B] connect $original_net

# RESET ON A CONTEXT FEEDER
# A register that feeds the write enable register of a context macro gets an ordinary reset.
set context NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $context_macro} {
    set context $inst
    break
  }
}
if {$context eq "NULL"} {
  error "no context macro in $::env(DEF)"
}
set enable_register [driver_of [[$context findITerm A_WEN] getNet]]
while {[$enable_register findITerm CLK] eq "NULL"} {
  set enable_register [driver_of [[$enable_register findITerm A] getNet]]
}
set feeder NULL
set pending [list [[$enable_register findITerm D] getNet]]
while {$feeder eq "NULL" && [llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {driver_of $net} inst]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    set feeder $inst
    break
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
if {$feeder eq "NULL"} {
  error "no register feeds [$enable_register getName]"
}
[$feeder findITerm RESET_B] disconnect
[$feeder findITerm RESET_B] connect $reset_net
write_def $out_dir/feeder.def
puts "damaged copies: [$macro getName] turned, [$register getName] and [$feeder getName] reset by [$reset_net getName]"

# SPARE CELLS
# Without spare cells, one spare inverter is added. With them, the first group loses its fixed
# status on one cell and the tie on one input, the second group loses a cell, and the group
# nearest the core's centre goes whole.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d+_y\d+)_\d+$} [$inst getName] -> prefix]} {
    dict lappend groups $prefix $inst
  }
}
if {[dict size $groups] == 0} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] spare_x00_y00_00]
  $inst setLocation {*}[[lindex [$block getRows] 0] getOrigin]
  $inst setPlacementStatus PLACED
  puts "spare copy: spare_x00_y00_00 added"
} else {
  set prefixes [lsort [dict keys $groups]]
  set first [lindex [dict get $groups [lindex $prefixes 0]] 0]
  $first setDoNotTouch 0
  $first setPlacementStatus PLACED
  foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      break
    }
  }
  set second [lindex [dict get $groups [lindex $prefixes 1]] end-1]
  $second setDoNotTouch 0
  odb::dbInst_destroy $second
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set nearest ""
  set nearest_distance inf
  foreach prefix [lrange $prefixes 2 end] {
    set box [[lindex [dict get $groups $prefix] 0] getBBox]
    set distance [expr {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest $prefix
      set nearest_distance $distance
    }
  }
  foreach inst [dict get $groups $nearest] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  puts "spare copy: [$first getName] unfixed and untied, a cell of [lindex $prefixes 1] and all of $nearest removed"
}
write_def $out_dir/spares.def
