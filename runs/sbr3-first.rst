Three-pipeline derivative, first passes
=======================================

The derivative ``sbr3`` was built from the released RTL at three pipelines,
through three layout passes and two whole sign-off runs. Each pass ran the
whole flow at eight threads.

Synthesis (``synth-sbr3-first``)
--------------------------------

Commit bd23f0d. 126,929 instances: 126,917 cells, of which 8,173 buffers and
ties, so 118,744 logic cells, 23,184 registers and the 12 macros; 4.75 mm2.
Synthesis estimates slack of +0.04 ns at clk_core on its own layout model.
The two-pipeline netlist of the same commit equals release 1.0's (same
checksum).

Trial trees
-----------

The trunk of ``sbr`` stops at three bands on a channel buffer with nine loads.
The derivative's trunk (one buffer a band side, then strip, column and macro
buffers) was built on the first floorplan and read on global routes before the
rest of the flow ran.

===================  ================================  ========  ========  =========
run                  tree                              clk_core  clk_half  clk_quarter
===================  ================================  ========  ========  =========
tree-sbr3-trial1     one gate a bank                   3.579     2.836     3.253
tree-sbr3-trial2     gates cloned by tile              3.073     2.801     2.823
tree-sbr3-trial3     gates also moved to registers     2.967     2.806     2.895
===================  ================================  ========  ========  =========

Latest register arrival in ns, slow corner, global routes. The tree stage repairs no hold, so its hold figures in ``runs.csv`` are negative. In the first, the
ingest descriptor gate of pipeline 2 drove 80 registers spread over
2.5 x 1.5 mm, and its leaf tree ran 3.9 mm in eight levels. Cloning left the
largest group on a gate that the placer had put by its enable logic, so the
third trial moves every gate to its registers as well.

First pass and first whole sign-off run
---------------------------------------

The first pass (``route-sbr3-first``, flow of commit d54b24a) routed with no
overflow, no DRC and no antenna violation, and the flow's own extraction read
+0.45 ns of setup slack and +0.086 ns of hold. The whole run
``signoff-sbr3-first`` (commit 17d898b on that layout, 39 min 22 s) ended
SIGNOFF FAIL with 29 checks passed and one failed:

::

    FAIL  slack        40 of 42 items passed, 534 s
        fail recovery/func/slow_1p08V_125C: -0.12069 ns (at least 0), rst_core_n to u_clkgen.u_reset_sync.async_chain[1]$_DFF_PN0_/RESET_B
        fail setup/func/slow_1p08V_125C: -0.13492 ns (at least 0), rst_core_n to u_clkgen.u_reset_sync.sync_chain[0]$_DFF_P_/D

The reset synchronizer sat at (1,225, 1,055) um in band 1, 1.4 mm from its
pin, behind seven buffers. Hold was +0.086 ns at the fast corner, power
59.9 mW on the sustained workload, and bench, equivalence, crossings, DRC, LVS,
IR drop and the three faults passed. ``make clock-arrival`` on that run's
parasitics read 3.019 ns at the latest clk_core register, over the 3.0 ns
limit, through a padded tap and a clock buffer that the route stage's timing
repair had added, and a spread of 0.562 ns across the ratio domains.

Second and third passes
-----------------------

The second pass placed the synchronizer under its pin, sized the core with the
measured 20.1%, and let the ECO stage balance taps on extracted wires. The
reset path then had +0.38 ns on the flow's extraction. The ECO found no tap a
pad short, and the core came out at 62.6%. The third pass went back to the
first core, the smallest that holds 63% (commit 0034625).

==================  ==============  ========  ========  ============  ===========
run                 core (um)       setup     hold      cells (um2)   utilization
==================  ==============  ========  ========  ============  ===========
route-sbr3-first    3,634.56 wide   +0.451    +0.086    5,580,345     63.4%
route-sbr3-pass2    3,646.08 wide   +0.196    +0.066    5,546,379     62.6%
route-sbr3-pass3    3,634.56 wide   +0.448    +0.069    5,553,637     63.1%
==================  ==============  ========  ========  ============  ===========

Slack in ns at the ECO stage (flow extraction, slow setup, fast hold). No
pass had overflow, a DRC or antenna violation, or an electrical miss.

Whole sign-off run on the third pass (``signoff-sbr3-pass3``)
-------------------------------------------------------------

Commit 0034625, layout of the third pass, ``signoff run signoff/sbr3.toml
--record`` in 33 min 33 s with the tools' own time-outs (``patience`` was not
needed):

::

    PASS  slack        42 of 42 items passed, 551 s
    PASS  drc          3 of 3 items passed, 1815 s
    PASS  faults       3 of 3 items passed, 178 s
    SIGNOFF PASS sbr3: 30 passed; not applicable: frozen, rebuilt, levels, record

==============  =========  =========  =========  =========
slack (ns)      setup      hold       recovery   removal
==============  =========  =========  =========  =========
func, slow      +0.411     +0.266     +0.527     +0.364
func, typical   +1.647     +0.136     +1.690     +0.190
func, fast      +2.319     +0.070     +2.363     +0.098
shift, slow     +24.58     +0.266     +23.55     +0.364
shift, typical  +26.27     +0.136     +25.45     +0.190
shift, fast     +27.16     +0.070     +26.49     +0.098
==============  =========  =========  =========  =========

Power on the sustained workload was 56.3 mW at the typical corner, the worse
rail dropped 0.092%, no pin was over its slew, capacitance or fanout limit,
and the bench gave 5,783 and 960 cycles (the bench of that commit, whose
measured fetches did not yet collide). The run held the three faults of that
commit; the phase fault came later with the bench that catches it.

Project checks on the third pass
--------------------------------

``make DESIGN=sbr3 checks`` on the same layout with sign-off's parasitics, and
``make DESIGN=sbr3 early check-floorplan-fails gate-clones-fails``:

=====================================  ==========================================
check                                  figure
=====================================  ==========================================
cross-domain timing                    pass, hold clk_core to clk_quarter +0.069
                                       ns and to clk_half +0.087 ns at the fast
                                       corner
clock arrival                          pass, insertion 2.926 ns (clk_core),
                                       spread 0.482 ns across the ratio domains
targets                                pass, utilization 63.1%, aspect 1.500
scan shift                             pass, 16 chains, 1,917 cycles at 40 ns
reset simulation                       pass on the RTL, synthesized and routed
                                       netlists
gating                                 pass, 99.6% gated (808 gates in the
                                       routed netlist, 562 before cloning)
scan enable                            pass, setup +13.02 ns, hold +0.084 ns
floorplan                              pass, every region under 65%
early run                              pass (lock, sdc, constrained, exceptions)
damaged floorplans, gate clone         each refused
=====================================  ==========================================

``make DESIGN=sbr3 views`` built the abstract, both timing models and the
hand-off SDC from the third pass, and ``make DESIGN=sbr3 check-model`` passed:
every timed port of the models is within 40 ps of the flat block, the largest
difference being 32 ps on ``can_ready`` setup. The views of ``sbr3`` are not
committed.

The routed netlist was first given to the equivalence proof with its gate
clones in. On the first layout the search ended with no answer after 1,553 s,
with 285 registers (the clones, which are latches to the proof) without a
partner. The clone check now merges each clone into its gate before the proof
(246 clones on the third pass, each the gate's cell with its inputs from the
gate's nets), and the merged netlist was proved EQUIVALENT in about a minute.
Two other job settings, tried for 13 minutes each, had not answered and were
stopped.

Release 1.0 after these changes
-------------------------------

With the build selected by ``DESIGN``, the define hook in ``sbr_top``, the
derivative's flow settings and the new bench in, ``sbr`` was rebuilt in a
second build folder. The synthesized netlist and every stage's DEF up to the
routed netlist and final DEF have the same checksums as the release build. A
whole run ``signoff run signoff/sbr.toml --record`` (commit 9a13a96, 23 min
7 s) gave SIGNOFF PASS with 31 checks, four faults caught, setup +0.225 ns and
hold +0.081 ns as released, and 36.7 mW. Only the bench figures moved, because
its measured fetches now collide: tti_in_cycles is 5,784 instead of 5,783.

CI with both designs
--------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of commit 57e7b9c passed
in 37 min 50 s, sbr on CPUs 0 to 6 (24 minutes) and sbr3 on CPUs 7 to 14
(about 38 minutes). The bench check read 5,784 cycles on sbr and 5,785 on
sbr3, with 960 out on both. Both routed netlists were proved EQUIVALENT, sbr3's
after its 246 gate clones were checked and merged, and every damaged input was
refused.

Whole run with the new bench (``signoff-sbr3-head``)
----------------------------------------------------

The same layout was signed off again from commit 8f94034, which holds the
bench whose measured fetches collide and the fourth fault. Pinned to CPUs 0
to 6 beside CI, ``signoff run signoff/sbr3.toml --record`` took 55 min 53 s
and ended SIGNOFF PASS with 30 checks, four of four faults caught, bench
5,785 and 960 cycles, power 56.3 mW, and setup and hold as above.
