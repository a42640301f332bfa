===========================
Longboat-SBR specification
===========================

Design
======

Longboat-SBR rebuilds the chips that an E-DCH user sent, starting from the a
posteriori LLRs of the turbo decoders, so that the NodeB interference canceller
can subtract them. It is the chip's only soft-bit regeneration unit. The block
is built flat in IHP SG13G2 as one level of about 85,000 logic cells and nine
SRAM macros.

The block holds ``NUM_PIPES`` pipelines (2 to 4, built with 2 as release 1.0
and with 3 as the derivative ``sbr3``, in its own section below). Each pipeline
takes the LLR stream of one decoder engine on the west edge and drives one
canceller stream on the east edge. A context unit with three context memories
and an AHB-Lite register block on the north edge are shared. Figures in this
document are for two pipelines unless stated.

We set ``NUM_PIPES`` to 2 after the first synthesis run, which gave 126,536
logic cells at three pipelines and 85,201 at two (buffers and ties aside). One
pipeline costs about 41,300 logic cells, far above the 30,500 we had expected,
and two pipelines come nearest the block's size of about 100,000 cells. The
gather's row-group registers and their write selects make up most of the
difference.

A TTI passes through a pipeline in four steps:

* The ingest maps each LLR to a 4-bit soft symbol and starts the context fetch
  at the TTI's first beat.
* The rate match repeats the transmitter's bit separation, HARQ rate matching
  and bit collection on the soft symbols. The address unit then applies
  physical-channel segmentation and the second interleaver and gives each
  surviving symbol a buffer word and nibble.
* The gather packs symbols into 32-bit words and writes them into three
  two-port buffer macros, which hold two TTIs as a ping-pong.
* The spreader reads each physical channel in order, applies the OVSF code and
  per-code gain, sums I and Q, applies the complex long scrambling code and
  sends eight chips a clk_quarter cycle.

The ports, registers and the outcome of conflicts are given in the
interface specification. This document gives the processing, the structure and
the physical plan.

Names
-----

These names are fixed, because the sign-off limits and the scripts refer to
them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Names
   * - level, top module
     - ``sbr``, ``sbr_top``
   * - parameter
     - ``NUM_PIPES`` (written P below)
   * - clock pins
     - ``clk_core`` (153.6 MHz, 6.5104 ns), ``hclk`` (100 MHz, 10 ns)
   * - generated clocks
     - ``clk_half`` (13.0208 ns), ``clk_quarter`` (26.0416 ns)
   * - resets
     - ``rst_core_n`` (core side), ``hresetn`` (AHB side), both active low
   * - modes
     - ``func``, ``shift``
   * - port prefixes
     - ``dec_`` (west, decoder), ``can_`` (east, canceller), ``ahb_`` (north),
       ``scan_`` and ``test_mode`` (south)
   * - instances
     - ``u_clkgen``, ``u_ahb``, ``u_ctx``, ``gen_pipe[p].u_pipe`` with
       ``u_ingest``, ``u_rate_match``, ``u_address``, ``u_gather``,
       ``u_drain``, ``u_buffer``, ``u_spread``

Pipeline units
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Clock
     - Job
   * - ingest
     - clk_core
     - Decoder handshake with a skid buffer, so that ``dec_ready`` comes from a
       register. Soft-symbol table for six LLRs a cycle. Context fetch request.
   * - rate match
     - clk_core
     - Bit separation, HARQ rate matching for the TTI's redundancy version and
       bit collection. Three error accumulators and channel-bit indexes, each
       updated for two steps in one cycle.
   * - address
     - clk_core
     - Physical-channel segmentation and the 30-column second interleaver.
   * - gather
     - clk_core
     - Row-group buffers with a valid bit per nibble, two for each region of
       the bit-collection output.
   * - drain
     - clk_half
     - Writes complete row groups into port A of the buffer macros with a
       nibble mask.
   * - buffer
     - A clk_half, B clk_quarter
     - Three 1024x32 two-port macros, two halves of 512 words.
   * - spread
     - clk_quarter
     - Channel reads, spreading, gain, scrambling and the canceller handshake.

Data path
=========

Steps and beats
---------------

The decoder sends a TTI as beats of two trellis steps. A step carries the
systematic, parity 1 and parity 2 LLRs of one trellis position. A code block of
K bits gives K + 4 steps, since the four termination steps carry its 12 tail
bits in the order the turbo coder sends them (TS 25.212, section 4.2.3.2.2,
trellis termination for turbo coder). The TTI holds S steps in all, the sum
over its code blocks, and S is taken from the rate-matching word of the
context.

Steps are packed across code blocks. When a code block has an odd number of
steps, the next block's first step fills the same beat. Only the TTI's last
beat can be half full. It then carries one real step in the step 0 position
and an empty step in the step 1 position, and the block ignores the empty step
whatever it contains. The expected number of beats is therefore
B = ceil(S / 2). The block counts steps from S and does not look for code-block
boundaries.

Soft symbols
------------

An LLR is a 6-bit two's complement code L (-32 to 31) with a weight of 0.5 in
natural-log units, and the LLR is L/2. A positive LLR means that bit 0 is the
more likely. The soft symbol is the expected BPSK value scaled by 7, with bit 0
mapped to +1:

::

   sym(L) = round(7 * tanh(L / 4))      (round half away from zero)

The result is a 4-bit two's complement value from -7 to 7. The 64 values are
listed below by code. Both the RTL package and the reference model hold them as
a constant table, and ``scripts/gen_tables.py`` prints it.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - L
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - -32
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
   * - -24
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
   * - -16
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
     - -7
   * - -8
     - -7
     - -7
     - -6
     - -6
     - -5
     - -4
     - -3
     - -2
   * - 0
     - 0
     - 2
     - 3
     - 4
     - 5
     - 6
     - 6
     - 7
   * - 8
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - 16
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
   * - 24
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7

Bit separation
--------------

E-DCH uses the HARQ functionality of TS 25.212, section 4.8.4 (physical layer
HARQ functionality and rate matching for E-DCH), with a single rate-matching
stage. Separation is positional over the coded stream, tail bits included, and
each step gives one symbol to each of the systematic, parity 1 and parity 2
streams. This gives N_sys = N_p1 = N_p2 = S.

HARQ rate matching
------------------

The number of channel bits N_data follows from the code set in the channel
word.

===================  ======
Code set             N_data
===================  ======
0, 1xSF4             1,920
1, 2xSF4             3,840
2, 2xSF2             7,680
3, 2xSF2+2xSF4       11,520
===================  ======

The rate matching is the HS-DSCH HARQ second rate matching stage of TS 25.212,
with r_max = 2 and the redundancy version parameters of the E-DCH RV index in
the rate-matching word.

=========  ===  ===
RV index   s    r
=========  ===  ===
0          1    0
1          0    0
2          1    1
3          0    1
=========  ===  ===

A TTI is punctured when N_data <= 3S and repeated otherwise. The systematic
share N_t,sys is:

* min(S, N_data) when punctured with s = 1,
* max(N_data - 2S, 0) when punctured with s = 0,
* floor(N_data / 3) when repeated.

The parity shares are N_t,p1 = floor((N_data - N_t,sys) / 2) and
N_t,p2 = ceil((N_data - N_t,sys) / 2).

Each stream has its own pattern parameters, with X = S in all three.

==========  ===  =========  ========================
Stream      a    e_plus     e_minus
==========  ===  =========  ========================
systematic  1    S          abs(S - N_t,sys)
parity 1    2    2S         2 * abs(S - N_t,p1)
parity 2    1    S          abs(S - N_t,p2)
==========  ===  =========  ========================

The starting value of each stream's error is:

::

   punctured:  e_ini = ((X - floor(r * e_plus / r_max) - 1) mod e_plus) + 1
   repeated:   e_ini = ((X - floor((s + 2r) * e_plus / (2 r_max)) - 1) mod e_plus) + 1

Here mod is the mathematical one, with a result from 0 to e_plus - 1. The
stream's bits are then taken in step order with the pattern loop of TS 25.212,
section 4.2.7 (rate matching). For each bit the error first drops by e_minus.

* Punctured: if the error is then 0 or less, the bit is dropped and e_plus is
  added. Otherwise the bit is kept once.
* Repeated: the bit is sent once, and sent again for each time e_plus must be
  added to bring the error above 0.

The pipeline copies the three context words at the TTI's fetch and derives
N_data, N_t,sys, N_t,p1, N_t,p2 and e_ini, e_plus, e_minus of each stream
before the TTI's first step is rate matched. The constants 2 e_minus,
e_plus - 2 e_minus and 2 e_plus - 2 e_minus are registered for the two-step
update.

We support at most one extra copy of a bit, which holds when e_minus <= e_plus
in all three streams. That is the case when, and only when, N_data <= 6S. A
context with S = 0, S above 11,520 or N_data above 6S is a bad context. Its TTI is accepted
up to its last beat and nothing of it is rate matched. The interface
specification gives what the canceller then receives.

Bit collection
--------------

Bit collection follows TS 25.212, HARQ bit collection, with one row for BPSK.
The channel-bit positions 0 to N_data - 1 are filled as follows:

* systematic symbol j (counted from 0 among the kept and repeated systematic
  symbols) goes to position j,
* parity 2 symbol j goes to position N_t,sys + 2j,
* parity 1 symbol j goes to position N_t,sys + 2j + 1.

The parity region therefore alternates, starting with parity 2.

Physical-channel segmentation
-----------------------------

The positions are cut into physical channels in order, as in TS 25.212,
section 4.2.10 (physical channel segmentation). Each channel lives in one
buffer macro of the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Code set
     - Channels in position order (bits)
     - Macro, words of a half
   * - 1xSF4
     - ch0 1,920
     - m0 0 to 239
   * - 2xSF4
     - ch0 1,920, ch1 1,920
     - m0 and m1, words 0 to 239
   * - 2xSF2
     - ch0 3,840, ch1 3,840
     - m0 and m1, words 0 to 479
   * - 2xSF2+2xSF4
     - ch0 3,840, ch1 3,840, ch2 1,920, ch3 1,920
     - m0 and m1 words 0 to 479, ch2 in m2 words 0 to 239, ch3 in m2 words
       240 to 479

Second interleaver
------------------

Each channel of U bits goes through the 30-column block interleaver of
TS 25.212, section 4.2.11 (2nd interleaving). U is 1,920 or 3,840, a whole
number of rows. No padding occurs and R2 = U / 30 is 64 or 128. Channel bit
u (from 0) sits in row u / 30 and column u mod 30. The inter-column permutation
reads input column PERM[j] into output column j:

::

   PERM = 0 20 10 5 15 25 3 13 23 8 18 28 1 11 21 6 16 26 4 14 24 19 9 29 12 2 7 22 27 17

The RTL uses the inverse, which gives the output column of input column c:

::

   OUTPUT_COLUMN = 0 12 25 6 18 3 15 26 9 22 2 13 24 7 19 4 16 29 10 21 1 14 27 8 20 5 17 28 11 23

Bit u leaves the interleaver at position v = OUTPUT_COLUMN[u mod 30] * R2 +
u / 30, which is also its symbol index on the physical channel.

Buffer layout
-------------

We keep the buffer in read order. Word w of a channel holds positions 8w to
8w + 7, which are eight consecutive rows of one column, with position 8w + n in
bits [4n+3:4n]. The word and nibble of a symbol are:

::

   w      = OUTPUT_COLUMN[u mod 30] * (R2 / 8) + (u / 30) / 8
   nibble = (u / 30) mod 8
   macro address = 512 * half + channel_base + w

channel_base is 240 for ch3 of 2xSF2+2xSF4 and 0 otherwise. A TTI takes at most
480 words of a macro, which fits in a half of 512 words. Writes are scattered and
reads are sequential.

Gather and drain
----------------

A row group is 240 consecutive positions of one channel (8 rows of 30
columns). It fills 30 words, one in each column, at addresses
channel_base + j * (R2 / 8) + g for column j and group g of the channel. The
gather works on two regions of the bit-collection output, systematic
(positions below N_t,sys) and parity (the rest). Each region has two row-group
buffers of 240 nibbles with a valid bit per nibble. Global group G =
position / 240 uses buffer G mod 2 of its region.

* A buffer is claimed by its region when the first symbol of a group arrives.
* A buffer is complete when the region's streams have all moved past its last
  position, when the region has ended, or when the TTI has ended (its last beat
  or its S-th step).
* The drain writes a complete buffer as 30 words on port A of the channel's
  macro, each with a byte-enable mask of four bits for each valid nibble, and
  then frees it.
* When the buffer that a symbol needs is still held by an older group, the rate
  match stalls and ``dec_ready`` falls once the skid buffer is full.

A group that straddles N_t,sys is written by both regions, each with its own
mask, because a whole-word write by the second region would destroy the first
region's nibbles.

The drain has one write engine per pipeline. It serves the four buffers in
turn, starting with the buffer after the one it wrote last, and takes 31
clk_half cycles for a group, one to pick the buffer and 30 to write a word
each. Once no buffer of a half that has ended is left to write, the drain
flips ``written_toggle`` of that half.

Halves and descriptors
----------------------

Each pipeline uses halves 0, 1, 0 and so on from reset, for filling and for
sending alike. The gather flips ``end_toggle[h]`` (clk_core) when a TTI in
half h ends, the drain flips ``written_toggle[h]`` (clk_half) once that TTI's
last group is in the buffer, and the spreader flips ``read_toggle[h]``
(clk_quarter) once the canceller has its last beat. Half h is free when
``end_toggle[h]`` equals ``read_toggle[h]``. Comparing with ``written_toggle``
would not do: between a TTI's end and its last drained group the half would
look free, and a following short TTI could take its descriptor. A TTI's first
beat can be accepted at once, but its context fetch starts only when its half
is free.
Back-to-back TTIs that enter faster than the spreader sends them, such as
unpunctured 1xSF4, are held at the decoder until the half frees.

Each half has a descriptor of clk_core registers written by the fetch: code
set, the four gains, output tag, long-code x and y state, and a squash bit set
at the TTI's end. The spreader starts a half when its ``written_toggle`` differs
from its ``read_toggle``, and it then copies the descriptor into clk_quarter
registers. It flips ``read_toggle`` when the canceller has accepted the half's
last beat. Since a fetch waits for its half to be free, it never changes a
descriptor between the spreader's start and the end of that TTI.

Spreading and gain
------------------

The spreader sends a written half as 960 beats of eight chips. Beat b carries
chips i = 8b to 8b + 7 of the TTI, with i counted from 0 at the TTI's first
chip. Channel k with spreading factor SF uses soft symbol n = i / SF, read from
word n / 8, nibble n mod 8.

The OVSF codes and branches follow TS 25.213, section 4.3.1.1 (code
definition) and the code allocation for E-DPCCH/E-DPDCH, with no DPDCH
configured.

===================  ===========  ===========  =========  =========
Code set             ch0          ch1          ch2        ch3
===================  ===========  ===========  =========  =========
1xSF4                C4,1 on I
2xSF4                C4,1 on I    C4,1 on Q
2xSF2                C2,1 on I    C2,1 on Q
2xSF2+2xSF4          C2,1 on I    C2,1 on Q    C4,1 on I  C4,1 on Q
===================  ===========  ===========  =========  =========

C2,1 is (+1, -1) and C4,1 is (+1, +1, -1, -1). Chip i uses entry i mod SF.
Channel k is E-DPDCH k+1 and is scaled by gain field k of the channel word, an
unsigned integer from 0 to 31. The branch sums are integers:

::

   I(i) = sum over I channels of gain_k * s_k * C_k(i)
   Q(i) = sum over Q channels of gain_k * s_k * C_k(i)

The block regenerates only the E-DPDCH chips. DPCCH, E-DPCCH and HS-DPCCH are
not part of its output.

Long scrambling code
--------------------

The scrambling code is the uplink long code of TS 25.213, section 4.3.2.2 (long
scrambling sequence):

::

   x(n+25) = x(n+3) xor x(n)
   y(n+25) = y(n+3) xor y(n+2) xor y(n+1) xor y(n)
   z(n) = x(n) xor y(n),  Z(n) = +1 when z(n) = 0, else -1
   c1(i) = Z(i),  c2(i) = Z(i + 16777232)
   w(i) = (-1)^i * c2(2 * floor(i / 2))

The long-code word gives x and y at the TTI's first chip, and i counts from
there. A 2 ms TTI starts at an even chip of its radio frame and never crosses a
frame boundary. The frame restart of the code therefore does not occur inside a
TTI.
The c2 shift is taken from the current state with two fixed tap sets, which
``scripts/gen_tables.py`` computes by matrix powers:

::

   x(n + 16777232) = x(n+4) xor x(n+7) xor x(n+18)      (LONG_CODE_X_MASK = 25'h0040090)
   y(n + 16777232) = y(n+4) xor y(n+6) xor y(n+17)      (LONG_CODE_Y_MASK = 25'h0020050)

The complex product (I + jQ) * c1(i) * (1 + j w(i)) gives the chips that the
canceller receives:

::

   out_i = c1(i) * (I(i) - w(i) * Q(i))
   out_q = c1(i) * (Q(i) + w(i) * I(i))
   can_chip_i = out_i >>> 3,  can_chip_q = out_q >>> 3     (arithmetic shift, rounds down)

The largest branch sum is 2 * 31 * 7 = 434. The magnitude of out is then at most 868
and the shifted chip lies between -109 and 108.

Rates
-----

A punctured TTI enters at up to one beat a clk_core cycle. A repeated TTI
enters at up to one step a cycle (one beat every two cycles), which keeps each
stream at two symbols a cycle or fewer.

The drain adds back-pressure when the channel bits arrive faster than it can
write them. At 31 clk_half cycles a group it takes 240 symbols in 62 clk_core
cycles, about 3.87 symbols a cycle. A punctured TTI brings 2 N_data / S
symbols a beat and a repeated TTI N_data / S symbols a step, so in the long
run:

* a punctured TTI enters at about min(1, 1.94 S / N_data) beats a cycle,
* a repeated TTI enters at about min(1, 3.87 S / N_data) steps a cycle.

Unpunctured 1xSF4 and 2xSF4 (N_data = 3S, six symbols a beat) therefore enter
at about 40 beats in 62 cycles. A 1xSF4 TTI of S = 640 (320 beats) takes about
500 cycles and a 2xSF4 TTI of S = 1,280 about 1,000. Repetition is limited in
the same way once N_data is above about 3.9 S. A Cat-6 TTI (N_data = S) is not
limited. These are long-run rates, and the cycles in which ``dec_ready`` is
low are not specified.

The spreader sends a TTI in 960 clk_quarter cycles (3,840 clk_core cycles) when
``can_ready`` stays high. Between two TTIs, with the next TTI already written,
it holds 9 to 12 clk_quarter cycles at the ports (12 for 2xSF2+2xSF4, 9 for the
other code sets) to copy the next descriptor and fill its read queues. A pipeline
therefore takes in at most one TTI per about 975 clk_quarter cycles (3,900
clk_core cycles) in the long run, whatever the TTI's length.

A Cat-6 TTI (2xSF2+2xSF4, S = 11,520, 34,560 coded bits, RV 0) is 5,760 beats
and is punctured to its 11,520 systematic bits, 2 symbols a cycle. It must
enter in at most 5,800 clk_core cycles, measured from the last beat of the
previous TTI, or, for a TTI with no previous one, from the cycle in which its
first beat is offered. The cycles on top of the beats are spent before the TTI's first
beat is rate matched.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
first beat offered to fetch request                    2
fetch request to context data                          4
the other pipeline's fetch served first                1
derivation of the rate-matching values                 17
total                                                  24
=====================================================  ======

Without contention the first beat is processed about 23 cycles after it is
offered. The skid buffer takes the first two beats meanwhile, and the decoder
is then held. The workload run measures the figure (see Verification).

Context unit
============

The context unit (``u_ctx``, clk_core) holds the three context memories and
serves two kinds of requests. A pipeline's fetch reads all three memories at
the TTI's tag in one operation. An AHB access reads or writes one 32-bit half
of one word, a write using the macro's bit mask so that the other half is
untouched.

The unit performs one operation a cycle. Pipeline fetches go first, in
pipeline order (lowest index first), then the AHB operation. Requests are
registered in the unit before arbitration, and the macro input registers are
loaded only from the unit's registers.

* A fetch has its three words 4 clk_core cycles after its request, or 5 when
  the other pipeline's fetch is served first.
* An AHB operation never delays a fetch, because it holds the memories for one
  cycle and is granted only when no fetch is pending.
* Fetches come once a TTI, so an AHB operation waits at most one cycle for
  each pipeline.

The unit and the core side of the AHB handshake run on ``rst_ctx_n``, a reset
whose assertion and release are both synchronized to clk_core. An asynchronous
clear of the arbiter while the macro input registers, which have no reset, were
loading could otherwise write a random context.

The field layouts of the three words are given with the context window in the
interface specification. In short, the rate-matching word holds S and the RV
index, the channel word holds the code set, four gains and the output tag, and
the long-code word holds the x and y state at the TTI's first chip.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 18 18

   * - Memory
     - Macro
     - Count
     - Clock
     - Size (um)
   * - rate-matching words ``u_ctx.u_rm_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - clk_core
     - 784.48 x 118.78
   * - channel words ``u_ctx.u_ch_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - clk_core
     - 784.48 x 118.78
   * - long-code words ``u_ctx.u_lc_mem``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - clk_core
     - 784.48 x 118.78
   * - interleaver buffer ``u_buffer``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 3 a pipeline
     - A clk_half, B clk_quarter
     - 685.49 x 385.37

The block holds nine macros at two pipelines, three context macros
(0.093 mm2 each) and six buffer macros (0.264 mm2 each), 1.86 mm2 in all.

Each context memory holds one 64-bit word for each of the 256 HARQ contexts. A
buffer macro holds two halves of 512 words, of which a TTI uses at most 480, so
960 of the 1,024 words are used. A Cat-6 TTI takes 1,440 words over the three
macros. The spreader needs at most 1.5 words a clk_quarter cycle, half a word
from each read port, and reads of different channels never meet on one port in
the same cycle.

Each macro sits behind a wrapper (``sbr_sram_ctx``, ``sbr_sram_buf``) that
ties ``A_DLY`` and ``B_DLY`` high and the BIST inputs low. All control pins are
active high, a bit-mask bit of 1 writes that bit, and read data appears one
clock after the read. Registers that drive a macro pin have no reset, because
an asynchronous clear inside the macro's sampling window could write a random
word, and the context contents must survive a core reset.

Clocks
======

Clock generator
---------------

``u_clkgen`` sits below the clock pins at the north centre. A 2-bit counter
``phase_count`` on clk_core, cleared by the core reset, enables three identical
clock gates (``sbr_clock_gate`` around ``sg13g2_slgcp_1``) placed side by side:

==========================  =====================  =============================
Gate                        Enable (GATE)          Output rises where
==========================  =====================  =============================
``u_gate_core``             1                      every clk_core edge
``u_gate_half``             phase_count[0]         phase_count becomes even
``u_gate_quarter``          phase_count == 3       phase_count becomes 0
==========================  =====================  =============================

All three outputs rise with the same clk_core edge through the same cell type,
so the three trees start balanced. The high phase of each divided clock is one
clk_core high phase (3.26 ns), well above the macros' minimum pulse of 0.4 ns.
The constraints define the divided clocks on the gate outputs with
``create_generated_clock -edges {1 2 5}`` for clk_half and ``{1 2 9}`` for
clk_quarter. ``scan_en`` drives the SCE pin of all three gates. In shift mode
the divided trees run at the clk_core pin frequency.

Phase enables
-------------

``u_clkgen`` also drives clk_core registers that mark the phase:

* ``half_phase`` is 1 in a clk_core cycle that ends at a clk_half rising edge
  (phase_count odd),
* ``quarter_phase`` is 1 in a cycle that ends at a clk_quarter rising edge
  (phase_count = 3),
* ``can_phase`` is 1 in the cycle that begins at a clk_quarter rising edge.

In shift mode the phase enables are don't-care.

Ratio crossings
---------------

Paths among clk_core, clk_half and clk_quarter go register to register with no
synchronizer and are timed by default at the shorter of the two periods. The
rules that make this correct are:

* A clk_core register read by clk_half or clk_quarter logic changes only in a
  cycle that ends at that domain's edge (``half_phase`` or ``quarter_phase`` as
  its enable), or is held still by protocol while the other side reads it
  (descriptors, row-group buffers).
* A clk_core register that samples clk_half or clk_quarter logic does so under
  the phase enable, once per divided cycle.
* Between clk_half and clk_quarter only level flags cross (the toggle pairs),
  never a one-cycle pulse. A clk_half pulse launched at a coinciding edge would
  be missed by clk_quarter, and a clk_quarter pulse would be seen twice by
  clk_half.

We add a multicycle path only where a placed timing report shows that one
clk_core period is not enough. It then needs a phase-qualified enable and an
RTL assertion that the workload run exercises without a failure. The first
placement met every clock without one, and the constraints set none.

hclk crossing
-------------

hclk is asynchronous to the core clocks. The only crossings are:

* the request of the four-phase AHB handshake, through a 2-flop synchronizer
  into clk_core, and its two acknowledge lines, through a 4-flop synchronizer
  each into hclk,
* the address, write flag, write data and request tag, held in hclk registers
  while the request is high, and the read data, held in a clk_core register
  while an acknowledge line is high,
* the core readiness level ``core_alive``, through a 2-flop synchronizer into
  hclk as ``core_ready``.

Each request carries a one-bit tag, the other value than the request before
it. The core raises the acknowledge line of the tag that it served, and lowers
it once it sees the request low. The hclk side raises a request only once both
lines read low, and completes the access only on its own tag's line. An
acknowledge that the core raises for a request that the hclk side no longer
holds (one abandoned on lost readiness, or cut short by ``hresetn``) is on the
other line, so it never completes the next access. The tag register has no
reset and keeps its value through ``hresetn``, like the other held fields.

The acknowledge synchronizers are two flops longer than the readiness one, so
a core reset is seen on the hclk side as readiness lost before a cleared
acknowledge arrives. The held buses are constrained with a maximum delay of
one clk_core period (6.51 ns) in both directions. They settle long before the
qualifying synchronizer delivers. Synchronizers use the ``sbr_sync`` wrapper,
and nothing else crosses between hclk and the core.

The hclk synchronizers clear to 0 on ``hresetn``. The core may still hold the
acknowledge of an access that ``hresetn`` cut short, so the slave reads both
lines as high for four hclk cycles after the release, until all four stages
have sampled the real lines. The request synchronizer into clk_core has no
reset. After a core reset ``core_alive`` rises only once the request is seen
low in a sample taken from the second clk_core edge out of reset on. The
synchronizer lags the line by two edges, so a request raised while the core
was in reset still shows then, and the core never serves it: the hclk side
ends it with ERROR once ``core_ready`` falls.

Clock gating
------------

Every register bank that shares a load condition and holds 8 bits or more has
its own clock gate. The gate is the kit's latch-based gate with a test enable
(``sg13g2_slgcp_1``), instantiated through the ``sbr_clock_gate`` wrapper in
the unit that owns the bank, as ``u_gate_<bank>`` driving ``<bank>_clk``.
Inside the gated block the registers load without a hold multiplexer. Where a
bank has several write conditions, the gate opens on any of them and the data
selection stays in front of the registers. Every gate has its test enable
(SCE) on ``scan_en``.

We gate by the load condition that the RTL already has, so the function at
each clock edge does not change. Synthesis was tried with its own gate
inference first, and it gated only 131 of about 15,600 registers, because it
takes no enable behind the clock generator's gates. The gates are therefore
written out in the RTL.

Bank size
~~~~~~~~~

A gate is 30.8 um2 against 18.1 um2 for the 2:1 multiplexer that holds one
bit, so a gate pays for itself in area from two bits. Each gate is also a sink
of the trunk and the root of a leaf tree that the balancing must match. We take
8 bits as the smallest bank, which is one leaf buffer's worth of sinks under the
library's fanout limit of 8. Smaller banks keep their multiplexer.

The row-group buffers of the gather are written one nibble at a time, each
nibble and its mask bit under a write condition of their own. They are gated
by column word instead: one gate for each (buffer, column) word of 32 data bits
and 8 mask bits, opened when the buffer is claimed or either lane writes that
column. The nibble conditions stay inside the gated block. That gives 120
gates of 40 bits for each pipeline in place of 960 gates of 5 bits.

Gates in the tree
~~~~~~~~~~~~~~~~~

The three gates of ``u_clkgen`` stay at the root of the ratio clocks. In each
tile of the designed trunk the bank gates get a tap of their own, apart from
the tap of the tile's ungated registers. The tree builder makes the gates'
trees first and the leaf trees below every gate and tap after, and the pad
buffers of the balancing step stand above the gates. Every gate's clock pin
therefore arrives at the flop target less its own delay and its leaf tree,
and gated and ungated registers meet the same target (2.65 ns for flops and
2.5 ns for macros at the slow corner, in ``flow/settings.tcl``).

Enable timing
~~~~~~~~~~~~~

The gate's latch follows the enable while its clock pin is low and closes at
the rising edge, so the enable must settle before the edge at the gate. That
edge arrives earlier than at the bank's registers by the gate's own delay and
the leaf tree below it (0.57 to 1.15 ns at the slow corner, mean 0.62 ns, on the
first gated layout), and the gate needs its own setup. An enable
launched in the same domain therefore has one period, less that offset, less
the gate's setup and the uncertainty. Static timing checks it through the
cell's setup and hold arcs to CLK, with no constraint of our own. Hold at the
gate is easy, because the launching register's clock arrives after the gate's.

An enable made in clk_core for a gate in clk_half or clk_quarter is a ratio
crossing like any other. It is timed at one clk_core period and follows the
phase rule above: it changes only in the clk_core cycle that ends at the
divided domain's edge, or is held still by protocol. At a coinciding edge the
divided gate closes its latch on the same clk_core edge that launches the new
enable, so the old value is the one taken, exactly as a register would sample
it.

Shift, capture and reset
~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` is 1 and holds every gate open, so every flop shifts
on every clock. In capture ``scan_en`` is 0 and the functional enables act.

The gate's latch has no reset. It follows its enable in every low phase of its
clock, so it holds a defined value from the first low phase after power-up.
Registers with an asynchronous reset clear whatever the gate does. The
registers that the synchronous ``rst_ctx_n`` clears are left ungated, so the
reset reaches them at every edge. In the
first cycle after a reset ends, the enables are made from reset values, so each
bank loads or holds exactly as it would without its gate.

What stays ungated
~~~~~~~~~~~~~~~~~~

The table lists what keeps its clock, by unit, with bits per pipeline for the
pipeline units.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Registers
     - Reason
   * - clock generator
     - ``phase_count``, ``half_phase``, ``quarter_phase``, ``can_phase``,
       reset synchronizers and the context reset chain
     - load every cycle, synchronizer
   * - ingest
     - ``fill``, ``dec_ready``, ``fetch_req`` (4 bits); ``state``,
       ``half``, ``read_sampled``, ``long_seen``, the two ``squash`` bits
       (8 bits)
     - load every cycle; banks under 8 bits
   * - rate match
     - ``params_ready`` (1 bit); ``phase``, ``busy`` (5 bits)
     - loads every cycle; bank under 8 bits
   * - address
     - none
     -
   * - gather
     - ``ack_sampled``, ``end_toggle`` (4 bits)
     - banks under 8 bits
   * - drain
     - ``written_toggle``, ``a_wen`` (5 bits)
     - load every cycle
   * - spread
     - ``b_ren``, ``b_addr``, ``read_data``, ``in_flight``, ``reserved``,
       ``queued`` (157 bits); ``half``, ``read_toggle``, ``sending``,
       ``primed``, ``can_valid`` (6 bits)
     - load every cycle; banks under 8 bits
   * - context unit
     - macro controls, pipeline stages and the 192-bit read capture (209
       bits)
     - load every cycle
   * - AHB block
     - ``state``, ``ahb_hreadyout``, ``ahb_hresp``, ``request``,
       ``settle_count`` (8 bits); ``core_alive``, ``alive_count``, ``busy``,
       ``withdrawn``, ``served_tag``, ``acknowledge`` (8 bits); the four
       synchronizers (12 bits)
     - banks under 8 bits; synchronizers

At two pipelines the gating check counts 377 gates over 14,980 of the 15,038
registers that have a load condition, or 99.6%, on the synthesized and the
routed netlists alike. The gating check counts gates and gated and
ungated flops by unit and clock domain from the synthesized and the routed
netlists, and fails below a gated share of 98% of the flops that have a load
condition.

Resets
======

``rst_core_n`` resets the core side and ``hresetn`` the AHB side. Each is
asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Reset
     - Made from the pin
     - Used by
   * - ``rst_core_sync_n``
     - asynchronous assertion, release through two clk_core flops
     - pipelines (clk_core, clk_half and clk_quarter logic), ``u_clkgen``
   * - ``rst_ctx_n``
     - assertion and release through a two-flop chain of its own on the pin,
       used as a synchronous reset. It can leave reset one cycle before or
       after ``rst_core_sync_n``, and a pipeline raises its first fetch
       request no sooner than three cycles after its own release
     - context unit, core side of the AHB handshake
   * - ``hresetn``
     - taken directly, since AHB releases it synchronously to hclk
     - all hclk logic

In ``test_mode`` the synchronizers are bypassed and the pin drives the flops
directly. While ``rst_core_sync_n`` is low, ``phase_count`` stays 0 and the
divided clocks stop. After its release the first clk_half edge is the second
clk_core edge and the first clk_quarter edge is the fourth. The release of
``hresetn`` is timed as an input of hclk. A two-flop release synchronizer on
hclk would drop the transfers of the first two cycles after the release.

What each reset alone does at the ports, and the outcome for accesses that
meet a reset, are given in the interface specification.

Floorplan
=========

Core size
---------

The die follows the data flow. Decoder streams enter on the west edge, chips
leave on the east edge, and the AHB port, both clock pins and both reset pins
sit near the north centre. Test pins are on the south edge.

The layout script sizes the core from the synthesized netlist. It counts every
flop at the area of its scan twin, adds 10.6% for the clock tree and repair,
adds the macros and divides by a utilization of 63%. The allowance is what the
first routed layout measured (1,888,961 um2 of routed cells against
1,707,479 um2 at scan size); the first floorplans used 17.5%, which left the
routed layout at 61%. The two-pipeline netlist (RTL frozen at commit 47e1e91)
gives these figures.

========================================  ================
Item                                      Area (mm2)
========================================  ================
cells, flops at scan size                 1.71
tree and repair, 10.6%                    0.18
6 buffer macros at 0.264                  1.59
3 context macros at 0.093                 0.28
core at 63% utilization                   5.96
========================================  ================

A 3:2 rectangle of 5.96 mm2, rounded up to whole rows (3.78 um) and routing
tracks (0.48 um), is a core of 2,993.76 x 1,995.84 um. Margins of 11.52 um on
the west and east and 7.56 um on the north and south make a die of
3,016.80 x 2,010.96 um. The routed layout of the third sign-off run is at
62.6% utilization. The script never makes the core smaller than the macro
rows need:

* Width is at least the macro row of a band (3 x 685.49 + 2 x 80 = 2,216.5 um),
  a 20 um halo on each end and two columns of at least 300 um, 2,856.5 um in
  all.
* Height is at least the north strip (200 um) and two bands of 697.4 um, where
  a band is a 20 um halo, the 385.37 um buffer macro, another 20 um halo and a
  272 um logic strip. That is 1,594.7 um, or a width of 2,392 um at 3:2.

At two pipelines the area sets the outline and both limits leave room. The
outline is fixed from the placed area at RTL freeze.

Regions
-------

The bands share the height below the north strip equally, and the columns take
the width left on either side of the macro rows. Sizes are those of the first
floorplan, and densities are cell area over free area (macros and halos taken
out) after the first placement at two pipelines (RTL of commit c531e27).

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Region
     - Size (um)
     - Density
     - Contents
   * - north strip
     - 3,039 x 200
     - 31.4%
     - Rate-matching and channel macros at the north-west and the long-code
       macro at the north-east, pins facing south. Clock generator, AHB block
       and context unit between them, below the clock pins.
   * - band p (p = 0, 1)
     - 2,256 x 913
     - 51.7%, 51.8%
     - Three buffer macros of pipeline p in a row at the top, pins facing
       south, and a logic strip of about 485 um below them with the read
       capture and most of the gather. Pipeline 0 is the top band.
   * - west column
     - 391 x 1,826
     - 48.1%
     - Ingest, rate match and address of each pipeline beside its band and its
       ``dec_*`` pins, and the west share of its gather.
   * - east column
     - 392 x 1,826
     - 34.7%
     - Spreader of each pipeline beside its ``can_*`` pins, and the east share
       of its gather.
   * - two channels
     - 80 wide
     - 0.4%, 0.9%
     - Between the buffer macros of each band, symmetric about the centre, for
       the clock trunk and north-south buses.

Placement is not fenced. The gather and drain of a pipeline (about 27,900
cells at first synthesis) spread over its logic strip and into both columns. The floorplan check holds the cell
density of each region at 65% or less on each placed run. Utilization after the
first placement was 59.3%, on the first floorplan's larger core.

Macros and channels
-------------------

Every macro has orientation R0, so its Metal2 pins face south into the logic it
serves. The macros block Metal1 to Metal4, and north-south signals run in the
west column, the east column or the two channels. Halos start at 20 um and grow
where global routing overflows. A soft blockage over each channel keeps cells
from crowding it.

The pin counts are 94 on the west edge (47 per pipeline), 277 on the east edge
(138 per pipeline and ``can_phase``), 94 on the north edge and 34 on the south
edge. Each pipeline's west and east pins are spread over its band, which puts
the east pins at a pitch of about 6.6 um. The north pins are the densest, at
1.92 um (four tracks), in the gap between the channel and long-code macros as
near the centre as that gap allows. ``can_phase`` sits on the east edge beside
the north strip.

Power grid
==========

Standard cells take their supply from Metal1 rails. Metal5 straps run across
the core at a pitch of 75.6 um, and over the macros at a pitch of 20 um, where
they cross and connect the macros' Metal4 supply pins. TopMetal1 straps carry
the supply over the block and are its supply pins for the chip grid. Their
pitch is a tenth of the distance between the two channels (76.55 um), so that a
VDD and VSS pair straddles each channel and the rows in the channels reach a
strap. TopMetal2 is left to the chip, and signals stay on Metal1 to Metal5.

The static drop must stay under 3% of the supply on each rail, measured from
the block's TopMetal1 pins. The chip's drop down to those pins is the chip's
share of the chip budget and is not part of ours. A hand estimate gives about
20 mV at a strap pitch of about 76 um. This is an estimate, and the sign-off IR
analysis replaces it.

Timing
======

Clock trees
-----------

Each domain has a separate tree from its gate, built to a common insertion delay
of 2.65 ns at the slow corner (the limit is 3.0 ns). The balancing step reads
the taps on global routes, with the platform's via resistance of 2 ohms a cut.
Extraction with the technology LEF's 20 ohms a cut, as sign-off extracts, reads
the large leaf trees up to 0.2 ns later than that and the small ones up to
0.2 ns earlier, so the latest taps set the spread. The target was raised from
2.5 ns to bring the early taps up to them, and the latest registers stay under
3.0 ns because no tap is padded above its own natural arrival. The trunk is designed. It runs from
``u_clkgen`` along the north strip on Metal5, down the two channels on Metal4
and along each band's logic strip on Metal5, with double width and spacing. The
tree builder makes only the leaf level.

Macro clock pins are aimed at about 2.2 ns, inside the window, because the
macros need 0.85 to 1.38 ns of hold on their inputs at the slow corner and 0.34
to 0.64 ns at the fast corner, and the read paths have room. About 950 macro
inputs at two pipelines still need 0.5 to 0.65 ns of hold padding (estimate).

Budgets
-------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. OCV is 5%
early and late. Port delays count from the mean clock arrival at the port
registers, and the decoder and canceller are built to the same insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - rate-match recurrence
     - About 3.8 ns of logic in the carry-select form, against the 6.32 ns left
       of the clk_core period after uncertainty. About 2.5 ns remain for
       wire and scan (estimate). The three candidates of each accumulator are
       added in parallel from registered per-TTI constants and the puncture
       decisions select one. Sums and comparisons are split into bytes. The
       channel-bit index adds 0, 1 or 2 after the decisions.
   * - context macro read
     - 6.51 ns period, less 0.20 ns uncertainty, 5.41 ns access at the slow
       corner with 5% derate (5.15 ns nominal), 0.20 ns for the pin wire and
       capture setup and 0.25 ns of OCV on the unshared clock, leaves 0.45 ns.
       The outputs go straight into capture registers placed at the pins.
   * - buffer macro read
     - 7.4 ns access after the clk_quarter edge, 7.9 ns with wire, against
       26.04 ns.
   * - buffer macro write
     - One clk_half period (13.02 ns).
   * - ``dec_*`` inputs
     - 2.9 ns input delay, 3.4 ns left to the first register.
   * - ``dec_ready``, ``can_phase``
     - 2.6 ns output delay (40% of clk_core), 3.7 ns left from the register.
   * - ``can_*`` outputs, ``can_ready``
     - 13.0 ns output delay and 11.7 ns input delay against clk_quarter.
   * - ``ahb_*``
     - 4.5 ns input delay and 4.0 ns output delay against hclk.

Each west and east port has a register as its first or last stage. The hold
at coinciding edges of the ratio clocks needs at most 0.6 ns of padding at the
slow corner and 0.3 ns at the fast corner (estimate).

Test
====

The block has full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``. A
chain never mixes the clk_core, clk_half, clk_quarter and hclk trees, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer. The chains are shared among the four trees in proportion to
their flop counts, at least one each, with about 1,000 flops a chain
(estimate from the 14,890 registers of the first synthesis). Each clock gate,
the three in ``u_clkgen`` included, has its test enable on ``scan_en``. The
macros are not in the chains. In ``shift`` mode ``scan_en`` and ``test_mode``
are 1 and both clock pins run at 25 MHz.
Sign-off covers ``func`` and ``shift`` at the slow and fast corners.

Verification
============

The specification and a reference model come first. The model
(``sbr_model_pkg``) is untimed and bit-exact. From the three context words and
a TTI's beats it gives the 960 beats of chips, the output tag, the squash bit
and the flags. The top-level testbench is self-checking, uses the model as its
scoreboard and is written from this specification and the interface
specification, independently of the RTL. Every run checks:

* every chip and the tag of every TTI against the model, and the order of TTIs,
* ``can_valid`` held from a TTI's first beat to its last while ``can_ready``
  is high,
* ``can_phase`` one cycle in four, with the canceller outputs changing only at
  clk_quarter edges,
* no unknown value on ``dec_ready``, ``can_valid``, ``can_phase``,
  ``ahb_hreadyout`` and ``ahb_hresp``,
* the port values that each reset gives while it is asserted,
* every AHB response, and at the end a read-back of every context word written
  and of the registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it drives
   * - ``+test=workload``
     - Two back-to-back Cat-6 TTIs on each pipeline, all starting together,
       then a TTI of another code set and RV on each, every TTI with its own
       context (gains, tag, long-code state). The decoder is always valid and
       ``can_ready`` always high. Prints the two figures below and fails if
       either misses its target.
   * - ``+test=redundancy``
     - Each RV index with puncturing, with systematic counts that are not a
       multiple of 240 for s = 1 and s = 0, for example 2xSF2+2xSF4 with
       S = 8,000 and RV 0 (N_t,sys = 8,000) and S = 5,000 and RV 1
       (N_t,sys = 1,520). Odd S among them. Also 1xSF4 with S = 1,800 and
       RV 2 and 2xSF4 with S = 3,700 and RV 0, whose systematic bits end
       inside a row group that the parity region drains after the
       systematic one.
   * - ``+test=repetition``
     - Repeated TTIs on each code set and RV, with S = N_data / 6 and odd S
       among them. No repeated TTI may enter faster than one step a cycle.
   * - ``+test=unpunctured``
     - Back-to-back unpunctured 1xSF4 (S = 640) and 2xSF4 (S = 1,280) TTIs,
       three or more a pipeline, so that a TTI is ready to fill a half that is
       still being sent.
   * - ``+test=lengths``
     - On pipeline 1, one at a time with PIPE_STATUS and TTI_COUNT read after
       each, a TTI with odd S, a long TTI, a short TTI and a TTI with N_data
       above 6S. On the other pipelines, TTIs with S = 0 and S = 12,000 and
       normal TTIs alongside. Then a TTI of one or two beats right behind a
       normal TTI on each pipeline.
   * - ``+test=backpressure +seed=2``
     - ``can_ready`` high 55% to 85% of the time, ``dec_valid`` 50% to 95%
       with gaps of up to 300 cycles, random code sets, S and RV, about a
       third of them repeated.
   * - ``+test=ahb_traffic``
     - The address map and error responses (unmapped words, writes to
       read-only registers, context memory 3, misaligned addresses, sizes
       other than a word, a transfer with ``ahb_hsel`` low). Then background
       context traffic against fetches of staggered TTIs, and a context
       rewritten in mid-TTI, which must change only the next TTI with its
       tag.
   * - ``+test=core_reset``
     - ``rst_core_n`` alone in mid-traffic, with core-side accesses during the
       reset and one in the first hclk cycle after the release. Then
       ``rst_core_n`` at seven offsets into a pending context access (six
       writes and a read), each ending OKAY only if it took effect and leaving
       the old or the new word. A TTI is offered on every pipeline in the
       first clk_core cycle after a release, and must wait with ``dec_ready``
       low until the core is ready, then come out right.
   * - ``+test=ahb_reset``
     - ``hresetn`` alone in mid-traffic while the pipelines carry on, with
       write transfers driven during the reset that must not be taken and a
       context write in the first hclk cycle after the release. Then
       ``hresetn`` at six offsets into a pending context write, which must
       land once or not at all. STATUS is read in the first hclk cycle after
       an ``hresetn`` release and must read 0 (core not yet ready).
   * - ``+test=mixed``, seeds 3, 4 and 5
     - Random code sets, S of 0, S above 11,520, N_data above 6S, long and
       short TTIs, back-pressure on both sides and background AHB context
       traffic, all at once.

The testbench prints two figures from the workload run:

* ``FIGURE tti_in_cycles N`` is the largest number of clk_core cycles between
  the accepted last beats of two consecutive Cat-6 TTIs on one pipeline, over
  all pipelines.
* ``FIGURE tti_out_cycles N`` is the largest number of clk_quarter cycles from
  the accepted first beat to the accepted last beat of one TTI's chips,
  counting both ends, over the TTIs sent with ``can_ready`` held high. 960 is
  the least possible.

All twelve runs pass in the sign-off bench check on commit fd38ae8, which
gave these figures:

==================  ===============  ========
Figure              Target           Result
==================  ===============  ========
tti_in_cycles       5,800 at most    5,783
tti_out_cycles      960              960
==================  ===============  ========

The floorplan check runs in CI on each placed run. Besides the region
densities, it traces every macro input back through buffers and inverters and
fails if the register driving it has an asynchronous reset or set. It also
traces every register one level behind the context macros' input registers,
through any logic, and fails if one of them has an asynchronous reset. It was
seen to fail on a copy with a buffer macro rotated by 180 degrees, on a copy
with such a driving register and on a copy with such a feeding register.

``make checks`` runs the project's other checks on the routed layout: a scan
shift simulation through each chain, a four-state simulation of the RTL, the
synthesized and the routed netlist in which no control output is unknown after
reset, the clock arrival report and the cross-domain timing report on
sign-off's extracted parasitics, and the targets that sign-off does not
measure. They are not in CI, and each is seen to fail on a damaged input by
``make checks-fails``. All passed on the layout of the third whole sign-off
run, recorded with their figures in the run records.

Three-pipeline derivative
=========================

We build the same RTL at three pipelines as the derivative ``sbr3``, the size
that the requirements name: twelve macros (nine buffer macros and the three
context macros), three decoder streams and three canceller streams. The define
``SBR_NUM_PIPES`` sets the default of the top's ``NUM_PIPES``, so every tool
that elaborates ``sbr_top`` from the file list builds the same design.
``make DESIGN=sbr3`` builds it under ``build/sbr3`` and signs it off with
``signoff/sbr3.toml``, whose limits are those of ``sbr`` with an outline goal
of its own. Release 1.0 stays as it was built. Settings that differ from
``sbr`` stand in ``flow/sbr3.tcl``, and only ``sbr3`` carries spare cells.

Size
----

The first synthesis at three pipelines (``synth-sbr3-first``, commit bd23f0d)
gives these counts, beside the two-pipeline netlist of the same RTL. Macros
are left out of the cell counts and included in the area.

========================  ===========  ===========
item                      ``sbr3``     ``sbr``
========================  ===========  ===========
cells                     126,917      85,468
buffers and ties          8,173        5,486
logic cells               118,744      79,982
registers                 23,184       15,597
bank clock gates          562          377
macros                    12           9
area (mm2)                4.75         3.27
========================  ===========  ===========

One pipeline costs 38,762 logic cells (the difference of the two builds), and
the shared units about 2,460. The flat netlist keeps unit names on registers
and gates only, so units are compared by their registers.

======================  ==========================
unit                    registers a pipeline
======================  ==========================
gather                  4,910
rate match              1,117
spread                  803
ingest                  319
drain                   254
address                 172
======================  ==========================

The shared units hold 459 registers: 322 in the context unit, 129 in the AHB
block and 8 in the clock generator.

Outline
-------

The floorplan sizes the core as for ``sbr``. Flops count at the area of their
scan twins, the tree, repair and ECO add 18.4% of that, the twelve macros add
2.66 mm2, and the sum is divided by 63%.

==========================================  ==========
item                                        mm2
==========================================  ==========
cells, flops at scan size                   2.43
tree, repair and ECO, 18.4%                 0.45
9 buffer macros and 3 context macros        2.66
core at 63% utilization                     8.79
==========================================  ==========

A 3:2 core of 8.79 mm2, rounded up to rows (3.78 um) and tracks (0.48 um), is
3,634.56 x 2,422.98 um, and with the margins of ``sbr`` the die is
3,657.60 x 2,438.10 um (8,917,595 um2). The first routed layout on this core
(``route-sbr3-first``) held 5,580,345 um2 of cells and macros, 63.4%, which is
20.1% over the scan-size cells. A second pass sized with 20.1% came out at
62.6% on a core of 3,646.08 x 2,430.54 um (``route-sbr3-pass2``), since the
repairs vary from run to run. The smallest core on the grid that holds that
layout's 5,546,379 um2 at 63% is again 3,634.56 x 2,422.98 um, and the third
pass there (``route-sbr3-pass3``) ends at 63.1% with 5,553,637 um2. The
locked limits take that outline as the derivative's goal, a die area of at
most 8,920,000 um2:

* core 3,634.56 x 2,422.98 um (8,806,466 um2, 641 rows),
* die 3,657.60 x 2,438.10 um (8,917,595 um2).

The floorplan reads the goal from ``sbr3``'s own limits. The core at 63% lies
inside it, so the goal holds the outline without moving it, and a core sized
over the goal would be cut back to it.

One row less (2,419.20 um, core 8.78 mm2) would put the second pass at 63.2%
and the first at 63.6%. Both minimums of the plan hold with room. The macro
row of a band with its halos and two 300 um columns needs 2,856.5 um of width,
and the north strip and three bands of 697.4 um need 2,292.2 um of height.

Regions
-------

The bands share the height below the north strip equally. Densities are from
the placement of the third pass (commit 0034625), and the floorplan check
passes on it with every region under 65%.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 52

   * - Region
     - Size (um)
     - Density
     - Contents
   * - north strip
     - 3,635 x 200
     - 28.3%
     - Context macros, clock generator, reset synchronizer, AHB block and
       context unit, as in ``sbr``.
   * - band p (p = 0, 1, 2)
     - 2,256 x 741
     - 47.9%, 52.1%, 50.3%
     - Three buffer macros of pipeline p in a row at the top and a logic
       strip of about 316 um below them. Pipeline 0 is the top band.
   * - west column
     - 689 x 2,223
     - 48.0%
     - Ingest, rate match and address of each pipeline, and the west share of
       the gathers.
   * - east column
     - 689 x 2,223
     - 45.1%
     - Spreaders and the east share of the gathers.
   * - two channels
     - 80 wide
     - 1.4%, 0.8%
     - Clock trunk and north-south buses.

The logic strip is 170 um shorter than in ``sbr`` and the columns about
300 um wider, so more of each gather sits in the columns. Utilization after
placement is 59.2%.

The pins are 141 on the west edge (47 a pipeline), 415 on the east edge
(138 a pipeline and ``can_phase``), 94 on the north edge and 34 on the south
edge. Each pipeline's west and east pins are spread over its own band.

Clock trees
-----------

The trunk keeps the stages of ``sbr`` from the clock gates to every flop tap,
and the three bands change only how it fans out. Each side runs from its top
buffer in the north strip to one buffer a band in the channel, level with the
band's strip. That buffer drives one buffer for the strip tiles, one for the
column tiles and one for the band's macro taps, and the north taps get a
buffer of their own. No trunk net drives more than eight loads, and a group of
taps over eight is split from west to east. The stage stops the flow if a
trunk net is over the limit.

The budget below takes each stage's delay from the extraction of ``sbr``
(``make trunk-stages`` on sign-off's parasitics of the release layout, slow
corner, OCV derate in). A ``sg13g2_buf_16`` stage costs about 0.15 ns and its
wire about 0.1 ns a millimetre more, so a repeater every 0.5 mm on the longest
run (2.1 mm) would add three stages, about 0.45 ns, to save about 0.1 ns. The
runs are therefore not repeated.

======================================  =========  ==========  ==============
stage                                   ``sbr``    run in      budget for
                                        (ns)       ``sbr3``    ``sbr3`` (ns)
======================================  =========  ==========  ==============
port buffer and clock gate              0.363      same        0.36
root to top of channel                  0.233      0.5 mm      0.23
top to channel or band buffer           0.282      2.1 mm      0.36
channel to strip, band to column        0.240      1.7 mm      0.32
strip or column buffer to tap           0.187      0.5 mm      0.20
trunk to the farthest tap input         1.305                  1.47
tap to its latest register              1.525                  1.38
latest register                         2.831                  2.85
======================================  =========  ==========  ==============

The leaf trees of ``sbr`` took up to 1.53 ns (clk_core) and 1.68 ns
(clk_quarter) from the tap to the latest register, most of it in the trees of
bank gates whose registers lay across a band. At three bands the ingest
descriptor gates had registers 2.5 mm apart, and the first trial tree reached
3.58 ns on global routes. The tree stage of ``sbr3`` therefore moves every
bank gate to the centre of its registers. A gate whose registers spread over
400 um or more gets a clone in each tap tile that holds eight or more of them,
and a smaller group joins the nearest group within 250 um or gets a clone of
its own. That brings the leaf trees within the budget:

========================================  ================  =================
trial tree (global routes, slow corner)   latest register   commit
========================================  ================  =================
one gate a bank                           3.579 ns          uncommitted
gates cloned by tile                      3.073 ns          uncommitted
gates also moved to their registers       2.967 ns          d54b24a
========================================  ================  =================

Global routes read the taps about 0.09 ns later than extraction. The targets
are those of ``sbr``, 2.65 ns for flops and 2.5 ns for macros. Balancing pads
the early taps on global routes, and the ECO stage of ``sbr3`` pads again any
tap that reads a pad or more early on the extracted wires. On the third pass
it found none. On sign-off's parasitics the third pass has these arrivals at
the slow corner (``make clock-arrival``):

=============  ======================  ======================
domain         registers (ns)          macro pins (ns)
               min / mean / max        min / mean / max
=============  ======================  ======================
clk_core       2.501 / 2.773 / 2.926   2.444 / 2.497 / 2.538
clk_half       2.663 / 2.767 / 2.913   2.536 / 2.619 / 2.813
clk_quarter    2.545 / 2.692 / 2.837   2.449 / 2.598 / 2.753
hclk           2.652 / 2.668 / 2.675
=============  ======================  ======================

The spread across the three ratio domains is 0.482 ns, against the limit of
0.6 ns, and the latest register is 0.074 ns inside the 3.0 ns limit.

The latest register of each ratio clock sits behind a padded tap, at the
target plus the spread of its leaf tree (``make trunk-stages``), so no tap
runs late at its natural arrival. The trunk reaches the taps of the three
latest registers at 1.44 to 1.59 ns ahead of their pads, against 1.47 ns in the
budget, and their leaf trees take 0.72 to 1.17 ns from the tap input, against
1.38 ns.

Throughput
----------

Three pipelines can start a TTI in the same cycle and queue for the context
fetch, so the last of them waits two cycles more than at two pipelines. That
makes 25 of the 40 cycles that 5,800 leaves. The workload run starts the
measured TTIs of all three pipelines in the same cycle and reads 5,783, 5,784
and 5,785 cycles (bench of commit 32d2e6e), and 960 clk_quarter cycles out.

Reset and test
--------------

The placer drew the core reset synchronizer 1.4 mm into the die, towards the
middle of the reset tree, and the first whole sign-off run read ``rst_core_n``
0.13 ns over its bound. The derivative places the synchronizer's four flops
in a row under the pin before global placement.

The 16 chains take the third pipeline, 1,660 or 1,661 flops a clk_core chain,
762 in the clk_half chain, 1,204 and 1,205 in the two clk_quarter chains and 91
in the hclk chain. A full shift takes 1,917 cycles at 25 MHz, in proportion to
the longest chain.


Spare cells
-----------

``sbr3`` carries groups of spare gates, so that a logic fix after tape-out can
be made in the metal and via layers alone. Each group holds 27 cells in three
rows, about 29 x 11 um:

==================  =====  ==================================================
cell                count  use in a fix
==================  =====  ==================================================
``sg13g2_inv_2``    4      polarity of an enable, select or strobe
``sg13g2_nand2_2``  3      one more or one less term in a condition
``sg13g2_nor2_2``   3      the same for active-low terms
``sg13g2_and2_2``   1      qualify a valid or write enable
``sg13g2_or2_2``    1      an extra set or clear condition
``sg13g2_a21oi_1``  1      AND-OR of a condition into a next-state term
``sg13g2_o21ai_1``  1      OR-AND of the same
``sg13g2_a22oi_1``  1      a two-way select of single bits
``sg13g2_xor2_1``   2      a flipped bit of a counter, compare or parity
``sg13g2_mux2_2``   2      a changed select in the address and gather paths
``sg13g2_buf_4``    1      drive for a reconnected net of up to 200 um
``sg13g2_tielo``    6      ties every spare input low, eight at most each
``sg13g2_tiehi``    1      a constant one for a fix
==================  =====  ==================================================

The mix follows the logic. Most of the block is counters, enables and
selects in control paths that run into wide registers, so a fix most likely
changes a condition, a polarity or a select. The two-input cells have drive 2,
because a spare may sit up to 200 um from the logic that it joins.

A group sits in every tile of a grid over the core. The farthest point of a
square tile of pitch p lies p / sqrt(2) from its centre, so a pitch of at most
282.8 um keeps every site within 200 um of a tile centre. The core of
3,634.56 x 2,422.98 um takes 13 x 9 tiles of 279.6 x 269.2 um. A group is placed
in the free rows of its tile as near the tile's centre as they allow, away from
the top 16 rows, where the reset synchronizer and the clock gates sit. The 10
tiles that macros and their halos cover whole get none, which leaves 107
groups and 2,889 cells of 29,898 um2. That is 1.03% of the other standard
cells of the final layout. The share of the expected area was 1.04% when the
stage ran.

The stage ``flow/spares.tcl`` runs between the power grid and placement, so
the placer and every later stage work round the groups. Every cell and net of
a group is named ``spare_x<column>_y<row>_*``, each cell is fixed and marked
don't-touch, and outputs are left open. The spares stay out of scan, of the
gating figure and of the logic cell count. They count in utilization, which is
63.3% with them and 63.0% without on the final layout.

``make check-floorplan`` (placed layout) and ``make check-spares`` (final
layout) check the groups: the count and mix of each group, that every spare is
fixed with every input tied by a spare tie cell and its output open, and the
largest distance from a logic placement site to the nearest group centre. The
rows are sampled every 9.6 um, so the figure is within 4.8 um of the exact one.
On the final layout it is 195.7 um, near the top edge above the middle of the
die. ``make check-floorplan-fails`` shows the check failing on a copy with one
spare unfixed and untied, one cell missing and one whole group removed.

We add no spare flip-flops. A usable spare register must be clocked, which
puts it on a ratio-domain tree, in a scan chain and in the gating figure, or
else its clock is tied and no clock reaches it. Either needs checks and
figures of its own, which this release does not take on. A fix that needs a
new register therefore changes base layers.

Revision 2
----------

Release 1.1 of ``sbr3`` is taped out, and ECO 1 changed it in the metal and
via layers alone, as revision 1 of the block (release 1.2). Revision 2 holds
the same change in the RTL, so both designs built from it carry it. ``sbr``
1.0 and ``sbr3`` 1.1 as built are revision 0.

========================  =========================  =====================  ========================
item                      revision 0                 revision 1             revision 2
========================  =========================  =====================  ========================
builds                    ``sbr`` 1.0, ``sbr3`` 1.1  ``sbr3`` after ECO 1   ``sbr``, ``sbr3``
``can_tag``, flagged TTI  context's ``out_tag``      0                      0
``can_tag``, other TTIs   context's ``out_tag``      context's ``out_tag``  context's ``out_tag``
ID                        0x5342_5202, 0x5342_5203   0x5342_5213            0x5342_5222, 0x5342_5223
========================  =========================  =====================  ========================

The canceller keeps tag 0 for nothing to subtract, so a flagged TTI, whose
chips are zero, no longer carries the tag of a good context. The eight
``can_tag`` registers of the spreader load the selected descriptor's
``out_tag`` AND NOT its ``squash`` bit, at the edge at which the ``squash``
register loads that bit, with their names, reset and clock unchanged. ID[7:4]
becomes the revision and ID[3:0] keeps ``NUM_PIPES``. No port or register is
added.

The model gives tag 0 for a flagged TTI. The bench reads the revision that it
expects in ID from ``+id_revision=N`` (1 unless given) and has
``+test=flag_sequence``: a good, a flagged and a good TTI back to back on
every pipeline with tags 0x21, 0x35 and 0x47, the flagged one long on pipeline
0, short on 1 and with a bad context on 2, and good TTIs of S = 320 on 1xSF4,
the shortest. A wrong ``can_tag`` is reported with its pipeline, TTI and beat,
and the first one of each pipeline is shown even past the message limit.

Sign-off takes at most twelve bench runs. Each of them expects revision 2, and
the flag test is the twelfth, in place of ``+test=mixed +seed=5``. Two runs of
our own take up that seed and the ID check, on the RTL in the four-state
simulator with the kit's SRAM models. They are project checks, so the
sign-off of each design runs them:

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Target
     - Plusargs
     - Outcome
   * - ``bench-mixed-5``
     - ``+test=mixed +seed=5 +id_revision=2``
     - pass
   * - ``bench-revision-1``
     - ``+test=lengths +id_revision=1``
     - fail at the reads of ID and nowhere else

A target that expects a failure passes only on a failed bench with the ID
line in its log, never on a time-out or a crash.

The layout of ECO 1, with a spare MUX2 in front of each ``can_tag`` register
and ID bit 4 taken through two spares, is kept in release 1.2 (tag ``v1.2``)
with its plan and flow.

Power recovery
--------------

Revision 2 must draw at most 85% of the 1.x layouts' power on one TTI period
of back-to-back operation, the window of the workload run in which the second
TTI enters on every pipeline while the first leaves (43.3 to 80.8 us on
``sbr``, 46.0 to 83.5 us on ``sbr3``). The goals are 42.83 mW on ``sbr`` and
66.76 mW on ``sbr3``. The outline, pins, clocks, clock latency, spares and
every other target stay as they are, and so do the bench, the model and the
workload's activity.

The revision 2 layouts without any power change read as follows on the window
(sign-off's power check, runs ``sbr-base2`` and ``sbr3-base2``, split by
``make power-breakdown``):

==================================  ============  ============
group (mW)                          ``sbr``       ``sbr3``
==================================  ============  ============
clock, root to the bank gates       12.89         17.36
bank clock gates                    1.02          2.37
clock, bank gates to registers      8.06          11.68
registers                           12.22         17.36
logic                               16.64         25.27
macros                              2.15          3.23
leakage                             0.03          0.05
total                               53.01         77.31
goal                                42.83         66.76
==================================  ============  ============

Two things stand out:

* The clock network is 41% of the total. Nearly all of it is in
  ``sg13g2_buf_16``: 3,302 of them on ``sbr`` and 5,053 on ``sbr3``, 17.0 and
  24.7 mW. The tree builder's leaves aim at 84 ps of slew at the registers
  and take the largest buffer, which drives about seven flops (some 20 fF)
  from an input of 17 fF. Internal power is two thirds of theirs.
* The gather's broadcast of each slot's symbol and row to its 4,800 nibble
  registers is buffered to the library's fanout limit of eight. About 13,000
  minimum-size repeaters on ``sbr3`` carry it, and the trees toggle with every
  symbol whether a buffer takes it or not. Repeaters are 14.5 mW on ``sbr3``
  and 9.2 mW on ``sbr``, of which about 11.4 and 7.5 mW are these trees.

Registers are clocked only when loaded (99.6% behind a bank gate), and the
macros are at their access floor, so neither is a candidate.

The changes, largest saving first:

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 46

   * - Id
     - Change
     - Estimate (``sbr`` / ``sbr3``)
     - Risk and cover
   * - W1
     - Clock leaf trees sized to their load after the tree builder, from
       ``sg13g2_buf_2`` up, until each cell meets 0.12 ns of slew at the slow
       corner. A tap's tree is sized only while the tap's mean arrival stays
       under its target, or, for a tap already past it, within 0.06 ns of its
       own mean. ``sbr`` takes the gate clones by tile that ``sbr3`` has, so
       that fewer of its taps arrive late. The trunk and taps keep
       ``sg13g2_buf_16``.
     - 6 to 8 / 9 to 11 mW
     - Slower leaves change each tap's own delay, and the balancing step pads
       the taps to the same 2.65 ns target as before, so the mean arrivals
       stay. Late taps can come later by the allowance. Slew at the flops
       rises, which costs setup a little, and a bank gate is clocked earlier
       by the slowdown of its own tree, which its enable path pays.
       ``make clock-arrival`` holds the latest arrival under 3.0 ns, the spread
       under 0.6 ns and each ratio domain's mean register and port register
       arrival within 0.15 ns of 1.x's, at every whole run. Sign-off's clock
       slew, gating and setup checks cover the rest.
   * - W2
     - Operand isolation on the gather's broadcast: each buffer's lanes see a
       slot's symbol and row only from a valid slot of the buffer's group
       parity, else zero. Both terms are registers of the address unit. The
       nibble registers load only under a stronger condition, so no register
       sees a change.
     - 2 to 3 / 3 to 4 mW
     - A wrong condition loses or corrupts symbols. The locked bench compares
       every chip with the model, and ``make equiv-before`` proves the
       netlist of the RTL before the change equal to the RTL after it. The
       AND gate in front of each tree adds a gate to paths that start at
       registers.
   * - W3
     - Padding in front of the taps from delay cells in place of chains of
       ``sg13g2_buf_2``.
     - 0.5 / 0.8 mW
     - Delay cells vary more with the corner, so a padded tap can move
       against an unpadded one at the fast corner. Hold at the fast corner
       and the spread are judged by sign-off and ``make clock-arrival``.
   * - W4
     - Power recovery sizing after the tree and after routing, on paths with
       slack, with the same timing targets.
     - 0.5 to 1 mW each
     - Less setup slack where the cells shrink. ``sbr3``'s slow corner had
       +0.067 ns at 1.1, so the recovery keeps a setup margin and sign-off's
       slack check covers the rest.

A change to the tree is judged on the clock-tree database with the window's
activity (``make power-estimate``, the activity of the baseline's sign-off
run, with cells that the change adds taking the activity that propagates to
them), and every change by sign-off on the routed layout. W1 and W2 were
enough:

==================  ============  ============
window power (mW)   ``sbr``       ``sbr3``
==================  ============  ============
1.x                 50.396        78.544
baseline            53.012        77.313
W1 (estimate)       48.68         66.63
W1 and W2           38.051        58.350
goal                42.83         66.76
==================  ============  ============

W3 and W4 were not made, so the padding and the logic sizes are those of the
1.x flow. The run record "Power recovery of revision 2" holds the trials, the
breakdowns before and after, and the clock figures.

With W1, ``sbr3``'s 280 clk_core port registers, which in 1.1 sat behind taps
past their target, arrive near the domain's mean, more than 0.15 ns before
1.1's mean at them. The ECO stage of ``sbr3`` therefore pads them, a group on
one leaf net at a time, with as many whole pads as fit below 1.1's mean of
2.826 ns, and the other registers of each leaf net keep their arrival. On
sign-off's parasitics they then arrive at 2.811 ns on average. The run record
"The clk_core port registers of sbr3" holds the runs.


Risks
=====

* The three trees must reach 2.65 ns across a die of about 3.1 x 2.0 mm at the
  slow corner while the macro pins need large hold. Insertion and skew are
  measured from the first clock-tree run.
* The context macros' read path has only 0.45 ns of room at clk_core.
* The gather holds about 4,900 flops a pipeline (first synthesis) and spreads
  over its logic strip and both columns. Its write selects drive long wires,
  and placement repairs setup on them to meet clk_core.
