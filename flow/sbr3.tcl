# CLOCK TREES
# The ingest descriptor and spread settings registers of one pipeline spread over up to 2.5 mm in
# three bands, and one gate's leaf tree across that took the latest register 1.5 ns past its tap.
set clone_gates_by_tile 1

# PLACEMENT
set reset_sync_at_pin 1

# ECO
set eco_balance_taps 1
# With sized leaf trees, clk_core's port registers arrive near the domain mean, 0.17 ns before
# release 1.1's mean of 2.826 ns at them on sign-off's extraction, past the 0.15 ns that
# integration allows. The ECO pads them up to that mean.
set eco_port_targets {clk_core 2.826}

# SPARE CELLS
set spare_cells 1
