# CLOCK TREES
# On the layout of the AHB crossing's mend, one group of gather registers came 0.29 ns past the flop
# target of 2.65 ns, 0.602 ns after the earliest macro pin at sign-off's extraction, over the 0.6 ns
# skew limit across the ratio domains. Their leaf trees grow by a size in the ECO.
set eco_late_sink_limit 2.90
