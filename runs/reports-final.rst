Cross-domain timing and clock arrival on the final layout
=========================================================

``make checks`` was run on the layout of commit 30bbcd8 (run
``closure-c7-outline``, register clock gating throughout) with the parasitics
that sign-off extracted for its slow and fast corners, and every check passed.
The full tables are written to ``build/sbr/checks/``; these are excerpts.

Cross-domain timing
-------------------

Worst slack of each launch and capture pair, in ns. "max delay" is the
``set_max_delay -ignore_clock_latency`` bound of one clk_core period with a
hold false path on the same points, on the synchronizer inputs and the held
AHB request and read-data registers only.

===========  ===========  ==========  ===========  =================  =================  ==========  ==========
launch       capture      exception   requirement  setup slow         setup fast         hold slow   hold fast
===========  ===========  ==========  ===========  =================  =================  ==========  ==========
clk_core     clk_half     none        6.5104       1.115              2.816              0.473       0.117
clk_core     clk_quarter  none        6.5104       1.607              2.482              0.399       0.074
clk_half     clk_core     none        6.5104       2.407 (output)     3.245 (output)     0.497       0.124
clk_half     clk_quarter  none        13.0208      4.720              9.434              1.258       0.417
clk_quarter  clk_core     none        6.5104       2.287 (output)     3.156 (output)     0.643       0.221
clk_quarter  clk_half     none        no paths
clk_core     hclk         max delay   6.5104       5.285              6.029              false path  false path
hclk         clk_core     max delay   6.5104       2.701              5.086              false path  false path
===========  ===========  ==========  ===========  =================  =================  ==========  ==========

clk_half and clk_quarter have no paths to or from hclk. Hold into
clk_quarter at the fast corner, the block's named risk at coinciding edges,
is +0.074 ns from clk_core (+0.052 ns on the ungated layout of
``signoff-3-outline63``) and +0.417 ns from clk_half. Its worst path at the
slow corner runs from ``gen_pipe[1].u_pipe.u_ingest.descriptor[91]`` to
``gen_pipe[1].u_pipe.u_spread.gain[8]``.

Clock arrival
-------------

Insertion from the clk_core or hclk port to every register and macro clock
pin, late rising arrival at the slow corner with the SDC's derates, in ns.

===========  =========  =====================  ==========  =====================  ======
domain       registers  min / mean / max       macro pins  min / mean / max       spread
===========  =========  =====================  ==========  =====================  ======
clk_core     13,392     2.513 / 2.681 / 2.831  3           2.507 / 2.567 / 2.631  0.324
clk_half     508        2.564 / 2.705 / 2.804  6           2.440 / 2.510 / 2.552  0.364
clk_quarter  1,606      2.470 / 2.701 / 2.982  6           2.429 / 2.474 / 2.549  0.553
hclk         91         2.661 / 2.671 / 2.676  0                                  0.014
===========  =========  =====================  ==========  =====================  ======

Across the three ratio domains the spread is 0.553 ns, against 0.6 ns, and
the largest insertion is 2.982 ns, against 3.0 ns. Both are set by the latest
clk_quarter registers.
The macro clock pins sit 0.1 to 0.25 ns ahead of the registers, as the plan
aims. On the ungated layout the figures were 0.371 ns and 2.606 ns.

Scan enable timing
------------------

``make scan-enable`` on the same layout and parasitics:

======  =====  ==========  =====  ====  =============
corner  check  transition  pins   miss  worst slack
======  =====  ==========  =====  ====  =============
slow    setup  rise        15977  0        +15.727 ns
slow    setup  fall        15977  0        +15.847 ns
fast    hold   rise        15977  0         +0.119 ns
fast    hold   fall        15977  0         +0.111 ns
======  =====  ==========  =====  ====  =============
