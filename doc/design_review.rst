==========================
Longboat-SBR design review
==========================

The plan was reviewed against the requirements before design work started.
The review worked concrete cases through the plan and its budgets and reported
only faults that it could show with a failing case. Rows R1 to R8 and m1 to m5
are its findings. Rows C1 to C4 are cases found later by reading the plan. Rows G1 to G4 come
from the same kind of review of the clock-gating plan, made before the gates
went into the RTL. Rows D1 to D3 come from the review of the three-pipeline
derivative's plan, made before its layout. Rows P1 to P5 come from the review of
the plan of revision 2, and rows S1 to S9 from the review of its power changes,
made with the requirements, the plan and the power breakdown alone before the
changes were written. Each
held against the plan as first written and is settled in the specification.

A run given by plusargs is a run of the top-level testbench, as listed in the
specification's verification plan. All twelve runs pass in the sign-off bench
check on commit fd38ae8 and in every whole sign-off run since, and the
floorplan check passes in CI on every placed run. The third whole sign-off run
passes, so R8, m2 and m5 are covered too. A row marked open has no check that
covers it yet.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1 descriptor overwritten
     - Back-to-back TTIs on one pipeline. The fetch of TTI n+1, about 40
       cycles after TTI n's last beat, replaced the only set of gains, code
       set, tag and long-code state while TTI n still had about 3,900 cycles
       to send. Every TTI of a burst but the last came out wrong.
     - serious
     - One descriptor for each half, written by the fetch and copied by the
       spreader when it starts the half.
     - ``+test=workload`` and the three ``+test=mixed`` runs (passing)
   * - R2 row group shared by two regions
     - 2xSF2+2xSF4, RV 0, N_t,sys = 8,000. The systematic and parity
       boundary falls inside a row group. The parity part was drained first
       as whole words and the systematic part later overwrote it, or was lost
       when it never drained.
     - serious
     - A valid bit per nibble, masked word writes, a flush of each region's
       partial group at the region's end and at the TTI's end. The
       bit-collection order is settled from TS 25.212.
     - ``+test=redundancy`` (passing)
   * - R3 gather overrun
     - Unpunctured 1xSF4, one code block of K = 636 (1,920 coded bits). All
       six symbols of a beat go to one macro, 0.75 words a clk_core cycle
       against a write port's 0.5. Both buffers of a region were full by
       about cycle 240 and symbols were lost. 2xSF4 failed the same way.
     - serious
     - The gather holds the rate match, and so ``dec_ready``. The
       specification states the resulting rates.
     - ``+test=unpunctured`` (passing)
   * - R4 toggle handshake across a reset
     - After one context write the toggles stood at req = ack = 1. A second
       write set req = 0 and ``rst_core_n`` cleared ack before the core acted,
       so the bus side saw req = ack and ended the lost write OKAY.
       ``hresetn`` alone cleared req while ack = 1, and the core replayed the
       held write.
     - serious
     - First fixed by passing each side's reset state to the other. That fix
       was itself replaced as described in C3.
     - ``+test=core_reset`` and ``+test=ahb_reset`` (passing)
   * - R5 first transfer after ``hresetn`` lost
     - ``hresetn`` rises after hclk edge H0 and the master writes at H1. A
       two-flop release synchronizer kept the slave in reset past H2 with
       HREADYOUT at 1, so the transfers at H1 and H2 completed OKAY and were
       dropped.
     - serious
     - The hclk logic takes ``hresetn`` directly, and its release is timed as
       an input.
     - ``+test=ahb_reset`` (passing)
   * - R6 TTI longer or shorter than its context
     - A stale context or wrong tag says 1xSF4 (320 beats) while the decoder
       sends a 5,760-beat Cat-6 TTI. The channel-bit index ran to about
       34,000 and the word address passed 239 and then 512, into the half
       being sent for another user. An early ``dec_last`` left partial groups
       that never drained.
     - serious
     - Symbols at or past the channel-bit count are dropped, open groups are
       flushed at the last beat, and the TTI is flagged, counted and sent as
       960 beats of zero chips with its tag.
     - ``+test=lengths`` (passing)
   * - R7 gather area
     - The gather is about 0.44 mm2 of cells a pipeline (its 3,840 scan flops
       alone are 0.244 mm2). The strip under the macros held about 0.52 mm2,
       85% full and 100% with 40 um halos, and the west column had only about
       0.1 mm2 free.
     - serious
     - The gather spans the strip and a share of each column, the north strip
       gives 100 um to the bands, and the floorplan check holds each region
       at 65% density or less.
     - Floorplan check of the region densities on every placed run, in CI
       (passing, 51.8% at worst on the first placement)
   * - R8 skew budget spent before extraction
     - Trees at 2.4 +/- 0.3 ns with macro pins at the early end. A buffer
       macro's A_CLK at 2.1 ns against a gather register at 2.7 ns used the
       whole 0.6 ns skew limit, and about 2.1 ns of each tree is not shared.
     - serious
     - Trees built to 2.4 +/- 0.2 ns, macro clock pins at about 2.2 ns.
     - Clock arrival report from sign-off's extracted parasitics (passing on
       the third sign-off run: registers 2.41 to 2.61 ns, macro pins 2.24 to
       2.34 ns, 0.371 ns across the ratio domains)
   * - m1 pulses between divided clocks
     - A one-cycle clk_half pulse launched at a coinciding edge was missed by
       clk_quarter, and a one-cycle clk_quarter pulse was seen twice by
       clk_half. The plan also timed every ratio crossing at one clk_core
       period, though clk_half to clk_quarter has 13.02 ns.
     - minor
     - Only level flags cross between clk_half and clk_quarter. Default
       checks use the shorter of the two periods.
     - ``+test=workload`` and the other runs, in which only the spreader's
       level flags cross between clk_half and clk_quarter (passing). The RTL
       holds no assertion on them.
   * - m2 regions larger than the core
     - The regions added up to 3,421.5 x 2,280 um against a stated core of
       3,380 x 2,250 um, and the cell area was about 0.15 mm2 low.
     - minor
     - The layout script sizes the core from the netlist's area and never
       below what the macro rows, halos, 300 um columns and logic strips
       need.
     - Floorplan check, and the outline set from the routed area at RTL
       freeze: core 2,993.76 x 1,995.84 um at 62.6% (passing; proposed for
       the limits)
   * - m3 asynchronous clear at macro inputs
     - ``rst_core_n`` cleared the context macros' control registers
       asynchronously. A clear 0.7 to 0.9 ns after the clock, inside the
       macro's sampling window at the slow corner, could write a random word
       into memory that must survive the reset.
     - minor
     - Registers that drive macro pins have no reset.
     - The floorplan check's query that no macro input is driven by a
       register with an asynchronous reset, in CI (passing, seen to fail on
       a damaged copy)
   * - m4 fetch budget
     - All three pipelines start a TTI in the same cycle. Their fetches queue
       for 2 cycles and the registered ready adds one. The worst pipeline
       took 5,803 cycles against 5,800.
     - minor
     - The cycles around the beats are budgeted in the specification, with
       a 17-cycle derivation.
     - ``FIGURE tti_in_cycles`` = 5,783 from ``+test=workload`` (passing)
   * - m5 context read slack
     - The context read path has about 0.45 ns of slack with OCV, not the
       0.6 ns that the plan gave.
     - minor
     - Figure corrected, capture registers placed at the macro pins.
     - Sign-off slack check on the routed layout (passing: the worst setup
       slack of the whole design is +0.062 ns at the slow corner, so the
       context read path has at least that)
   * - C1 fetch overwrites a descriptor in use
     - Back-to-back unpunctured 1xSF4 TTIs enter in about 480 cycles each and
       leave in 3,840. Long canceller stalls do the same. The fetch of TTI
       n+2 wrote the descriptor of the half that the spreader was still
       sending for TTI n.
     - serious
     - The fetch waits until its half is free, and the spreader frees a half
       only after the canceller has accepted its last beat.
     - ``+test=unpunctured``, and ``+test=lengths`` with a one-beat TTI
       behind a normal one (passing)
   * - C2 core reset during a context write
     - ``rst_core_n`` asserted while an AHB context write is in the context
       unit. The arbiter cleared asynchronously while the macro input
       registers, which have no reset, were sampling, and another context's
       word could be written.
     - serious
     - The context unit and everything that feeds the context macros run on
       ``rst_ctx_n``, whose assertion is synchronized too. The macro inputs
       are loaded only from the unit's registers.
     - ``+test=core_reset`` with the reset at seven offsets into a pending
       access (zero-delay, so it shows the outcome and not the race), and the
       floorplan check's query that every register feeding a context macro's
       input registers has its reset tied off, in CI (passing on 810
       registers, seen to fail on a damaged copy)
   * - C3 reset state crossing asynchronously
     - With the R4 fix, each domain's reset state entered the other domain as
       an asynchronous input while that domain ran. The order in which the
       bus side saw a core reset and the cleared acknowledge was not defined,
       and an access could end OKAY after its write was lost.
     - serious
     - The core's readiness crosses as a plain synchronized level, the
       handshake is four-phase (return to zero), and the acknowledge
       synchronizers (4 flops) are longer than the readiness one (2 flops), so
       a core reset is seen first. Each request carries a tag and is
       completed only by the acknowledge line of its tag, and the core serves
       no request raised while it was in reset. After ``hresetn`` both
       acknowledge lines are read as high for four hclk cycles.
     - ``+test=core_reset`` (with its sweep of short core resets before and
       during a register read followed at once by a context read) and
       ``+test=ahb_reset`` (passing)
   * - C4 odd number of trellis steps
     - A code block with odd K has K + 4 steps, an odd count. No rule said
       how such steps fill beats. The decoder, the model and the RTL could
       disagree on every later step and on the TTI's beat count.
     - serious
     - Steps are packed across code blocks, only the TTI's last beat can be
       half full, and the block counts steps from the context and ignores the
       empty step.
     - ``+test=lengths`` with odd S (passing)
   * - G1 early clock at the bank gates
     - The clock-gating plan put each bank gate on the trunk and counted only
       the leaf tree (0.2 ns) between a gate's clock pin and its registers.
       With the balancing pads below the gate, a gate's clock pin arrives
       0.6 ns or more before the launching registers' clocks, so an enable
       from a far register had at least 0.65 ns less than the plan gave.
     - serious
     - Each tile's bank gates get a tap of their own and the gate trees are
       built first, so the pads are above the gates and every gate's clock
       pin arrives at the flop target less its own gate and leaf delay. The
       setup arc of every gate's enable pin is a timed endpoint at the slow
       corner.
     - Sign-off slack check on the gated layout (clock trees record)
   * - G2 synchronous context reset behind a gate
     - ``rst_ctx_n`` is synchronous. A gated bank with a reset value in the
       context unit would get no edge while its enable is low, and keep its
       old value past the reset.
     - minor
     - None needed in the RTL: every register of the context unit and of the
       core side of the bus handshake that ``rst_ctx_n`` clears is left
       ungated, and the gated banks there hold data that those flags qualify.
       The plan now says so.
     - ``+test=core_reset`` and ``+test=ahb_reset`` on RTL and gate-level
       netlists (passing)
   * - G3 fall of ``scan_en`` untimed
     - Only the functional mode (``scan_en`` at 0) and shift (at 1) are timed,
       so the change from shift to capture at about 380 gate test enables and
       15,600 scan enables is checked in neither.
     - minor
     - A project check frees ``scan_en`` under the shift constraints and
       times its rise and fall to every scan flop and gate test enable, setup
       at the slow corner and hold at the fast one. Its first run found six
       enables short of hold by up to 0.17 ns, and the ECO stage now repairs
       hold in shift with ``scan_en`` free. Sign-off's own modes still hold
       ``scan_en`` constant.
     - ``make scan-enable`` (passing), ``make scan-enable-fails``
   * - G4 ungated table incomplete
     - The plan's table of ungated registers left out ``end_toggle`` of the
       gather, ``half_phase`` and the context reset chain.
     - minor
     - Table completed. The gating check lists the ungated registers by unit
       from the netlists.
     - ``make gating`` (passing)
   * - D1 trunk over the fanout limit
     - With three bands each channel-middle buffer of the trunk drives the
       three band strip buffers and six macro taps, nine loads against the
       library's limit of eight, and the tree stage stops. Seven flop tiles a
       band side can push a strip buffer over eight too.
     - serious
     - Each side runs from its top buffer to a buffer a band, which drives a
       buffer for the strip tiles, one for the column tiles and one for the
       macro taps. The north taps have a buffer of their own, and a group over
       eight loads is split. Every flop tap keeps the five stages of ``sbr``.
     - The tree stage of ``sbr3``, which stops on a trunk net over eight loads
       (none in ``route-sbr3-pass3``), and sign-off's fanout check (passing
       in ``signoff-sbr3-pass3``)
   * - D2 late end over the insertion limit
     - The latest ``sbr`` register is at its natural arrival (2.982 ns), and
       balancing pads only early taps. The longer runs and the stage of D1
       add about 0.2 ns: about 3.2 ns against 3.0 ns, and a spread of about
       0.7 ns.
     - serious
     - The farthest tap is budgeted from ``sbr``'s extracted stage delays to
       2.85 ns. Repeating the runs every 0.5 mm costs more stages than wire,
       so the runs are not repeated. The leaf trees behind bank gates were
       the larger part, and the gates are moved to their registers and cloned
       by tile. Taps are balanced again on extracted wires in the ECO stage.
     - Trial trees ``tree-sbr3-trial1`` to ``tree-sbr3-trial3``, and
       ``make clock-arrival`` on sign-off's parasitics (3.019 ns on the first
       pass, 2.926 ns and a spread of 0.482 ns on the third, passing)
   * - D3 derivative held to the outline of ``sbr``
     - The flow held the core to 6,070,000 um2, which would put ``sbr3`` at
       about 70% with logic strips under their 272 um minimum.
     - minor
     - The outline goal is read from each design's own limits, and ``sbr3``
       has none. Its core is sized at 63% at 3:2.
     - ``make DESIGN=sbr3 check-floorplan`` on the placed design (passing,
       59.2%, every region under 65%) and ``make DESIGN=sbr3 targets``
   * - P1 power averaged over an idle run
     - The whole workload run idles the ingest side for at least 32% of it
       and the spreader for 40%, so a unit gated while idle counts about a
       third of its saving, and a goal on the whole run can pass with the
       sustained power well above it.
     - serious
     - The power is judged on one TTI period of back-to-back operation (the
       window), and each goal is 85% of the 1.x layout's power on it.
     - Sign-off's power on the window at every whole run, the baselines in
       the power run record (``sbr-base2``, ``sbr3-base2``)
   * - P2 every run fails at ID
     - The bench checks ID[7:4] against ``+id_revision`` (1 unless given), and
       revision 2 reads 2.
     - serious
     - Every run gets ``+id_revision=2``, which changes one compare and no
       activity.
     - Sign-off's bench on revision 2 (12 of 12, ``sbr3-bench``), and
       ``make bench-revision-1``, which fails at ID alone
   * - P3 1.x releases against revision 2's lock
     - After 2.0 the lock holds revision 2's bench and goals, so a rebuild of
       1.0 or 1.2 from its commit fails the lock check and misses the goals.
     - minor
     - The README gives each release's commit and command, and says that
       each was signed off against the lock of its time.
     - None needed
   * - P4 mean arrival moved by the tree
     - Less padding lowers a ratio domain's mean register arrival while the
       latest and earliest taps stay, so the port budgets, which count from
       the mean, move against the neighbours and no rule sees it.
     - serious
     - Each ratio domain's mean register arrival and mean port-register
       arrival stay within 0.15 ns of 1.x's, as well as its latest under
       3.0 ns.
     - ``make clock-arrival`` at every whole run against
       ``runs/clock-arrival-1x-*.tsv``, and ``make clock-arrival-fails``,
       which fails on a reference 0.2 ns later on clk_quarter
   * - P5 goal rounded up
     - 0.85 x 56.43 mW is 47.97 mW, so a goal of 48.0 mW passes a cut of
       14.96%.
     - minor
     - Each goal is rounded down from 85% of its measured baseline.
     - The goals in the locked limits
   * - S1 ``sbr``'s goal on the upper estimates
     - ``sbr`` must save 10.18 mW from its baseline, and the low ends of the
       plan's estimates sum to 9.5 mW. The tree change cannot be read from
       the breakdown, whose root-to-gate part also holds the trunk, and the
       baseline is 2.6 mW above 1.0's without a reason.
     - serious
     - The breakdown splits each tree into trunk, taps, leaf trees and pads.
       The tree change is measured on both tree databases before it is
       written. The difference from 1.0 stays unexplained, because 1.0 cannot
       run on this bench.
     - Tree trials t1 to t7 and the routed runs ``sbr-w12`` (38.05 mW) and
       ``sbr3-w12`` (58.35 mW), in the power run record
   * - S2 smaller leaves push ``sbr``'s latest register
     - ``sbr``'s latest registers are behind unpadded taps at 2.982 ns, so
       18 ps of leaf slowdown passes 3.0 ns and 47 ps the spread.
     - serious
     - A tap's tree is sized only while the tap's mean stays under its target,
       or for a tap already past it within 0.06 ns of its own mean, else it
       keeps its tree. Gate clones by tile shorten ``sbr``'s late trees.
     - ``make clock-arrival`` on ``sbr-w12`` (latest 2.812 ns, spread
       0.477 ns) and at every whole run
   * - S3 gate enables lose the leaf slowdown
     - The taps are balanced at the registers, so a slower tree behind a bank
       gate clocks the gate earlier by as much, which every enable path pays.
     - serious
     - The gating checks are part of sign-off's slack, and the change is
       taken only if they pass.
     - Sign-off's slack on ``sbr-w12`` and ``sbr3-w12`` (+0.428 and
       +0.135 ns)
   * - S4 isolation on the ownership logic
     - Isolating on "slot writes this buffer" puts the stall and ownership
       logic in front of a tree of about four levels to 1,200 registers.
     - serious
     - The condition is the slot's valid bit and its group parity, both
       registers of the address unit. Ownership and stall stay in the load.
     - Sign-off's slack on the routed layouts
   * - S5 isolation unchecked
     - The proof of the netlist against the new RTL cannot see a wrong
       condition, and the bench's chips can hide a lost nibble.
     - serious
     - The netlist of the RTL before the change is proved against the RTL
       after it, registers free.
     - ``make equiv-before`` (EQUIVALENT on both designs). A copy isolated on
       the wrong parity was NOT-EQUIVALENT. The bench is locked, so the case
       with an odd N_t,sys is not added, and the proof covers every state.
   * - S6 isolation removed by synthesis
     - The isolation is redundant at the registers, so synthesis may drop it
       and the saving with it.
     - minor
     - The saving is measured on the routed netlist by sign-off's own
       simulation.
     - ``sbr-w12`` and ``sbr3-w12``: logic fell from 16.64 to 9.14 mW and from
       25.27 to 12.67 mW. Sign-off's mutants left no new survivor
       (``sbr3-bench``).
   * - S7 estimate misleads
     - A tree-database estimate mixes stages with the routed figure, and
       propagated activity does not follow a changed RTL.
     - minor
     - Changes are compared with the baseline's own tree-database estimate,
       and the RTL change is judged only by sign-off's power on the routed
       layout.
     - Estimate against sign-off on the baselines (77.35 against 77.31 mW,
       52.87 against 53.01 mW)
   * - S8 delay cells at the fast corner
     - A delay cell in place of several pads can leave a tap off by up to its
       own delay, which shows at the fast corner only.
     - minor
     - Delay cells were not used, because the goals were met without them.
     - None needed
   * - S9 recovery margin undefined
     - Setup recovered on global routes can go negative at sign-off, and
       ``sbr3`` had +0.067 ns.
     - minor
     - Power recovery sizing was not used, because the goals were met
       without it.
     - None needed

The review also worked through the following and found that they hold: the
macro sizes and their 2.66 mm2, 1,440 words a TTI and 960 of 1,024 words a
macro, 1.5 words a clk_quarter cycle from three read ports, the pins and their
pitch on every edge (141 west, 415 east, about 94 north, 34 south), the port
budgets, the buffer read path (7.9 ns of 26 ns), the rate-match recurrence
(about 3.8 ns), a natural insertion delay near 2 ns, hold padding at
coinciding edges (at most 0.6 ns slow and 0.3 ns fast), chains of about 1,500
flops, about 110,000 cells after repair, and a static drop of about 20 mV with
TopMetal1 straps at a 75.6 um pitch. These are the review's hand figures for
three pipelines, not results of runs.

The derivative's review also found that the following hold, by its own figures:
the outline of about 3,625 x 2,417 um with columns of about 684 um, the pins at
about 15.7 um pitch on the west edge and 5.4 um on the east within each band,
``tti_in_cycles`` of about 5,785 with two fetches served first, an IR drop of
about 0.2% at 1.5 times the power, about 132,000 cells with buffers and ties,
and chains of about 2,000 flops. These are hand figures, not results of runs.
