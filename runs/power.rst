Power recovery of revision 2
============================

Revision 2 is held to 85% of the 1.x layouts' power on one TTI period of
back-to-back operation in the workload run, 43.3 to 80.8 us on ``sbr`` and
46.0 to 83.5 us on ``sbr3``. Every figure below is sign-off's power check on
that window unless it says otherwise. The typical corner is used, and the
activity comes from sign-off's own simulation of the workload run on the
routed netlist.

Baseline
--------

The baseline is revision 2 (ECO 1 in the RTL, ID revision 2) laid out by the
1.x flow with no power change, at commit c9e2d3b, with one fix to the tree
stage: ``sbr``'s clk_quarter strip buffer took nine taps on the new placement,
over the fanout limit, so the two-pipeline trunk now splits a group of taps
over eight as the three-pipeline one did.

=============  ===========  ===========  ===========  ==========================
design         1.x          baseline     goal         baseline run
=============  ===========  ===========  ===========  ==========================
``sbr``        50.396 mW    53.012 mW    42.83 mW     ``sbr-base2``
``sbr3``       78.544 mW    77.313 mW    66.76 mW     ``sbr3-base2``
=============  ===========  ===========  ===========  ==========================

The 1.x figures are those that set the goals, as the plan's section "Revision
2" gives them. ``sbr``'s baseline reads 2.6 mW above 1.0's. The change of
``can_tag`` and ID is a few cells, so the difference comes from the new
placement and tree, and we did not break it down further, because 1.0's
layout cannot be measured on this bench (its ID reads revision 0).

Breakdown
---------

``make power-breakdown`` splits sign-off's per-instance table
(``power/instances.tsv``) by tracing the clock network from each root: cells
before a bank gate, the bank gates, and cells behind them, for each domain.
Registers, macros and the rest (logic) follow, and leakage is a row of its
own. Logic is given the unit of the registers that it feeds.

========================================  =========  =========
group (mW)                                ``sbr``    ``sbr3``
========================================  =========  =========
clk_core, root to the bank gates          10.55      13.47
clk_core, bank gates                      0.95       2.20
clk_core, bank gates to registers         6.88       10.12
clk_half, all                             1.27       2.35
clk_quarter, all                          2.15       3.11
hclk, all                                 0.17       0.16
registers                                 12.22      17.36
logic                                     16.64      25.27
macros                                    2.15       3.23
leakage                                   0.03       0.05
total                                     53.01      77.31
========================================  =========  =========

The clock tree's cells on ``sbr3``, by kind:

========================================  ========  =========
cells (``sbr3``)                          count     mW
========================================  ========  =========
leaf trees, ``sg13g2_buf_16``             4,866     20.84
leaf trees, ``sg13g2_buf_8`` and smaller  262       2.57
taps, ``sg13g2_buf_16``                   113       1.85
trunk, ``sg13g2_buf_16``                  70        1.99
pads, ``sg13g2_buf_2``                    707       1.77
bank gates, ``sg13g2_slgcp_1``            833       2.37
========================================  ========  =========

Pads are 3.8% of the clk_core network's power, 20% of clk_half's and 8% of
clk_quarter's on ``sbr3`` (223, 227 and 240 pads). By unit, the three
gathers take 25.4 mW of ``sbr3``'s 77.3, of which 12.5 mW are minimum-size
repeaters of the symbol and row broadcast, and the rest of the clock network
(17.4 mW) is shared. The leaf trees that feed the bank gates run at the full
clock rate: 214 ``sg13g2_buf_16`` there took 7.7 mW on ``sbr3``.

Judging a change
----------------

``make power-estimate CHECK_STAGE=cts POWER_RUN=build/signoff/DESIGN-base2``
times the clock-tree database at the typical corner with placement
parasitics and the baseline's window activity. Cells that the baseline does
not have take the activity that propagates to them. On the baseline's own tree
database it read 77.352 mW against sign-off's 77.313 mW on the routed layout
of ``sbr3``, and 52.871 mW against 53.012 on ``sbr``.

Tree trials
-----------

Each trial rebuilt the tree stage from the baseline's stitched database.

=====  ======  =====================================================  =========  ====================
trial  design  change                                                 estimate   clk_core latest (ns)
=====  ======  =====================================================  =========  ====================
base   sbr3    as built                                               77.35      2.869
t1     sbr3    tree buffer list without ``sg13g2_buf_16``             77.96      3.006
t2     sbr3    tree and cluster cells named to the tree builder       84.22      3.114
t3     sbr3    t2 and a clock slew aim of 0.16 ns                     80.05      3.279
t4     sbr3    leaf trees sized to load after the builder             69.14      2.916
t5     sbr3    t4, with larger floors for taps that would be late     67.38      2.899
t7     sbr3    t5, late taps allowed 0.06 ns over their own mean      66.63      2.934
base   sbr     as built                                               52.87      3.273
t5s    sbr     as t5                                                  50.23      3.294
t6s    sbr     t5 with gate clones by tile                            50.38      2.868
t7s    sbr     t7 with gate clones by tile                            48.68      2.874
=====  ======  =====================================================  =========  ====================

The latest arrival is on placement parasitics, which read long trunk wires
about 0.4 ns slower than extraction. The tree builder keeps
``sg13g2_buf_16`` at its clusters whatever cell list it is given (t1), and
naming smaller cells made it add levels, so power rose (t2, t3). Sizing after
the builder works: each flop tap's tree is set to the smallest cell that meets
0.12 ns of slew at the slow corner, and the balance step pads the taps to
their target as before. On ``sbr`` most registers sit behind a few large taps
that arrive after the target, so sizing alone moved little (t5s). With the
gate clones by tile, which ``sbr3`` already had, and an allowance of 0.06 ns
for a late tap, 3 taps of each design keep their trees as built (t7, t7s).
That is change W1.

Changes
-------

W1 is the tree stage of t7 and t7s (flow settings ``tree_leaf_cells``,
``tree_leaf_slew``, ``tree_late_allowance`` and ``clone_gates_by_tile``). W2
isolates the gather's broadcast: each buffer's lanes see a slot's row and
symbol only from a valid slot of the buffer's group parity, and zero
otherwise. ``make equiv-before`` proved the synthesized netlist of the RTL
before W2 (commit c9e2d3b) equal to the RTL with it on ``sbr3`` (EQUIVALENT,
with registers free, in about a minute). A copy of W2 that isolated on the
wrong parity was found NOT-EQUIVALENT at a buffer macro's mask pin after
14 minutes. W3 (delay cells for the pads) and W4 (power recovery sizing) were
not made, because the goals are met without them.

======  =========================  ===========  ===========  ===========
design  step                       window (mW)  run          change
======  =========================  ===========  ===========  ===========
sbr     baseline                   53.012       sbr-base2
sbr     W1, tree database          48.68        t7s          -4.2 (est.)
sbr     W1 and W2, routed          38.051       sbr-w12      -14.96
sbr3    baseline                   77.313       sbr3-base2
sbr3    W1, tree database          66.63        t7           -10.7 (est.)
sbr3    W1 and W2, routed          58.350       sbr3-w12     -18.96
======  =========================  ===========  ===========  ===========

W2 was not laid out alone, so its share is the routed total less W1's
estimate: about 10.8 mW on ``sbr`` and 8.3 mW on ``sbr3``. Logic fell from
16.64 to 9.14 mW on ``sbr`` and from 25.27 to 12.67 mW on ``sbr3``, and the
clock behind the bank gates from 8.06 to 4.24 and from 11.68 to 5.88 mW. On
``sbr3`` the clock before the bank gates fell only from 17.36 to 16.58 mW.
Its leaf trees there, which drive the gates' 5 fF clock pins at the full
clock rate, have 874 cells (10.81 mW) where the baseline's had 632
(11.74 mW), mostly ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``, because
the tree builder made more clusters on the new placement.

========================================  =========  =========
group, W1 and W2 (mW)                     ``sbr``    ``sbr3``
========================================  =========  =========
clock, root to the bank gates             8.73       16.58
bank gates                                1.52       2.50
clock, bank gates to registers            4.24       5.88
registers                                 12.25      17.45
logic                                     9.14       12.67
macros                                    2.15       3.23
total                                     38.05      58.35
========================================  =========  =========

Whole run
---------

Sign-off's goal is on the window. For comparison with the records of 1.x,
``make power-whole-run`` ran the same power check over the whole workload run
from a copy of the configuration without the window. The baselines were
measured the same way on their saved DEFs (runs ``sbr-base2-whole-run`` and
``sbr3-base2-whole-run``, configurations written by the same script with the
baseline's files).

=============  ===========  ===========  ============  ==================
design         1.x record   baseline     revision 2    run
=============  ===========  ===========  ============  ==================
``sbr``        36.676 mW    39.085 mW    28.653 mW     ``sbr-whole-run``
``sbr3``       56.42 mW     55.009 mW    44.044 mW     ``sbr3-whole-run``
=============  ===========  ===========  ============  ==================

The first attempt at these runs and at the release sign-off filled the disk:
each of sign-off's fault runs copies up to 3 GB of the project to /var/tmp,
and old build folders of earlier releases were still on the machine. The
whole-run checks of ``sbr3`` and the ``faults`` check of ``sbr`` failed with
``No space left on device``, and were run again once the old folders were
removed.

Timing and clocks
-----------------

Sign-off's slack, clocks and electrical checks passed on both routed layouts
(``sbr-w12``, ``sbr3-w12``): setup +0.428 ns and hold +0.068 ns on ``sbr``,
setup +0.135 ns and hold +0.064 ns on ``sbr3``. ``make clock-arrival``
against the 1.x references in ``runs/clock-arrival-1x-*.tsv``, on ``sbr-w12``'s
parasitics for ``sbr`` and on the release run's (``signoff-2.0-sbr3``) for
``sbr3``:

==============================  ===========  =========  ============  ==========
slow corner (ns)                ``sbr`` 1.0  ``sbr`` 2  ``sbr3`` 1.1  ``sbr3`` 2
==============================  ===========  =========  ============  ==========
clk_core latest                 2.793        2.812      2.932         2.954
clk_half latest                 2.766        2.724      2.806         2.778
clk_quarter latest              2.945        2.741      2.817         2.785
spread across ratio domains     0.543        0.477      0.517         0.578
clk_core register mean          2.642        2.623      2.753         2.686
clk_core port register mean     2.675        2.638      2.826         2.675
clk_half register mean          2.668        2.630      2.675         2.689
clk_quarter register mean       2.666        2.581      2.718         2.624
clk_quarter port register mean  2.678        2.578      2.735         2.639
==============================  ===========  =========  ============  ==========

The 1.x figures are from the released layouts with sign-off's parasitics,
read with the Liberty that sign-off reads. The project's timing checks read
the kit's copy of the cell Liberty until this revision, which put 1.0's
clk_quarter latest at 2.982 ns.

``sbr3``'s clk_core port registers (280 of them, at the decoder inputs and
``dec_ready``) arrive 0.152 ns before 1.1's, against a tolerance of 0.15 ns.
In 1.1 they sat behind taps that were past their target, 0.07 ns later than
the domain's mean. With the sized trees they come close to the mean. The miss
is open in the pending list. The next attempt holds the taps of port registers
to 1.x's port mean in the balance step, in place of the common target.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 4c96792. Its
builds gave the same final DEFs as the working runs above (md5 6c8bd3cd... on
``sbr``, d839c428... on ``sbr3``). The first pass filled the disk during
``sbr``'s fault runs, as said above, and ended at ``faults``. After the old
folders were removed, ``make DESIGN=sbr3 design-signoff`` and then ``make
DESIGN=sbr design-signoff`` ran again on the same clone with ``--record``:

================  ========================  ==========  ==========  =========
run               verdict                   power (mW)  setup (ns)  hold (ns)
================  ========================  ==========  ==========  =========
signoff-2.0-sbr3  SIGNOFF PASS, 30 checks   58.350      +0.135      +0.064
signoff-2.0-sbr   SIGNOFF PASS, 30 checks   38.051      +0.428      +0.068
================  ========================  ==========  ==========  =========

Slack of ``sbr3`` by mode and corner (setup / hold, ns):

=====  ==================  ==================  ==================
mode   slow                typical             fast
=====  ==================  ==================  ==================
func   +0.135 / +0.213     +1.567 / +0.115     +2.264 / +0.064
shift  +23.613 / +0.213    +25.577 / +0.115    +26.680 / +0.064
=====  ==================  ==================  ==================

lock was N/A in the clone, which has no lock beside it, and record was written
rather than compared. Among the project's checks after the runs, three
failed:

* ``sbr3`` clock arrival, the port-register mean above.
* ``targets`` on both designs could not find the workload's log, because the
  bench runs' log names now carry ``id_revision=2``. The check ends NOT RUN
  in that case, as it must. With the log named on the command line it passed
  on both layouts, and the make rule now finds the new name.
* ``sbr``'s model check: the slow model's setup slack on ``dec_last[0]`` is
  1.100 ns against 1.144 ns in the flat block, 44 ps apart against the check's
  40 ps. The model is the pessimistic side. It is open in the pending list.

The verdict lines of the two runs:

::

   figures: bench_tti_in_cycles=5785 bench_tti_out_cycles=960 synth_cells=1.2
   742e+05 die_area_um2=8.9176e+06 core_area_um2=8.8065e+06 cell_area_um2=2.8
   064e+06 wire_length_um=1.1681e+07 power_mw=58.35 period_ns=6.5104 setup_sl
   ack_ns=0.13548 hold_slack_ns=0.063533 timed_endpoints=1.0269e+05 exception
   s=16 excepted_endpoints=246 max_delays_ns=6.5104
   SIGNOFF PASS sbr3: 30 passed; not applicable: lock, frozen, levels, record
   figures: bench_tti_in_cycles=5784 bench_tti_out_cycles=960 synth_cells=855
   11 die_area_um2=6.0667e+06 core_area_um2=5.9751e+06 cell_area_um2=1.8707e+
   06 wire_length_um=7.4428e+06 power_mw=38.051 period_ns=6.5104 setup_slack_
   ns=0.42756 hold_slack_ns=0.067851 timed_endpoints=69272 exceptions=16 exce
   pted_endpoints=242 max_delays_ns=6.5104
   SIGNOFF PASS sbr: 30 passed; not applicable: lock, frozen, levels, record


CI
--

``.ci/run`` on a clean clone of f0c468f with an empty HOME (``ci-2.0``)
passed in 30 min 22 s, without the ECO that 1.2's CI carried. The
equivalence proofs of both routed netlists ended EQUIVALENT in it.
