The clk_core port registers of sbr3
===================================

Revision 2 keeps the clock latency of 1.x at the block's ports: each ratio
domain's mean register arrival and the mean arrival at its port registers stay
within 0.15 ns of the 1.x figure at the slow corner, on sign-off's extracted
parasitics (``make clock-arrival`` against ``runs/clock-arrival-1x-sbr3.tsv``).
This record holds the runs that brought ``sbr3``'s clk_core port registers
back within it.

The miss
--------

The port registers are those that take a functional input port through logic
or drive a functional output. On clk_core in ``sbr3`` there are 280 of them,
almost all of them the ingest entry registers of the three pipelines behind
the decoder inputs, with ``dec_ready`` and ``can_phase``. In 1.1 they sat
behind taps that were past their target, 0.07 ns after the domain's mean. The
leaf trees of revision 2 are sized to their load, and the balance step pads
every flop tap to the one flop target, so the port registers came near the
domain's mean:

==================================  ==============  =========  ===========
layout                              port mean (ns)  1.1 (ns)   shift (ns)
==================================  ==============  =========  ===========
4c96792, power recovery             2.675           2.826      -0.152
b051218, AHB crossing's mend        2.655           2.826      -0.171
==================================  ==============  =========  ===========

Both on sign-off's parasitics of the record runs of those layouts
(``signoff-2.0-sbr3`` and ``signoff-crossing-sbr3``). The flow's own
extraction of the layout of b051218 reads them at 2.644 ns, 0.011 ns earlier
than sign-off's (run ``sbr3-ports-flow-before``, ``make clock-arrival`` with
the flow's scaled extraction).

The change
----------

The ECO stage gained a step for port registers (commit 37bcccd). For each
clock that the design's settings list with a target, it takes the port
registers of that clock, groups their clock pins by the leaf net that drives
them, and puts as many whole pad buffers (``sg13g2_buf_2``, 0.10 ns each at
the slow corner on extracted wires) in front of each group as fit between the
group's mean arrival and the target. No group passes the target, and the other
registers on the same leaf net keep their arrival. It runs on the router's
extraction of the routed database, before the ECO's repairs, so hold and
setup are repaired over the new pads. ``sbr3`` sets clk_core to 1.1's port
mean of 2.826 ns, and ``sbr`` sets nothing: its rebuild with the new flow gave
the same final DEF as before (84ef19b9...).

The step put 56 pads in front of 48 groups of the 280 registers: two pads on
eight groups whose mean was 2.57 to 2.63 ns, most of them ingest entries of
pipeline 0, and one on the rest (2.63 to 2.71 ns). The ECO changed 764
cells, against 674 without the step. The tree stage's taps are untouched, and the ECO's tap balance
found no tap a pad early, as before.

Runs
----

Slow corner. "Before" is the layout of b051218, "after" that of 37bcccd
(final DEF md5 89b2971f...):

==================================  ==============  ==================  ===================
figure                              before (flow)   after (flow)        after (sign-off)
==================================  ==============  ==================  ===================
clk_core port registers, mean       2.644 ns        2.801 ns            2.811 ns
clk_core port registers, range                      2.747 to 2.866 ns
clk_core registers, mean            2.691 ns        2.693 ns            2.706 ns
latest register                     2.893 ns        2.893 ns            2.937 ns
spread across the ratio domains     0.536 ns        0.536 ns            0.558 ns
==================================  ==============  ==================  ===================

"Before (flow)" is run ``sbr3-ports-flow-before``, "after (flow)" run
``sbr3-ports-flow-after``, both with the flow's own extraction and the
check's own arrival script (slow corner alone for "after"). "After (sign-off)" is ``make clock-arrival`` on the parasitics of
a sign-off run of the sdc, constrained, exceptions, macros, grid and slack
checks (``make route-timing``, run ``sbr3-ports-route-timing``), which all
passed with setup +0.162 ns at the slow corner and hold +0.064 ns at the
fast one, as on the layout of b051218. The worst paths are elsewhere. The
flow's last timing read +0.114 ns of setup at the slow corner before and
after.

Against 1.1 on sign-off's parasitics (``sbr3-ports-route-timing``):

=============  ================  ===========  ===========  ===========
domain         sinks             1.1 (ns)     now (ns)     shift (ns)
=============  ================  ===========  ===========  ===========
clk_core       registers         2.753        2.706        -0.047
clk_core       port registers    2.826        2.811        -0.016
clk_half       registers         2.675        2.674        -0.001
clk_quarter    registers         2.718        2.669        -0.049
clk_quarter    port registers    2.735        2.687        -0.048
=============  ================  ===========  ===========  ===========

Every item of the check passes, and the worst shift is now -0.049 ns
(clk_quarter registers). The reference registers of the port delays hardly
move (``make clock-latency``): clk_core at 2.577 ns slow and 1.190 ns fast,
against 2.575 and 1.189 on b051218; the other domains within 1 ps.

The padded registers sit 0.106 ns after the domain's other registers on
average at the slow corner, and 0.047 ns at the fast one, where a pad is
faster (``sbr3-ports-route-timing``).

Record run
----------

``signoff-ports-sbr3``: ``make DESIGN=sbr3 SIGNOFF_FLAGS=--record
design-signoff`` on a clean clone of b127629, which rebuilt the same final
DEF (89b2971f...) from synthesis. Sign-off's extracted parasitics equal those
of ``sbr3-ports-route-timing`` but for the date in their headers. SIGNOFF
PASS, 30 checks passed; lock, frozen, levels and record not applicable (no
lock in a clone).

=================================  =======================================
figure                             ``signoff-ports-sbr3``
=================================  =======================================
power on the window (goal)         59.97 mW (66.76), 59.81 on b051218
setup, func, slow / typ / fast     +0.162 / +1.609 / +2.212 ns
hold, func, slow / typ / fast      +0.231 / +0.121 / +0.064 ns
setup, shift, slow / typ / fast    +24.023 / +25.957 / +27.035 ns
synthesized cells, sign-off        127,595
Cat-6 TTI in, TTI out (cycles)     5,785, 960
=================================  =======================================

Hold in shift equals hold in func at each corner. The 56 pads add 0.16 mW
on the window. Power over the whole workload run (``make power-whole-run`` in
the same clone, run ``sbr3-whole-run-ports``) is 45.040 mW, against 44.922
on b051218.

Project checks of the same run (``make checks check-model``):

=================================  =======================================
check                              ``signoff-ports-sbr3``
=================================  =======================================
cross-domain, targets              pass, pass
clock arrival                      pass: latest 2.937 ns, spread 0.558 ns,
                                   worst mean shift -0.049 ns
                                   (clk_quarter registers); clk_core port
                                   registers 2.811 ns against 1.1's 2.826
scan shift, scan enable            pass (16 chains), pass
reset X (RTL, synthesis, final)    pass
gating count, spares               pass, pass
model check                        pass, 31 ps worst (``can_ready`` setup)
=================================  =======================================

The clock figures equal those of ``sbr3-ports-route-timing`` above. The
model check reads ``dec_llr[72]`` 27 ps optimistic for hold at the fast
corner (model 0.291 ns, flat 0.264 ns) and 28 ps pessimistic for setup at
the slow corner, and three more ``dec_llr`` bits by 16 to 23 ps. The record
of the layout of b051218 names ``can_ready`` as the worst port there too, but
its per-port figures were not kept, so whether the padding moved these four
bits is not shown. All are within the check's 40 ps. ``dec_llr[72]`` feeds
two ingest entries of pipeline 2, ``entry[0][0]`` and ``entry[1][0]``, on
different leaf nets. Their clocks are 69 ps apart at the slow corner and
24 ps at the fast one on sign-off's parasitics; on the flow's extraction they
were 33 ps apart before the padding and 69 ps after it. That the model's
difference comes from this spread is likely but was not shown.

The verdict lines of the run's log and of the project checks after it, in the
order printed, cut at 110 characters. The lock line is shortened to its
verdict::

  N/A   lock         (no lock in the clone)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  placement    3 of 3 items passed, 74 s
  PASS  structure    7 of 7 items passed, 102 s
  PASS  grid         7 of 7 items passed, 182 s
  PASS  antenna      1 of 1 items passed, 183 s
  PASS  crossings    8 of 8 items passed, 256 s
  PASS  equiv        6 of 6 items passed, 390 s
  PASS  electrical   19 of 19 items passed, 594 s
  PASS  parasitics   3 of 3 items passed, 596 s
  PASS  slack        42 of 42 items passed, 605 s
  PASS  corners      12 of 12 items passed, 614 s
  PASS  bench        16 of 16 items passed, 1040 s
  PASS  macros       11 of 11 items passed, 1096 s
  PASS  coverage     3 of 3 items passed, 1096 s
  PASS  exceptions   3 of 3 items passed, 1310 s
  PASS  clocks       22 of 22 items passed, 1311 s
  PASS  constrained  19 of 19 items passed, 1311 s
  PASS  sdc          21 of 21 items passed, 1312 s
  PASS  rtl          6 of 6 items passed, 1320 s
  PASS  gatesim      24 of 24 items passed, 1477 s
  PASS  power        4 of 4 items passed, 1525 s
  PASS  routing      6 of 6 items passed, 1671 s
  PASS  ir           2 of 2 items passed, 1860 s
  PASS  mutants      2 of 2 items passed, 1861 s
  PASS  drc          3 of 3 items passed, 1961 s
  PASS  lvs          11 of 11 items passed, 2020 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 1142 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_tti_in_cycles=5785 bench_tti_out_cycles=960 synth_cells=1.276e+05 die_area_um2=8.9176e+06 core_
  SIGNOFF PASS sbr3: 30 passed; not applicable: lock, frozen, levels, record
  cross-domain report: pass
  clock arrival report: pass
  targets: pass
  SCAN SHIFT PASS (16 chains, 1917 shift cycles of 40.0 ns)
  reset X on rtl: pass
  reset X on synth: pass
  reset X on final: pass
  gating count: pass
  gating count: pass
  SCAN ENABLE PASS
  spare check: passed
  MODEL CHECK PASS: every timed port within 40 ps of the flat block

CI
--

``.ci/run`` on a clean clone of cd04ea8 with an empty HOME (run ``ci-2.2``)
exited 0 after 1,746 s (29.1 minutes). Its builds gave the same final DEFs
as above (``sbr`` 84ef19b9..., ``sbr3`` 89b2971f...).
