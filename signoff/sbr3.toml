include = "signoff/sbr3.limits.toml"
design = "designs/sbr3.json"

[files]
synth = "build/sbr3/synth/synth.v"
def = "build/sbr3/layout/final.def"
gds = "build/sbr3/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbr_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "the AHB request level reaches clk_core only through the two-flop u_ahb.u_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_core.acknowledge", "u_ahb.u_core.core_alive"]
reason = "the two acknowledge lines and core_alive reach hclk only through u_ahb.u_acknowledge_sync_0 and u_ahb.u_acknowledge_sync_1 (four flops each) and u_ahb.u_ready_sync (two flops)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_window", "u_ahb.request_address", "u_ahb.request_wdata", "u_ahb.request_tag"]
reason = "held by hclk while the request is high, and read by clk_core only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.read_data"]
reason = "held by clk_core while an acknowledge line is high, and loaded into ahb_hrdata only once its synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin is released through u_clkgen.u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the pin reaches the core flops directly while scan shifts"

# DECKS
# The extra rules run on one core for over an hour at this die size; a release
# of over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats IDLE and BUSY alike and NONSEQ and SEQ alike, so only HTRANS[1] is read"

# FAULTS
# The crossings faults need no layout. The floorplan's DEF of the rebuilt netlist
# stands in for the final one, because the crossings check reads files.def.

# clk_quarter a cycle behind can_phase
[[fault]]
patch = "tests/faults/quarter_gate_late.patch"
fails = "bench"

# dividers restarting two cycles early after a core reset
[[fault]]
patch = "tests/faults/quarter_phase_reset.patch"
fails = "bench"

# context reset bypassing its synchronizer
[[fault]]
patch = "tests/faults/context_reset_from_pin.patch"
build = "make DESIGN=sbr3 floorplan && cp build/sbr3/layout/floorplan.def build/sbr3/layout/final.def"
fails = "crossings:reset/rst_core_n"

# AHB request through one flop
[[fault]]
patch = "tests/faults/request_single_flop.patch"
build = "make DESIGN=sbr3 floorplan && cp build/sbr3/layout/floorplan.def build/sbr3/layout/final.def"
fails = "crossings:synchroniser/u_ahb.request"

# HAND-OFF VIEWS
# The abstract and both timing models are committed, and make DESIGN=sbr3 views builds them again.
[[rebuilt]]
committed = "views/sbr3/sbr_top.lef"
built = "build/sbr3/views/sbr_top.lef"

[[rebuilt]]
committed = "views/sbr3/sbr_top_slow.lib"
built = "build/sbr3/views/sbr_top_slow.lib"

[[rebuilt]]
committed = "views/sbr3/sbr_top_fast.lib"
built = "build/sbr3/views/sbr_top_fast.lib"
