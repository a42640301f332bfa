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
