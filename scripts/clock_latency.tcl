proc stop {message} {
  puts "FAIL: $message"
  puts "clock latency report: could not run"
  exit 2
}

# The clock latency that the constraints' port delays count from: for each clock, the mean of
# its registers' latencies midway between early and late, and the register nearest that mean,
# which the constraints take as the reference pin. Both come from sign-off's SDC procedures that
# the constraints source, with the clocks propagated.
source [file join [file dirname [info script]] timing_session.tcl]
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  stop "OUT is not set"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "reading $::env(SDC): $message"
}
if {$::env(CLOCKS) ne "propagated"} {
  stop "clock latency needs propagated clocks, and CLOCKS is $::env(CLOCKS)"
}
if {[info commands mean_clock_arrival] eq "" || [info commands at_mean_arrival] eq ""} {
  stop "the SDC did not load the procedures that set the port delays' reference"
}
set_propagated_clock [all_clocks]

set rows {}
foreach clock {clk_core clk_half clk_quarter hclk} {
  if {[catch {mean_clock_arrival $clock} mean] || ![string is double -strict $mean] || $mean <= 0.0} {
    stop "no mean latency for $clock: $mean"
  }
  if {[catch {at_mean_arrival $clock} words]} {
    stop "no reference register for $clock: $words"
  }
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    stop "no reference pin for $clock: $words"
  }
  set pin [lindex $words $at+1]
  lappend rows [join [list $clock $corner [format %.3f $mean] [get_full_name $pin]] \t]
}

file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts $channel "# clock\tcorner\tmean_latency_ns\treference_pin ($parasitics, $::env(DEF))"
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
