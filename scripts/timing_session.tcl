# INPUTS
foreach name {CORNER DEF SDC CLOCKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {DEF SDC} {
  if {![file readable $::env($name)]} {
    stop "$name $::env($name) cannot be read"
  }
}
if {![info exists ::env(LAYOUT_DIR)]} {
  set ::env(LAYOUT_DIR) [file dirname $::env(DEF)]
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[catch {source $flow_dir/settings.tcl} message]} {
  stop "flow settings: $message"
}

# CORNER LIBRARIES
# The SRAM views exist at -55 C only, so the fast corner pairs them with the -40 C cells.
set corner $::env(CORNER)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set cell_view slow_1p08V_125C
    set macro_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set macro_view fast_1p32V_m55C
  }
  default {
    stop "corner $corner is neither slow nor fast"
  }
}
# The views are those that sign-off reads: the flow platform's cells and context macro, and the
# kit's buffer macro. The kit's own copy of the cell views times register paths about 80 ps slower.
set corner_libs [list \
  $platform_dir/lib/sg13g2_stdcell_$cell_view.lib \
  $kit_dir/sg13g2_sram/lib/${buffer_macro}_$macro_view.lib \
  $platform_dir/lib/${context_macro}_$macro_view.lib]
foreach file [concat $corner_libs $lef_files] {
  if {![file readable $file]} {
    stop "$file cannot be read"
  }
}

# LAYOUT
if {[catch {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  stop "reading the layout: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  stop "$::env(DEF) holds no design"
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    stop "SPEF $::env(SPEF) cannot be read"
  }
  if {[catch {read_spef $::env(SPEF)} message]} {
    stop "reading $::env(SPEF): $message"
  }
  set parasitics "extracted ([file tail $::env(SPEF)])"

  # Outputs that drive nothing (the write ports' read data) are left out of the SPEF,
  # so only an unannotated driver with loads stops the run.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated]} {
    stop "unparsed annotation report: [lindex $annotation 0]"
  }
  set loaded {}
  foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
      if {$partial > 0} {
        stop "$partial drivers are partially annotated by $::env(SPEF)"
      }
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # A port's net has the port's name, and get_nets takes no port as its object.
      set net [get_nets -quiet $name]
    } else {
      stop "unparsed line in the annotation report: $name"
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {![info exists partial]} {
    stop "the annotation report has no count of partially annotated drivers"
  }
  if {[llength $loaded]} {
    stop "[llength $loaded] loaded drivers are not annotated by $::env(SPEF), such as [lrange $loaded 0 4]"
  }
  if {$unannotated > 0} {
    puts "note: $unannotated unannotated drivers have no loads"
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
# Port delays count from the mean arrival at the registers only once the tree is built.
switch -- $::env(CLOCKS) {
  propagated {
    set ::clock_tree_built 1
  }
  ideal {
    set ::clock_tree_built 0
  }
  default {
    stop "CLOCKS is $::env(CLOCKS), not propagated or ideal"
  }
}
