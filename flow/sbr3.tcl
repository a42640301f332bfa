# CLOCK TREES
# The ingest descriptor and spread settings registers of one pipeline spread over up to 2.5 mm in
# three bands, and one gate's leaf tree across that took the latest register 1.5 ns past its tap.
set clone_gates_by_tile 1

# PLACEMENT
set reset_sync_at_pin 1

# ECO
set eco_balance_taps 1

# SPARE CELLS
set spare_cells 1
