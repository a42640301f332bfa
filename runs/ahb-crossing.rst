The AHB crossing after a short core reset
=========================================

A core-side read right behind an access that a short core reset cut short
could complete OKAY with that access's data. This record holds the runs that
showed the fault, the mend (commit 3aff938), the new layouts of both designs
and their sign-off.

The fault
---------

After a core reset shorter than the readiness synchronizer's latency,
``core_ready`` could still read 1 on the hclk side, so the slave raised a
request while the core side was in reset. The request synchronizer into
clk_core has no reset and lags the line by two edges, so the core side left
reset on a stale low, raised ``core_alive`` and served the request, which the
slave had meanwhile ended with ERROR. The next core-side access raised its
request while that acknowledge was in the first three of the four stages of
the acknowledge synchronizer, and completed on it with the abandoned access's
read data.

The test
--------

``+test=core_reset`` gained a sweep (commits 84131f5 and fab6c2d): ``rst_core_n``
pulses of four and five clk_core cycles, asserted at every 0.1 ns from 40 ns
before to 60 ns after the hclk edge that takes the address of a TTI_COUNT or
PIPE_STATUS read, each followed at once on the bus by a context read of a
known word. That is 2,000 resets and 4,000 reads in one run. A read may end
with ERROR, and one that ends with OKAY must return its own word.

Four-state simulator, RTL with the kit's SRAM models, ``+test=core_reset
+id_revision=2``:

=====================================  ==========  ===========  ============
RTL                                    design      reads OKAY   wrong reads
=====================================  ==========  ===========  ============
before the mend (72f262d)              ``sbr``     2,057        63
before the mend (72f262d)              ``sbr3``    2,056        61
after the mend (3aff938)               ``sbr``     852          0
after the mend (3aff938)               ``sbr3``    857          0
the tag alone (probe, not committed)   ``sbr``     2,057        0
the alive count alone (probe)          ``sbr``     852          0
=====================================  ==========  ===========  ============

Every wrong read was the context read after the register read, ending OKAY
with the register's value. The first version of the sweep, over the 40 ns
before the address alone, gave 66 wrong reads on ``sbr`` and 65 on ``sbr3``
before the mend.

Each half of the mend closes the case that the sweep exercises, so the sweep
tells neither half from the whole. The tag is also what keeps an access from
completing on a late acknowledge of a request that ``hresetn`` cut short. A
probe of 800 ``hresetn`` pulses cut into a register read at 0.1 ns steps, each
with a context read in the first hclk cycle after the release, found no wrong
read on either RTL, so that case is argued from the design and not shown by a
run.

With the mend the context read ends with ERROR more often, because
``core_alive`` rises three clk_core cycles later after a reset, and a read
that arrives before the hclk side has seen readiness return is refused, as
the interface specification's table of requests meeting resets says.

The canceller monitor counted the release of ``rst_core_n`` in falling
clk_core edges, which matches the interface's count only for a release
between a falling and a rising edge, as every earlier test made it. The sweep
releases at any phase, and half of its releases were reported as a missing
``can_phase`` on either RTL. The monitor now counts rising edges from the
first that samples the pin high. In Verilator the swept reset met a clock edge
in the same time step five times in 2,000, so the bench moves a change that
would fall on an edge 2 ps later.

Sign-off's bench check on ``sbr`` (``sbr-bench29``, Verilator, before the
record runs): 16 of 16 items, the twelve runs in 10.8 s of simulation against
the limit of 40 s; ``+test=core_reset`` simulates 710 us.

Wait states, own probe on the RTL (not committed), four-state simulator:
a register read took 7 wait states, a context read 9 or 10, and both 13 when
they follow another core-side access at once, before and after the mend
alike.

The mend
--------

* Each request carries a one-bit tag, the other value than the request before
  it. The core raises one of two acknowledge lines, that of the tag it served,
  and each line has its own four-flop synchronizer. The slave raises a request
  only once both lines read low and completes the access only on its own
  tag's line. The tag has no reset, like the other held request fields, so
  that it keeps its value through ``hresetn``. Synthesis warns that it keeps
  its power-up unknown; the first request takes either value, and the
  sign-off's netlist simulations start from random and all-ones states.
* ``core_alive`` rises only once the request is seen low in a sample taken
  from the second clk_core edge out of reset on. A request raised while the
  core was in reset still shows high then and is never served.

Layouts
-------

Both designs were laid out again from synthesis with the flow unchanged
(commit b051218; the layout inputs are those of 3aff938). The flow is
deterministic at its fixed thread counts: a clean clone gave the same final
DEF as the working build.

=================================  ====================  ====================
figure                             ``sbr``               ``sbr3``
=================================  ====================  ====================
synthesis                          87,020 cells,         127,607 cells,
                                   15,606 registers      23,193 registers
final DEF md5                      47122ea7...           96ed71f3...
flow's last timing, slow setup     +0.287 ns             +0.114 ns
flow's last timing, fast hold      +0.070 ns             +0.063 ns
sign-off slack, own run            +0.311 / +0.070 ns    +0.162 / +0.064 ns
=================================  ====================  ====================

The sign-off slack row is setup at the slow corner and hold at the fast one
from ``make route-timing`` (runs ``sbr-route-timing`` and
``sbr3-route-timing``, sign-off's sdc, constrained, exceptions, macros, grid
and slack checks, all passing).

The late gather registers of ``sbr``
------------------------------------

The first record run of ``sbr``, on a clean clone of b051218, gave SIGNOFF
PASS with 30 checks, but the project's clock arrival check on its parasitics
missed: the spread across the three ratio domains was 0.602 ns against the
0.6 ns skew limit. The earliest pin was a clk_half macro clock pin at
2.338 ns, which the flow's own extraction reads at 2.396, and the latest were
20 gather registers of pipeline 0 at 2.932 to 2.940 ns, 0.29 ns past the flop
target of 2.65 ns, behind two minimum-size levels of the tree under their
bank gates (the flow's extraction: spread 0.533 ns, latest 2.929).

The ECO stage now sizes up the leaf trees of registers past a late-arrival
limit, ``sbr`` alone with 2.90 ns (commit 570fcfe): 20 registers past it,
7 of 8 repeaters on their paths one size larger, 629 cells changed in the
ECO against 620 before. Sign-off's extraction of the new layout (a
parasitics-only sign-off run, then ``make clock-arrival``) gave a spread of
0.532 ns and a latest register at 2.870 ns, and every item of the check
passes. The flow's last timing did not move. ``sbr3``'s setting is 0, and its
rebuild with the new flow gave the same final DEF (96ed71f3...).

Record runs
-----------

``signoff-crossing-sbr``: ``make DESIGN=sbr SIGNOFF_FLAGS=--record
design-signoff`` on a clean clone of 033e860 (final DEF 84ef19b9...).
``signoff-crossing-sbr3``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of b051218, whose ``sbr3`` part is the record. Each gave SIGNOFF PASS,
30 checks passed, lock, frozen, levels and record not applicable (no lock in
a clone).

=================================  ====================  ====================
figure                             ``sbr``               ``sbr3``
=================================  ====================  ====================
power on the window (goal)         37.99 mW (42.83)      59.81 mW (66.76)
setup, func, slow / typ / fast     +0.311 / +1.629 /     +0.162 / +1.610 /
                                   +2.370 ns             +2.213 ns
hold, func, slow / typ / fast      +0.243 / +0.129 /     +0.231 / +0.121 /
                                   +0.070 ns             +0.064 ns
setup, shift, slow / typ / fast    +25.255 / +26.671 /   +24.025 / +25.958 /
                                   +27.423 ns            +27.036 ns
synthesized cells, sign-off        87,011                127,595
Cat-6 TTI in, TTI out (cycles)     5,784, 960            5,785, 960
=================================  ====================  ====================

Hold in shift equals hold in func at each corner on both designs.

Project checks of the same runs (``make checks check-model`` after each):

=================================  ====================  ====================
check                              ``sbr``               ``sbr3``
=================================  ====================  ====================
clock arrival, latest insertion    2.870 ns              2.937 ns
clock arrival, spread of domains   0.532 ns              0.558 ns
worst mean shift against 1.x       -0.141 ns,            -0.171 ns, clk_core
                                   clk_quarter port      port registers
                                   registers             (pending)
model check                        pass, 31 ps worst     pass, 31 ps worst
=================================  ====================  ====================

The model check's worst port on both designs is ``can_ready`` setup, which
the model reads 31 ps pessimistic, within the 40 ps that the check allows for
its clock credit. ``dec_last[0]``, 44 ps off on the layout of 4c96792, is
within 5 ps on this one, so that row left ``signoff/pending``.

Power over the whole workload run (``make power-whole-run`` in each record
run's clone, a figure for comparison with 1.x): ``sbr`` 28.699 mW
(``sbr-whole-run-crossing``, 28.653 on 4c96792), ``sbr3`` 44.922 mW
(``sbr3-whole-run-crossing``, 44.044 on 4c96792).

Excerpts of the record runs
---------------------------

The verdict lines of each run's log, in the order printed, cut at 110 characters.
The lock line is shortened to its verdict.

``signoff-crossing-sbr``::

  N/A   lock         (no lock in the clone)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  placement    3 of 3 items passed, 37 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  grid         7 of 7 items passed, 88 s
  PASS  antenna      1 of 1 items passed, 97 s
  PASS  crossings    8 of 8 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  parasitics   3 of 3 items passed, 234 s
  PASS  electrical   19 of 19 items passed, 235 s
  PASS  corners      12 of 12 items passed, 238 s
  PASS  slack        42 of 42 items passed, 238 s
  PASS  constrained  19 of 19 items passed, 622 s
  PASS  clocks       22 of 22 items passed, 622 s
  PASS  exceptions   3 of 3 items passed, 622 s
  PASS  sdc          21 of 21 items passed, 622 s
  PASS  bench        16 of 16 items passed, 634 s
  PASS  rtl          6 of 6 items passed, 723 s
  PASS  coverage     3 of 3 items passed, 755 s
  PASS  macros       11 of 11 items passed, 863 s
  PASS  gatesim      24 of 24 items passed, 1029 s
  PASS  routing      6 of 6 items passed, 1084 s
  PASS  drc          3 of 3 items passed, 1115 s
  PASS  lvs          11 of 11 items passed, 1157 s
  PASS  power        4 of 4 items passed, 1169 s
  PASS  mutants      2 of 2 items passed, 1227 s
  PASS  ir           2 of 2 items passed, 1324 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 964 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_tti_in_cycles=5784 bench_tti_out_cycles=960 synth_cells=87011 die_area_um2=6.0667e+06 core_ar
  SIGNOFF PASS sbr: 30 passed; not applicable: lock, frozen, levels, record
  cross-domain report: pass
  clock arrival report: pass
  MODEL CHECK PASS: every timed port within 40 ps of the flat block

``signoff-crossing-sbr3``::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no lock in the clone)
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  placement    3 of 3 items passed, 61 s
  PASS  structure    7 of 7 items passed, 98 s
  PASS  antenna      1 of 1 items passed, 147 s
  PASS  grid         7 of 7 items passed, 156 s
  PASS  crossings    8 of 8 items passed, 221 s
  PASS  equiv        6 of 6 items passed, 487 s
  PASS  parasitics   3 of 3 items passed, 623 s
  PASS  electrical   19 of 19 items passed, 623 s
  PASS  slack        42 of 42 items passed, 659 s
  PASS  corners      12 of 12 items passed, 670 s
  PASS  bench        16 of 16 items passed, 774 s
  PASS  macros       11 of 11 items passed, 889 s
  PASS  coverage     3 of 3 items passed, 964 s
  PASS  constrained  19 of 19 items passed, 1099 s
  PASS  exceptions   3 of 3 items passed, 1099 s
  PASS  clocks       22 of 22 items passed, 1100 s
  PASS  sdc          21 of 21 items passed, 1100 s
  PASS  rtl          6 of 6 items passed, 1143 s
  PASS  gatesim      24 of 24 items passed, 1227 s
  PASS  power        4 of 4 items passed, 1274 s
  PASS  routing      6 of 6 items passed, 1464 s
  PASS  ir           2 of 2 items passed, 1523 s
  PASS  mutants      2 of 2 items passed, 1547 s
  PASS  drc          3 of 3 items passed, 1605 s
  PASS  lvs          11 of 11 items passed, 1616 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 917 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_tti_in_cycles=5785 bench_tti_out_cycles=960 synth_cells=1.276e+05 die_area_um2=8.9176e+06 cor
  SIGNOFF PASS sbr3: 30 passed; not applicable: lock, frozen, levels, record
  cross-domain report: pass
  clock arrival report: open, 1 misses on the pending list
  MODEL CHECK PASS: every timed port within 40 ps of the flat block

The first record run of ``sbr`` (b051218), project checks after SIGNOFF PASS::

  FAIL: clock_arrival/skew/ratio_domains spread across the ratio domains 0.602 ns, limit 0.6
  clock arrival report: 1 targets missed
  FAIL: targets/skew/ratio_domains 0.602 ns against at most 0.6 ns

Run names in ``runs/runs.csv``: ``sweep-before-sbr`` and ``-sbr3`` (the RTL of
72f262d with the sweep), ``sweep-after-sbr`` and ``-sbr3`` (3aff938),
``late-sinks-parasitics-sbr`` (sign-off's parasitics-only run and the clock
arrival check on the layout of 570fcfe), ``signoff-crossing-first-sbr``,
``signoff-crossing-sbr``, ``signoff-crossing-sbr3``, the two
``*-whole-run-crossing`` power runs and ``ci-2.1``.
