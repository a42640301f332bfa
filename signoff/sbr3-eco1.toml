include = "signoff/sbr3.limits.toml"
name = "sbr3-eco1"
design = "designs/sbr3-eco1.json"

# The synthesized netlist is the patched RTL's, the reference of the ECO's netlist.
[files]
synth = "build/sbr3-eco1/synth/synth.v"
def = "build/sbr3-eco1/layout/final.def"
gds = "build/sbr3-eco1/layout/final.gds"

# METAL-ONLY ECO
# The start is release 1.1's final layout, which make rebuilds from the frozen RTL and scripts.
# The ECO changes the signal layers, Metal1 to Metal5 and Via1 to Via4, alone. The check holds
# the wires of the layers that it names unchanged, so it names the layers above them, which carry
# the power grid, and base_layers holds the cells.
[frozen]
start = "build/sbr3/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets of the ECO plan (eco/sbr3-eco1/plan.tsv), counted before the ECO ran.
[[goal]]
figure = "nets_rerouted"
max = 75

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
reason = "the acknowledge level and core_alive reach hclk only through u_ahb.u_acknowledge_sync (four flops) and u_ahb.u_ready_sync (two flops)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_window", "u_ahb.request_address", "u_ahb.request_wdata"]
reason = "held by hclk while the request is high, and read by clk_core only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.read_data"]
reason = "held by clk_core while the acknowledge is high, and loaded into ahb_hrdata only once u_acknowledge_sync shows it"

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
# The project's faults are planted in rtl/, which the ECO reads through its patched copies, so
# they run in sbr3's configuration on the same RTL.

# HAND-OFF VIEWS
# The abstract and both timing models are committed, and make DESIGN=sbr3 views builds them again.
# The ECO keeps 1.1's abstract, and its timing models differ from 1.1's. Both models are
# committed, and make DESIGN=sbr3-eco1 views builds them again.
[[rebuilt]]
committed = "views/sbr3/sbr_top.lef"
built = "build/sbr3-eco1/views/sbr_top.lef"

[[rebuilt]]
committed = "views/sbr3-eco1/sbr_top_slow.lib"
built = "build/sbr3-eco1/views/sbr_top_slow.lib"

[[rebuilt]]
committed = "views/sbr3-eco1/sbr_top_fast.lib"
built = "build/sbr3-eco1/views/sbr_top_fast.lib"
