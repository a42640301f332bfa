=================================
Longboat-SBR integration notes
=================================

Longboat-SBR (``sbr_top``) is a flat hard block of about 3.0 x 2.0 mm in IHP
SG13G2 with two pipelines and nine SRAM macros. Each pipeline takes the LLR
stream of one turbo decoder engine on the west edge and hands its chips to the
interference canceller on the east edge. Software sets up the HARQ contexts
over an AHB-Lite slave on the north edge, where the clock and reset pins also
sit, and the scan pins are on the south edge. The pins follow the data flow, so
the decoder engines belong to the west of the block and the canceller to the
east.

What the ports and registers do is given in the Longboat-SBR interface
specification, and the design itself in the Longboat-SBR specification.

Figures below come from the run records, and each names its record. They
belong to the signed-off layout with register clock gating (run
``closure-c7-outline``, layout of commit 30bbcd8) and are renewed with each new
layout.

Pins
====

Every signal pin touches the die boundary. The west and east pins are on
Metal3 and the north and south pins on Metal2. Each pipeline's decoder and
canceller pins are spread over the height of its band, with pipeline 0 in the
upper band. ``can_phase`` sits on the east edge beside the north strip. The
AHB, clock and reset pins are packed at a pitch of four tracks in the gap
between the channel and long-code macros, as near the centre of the north edge
as that gap allows.

The table is generated from the routed DEF by ``scripts/pin_table.py``, which
fails on a DEF that it cannot read and on a pin that lies on no edge
(``make pin-table``). The copy below was made from the layout of run
``closure-c7-outline``.

.. include:: pins.rst

Clocks
======

The chip's clock network delivers ``clk_core`` (153.6 MHz) and ``hclk``
(100 MHz, asynchronous to ``clk_core``) to their pins at the north centre. The
block makes ``clk_half`` and ``clk_quarter`` from ``clk_core`` with three
identical clock gates placed under the ``clk_core`` pin, and every domain has
its own tree built to a common insertion delay. No other clock enters the
block.

Insertion delay
---------------

The port delays of each clock domain count from one reference, the one that
the constraints use: the register nearest the mean of all the domain's
register clock latencies, each latency taken midway between the early and
the late arrival, with the constraints' derates, on sign-off's extracted
parasitics, at each corner. The decoder, the canceller and the AHB fabric are
built to the same latency at their port registers. A neighbour that arrives
earlier or later takes the difference out of its own share of the port
budget.

.. list-table:: Clock latency of the port delays' reference (ns), ``make clock-latency``
   :header-rows: 1

   * - Domain
     - Registers (``sbr``)
     - ``sbr`` slow
     - ``sbr`` fast
     - ``sbr3`` slow
     - ``sbr3`` fast
     - Neighbour that matches it
   * - clk_core
     - 13,396
     - 2.486
     - 1.095
     - 2.577
     - 1.190
     - decoder engines
   * - clk_half
     - 508
     - 2.462
     - 1.066
     - 2.547
     - 1.149
     - none, internal
   * - clk_quarter
     - 1,606
     - 2.418
     - 1.073
     - 2.542
     - 1.160
     - canceller
   * - hclk
     - 96
     - 2.400
     - 0.996
     - 2.508
     - 1.042
     - AHB fabric

The figures are of the layouts of commit 033e860 for ``sbr`` (record run
``signoff-crossing-sbr``) and commit 37bcccd for ``sbr3`` (record run
``signoff-ports-sbr3``), on sign-off's extracted parasitics of those layouts
(for ``sbr3``, those of run ``sbr3-ports-route-timing`` on the same final
DEF). The late arrival alone, which the 3.0 ns insertion limit and the 0.6 ns
skew limit judge (``make clock-arrival``), is higher: the mean at the
registers is 2.52 to 2.61 ns on ``sbr`` and 2.63 to 2.71 ns on ``sbr3`` at
the slow corner, and the latest register is at 2.870 and 2.937 ns. On
``sbr3`` the clk_core port registers are held to 1.1's mean arrival at them
and arrive at 2.811 ns on average, 0.23 ns after the reference. The macro
clock pins sit 0.1 to 0.25 ns ahead of the registers to help their hold, and
they take no part in the port budgets.

Canceller clock phase
---------------------

The canceller ports run on ``clk_quarter``, which does not leave the block.
The canceller makes its own ``clk_quarter`` from ``clk_core`` and aligns it
with ``can_phase``, a ``clk_core`` output that is high in the ``clk_core``
cycle that begins at a ``clk_quarter`` rising edge. When a ``clk_core`` flop in
the canceller samples ``can_phase`` high, the next ``clk_quarter`` rising edge
is the third ``clk_core`` edge after that sample.

``can_phase`` is low while the core is in reset. After ``rst_core_n`` is
released the dividers restart in phase, and the first ``clk_quarter`` edge is
the sixth ``clk_core`` edge, counting as edge 1 the first that samples
``rst_core_n`` high, so the canceller must take the phase again after every
core reset.

Resets
======

Both resets are active low. ``rst_core_n`` is asserted and released at any
time and passes through the block's own synchronizers. ``hresetn`` must be
asserted asynchronously and released synchronously to ``hclk``, as AHB
requires, because the block takes it without a synchronizer.

Power-up
--------

* Start ``clk_core`` and ``hclk`` with both resets asserted.
* Hold ``rst_core_n`` low for at least four ``clk_core`` cycles with the clock
  running, because the context unit's reset is synchronous.
* Release the two resets in any order.
* Software reads STATUS until ``core_ready`` is 1. A read in the first ``hclk``
  cycle after the release of ``hresetn`` returns 0. ``core_ready`` falls within
  about four ``hclk`` cycles of the assertion of ``rst_core_n``, so after a
  short pulse it can still read 1 just after the release: software polls it
  from four ``hclk`` cycles after the release.
* Software writes every context that it will use. The context memories are not
  reset and are unknown at power-up.
* The decoder can then send TTIs. ``dec_ready`` rises only once the reset
  synchronizer has released the pipelines.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - While asserted
     - Kept
     - First access after the release
   * - ``rst_core_n``
     - TTIs in flight are dropped and not counted. ``dec_ready``,
       ``can_valid`` and ``can_phase`` are low, and core-side AHB accesses get
       one or more wait states and then ERROR. ``core_ready`` falls within
       about four ``hclk`` cycles of the assertion. The hclk-side registers
       answer normally.
     - Context memory contents and every hclk register.
     - A core-side AHB transfer in the first ``hclk`` cycle gets ERROR, and a
       decoder beat offered in the first ``clk_core`` cycle waits with
       ``dec_ready`` low.
   * - ``hresetn``
     - No transfer is accepted, with ``ahb_hreadyout`` at 1 and ``ahb_hresp``
       at 0. The pipelines keep running.
     - Pipelines, TTIs in flight, counters and context memories.
     - A transfer in the first ``hclk`` cycle is accepted. A core-side access
       waits with ``ahb_hreadyout`` low for at least four ``hclk`` cycles and
       then completes. In the first two of those cycles ``core_ready`` reads
       0 while the core runs.

A core reset can leave the canceller with fewer than 960 beats of the TTI it
was receiving, and it must discard that TTI. Both this and the new phase are
simplest to handle when the canceller shares ``rst_core_n``. The decoder starts
again with the first beat of a TTI. A core-side write that ends with ERROR
because of a core reset may or may not have taken effect, so software writes
it again. The outcome of every access that meets a reset is given in the
interface specification, section Where requests meet.

AHB-Lite slave
==============

The slave decodes ``ahb_haddr[15:0]``, so the fabric gives it a 64 KB region
and drives ``ahb_hsel`` for it. Only word transfers are legal. Accesses to the
hclk-side registers complete without wait states, and accesses that cross to
the core take wait states and have no time-out. The address map, the registers,
the context window and the error responses are in the interface
specification, section AHB-Lite slave.

Power
=====

The block has one supply net and one ground net, ``VDD`` and ``VSS``. The SRAM
array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block, so no pin of
its own comes out. The cells take their supply from Metal1 rails, Metal5
straps run across the core and over the macros, and TopMetal1 straps carry the
supply over the whole block. The TopMetal1 straps are the block's supply pins
(see the supply table above), and the chip grid feeds them from above.

The static drop on each rail must stay under the specification's 3% of the
supply. Drops of the two levels add, so the block's own drop, measured from its
TopMetal1 pins, comes out of the same 3%.

.. list-table:: Static drop, run closure-c7-outline
   :header-rows: 1

   * - Figure
     - Value
   * - power in the workload run, typical corner
     - 36.7 mW
   * - block drop from the TopMetal1 pins, worse rail (VSS)
     - 0.14%
   * - left to the chip grid down to those pins, each rail
     - 2.86% (about 34 mV at 1.2 V)

The power and drop are from sign-off's power and ir checks in the run record
"Closing the gated layout". The remainder is the 3% less the block's figure.

TopMetal2 and keep-outs
=======================

The block routes signals on Metal1 to Metal5 only and uses TopMetal1 for its
supply straps alone. It has no geometry on TopMetal2, which is left to the
chip. The sign-off routing check, which holds signals to Metal5 and supplies to
TopMetal1, passed in run ``closure-c7-outline``.

* Inside the outline, Metal1 to TopMetal1 belong to the block, and the chip
  must not route on them over it.
* The chip can route over the block on TopMetal2. Its grid connects to the
  block's TopMetal1 straps with vias where it crosses them, so TopMetal2 supply
  straps that run west to east cross every block strap.
* No keep-out is needed outside the die. The pins reach the die boundary and
  are entered from outside on their own layer.
* The LEF abstract obstructs the whole outline on Metal1 to Metal5, over the
  pin shapes too, as the router's abstract writer does. A chip router must
  enter each pin from the die edge.

Scan
====

The block has full scan with 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. A chain holds flops of one clock tree only, so no lockup latch
is needed. The chains are shared among the four trees in proportion to their
flop counts, and the stitching keeps the ``hclk`` flops in chain 15 alone.

.. list-table:: Chains of the layout of run signoff-crossing-sbr
   :header-rows: 1

   * - Chains
     - Tree
     - Flops a chain
     - Shifted by the pin
   * - 0 to 11
     - clk_core
     - 1,116 or 1,117
     - ``clk_core``
   * - 12
     - clk_half
     - 508
     - ``clk_core``
   * - 13, 14
     - clk_quarter
     - 803
     - ``clk_core``
   * - 15
     - hclk
     - 96
     - ``hclk``

The flop counts follow from the register counts in the clock latency table
above, and the chain numbers are those of the stitching of that layout.

The derivative ``sbr3`` keeps the 16 chains and their trees. Its chains hold
1,660 or 1,661 flops (clk_core), 762 (clk_half), 1,204 and 1,205
(clk_quarter) and 91 (hclk) on the layout of commit 0034625, so a full load
takes 1,917 shift cycles, 76.7 us at 25 MHz, against 1,372 cycles on ``sbr``.
The tester's pattern time grows by the same 40%. Sign-off gave +24.58 ns of
setup and +0.070 ns of hold in shift on that layout, and ``make scan-enable``
+13.02 ns of setup and +0.084 ns of hold at 23,995 enables.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clock pins run at
25 MHz. ``scan_en`` holds the three clock gates open, so the ``clk_half`` and
``clk_quarter`` trees carry ``clk_core``, and ``test_mode`` bypasses the reset
synchronizers, so the reset pins reach the flops directly. The shift
constraints define ``clk_core`` and ``hclk`` with the same 40 ns waveform and
time the paths between them, so the tester must drive both pins in phase from
one source. In functional mode ``scan_en`` and ``test_mode`` must be held at 0.

* Sign-off timed shift at the slow and fast corners. Run
  ``closure-c7-outline`` gave +23.3 ns of setup and +0.081 ns of hold.
* The change of ``scan_en`` between shift and capture is timed by
  ``make scan-enable`` under the shift constraints with ``scan_en`` free. The
  tester must change it within the shift port budget (0 to 10 ns after the
  mean clock arrival). That run gave +15.7 ns of setup and +0.111 ns of hold
  at the 15,977 scan and gate test enables. Capture itself, with ``scan_en``
  at 0 and ``test_mode`` at 1, is in neither sign-off mode and has not been
  timed as a mode of its own.
* The SRAM macros are not in the chains, and their BIST inputs are tied low
  inside the block, so the chip has no test access to them through the block.
* Shift mode can change any word of the context memories, because the macro
  enables, address and data come from scan registers and the macro clock runs
  in shift, so software writes every context again after a scan session.

Metal-only fixes
================

The derivative ``sbr3`` carries 107 groups of spare gates on a grid of about
280 um, so every logic placement site lies within 200 um of a group (plan,
section "Spare cells"). Release 1.0 (``sbr``) has none, so any logic fix to it
changes base layers.

ECO 1 on sbr3
-------------

ECO 1 is revision 1 of ``sbr3``, made on release 1.1 in the metal and via
layers alone. What the chip sees change:

* No port, pin or pin position changes, and the abstract, the outline, the
  cells and the clock tree are those of 1.1.
* A TTI flagged long, short or bad context carries ``can_tag`` = 0 on all of
  its 960 beats, and its chips stay zero. Every other TTI carries its
  context's ``out_tag`` as before. Software must give no good context an
  ``out_tag`` of 0.
* ID reads 0x5342_5213: revision 1 in ID[7:4], ``NUM_PIPES`` in ID[3:0].
  ``sbr`` 1.0 and ``sbr3`` 1.1 read revision 0.
* The layers that change are Metal1 to Metal5 and Via1 to Via4. Every base
  layer, TopMetal1, TopMetal2 and their vias are those of 1.1.
* 29 spares in 16 groups are used: 24 ``mux2_2`` in 12 groups in the east of the core,
  three ``buf_4`` near the pipelines' ingest, and one ``inv_2`` and one
  ``a21oi_1`` in the group by the AHB logic. 2,860 spares are left, among
  them 190 ``mux2_2`` and 104 ``buf_4``, and 91 groups are untouched.

The run record ``runs/eco1.rst`` lists every spare, pin and net of the change.

Revision 2
----------

Release 2.0 builds both designs from revision 2 of the RTL, which holds
ECO 1's change. What the chip sees against 1.x:

* The ports, pins, pin order, outline and supplies are those of 1.x. The
  abstracts differ only in their obstructions and antenna figures.
* Every port and register behaves as in revision 1. ID reads 0x5342_5222 on
  ``sbr`` and 0x5342_5223 on ``sbr3``.
* Power in back-to-back operation is about a quarter lower. The leaf trees
  of the clock are sized to their load, and the gather's symbol broadcast
  is held still for the buffers that a slot does not write.
* The mean clock arrival of each ratio domain's registers, and of its port
  registers, is within 0.15 ns of 1.x's, so the neighbours' insertion delay
  and the port budgets stay as agreed. The project's clock arrival check
  holds this at every whole sign-off run.

The run record "Power recovery of revision 2" gives the figures and the runs.

How a fix is made
-----------------

ECO 1 took the steps below. Its patches, plan, stage, sign-off configuration
and checks are kept in release 1.2 (tag ``v1.2``). The RTL now holds
revision 2, so a later metal-only fix of the 1.x silicon starts from that
release.

* The changed RTL, model and bench were patches, applied by make to copies,
  so that the released RTL and scripts stayed as they were and ``make
  DESIGN=sbr3`` still rebuilt the 1.1 database, which was the start.
* A script made the plan by query on that database: the nets to tap, the
  spares of the nearest groups and every pin to move. The plan was routed as
  a trial with every other net held, and spares that the router could not
  reach cleanly were passed over. The plan was committed before the ECO ran,
  and the ECO stage derived it again and would stop if it differed.
* The ECO stage moved the pins, routed only the plan's nets and wrote the
  database, DEF, netlist and GDS. The router moves other nets' wires to make
  way unless they are held, so every other net was held as a special net
  while the plan's nets were routed.
* The fix had its own sign-off configuration with the release's limits, the
  patched RTL's netlist as ``files.synth``, and a ``[frozen]`` table against
  the release's DEF:

::

    [frozen]
    start = "build/sbr3/layout/final.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
    layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

``base_layers`` holds every cell and fill cell in its place. ``layers`` names
the layers whose wires must not change, so it names the power grid's layers
above the signal stack and leaves Metal1 to Metal5 and Via1 to Via4 free.
Goals on the figures ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` (0 each) and ``nets_rerouted`` (the plan's count) bound the
change. A spare tie-high cell whose output was open counts as an added cell
once it drives a net, so ECO 1 takes its constant from logic instead. The
project's own mask-layer XOR showed the GDS equal to the release's on every
base layer.

Timing model
============

The hand-off timing model is a Liberty view of the block for the slow and the
fast corner. ``clk_core`` and ``hclk`` are its clock pins, and ``clk_half`` and
``clk_quarter`` are clocks generated from ``clk_core`` inside it (divide by 2
and by 4, rising edges aligned with ``clk_core``). The interfaces are timed
against these clocks:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
   * - decoder streams
     - ``dec_valid``, ``dec_ready``, ``dec_llr``, ``dec_tag``, ``dec_last``
     - clk_core
   * - canceller streams
     - ``can_valid``, ``can_ready``, ``can_chip_i``, ``can_chip_q``,
       ``can_tag``
     - clk_quarter
   * - canceller phase
     - ``can_phase``
     - clk_core
   * - AHB-Lite slave
     - ``ahb_*``
     - hclk

The model leaves out every path that starts and ends inside the block, the
ratio crossings and the ``hclk`` crossings among them, which sign-off times on
the flat layout. It has no typical corner. For shift mode and the scan ports
the chip should time the block from the routed netlist, its parasitics and the
shift constraints.

The views are built by ``make views`` from the final database: the GDS, the
routed netlist and a copy with supply pins, the LEF abstract (``views/``), SPEF
for the slow and fast corners, a hand-off SDC for each mode and the two Liberty
models (``views/``). Each corner's model is written in a session of its own,
from the functional constraints without their driving cells. The SPEF and the
models take the extraction's capacitance 12% up at the slow corner and 12% down
at the fast one, as sign-off does. The kit's own max and min rule sets would
also move resistance by about 11%, which the views leave out.

Model check
-----------

``make check-model`` instantiates the block as its Liberty model in a small
top, times it with the hand-off SDC, and compares each interface's setup slack
at the slow corner and hold slack at the fast corner with the flat block's. On
the layout of run ``closure-c7-outline`` every timed port agreed within the
40 ps tolerance. The largest differences were on ``can_ready`` (32 ps at setup,
17 ps at hold), where the flat timing credits the clock path that the port's
reference register shares with the register behind the port, which a port
delay can't carry. Every other interface agreed within 8 ps.
``make check-model-fails`` shows the check failing on a copy of the slow model
whose canceller ports are timed from ``clk_core``. The shift constraints are
not model-checked.

SRAM views
==========

The block's timing rests on the kit's own Liberty views of its two macros,
used as shipped. We have not characterized them ourselves.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Macro
     - Count
     - Liberty corners in the kit
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 3
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -55 C)
   * - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 6
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -55 C)

The layout flow reads the slow and fast views, and sign-off reads all three.
The slow views match the cells' slow corner. The cells' fast corner is at
-40 C while the macros' fast views are at -55 C, so every macro figure at the
fast corner, the hold at the macro pins among them, is an estimate for that
corner. Power and drop at the typical corner use the typical views.
