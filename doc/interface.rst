=====================================
Longboat-SBR interface specification
=====================================

Each pipeline p of the block takes one decoder stream on clk_core at the west
edge and drives one canceller stream on clk_quarter at the east edge. Software
sets up the HARQ contexts through an AHB-Lite slave on hclk at the north edge.
Bus ports carry the P pipelines side by side, and pipeline p uses the p-th
slice (``dec_llr[36p+35:36p]``, ``can_tag[8p+7:8p]`` and so on). P is
``NUM_PIPES``, 2 in ``sbr`` and 3 in its derivative ``sbr3``.

ID[7:4] gives the revision. Revision 0 is ``sbr`` 1.0 and ``sbr3`` 1.1 as
built. Revision 1 is ``sbr3`` after the metal-only ECO 1, and it differs from
revision 0 in two things only: a TTI flagged long, short or bad context
carries the tag 0, and ID reads revision 1. Revision 2 is both designs built
from the RTL of release 2.0. It behaves as revision 1 at every port and
register, and ID reads revision 2.

The processing that turns a TTI's beats into its chips is given in the
specification. This document gives what is seen at the ports and registers.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 153.6 MHz. The block divides it by 2 and 4.
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 100 MHz, asynchronous to clk_core.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, asserted asynchronously and released
       synchronously to hclk.
   * - ``dec_valid``
     - in
     - P
     - clk_core
     - A beat is offered.
   * - ``dec_ready``
     - out
     - P
     - clk_core
     - The block takes the beat.
   * - ``dec_llr``
     - in
     - 36P
     - clk_core
     - Two trellis steps of LLRs.
   * - ``dec_tag``
     - in
     - 8P
     - clk_core
     - HARQ context number, read on the TTI's first beat.
   * - ``dec_last``
     - in
     - P
     - clk_core
     - Last beat of the TTI.
   * - ``can_valid``
     - out
     - P
     - clk_quarter
     - A beat of chips is offered.
   * - ``can_ready``
     - in
     - P
     - clk_quarter
     - The canceller takes the beat.
   * - ``can_chip_i``
     - out
     - 64P
     - clk_quarter
     - Eight I chips.
   * - ``can_chip_q``
     - out
     - 64P
     - clk_quarter
     - Eight Q chips.
   * - ``can_tag``
     - out
     - 8P
     - clk_quarter
     - Output tag of the TTI being sent. From revision 1, 0 for a flagged TTI.
   * - ``can_phase``
     - out
     - 1
     - clk_core
     - High in the clk_core cycle that begins at a clk_quarter rising edge.
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select from the fabric decoder.
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - Byte address, low 16 bits.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size, 2 (word) is the only legal value.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Previous transfer on the bus has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - This slave's transfer completes.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Also bypasses the clock dividers.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 16
     - clk of chain
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - clk of chain
     - Scan chain outputs, tied low in the RTL and stitched in the netlist.

Each functional output is driven by a register of its clock, with no
combinational path from an input. The two stream interfaces use the usual
valid and ready rule. A beat moves at a rising edge of the stream's clock at
which both are high. Once valid is high, it stays high and the beat stays
unchanged until the beat moves.

Decoder stream
==============

A beat holds two trellis steps. Step 0 is the earlier.

============  ================  ===========================
Bits          Step              LLR
============  ================  ===========================
[5:0]         0                 systematic
[11:6]        0                 parity 1
[17:12]       0                 parity 2
[23:18]       1                 systematic
[29:24]       1                 parity 1
[35:30]       1                 parity 2
============  ================  ===========================

An LLR is 6-bit two's complement with a weight of 0.5 (natural-log units).
Positive means that bit 0 is the more likely. How steps are packed into beats,
and the expected number of beats B = ceil(S / 2), are given in the
specification.

The first beat that moves after the core reset, and the first after a beat
with ``dec_last``, is the first beat of a TTI. ``dec_tag`` is read on that beat
only and selects the context at that address. ``dec_last`` marks the TTI's
last beat. A TTI of one beat is legal.

``dec_ready`` is low while the core is in reset. ``dec_ready`` is high whenever
the pipeline's two-beat input buffer has room, so it is high on an idle
pipeline out of reset. It can fall at any time that
the pipeline is not able to take a beat, such as while the context of the
TTI is fetched, while the half that the TTI will fill is still being sent, or
while the gather is full. The rates are given in the specification.

Canceller stream
================

Each TTI is sent as 960 beats of eight chips, whatever happened to it
on the way in. Chip n of a beat (n = 0 first in time) is in bits [8n+7:8n] of
the pipeline's slice of ``can_chip_i`` and ``can_chip_q``, as 8-bit two's
complement. Beat b of a TTI carries its chips 8b to 8b + 7.

``can_valid`` stays high from a TTI's first beat to its last. With
``can_ready`` high the TTI takes 960 consecutive clk_quarter cycles. After a
TTI's last beat ``can_valid`` falls. When the next TTI is already written, it
stays low for 9 to 12 clk_quarter cycles (12 for 2xSF2+2xSF4, 9 for the other
code sets) while the spreader copies the next descriptor and fills its read
queues. The canceller can still count 960
beats to find the TTI boundary. ``can_tag`` holds the output tag from the TTI's
channel word on all of its beats, or from revision 1 the tag 0 when the TTI
is flagged. A pipeline sends its TTIs in the order in which their last beats were
accepted. The chips and tag are don't-care while ``can_valid`` is low.

``can_phase`` is a clk_core output that marks the clk_quarter phase, so that
the canceller can make a clk_quarter in step with ours. It is low while
the core is in reset.

AHB-Lite slave
==============

Transfers
---------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
(NONSEQ or SEQ) are 1 at an hclk edge. IDLE and BUSY get OKAY with no wait
state. Only word transfers are legal. A transfer with ``ahb_hsize`` other than
2, or with ``ahb_haddr[1:0]`` other than 0, gets the two-cycle ERROR response
at any address and writes nothing.

Registers on the hclk side complete with no wait state. Core-side accesses
(reads of TTI_COUNT and PIPE_STATUS, and all accesses to the context window)
cross a four-phase request and acknowledge handshake and take wait states.
Writes to TTI_COUNT and PIPE_STATUS, like writes to every other read-only
register, complete on the hclk side with OKAY and no wait state.

A register read typically takes about 7 wait states and a context access about
10. Either takes about 3 more when it closely follows another core-side access,
because the earlier acknowledge must first return to zero. These counts come
from the synchronizer stages and are not guaranteed. The slave has no time-out.
While the core stays ready, an access ends when its acknowledge arrives, and
pipeline fetches delay a context access by at most one clk_core cycle each.

While the core is in reset, or not yet ready after a core reset
(``STATUS.core_ready`` 0), a core-side access gets one or more wait states and
then the two-cycle ERROR response, a write is discarded and nothing is read.
In the first two hclk cycles after ``hresetn`` rises, ``core_ready`` reads 0
while the core runs. A core-side access in the first four waits and then
completes.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 20 10 10 36

   * - Address
     - Name
     - Access
     - Side
     - Reset value
   * - 0x0000
     - ID
     - RO
     - hclk
     - 0x5342_5200 + 0x10 x revision + NUM_PIPES (0x5342_5202 in sbr 1.0,
       0x5342_5203 in sbr3 1.1, 0x5342_5213 in sbr3 after ECO 1,
       0x5342_5222 and 0x5342_5223 in revision 2)
   * - 0x0004
     - STATUS
     - RO
     - hclk
     - 0
   * - 0x0100 + 8p
     - TTI_COUNT p
     - RO
     - core (reads)
     - 0 (core reset)
   * - 0x0104 + 8p
     - PIPE_STATUS p
     - RO
     - core (reads)
     - 0 (core reset)
   * - 0x8000 to 0x97FC
     - context window
     - RW
     - core
     - not reset, unknown at power-up
   * - 0x9800 to 0x9FFC
     - context memory 3
     - ERROR
     - hclk
     -

Register addresses are for p from 0 to NUM_PIPES - 1. Every other word address (pipeline registers of p at or above
NUM_PIPES, 0xA000 and up, and the gaps) reads 0 and ignores writes, with OKAY
from the hclk side.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Register
     - Bits
     - Field
   * - ID
     - [31:8]
     - 0x534252
   * -
     - [7:4]
     - Revision: 0 in sbr 1.0 and sbr3 1.1, 1 in sbr3 after ECO 1, 2 in
       both designs of release 2.0.
   * -
     - [3:0]
     - NUM_PIPES
   * - STATUS
     - [0]
     - ``core_ready``. The core is out of reset and takes core-side accesses.
   * -
     - [31:1]
     - 0
   * - TTI_COUNT p
     - [15:0]
     - TTIs ended on pipeline p, wrapping. A TTI is counted, and
       PIPE_STATUS shows it, when the pipeline takes its last beat from its
       input buffer. That can be long after ``dec_last`` is accepted while
       the TTI waits for a free half.
   * -
     - [31:16]
     - TTIs flagged long, short or bad context on pipeline p, wrapping. A TTI
       counts once.
   * - PIPE_STATUS p
     - [0]
     - The last ended TTI was long.
   * -
     - [1]
     - The last ended TTI was short.
   * -
     - [2]
     - The last ended TTI had a bad context.
   * -
     - [31:3]
     - 0

Context window
--------------

The word of context ``ctx`` (0 to 255) in memory ``mem`` is at:

::

   0x8000 + mem * 0x800 + ctx * 8 + 4 * hi

``mem`` is 0 for the rate-matching words, 1 for the channel words and 2 for the
long-code words. ``hi`` = 0 reaches bits [31:0] and ``hi`` = 1 bits [63:32]. A
write changes only the addressed half. Reserved bits are stored and read back,
and the block ignores them. The contents survive both resets. Shift mode can
change any word, so software writes every context again after a scan
session.

.. list-table:: Rate-matching word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - ``steps``
     - S, the TTI's trellis steps. 1 to 11,520 is valid.
   * - [15:14]
     - ``rv``
     - E-DCH RV index, 0 to 3.
   * - [63:16]
     -
     - reserved

.. list-table:: Channel word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``code_set``
     - 0 1xSF4, 1 2xSF4, 2 2xSF2, 3 2xSF2+2xSF4
   * - [6:2]
     - ``gain0``
     - Unsigned gain of E-DPDCH1
   * - [11:7]
     - ``gain1``
     - E-DPDCH2
   * - [16:12]
     - ``gain2``
     - E-DPDCH3
   * - [21:17]
     - ``gain3``
     - E-DPDCH4
   * - [29:22]
     - ``out_tag``
     - Driven on ``can_tag`` for the TTI. From revision 1 a flagged TTI
       drives 0 instead, and software gives no good context the tag 0.
   * - [63:30]
     -
     - reserved

.. list-table:: Long-code word
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [24:0]
     - ``x``
     - Bit b is x(i0 + b), with i0 the TTI's first chip.
   * - [49:25]
     - ``y``
     - Bit 25 + b is y(i0 + b).
   * - [63:50]
     -
     - reserved

Gains of channels that the code set does not use are ignored.

Lengths and bad contexts
========================

A TTI is long when a beat arrives after beat B without ``dec_last`` on beat B.
The block takes the extra beats up to ``dec_last`` and drops their steps. A TTI
is short when ``dec_last`` comes on a beat before B. A context is bad when the
specification rejects it (S of 0, S above 11,520, or more than one extra copy
of a bit). The length of a TTI is judged against B from its steps field even
when the context is bad, so a TTI with S = 0 is flagged both bad and long.

A flagged TTI still moves through its half. The canceller receives 960 beats
of zero chips on both branches. ``can_tag`` is the context's ``out_tag`` in
revision 0 and 0 on all 960 beats from revision 1, the tag with which the
canceller subtracts nothing. ``TTI_COUNT[31:16]`` counts the TTI and
``PIPE_STATUS`` shows why. No symbol of a long TTI is written past its
channel-bit count. The other half and the other pipelines are not affected,
and the next TTI is processed normally.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - An AHB context access and a pipeline fetch want the context memories
       in the same cycle.
     - The fetch goes first. The AHB access waits one cycle for each fetch
       ahead of it.
   * - Pipelines fetch in the same cycle.
     - They are served one a cycle in pipeline order, lowest index first. A
       fetch waits one cycle for each lower pipeline served ahead of it. When
       all pipelines fetch together, the highest waits NUM_PIPES - 1 cycles,
       one in sbr and two in sbr3. Each gets the context of its tag, and two
       pipelines can fetch the same tag.
   * - An AHB write to a context and a fetch of that context are close
       together.
     - The order is free. The fetch reads all three words at once and sees
       each 32-bit half either before or after its write. Software writes a
       context only while no TTI with its tag can start.
   * - A context write during a TTI that uses it.
     - The TTI is not affected, because its pipeline copied the context at the
       fetch. The next TTI with that tag uses the new words. A write that
       starts after the TTI's third beat has been accepted, or for a TTI of
       one or two beats after its first chips have left, does not affect it,
       because the fetch comes before either.
   * - An AHB read of TTI_COUNT or PIPE_STATUS while a TTI ends.
     - The order is free. The read returns the value before or after the TTI,
       never a mix.
   * - A TTI is ready to fill a half that is still being sent.
     - The fetch waits until the canceller has taken the half's last beat,
       and ``dec_ready`` falls meanwhile.
   * - An AHB transfer while ``hresetn`` is low.
     - Not accepted. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.
   * - A core-side AHB transfer while the core is in reset, or not yet
       ready after a core reset.
     - One or more wait states, then the two-cycle ERROR, and the write is
       discarded. Registers on the hclk side answer normally.
       ``core_ready`` falls within about four hclk cycles of the assertion
       of ``rst_core_n``, so after a short pulse it can still read 1 just
       after the release. Software polls it from four hclk cycles after the
       release.
   * - A core-side transfer is pending when ``rst_core_n`` is asserted.
     - It ends with ERROR, or with OKAY if it had completed before the reset
       reached the core side. A write that ends with OKAY took effect.
       Whether a write that ends with ERROR took effect is not specified, and
       software writes it again. No other word of the context memories
       changes.
   * - A core-side write is pending when ``hresetn`` is asserted.
     - It takes effect once or not at all.
   * - A transfer in the first hclk cycle after ``hresetn`` rises.
     - Accepted. A core-side transfer waits at least until four hclk cycles
       after the release, and longer while the core side still holds the
       acknowledge of an access that the reset cut short.
   * - A core-side transfer in the first hclk cycle after ``rst_core_n``
       rises.
     - ERROR, because ``core_ready`` returns only after the synchronizers.
   * - A decoder beat offered in the first cycle after ``rst_core_n`` rises.
     - It waits, because ``dec_ready`` rises only after the reset
       synchronizer releases.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 24 32

   * - Reset alone
     - Clears
     - Keeps
     - Ports
   * - ``rst_core_n``
     - Pipelines and their TTIs in flight, both halves and descriptors,
       TTI_COUNT and PIPE_STATUS, the context unit, the core side of the AHB
       handshake, the clock phase.
     - Context memory contents, every hclk register.
     - ``dec_ready``, ``can_valid`` and ``can_phase`` low. Core-side AHB
       accesses get ERROR. ``STATUS.core_ready`` falls within about four
       hclk cycles of the assertion and reads 0 from then on.
   * - ``hresetn``
     - The AHB slave and its pending request.
     - Pipelines, TTIs in flight, counters, context memories.
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0, no transfer accepted.

At a core reset all TTIs in flight are dropped and not counted.
``can_valid`` falls as the reset is asserted, and the canceller can be left
with fewer than 960 beats of the TTI it was receiving. It must discard that
TTI, which is simplest when it shares ``rst_core_n``. The decoder starts again
with a TTI's first beat. After the release both halves are free and
``core_ready`` returns a few cycles later.

The dividers restart in phase with the release. Counting the first clk_core
rising edge that samples ``rst_core_n`` high as edge 1, clk_quarter first rises
at edge 6, after two edges in the reset synchronizer and four in the divider.
``can_phase`` is high in the clk_core cycle that begins at edge 6, so a
canceller that shares ``rst_core_n`` can start its own clk_quarter there.

An ``hresetn`` alone leaves the pipelines running. For four hclk cycles after
its release the slave reads both acknowledge lines as high, and then it waits
until both lines it sees are low. A core-side access in that time waits with
``ahb_hreadyout`` low before its request is raised.

Integration notes
=================

* The clock and reset pins sit at the north centre. Port delays count from
  each domain's reference register, the one nearest the mean of all its
  registers' clock latencies, each taken midway between early and late
  arrival, as the constraints set them. At the slow corner that latency is
  2.486 ns for clk_core, 2.418 ns for clk_quarter and 2.400 ns for hclk on
  ``sbr``, and 2.577, 2.542 and 2.508 ns on
  ``sbr3`` (integration notes, section Insertion delay, with the fast corner
  and the runs). The decoder, the canceller and the AHB fabric are built to
  the same latency at their port registers.
* The canceller's ports are on clk_quarter, which the block makes from
  clk_core. The canceller makes its clk_quarter from clk_core and aligns
  it with ``can_phase``. When a flop on clk_core samples ``can_phase`` high,
  the next clk_quarter rising edge is the third clk_core edge after that
  sample.
* Hold ``rst_core_n`` low for at least four clk_core cycles with clk_core
  running, because the context unit's reset is synchronous. The context unit
  leaves reset within one clk_core cycle of the pipelines. The two resets can be
  released in any order. Software then waits for ``STATUS.core_ready`` and
  writes every context that it will use before the decoder sends a TTI with
  that tag.
* The first chips of a TTI leave about 250 clk_core cycles after its last beat
  is accepted when the spreader is idle (estimate from the drain of the last
  row groups, not measured). Otherwise they follow the previous TTI's 960
  beats.
* In shift mode the functional ports are don't-care, and both clock pins run
  at 25 MHz.
