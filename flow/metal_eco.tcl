source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $thread_count
load_extracted start $layout_dir/start.spef
set scenes {slow fast shift_slow shift_fast}
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set mode $::env(ECO_MODE)
set flow_dir [file dirname [file normalize [info script]]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving pin"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers by the RTL's names, index -> instance. Tie cells named after a register are left out.
proc registers {pattern} {
  global block
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> index] && [$inst findITerm CLK] ne "NULL"} {
      if {[dict exists $found $index]} {
        error "two registers match index $index of $pattern"
      }
      dict set found $index $inst
    }
  }
  if {[dict size $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

proc data_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/D is open"
  }
  return $net
}

# ROUTE A PLAN
# Pins move as the plan says, and only the plan's nets lose their wires. The router moves sound
# wires of other nets to make way, and the ECO may change only the nets of its plan, so every
# other net is held as a special net while the plan's nets are routed.
proc route_plan {} {
  global block new_nets pin_rows route_nets report_dir
  global_route -start_incremental
  foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    odb::dbNet_create $block $name
  }

  # Spares and their tie nets are dont_touch, which is lifted for the move alone.
  foreach row $pin_rows {
    lassign $row kind inst pin old new
    set cell [$block findInst $inst]
    set iterm [$cell findITerm $pin]
    set objects [list $cell [$block findNet $new]]
    if {$old ne "-"} {
      lappend objects [$block findNet $old]
    }
    set kept {}
    foreach object $objects {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
      }
    }
    $iterm disconnect
    $iterm connect [$block findNet $new]
    foreach object $kept {
      $object setDoNotTouch 1
    }
  }
  foreach name [dict keys $route_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $route_nets [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  puts "eco: [llength $held] nets held"
  global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
  detailed_route -output_drc $report_dir/eco1_drc.rpt -verbose 1
  foreach net $held {
    $net clearSpecial
  }
}

# Spares at the violations that the router leaves: those that a violation names, and those with a
# pin on a named net within 2 um of it.
proc violating_spares {file} {
  global block
  drt::check_drc -output_file $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set note [format "%s on %s at (%.2f, %.2f)" $type $layer $x1 $y1]
    set spares {}
    foreach source $sources {
      lassign [split $source :] kind name
      if {$kind eq "inst" && [string match spare_* $name]} {
        lappend spares $name
      } elseif {$kind eq "net"} {
        foreach iterm [[$block findNet $name] getITerms] {
          set inst [$iterm getInst]
          set box [$iterm getBBox]
          if {[string match spare_* [$inst getName]] \
              && [microns [$box xMin]] < $x2 + 2 && [microns [$box xMax]] > $x1 - 2 \
              && [microns [$box yMin]] < $y2 + 2 && [microns [$box yMax]] > $y1 - 2} {
            lappend spares [$inst getName]
          }
        }
      }
    }
    if {[llength $spares] == 0} {
      error "the trial route leaves a violation at no spare: $note, $sources"
    }
    foreach spare [lsort -unique $spares] {
      lappend found [list $spare $note]
    }
  }
  return $found
}

# PLAN AND TRIAL ROUTE
# The plan is made by query on the start database and routed. A spare that the router cannot reach
# without moving a held wire leaves a violation. A trial (ECO_MODE=trial) writes those spares to
# TRIAL_OUT, and make runs the trial again with them passed over (PASSED_OVER), until a trial
# routes clean, whose plan is committed with the spares that were passed over. The ECO itself
# (ECO_MODE=apply) passes over the spares that the committed plan names.
write_timing_report $report_dir/eco1_before_timing.rpt $scenes
set passed_over {}
set passed_notes {}
set source [expr {$mode eq "trial" ? $::env(PASSED_OVER) : $::env(ECO_PLAN)}]
set channel [open $source]
foreach line [split [read $channel] \n] {
  if {[regexp {^(?:# Passed over after a trial route: )?(spare_\S+), (.+)$} $line -> spare note]} {
    lappend passed_over $spare
    lappend passed_notes "$spare, $note"
  }
}
close $channel
source [file join $flow_dir metal_eco_plan.tcl]

if {$mode eq "trial"} {
  route_plan
  set faults [violating_spares $report_dir/eco1_trial_drc.rpt]
  set channel [open $::env(TRIAL_OUT) w]
  foreach fault $faults {
    lassign $fault spare note
    puts $channel "$spare, $note"
    puts "eco: the trial route leaves a violation at $spare, $note"
  }
  close $channel
  set channel [open $::env(PLAN_OUT) w]
  puts $channel [join $plan_lines \n]
  close $channel
  puts "eco: plan written to $::env(PLAN_OUT), [llength $faults] spares at violations"
  exit
}

# PLAN CHECK
# The committed plan is the one that was reviewed, so a database that gives any other stops here.
set channel [open $::env(ECO_PLAN)]
set committed [string trimright [read $channel] \n]
close $channel
if {$committed ne [join $plan_lines \n]} {
  set file $report_dir/plan_derived.tsv
  set channel [open $file w]
  puts $channel [join $plan_lines \n]
  close $channel
  error "the plan derived from the start database ($file) differs from $::env(ECO_PLAN)"
}

# ROUTE
route_plan
set faults [violating_spares $report_dir/eco1_route_drc.rpt]
if {[llength $faults]} {
  error "the ECO route leaves violations at [llength $faults] spares, such as [lindex $faults 0]"
}

# CHECKS
check_antennas -report_file $report_dir/eco1_antenna.rpt
drt::check_drc -output_file $report_dir/eco1_final_drc.rpt
check_placement -verbose

# FINAL VIEWS
save_checkpoint final
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_sdc $layout_dir/final.sdc
set stream [open $layout_dir/final_stream.txt w]
puts $stream "top [$block getName]"
puts $stream "def $layout_dir/final.def"
puts $stream "map $platform_dir/sg13g2.map"
foreach lef $lef_files {
  puts $stream "lef $lef"
}
foreach gds $gds_files {
  puts $stream "gds $gds"
}
close $stream

# EXTRACTED TIMING
set_cut_resistance
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/eco.spef
read_corner_spef $layout_dir/eco.spef $scenes
write_timing_report $report_dir/eco1_timing.rpt $scenes
with_test_nets_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco1_electrical_violators.rpt
  set electrical [open $report_dir/eco1_electrical.rpt w]
  puts $electrical "max_slew_violations [sta::max_slew_violation_count]"
  puts $electrical "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $electrical "max_fanout_violations [sta::max_fanout_violation_count]"
  close $electrical
}
puts [exec cat $report_dir/eco1_electrical.rpt]
