# CLOCKS
set core_period 6.5104
set ahb_period 10.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $ahb_period [get_ports hclk]

# The 2:1 gate opens in every second clk_core cycle, so clk_half is high for one clk_core high phase.
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clkgen.u_gate_half.u_cell/GCLK]
# The 4:1 gate opens in every fourth clk_core cycle, so clk_quarter is high for one clk_core high phase.
create_generated_clock -name clk_quarter -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clkgen.u_gate_quarter.u_cell/GCLK]

set_clock_uncertainty -setup 0.1953 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3906 [get_clocks clk_half]
set_clock_uncertainty -setup 0.7812 [get_clocks clk_quarter]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set quarter_clock [at_mean_arrival clk_quarter]
set ahb_clock [at_mean_arrival hclk]
set core_share [expr {0.4 * $core_period}]
set ahb_share [expr {0.4 * $ahb_period}]

# WEST, DECODER STREAMS
set west_inputs [get_ports {dec_valid* dec_llr* dec_tag* dec_last*}]
set_input_delay {*}$core_clock -max 2.9 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 2.6 [get_ports dec_ready*]
set_output_delay {*}$core_clock -min 0.0 [get_ports dec_ready*]

# EAST, CANCELLER STREAMS
set east_outputs [get_ports {can_valid* can_chip_i* can_chip_q* can_tag*}]
set_input_delay {*}$quarter_clock -max 11.7 [get_ports can_ready*]
set_input_delay {*}$quarter_clock -min 0.0 [get_ports can_ready*]
set_output_delay {*}$quarter_clock -max 13.0 $east_outputs
set_output_delay {*}$quarter_clock -min 0.0 $east_outputs
set_output_delay {*}$core_clock -max $core_share [get_ports can_phase]
set_output_delay {*}$core_clock -min 0.0 [get_ports can_phase]

# NORTH, AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$ahb_clock -max 4.5 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 4.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# RESETS
set_input_delay {*}$core_clock -max $core_share [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$ahb_clock -max $ahb_share [get_ports hresetn]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports hresetn]

# SOUTH, TEST
# The layout stitches the hclk flops into the last chain alone, so scan_in[15]
# and scan_out[15] are timed against hclk and the other chains' ports against
# clk_core. Scan data moves only in shift mode, but the ports keep their
# budgets here too.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max $core_share $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 15} {
    set chain_clock $ahb_clock
    set chain_share $ahb_share
  } else {
    set chain_clock $core_clock
    set chain_share $core_share
  }
  set_input_delay {*}$chain_clock -max $chain_share [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $chain_share [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# HCLK CROSSINGS
# Each exception below is paired with a hold false path on the same points.
# The crossing has no phase relation to check, and its bound keeps the wire
# short enough that the synchronizer or the qualifying handshake decides.
set ahb_request_sync [get_pins {u_ahb.u_core.u_request_sync.chain[0]*/D}]
set ahb_acknowledge_sync [get_pins {u_ahb.u_acknowledge_sync_0.chain[0]*/D u_ahb.u_acknowledge_sync_1.chain[0]*/D}]
set ahb_ready_sync [get_pins {u_ahb.u_ready_sync.chain[0]*/D}]
set ahb_held_request [get_cells {u_ahb.request_write* u_ahb.request_window* u_ahb.request_address* u_ahb.request_wdata*
  u_ahb.request_tag*}]
set core_held_read [get_cells {u_ahb.u_core.read_data*}]

# The request level enters clk_core only through its two-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to $ahb_request_sync
# The synchronizer samples the level at any phase, so hold has no meaning here.
set_false_path -hold -from [get_clocks hclk] -to $ahb_request_sync

# Each acknowledge line enters hclk only through its four-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $ahb_acknowledge_sync
# The synchronizer samples the level at any phase, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk_core] -to $ahb_acknowledge_sync

# core_alive enters hclk only through its two-flop synchronizer as core_ready.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $ahb_ready_sync
# The synchronizer samples core_alive at any phase, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk_core] -to $ahb_ready_sync

# The held address and write flag are loaded at the address phase, and the
# data and tag with the request. clk_core reads them no sooner than one period
# after the request reaches its synchronizer, so one period bounds them.
set_max_delay -ignore_clock_latency $core_period -from $ahb_held_request -to [get_clocks clk_core]
# The held request fields are stable whenever clk_core reads them.
set_false_path -hold -from $ahb_held_request -to [get_clocks clk_core]

# The held read data is loaded before the acknowledge rises and is read by hclk
# only after the four-flop acknowledge synchronizer, so one period bounds it.
set_max_delay -ignore_clock_latency $core_period -from $core_held_read -to [get_clocks hclk]
# The held read data is stable whenever hclk reads it.
set_false_path -hold -from $core_held_read -to [get_clocks hclk]

# CORE RESET
# rst_core_n is asserted and released at any time and reaches only the reset
# synchronizer in this mode, so its delay is bounded instead of timed.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# The synchronizer absorbs a release at any phase, so removal has no meaning here.
set_false_path -hold -from [get_ports rst_core_n]
