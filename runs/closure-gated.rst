Closing the gated layout
========================

The first gated layout (``gating-g5-slew10``) failed sign-off on one scan_en
pin over the slew limit. Closing it took seven runs. Each fixed a cause that
the one before showed, and the last (``closure-c7-outline``, layout of commit
30bbcd8) passed every sign-off check and every project check.

========================  ==========  ==========  ========  ======  ===========================================
run                       setup (ns)  hold (ns)   power     die     result
========================  ==========  ==========  ========  ======  ===========================================
gating-g5-slew10          +0.125      +0.031      38.4 mW   5.93    FAIL electrical (scan_en slew)
closure-c1-testnets       -0.141      +0.053      37.8 mW   5.93    FAIL slack (context write data)
closure-c2-eco            -0.056      +0.037      38.5 mW   5.93    FAIL slack (core reset into its synchronizer)
closure-c3-slack          +0.169      +0.037      -         5.93    slack only, passing
closure-c4-via20          +0.136      +0.103      -         5.93    flow only, insertion 3.27 ns
closure-c5-via20-extr.    +0.138      +0.101      -         5.93    flow only, spread 0.632 ns
closure-c6-target265      +0.196      +0.103      38.6 mW   5.93    SIGNOFF PASS, utilization 65.1%, scan_en hold
closure-c7-outline        +0.225      +0.081      36.7 mW   6.07    SIGNOFF PASS, project checks pass
========================  ==========  ==========  ========  ======  ===========================================

Setup is at the slow corner and hold at the fast corner, both sign-off's
worst over the two modes. Power is sign-off's on the sustained workload at the
typical corner, and the die is in mm2. The flow-only runs give the ECO stage's
extracted figures.

Scan enable slew
----------------

The functional and shift constraints hold ``scan_en`` and ``test_mode`` by case
analysis, and the timer then computes no slew on their nets. ``repair_design``
therefore built the scan_en tree for fanout alone, and one leaf ran 1.5 mm on a
``sg13g2_buf_1`` from the ingest unit to ``u_ctx.read_data[20]``. Repairs now
free both pins for their run (``with_test_nets_free`` in ``flow/stage.tcl``),
and the route stage reports slew with them free. Run c1 had no slew miss left,
but missed setup by 0.141 ns:

::

  fail setup/func/slow_1p08V_125C: -0.14107 ns (at least 0),
    u_ctx.write_data[0]$_DFF_P_/Q to u_ctx.u_rm_mem.u_macro/A_DIN[0]

The path held 4.5 ns of delay cells from the hold repair of the tree stage,
which ran on placement estimates. The routed layout had 1.87 ns of hold slack
on it at the fast corner, by the flow's extraction. Hold repair moved to the global routes, and the flow's own
extraction had read +0.11 ns of setup on that path, against sign-off's -0.14.

Corner parasitics and the ECO stage
-----------------------------------

Sign-off takes the extraction rules' capacitance 12% up at the slow corner and
12% down at the fast one. The flow used the nominal figures at both. Estimates
and extractions are now scaled per corner (``set_corner_rc`` and
``read_corner_spef``), and a scripted ECO stage (``flow/eco.tcl``) repairs the
routed database on its extraction and reroutes only the nets of changed cells.
On c2's layout it took setup from -0.189 to +0.128 ns. Sign-off still failed
one path:

::

  fail setup/func/slow_1p08V_125C: -0.056114 ns (at least 0),
    rst_core_n to u_clkgen.u_reset_sync.sync_chain[0]$_DFF_P_/D

The ECO's shift hold repair had put a 0.63 ns delay cell on it, and its setup
guard read +0.08 ns. The port budget counts from a reference register that the
constraints pick while they are read, and the flow read them before any
parasitics, so it picked a register 0.14 ns earlier than sign-off's. The ECO
now reads the extraction first and the constraints after it, and keeps 0.1 ns
of setup margin.

Via resistance
--------------

The slack-only run c3 passed, but hold at the fast corner read 0.037 ns at
sign-off where the flow read 0.17 ns on the same path. The capture clock's
trunk was 0.19 ns slower at sign-off. The platform's RC script sets 2 ohms a
via cut, a tenth of the technology LEF's 20 ohms, and that value stays in the
database, where extraction takes it. Run c4 used 20 ohms everywhere: the
tree stage then built leaf trees of up to seven levels and the latest register
reached 3.27 ns. Run c5 kept the platform's figure for estimates and gave the
extraction the LEF's (``set_cut_resistance``). Its insertion stayed under
3.0 ns, but the spread across the ratio domains was 0.632 ns:

::

  FAIL: clock_arrival/skew/ratio_domains spread across the ratio domains 0.632 ns, limit 0.6

The early end was small taps and the macros, which global routes read up to
0.2 ns later than extraction. The latest taps are set by their own leaf trees
and no pad moves them, so the flop target rose from 2.5 to 2.65 ns and the
macro target from 2.35 to 2.5 ns to lift the early taps to them. Run c6 passed
sign-off, and the project checks then found two misses.

Outline and scan_en
-------------------

* Utilization was 65.1%, over the project's band of 61% to 65%. The tree,
  repairs and ECO add 18.4% to the synthesized cell area, not the 10.6%
  measured on the ungated layout, and 63% at 3:2 would need a die of
  6.13 mm2, over the specification's outline goal of 6.07 mm2. The core now
  gives way to the goal: the die is 3,016.80 x 2,010.96 um and utilization
  63.6%. The hold margin on global routes went from 0.1 to 0.05 ns, since the
  ECO closes hold on extracted wires.
* The new scan enable check (``make scan-enable``, design review G3) found six
  test enables short of hold by up to 0.17 ns when ``scan_en`` changes into
  capture. The ECO now repairs shift hold with ``scan_en`` free.

Run c7 passed both.

Final run
---------

``signoff run signoff/sbr.toml --record`` on the layout of 30bbcd8:

::

  PASS  electrical   19 of 19 items passed, 239 s
  PASS  slack        42 of 42 items passed, 246 s
  PASS  clocks       22 of 22 items passed, 485 s
  PASS  power        4 of 4 items passed, 770 s
  PASS  ir           2 of 2 items passed, 931 s
  PASS  lvs          11 of 11 items passed, 1204 s
  PASS  drc          3 of 3 items passed, 1259 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       3 of 3 items passed, 199 s
  SIGNOFF PASS sbr: 30 passed; not applicable: frozen, rebuilt, levels, record

The ten worst setup paths at the slow corner and hold paths at the fast
corner, functional mode, from sign-off's reports:

::

  setup  +0.225  clk_core    u_ctx.memory_address[0] -> u_ctx.u_lc_mem.u_macro
  setup  +0.319  path delay  rst_core_n -> u_clkgen.u_reset_sync.sync_chain[0]
  setup  +0.334  path delay  rst_core_n -> u_clkgen.u_reset_sync.async_chain[0]
  setup  +0.431  clk_core    u_ctx.u_lc_mem.u_macro -> u_ctx.read_data[129]
  setup  +0.431  clk_core    u_ctx.u_lc_mem.u_macro -> u_ctx.read_data[132]
  setup  +0.431  clk_core    u_ctx.u_lc_mem.u_macro -> u_ctx.read_data[128]
  setup  +0.432  clk_core    u_ctx.u_lc_mem.u_macro -> u_ctx.read_data[140]
  setup  +0.517  path delay  rst_core_n -> u_clkgen.u_reset_sync.async_chain[1]
  setup  +0.665  path delay  rst_core_n -> _075366_/B2
  setup  +0.704  path delay  rst_core_n -> _075388_/A0

  hold   +0.081  hclk        ahb_haddr[8] -> u_ahb.request_address[8]
  hold   +0.087  hclk        ahb_haddr[5] -> u_ahb.request_address[5]
  hold   +0.090  hclk        ahb_haddr[15] -> u_ahb.request_window
  hold   +0.090  hclk        ahb_haddr[10] -> u_ahb.request_address[10]
  hold   +0.091  hclk        ahb_haddr[4] -> u_ahb.request_address[4]
  hold   +0.102  async       hresetn -> u_ahb.ahb_hreadyout
  hold   +0.107  clk_core    u_ctx.memory_address[0] -> u_ctx.fetch_pending[1]
  hold   +0.108  clk_core    u_params.offset_systematic_low[8] -> u_params.dividend[5]
  hold   +0.109  clk_core    u_params.dropped_low[1][3] -> u_gather.buffer_word[1031]
  hold   +0.111  clk_core    u_params.both_low[1][1] -> u_rate_match.error[1][3]

The last three hold paths are in ``gen_pipe[0].u_pipe``. Shift mode gave
+23.3 ns of setup and the same hold paths.

Project checks
--------------

``make checks`` and ``make checks-fails`` on the same layout, with sign-off's
parasitics, all passed. Every damaged input of ``checks-fails`` was caught.

=====================================  ==========================================
check                                  figure
=====================================  ==========================================
clock insertion, slow, clk_core        2.513 / 2.681 / 2.831 ns (min, mean, max)
clock insertion, slow, clk_half        2.564 / 2.705 / 2.804 ns
clock insertion, slow, clk_quarter     2.470 / 2.701 / 2.982 ns
clock insertion, slow, hclk            2.661 / 2.671 / 2.676 ns
spread across the ratio domains        0.553 ns (limit 0.6), macros included
hold clk_core to clk_quarter, fast     +0.074 ns (cross-domain report)
hold clk_core to clk_half, fast        +0.117 ns
utilization, aspect                    63.6%, 1.500
scan shift                             16 chains, 1,372 cycles at 40 ns, pass
reset X                                RTL, synthesized and routed netlists, pass
gated share                            99.6%, 377 gates, both netlists
scan enable, setup slow / hold fast    +15.73 ns / +0.111 ns at 15,977 enables
=====================================  ==========================================

The latest ``clk_quarter`` register is 0.018 ns inside the 3.0 ns insertion
limit, and the spread has 0.047 ns left. Both move with the tree, so a
later layout can lose them.

Not run or open
---------------

* Power before and after gating: 139.5 mW on the ungated layout
  (``signoff-3-outline63``) and 36.7 mW here, each sign-off's figure on its own
  run of the sustained workload.
* The kit's extra DRC rules and density rules were not run (``[decks]``).
* The flow times each corner with capacitance scaled as sign-off does, but the
  fast corner's hold still reads up to about 0.05 ns more optimistic in the
  flow's two-corner sessions than sign-off's one-corner ones.
