First gated layouts
===================

The gated netlist (85,468 cells, 377 bank gates) was routed with the bank
gates on taps of their own in each tile and the gate trees built ahead of the
leaf trees. Insertion targets are 2.5 ns for flops and 2.35 ns for macros.
The flow's extraction read clk_core insertion from 2.407 to 2.782 ns, macros
from 2.319 to 2.513 ns, and a span of 0.463 ns across the ratio domains.

Two whole sign-off runs on this layout (route repair with a slew margin of
10% and of 30%) passed every check but electrical:

====================  ==================  ==================
figure                slew margin 10%     slew margin 30%
====================  ==================  ==================
setup slack (ns)      +0.125              +0.271
hold slack (ns)       +0.031              +0.048
slew misses           1 pin, 2.515 ns     9 pins, 2.73 ns
power (mW)            38.4                38.4
====================  ==================  ==================

The slew limit is 2.507 ns at the slow corner. The worst pin is the scan
enable of ``u_ctx.read_data[20]``, a leaf of the scan_en tree, and at 30% a
repair buffer chain joined it. The margin is back at 10%, and the miss is open
for a scripted ECO on the routed database. The power figure is sign-off's on
the sustained workload; the first pass before the gates read 139.5 mW on its
own run and has not been compared on equal terms here.

Sign-off report excerpt
-----------------------

The whole run at a slew margin of 10%, verdict and check lines:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  placement    3 of 3 items passed, 42 s
  PASS  structure    7 of 7 items passed, 60 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  antenna      1 of 1 items passed, 99 s
  PASS  bench        16 of 16 items passed, 110 s
  PASS  macros       11 of 11 items passed, 139 s
  PASS  crossings    8 of 8 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  parasitics   3 of 3 items passed, 196 s
  FAIL  electrical   17 of 19 items passed, 196 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ctx.read_data[20]$_DFF_P_/SCE 2.515 ns (at most 2.507)
          fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_ctx.read_data[20]$_DFF_P_/SCE 2.515 ns (at most 2.507)
  PASS  corners      12 of 12 items passed, 203 s
  PASS  slack        42 of 42 items passed, 209 s
  PASS  constrained  19 of 19 items passed, 380 s
  PASS  exceptions   3 of 3 items passed, 380 s
  PASS  clocks       22 of 22 items passed, 381 s
  PASS  sdc          21 of 21 items passed, 383 s
  PASS  rtl          6 of 6 items passed, 572 s
  PASS  power        4 of 4 items passed, 585 s
  PASS  gatesim      24 of 24 items passed, 602 s
  PASS  mutants      2 of 2 items passed, 694 s
  PASS  ir           2 of 2 items passed, 725 s
  PASS  routing      6 of 6 items passed, 765 s
  PASS  lvs          11 of 11 items passed, 949 s
  PASS  drc          3 of 3 items passed, 1008 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sbr (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
