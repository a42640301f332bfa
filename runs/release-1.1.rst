Release 1.1
===========

Release 1.1 adds the three-pipeline derivative ``sbr3`` at its locked
outline, with spare cells for metal-only fixes, and keeps release 1.0
(``sbr``) as it was built. It is tagged ``v1.1``.

Spare cells and the layout
--------------------------

The spare stage put 107 groups on the 13 x 9 grid of ``sbr3``'s core
(commit 6420982):

::

  groups 107 on a 13 x 9 grid, pitch 279.6 x 269.2 um
  cells 2889, area 29897.7 um2, 1.04% of the logic's expected area (2434032 um2 now, +18.4% for the tree and repairs)

The 10 tiles left without a group lie inside the macro rows of the second and
third bands (columns 3, 4, 6, 8 and 9 of tile rows 4 and 7). The flow then ran
as for the third pass of the derivative, on the same floorplan and outline,
which the locked goal holds (die 3,657.60 x 2,438.10 um, 8,917,595 um2, under
8,920,000). The layout was built twice, in the working folder and in a clean
clone of 206ab4f, with the same final DEF and views.

=====================  ===============  ===============  ===============
figure                 third pass       with spares      source
                       (0034625)        (6420982)
=====================  ===============  ===============  ===============
placement, clk_core    see sbr3-first   +0.327 ns        flow estimate
ECO, setup slow        +0.448 ns        +0.149 ns        flow extraction
ECO, hold fast         +0.069 ns        +0.106 ns        flow extraction
router DRC             0                0                router
sign-off setup, slow   +0.411 ns        +0.067 ns        sign-off
sign-off hold          +0.070 ns        +0.092 ns        sign-off
utilization            63.1%            63.3% (63.0%     make targets
                                        without spares)
=====================  ===============  ===============  ===============

Setup at the slow corner is 0.34 ns lower than on the third pass. The latest
path moved with the placement around the groups, and we did not look for a
layout that gains it back, since every check passes.

``make DESIGN=sbr3 check-spares`` on the final layout:

::

  spare cells: 2889 in 107 groups, 29897.7 um2, 1.03% of the other standard cells (2888728 um2)
  utilization 63.3% with the spares, 63.0% without
  spare cells: farthest logic placement site 195.7 um from a group, at (1678.1, 2428.7); limit 200 um
  spare check: passed

``make check-floorplan-fails`` refused the damaged copy on all four counts
(one spare unfixed, one input untied, one cell missing, one group removed,
which left a site 264.9 um from a group). On ``sbr`` it refused a copy with one
spare inverter added.

Release 1.0 unchanged
---------------------

``sbr`` was rebuilt in the working folder with the spare stage, the new
settings and the checks in (commit 6420982), and compared with a build of the
tag ``v1.0`` in a clone of its own. The synthesized netlist, every stage's DEF
and the routed netlist have the same checksums:

=======================  ==================================
file                     md5 of both builds
=======================  ==================================
synth/synth.v            3cab42b0407e76e8a08634ebf97279ba
layout/floorplan.def     8f0bc97f304c40e3458146481a52cafa
layout/scan.def          c213242fc7fd6e5fc853732e45e4c641
layout/pdn.def           f42fb6a218d5de3ccdb54772ab89f8da
layout/placed.def        ef334283a2903405713dc8b6e554ba93
layout/stitched.def      06ffc45643a386ca56151a9272b0acbe
layout/cts.def           f9be491bc88c4e74b4cdcae74c339091
layout/routed.def        58c7aaeda496e3db390e9c8a1bde2177
layout/eco.def           e84d0bc2a594061c1a344cdb9d123d2b
layout/final.def         e84d0bc2a594061c1a344cdb9d123d2b
layout/final.v           9b8af2bcb457b9f6eca5a7ba2e744713
=======================  ==================================

The clean clone's build of ``sbr`` gave the same final DEF.

Views and proofs
----------------

``make DESIGN=sbr3 check-model`` passed on the new views, every timed port
within 30 ps of the flat block (``can_ready`` at setup, -30 ps) and every
other interface within 7 ps. ``make DESIGN=sbr3 equiv-final`` merged 237 gate
clones and proved the routed netlist, spare cells included, EQUIVALENT.

Whole sign-off runs from a clean clone
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 206ab4f with
an empty ``build/``. Both flows ran side by side. The first whole run of
``sbr`` was killed by the kernel for memory during drc, while the extra-rule
run shared the machine, so the loop was started again in the same clone with
``-j 4`` (``signoff-sbr-1.1``, 91 minutes), and ``sbr3`` was run after it with
the default cores (``signoff-sbr3-1.1``, 70 minutes). Both runs moved on to
the files of 5076e74 in between, which change no input of sign-off.

::

  SIGNOFF PASS sbr: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS sbr3: 31 passed; not applicable: frozen, levels, record

``sbr``'s figures equal 1.0's (setup +0.22485 ns, hold +0.080518 ns,
36.676 mW), with 5,784 input cycles. Every project check and the model check
passed on both. ``sbr3`` by mode and corner (sign-off's timing tables):

======  ======  ==========  =========
mode    corner  setup (ns)  hold (ns)
======  ======  ==========  =========
func    slow    +0.067      +0.315
func    typ     +1.616      +0.171
func    fast    +2.312      +0.092
shift   slow    +23.892     +0.315
shift   typ     +25.753     +0.171
shift   fast    +26.806     +0.092
======  ======  ==========  =========

Power 56.4 mW on the sustained workload, IR drop 0.090% (1.08 mV) on the
worse rail, die 8,917,595 um2 against the goal of 8,920,000. The checks on
sign-off's parasitics (``make DESIGN=sbr3 checks``, in the same loop):

=============  ==============  ==========
domain         insertion (ns)  spread (ns)
=============  ==============  ==========
clk_core       2.975           0.466
clk_half       2.843           0.401
clk_quarter    2.860           0.386
hclk           2.679           0.019
ratio domains                  0.532
=============  ==============  ==========

::

  cross-domain report: pass
  clock arrival report: pass
  targets: pass
  SCAN SHIFT PASS (16 chains, 1917 shift cycles of 40.0 ns)
  reset X on rtl: pass
  reset X on synth: pass
  reset X on final: pass
  gating count: pass
  SCAN ENABLE PASS
  spare check: passed

Gating is 99.6% with 799 gates, and scan enable has +13.155 ns of setup and
+0.137 ns of hold at 23,986 enables.

The kit's extra DRC rules
-------------------------

``signoff run signoff/sbr3-extra-rules.toml --only drc`` ran on the final
``sbr3`` layout from 05:48 to 08:41 (2 h 53 min), pinned to four CPUs, beside
the other runs of the session. It ended ERROR, not PASS:

::

  ERROR drc          2 of 3 items passed, 10401 s
          error run: klayout exited with -9: ... see .../drc/extra0.log

=========================  ============  =======  =============================
rule group                 time (s)      markers  result
=========================  ============  =======  =============================
main rules, front end      1,792         0        complete
main rules, wells          1,772         0        complete
main rules, back end       1,837         0        complete
extra rules, part 1        1,870         0        complete
extra rules, part 2        4,507         0        complete
extra rules, part 3        4,027         0        complete
extra rules, part 4        7,593         0        complete
extra rules, part 5        2,627         0        complete
extra rules, part 0        (killed)      -        not complete
=========================  ============  =======  =============================

Part 0 (seal ring, pad, device and resistor rules, implant, contact-bar, well
and filler rules) was killed by the kernel for memory after about 2 h 50 min,
while two whole sign-off runs and CI ran beside it, and was not run again.
So no marker was found in what completed, and part 0 of the extra rules is not
checked on ``sbr3``. The same run on ``sbr``'s 1.0 layout was started at the
same time and stopped by hand after 55 minutes to free memory. Its part 1
had finished with no marker, and nothing else of it completed. The release
bars leave the extra rules out at this size.

A second run (``drc-sbr3-extra-rules-2``, ``-j 3``, from 17:03) shared the
machine with ``sbr``'s release run and then CI. Extra parts 1 and 2 finished
again with no marker. Part 0 was killed by the kernel for memory once more at
19:30, after 2 h 8 min at about 6.6 GB, and the run was stopped by hand at
19:33, since it could only end ERROR.

A third run (``drc-sbr3-extra-rules-3``, ``-j 6``, from 19:44) shared the
machine with the last 8 minutes of the CI run above and, from 20:19 to
21:07, with a CI trial. The kit's deck started at 19:58. When this record was written, at
22:40, these parts had finished with no marker:

=========================  ========  =======
rule group                 time (s)  markers
=========================  ========  =======
main rules, front end      1,545     0
main rules, wells          1,283     0
main rules, back end       1,595     0
extra rules, part 1        2,793     0
extra rules, part 2        4,850     0
extra rules, part 4        7,684     0
extra rules, part 5        2,590     0
=========================  ========  =======

Part 0 was still running after 2 h 42 min at a steady 6.6 GB, and part 3 had
run for 55 minutes. The run was then stopped, so it has no verdict, and part 0
of the extra rules is still not checked on ``sbr3``.

The fourth run (``drc-sbr3-extra-rules-4``, ``-j 6``, from 23:57 on 23 December to
01:36 on 24 December, 98 min 30 s) had the machine to itself for its first 75 minutes.
It ran on a later machine of the same kind, which ran the flow about 2.5 times
faster than the one above. ``sbr3`` was first built there from an empty
``build/`` on commit 0ce7a6f (``make DESIGN=sbr3 gds``, 7 min 9 s, with
``sbr``'s build beside it). The sign-off checks of slack, electrical, clocks,
power and IR drop then ran on that build (``sbr3-figures``, 16 min). Their
figures equal those of ``signoff-sbr3-1.1`` to every recorded digit: setup
+0.067267 ns, hold +0.091844 ns, 56.4212 mW and 0.0898% of drop. So this is
the signed-off layout (its final DEF's md5 is
``39344004802e14b107f2ae10749252ff``). A CI trial (below) shared the machine
with part 0 for its last 24 minutes. The run ended in a pass:

::

  PASS  drc          3 of 3 items passed, 5906 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked

=========================  ========  ==================  =======
rule group                 time (s)  peak memory (GB)    markers
=========================  ========  ==================  =======
main rules, front end      736       6.1                 0
main rules, wells          633       2.8                 0
main rules, back end       783       4.7                 0
extra rules, part 0        5,457     7.8                 0
extra rules, part 1        831       2.3                 0
extra rules, part 2        1,629     3.1                 0
extra rules, part 3        1,623     3.9                 0
extra rules, part 4        2,668     5.3                 0
extra rules, part 5        1,068     5.8                 0
=========================  ========  ==================  =======

The times and peaks are the kit's deck's own lines in each log. The deck ran
862 rules, and its every part reports 0 errors. The main and all extra rules
are therefore checked on ``sbr3``'s final layout, with no marker. The density
rules were not run (the layout has filler cells and no metal fill), and the
two kinds of memory macro are the kit's black boxes.

``sbr``'s 1.0 layout was then checked the same way
(``signoff run signoff/sbr-extra-rules.toml --only drc -j 6``,
``drc-sbr-extra-rules-2``, 01:41 to 02:43 on 24 December, 62 min 20 s).
Its build, from the same empty ``build/`` on commit 0ce7a6f, has 1.0's md5
sums for the synthesized netlist, all ten stage DEFs and the routed netlist
(the table above). The partial sign-off run of ``sbr3`` shared the machine
with its first 17 minutes. It passed with no marker:

::

  PASS  drc          3 of 3 items passed, 3735 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked

=========================  ========  ==================  =======
rule group                 time (s)  peak memory (GB)    markers
=========================  ========  ==================  =======
main rules, front end      505       4.2                 0
main rules, wells          378       2.0                 0
main rules, back end       528       3.2                 0
extra rules, part 0        3,406     5.6                 0
extra rules, part 1        562       1.7                 0
extra rules, part 2        1,094     2.1                 0
extra rules, part 3        1,106     2.6                 0
extra rules, part 4        1,753     3.6                 0
extra rules, part 5        692       4.0                 0
=========================  ========  ==================  =======

So the main and extra rules hold on both designs' final layouts. The density
rules were run on neither.

Release runs
------------

``signoff run signoff/sbr3.toml --release`` ran on that build
(``release-sbr3-1.1``, 10:29 to 11:32, 62 minutes):

::

  PASS  faults       4 of 4 items passed, 414 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sbr3: 32 passed; not applicable: frozen, levels

The release left out the extra DRC rules, as it does above 10,000 cells, and
density was not checked.

``sbr``'s release run was made later, from a fresh clone of ced4760 with an
empty ``build/``: ``make DESIGN=sbr gds views`` on CPUs 0 to 6, then
``signoff run signoff/sbr.toml --release -j 4`` pinned to the same CPUs
(``release-sbr-1.1``, 17:15 to 18:43, 88 minutes, with the extra-rule DRC of
``sbr3`` on four other CPUs beside it):

::

  PASS  drc          3 of 3 items passed, 2682 s
  PASS  mutants      2 of 2 items passed, 4708 s
  PASS  faults       4 of 4 items passed, 540 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sbr: 32 passed; not applicable: frozen, levels

Its figures equal 1.0's: setup +0.22485 ns, hold +0.080518 ns, 36.676 mW,
die 6,066,664 um2 (``6.0667e+06``), 85,468 synthesized cells and 68,858 timed
endpoints, with 5,784 input cycles from the colliding workload. The
synthesized netlist, every stage's DEF and the routed netlist of that build
have the md5 sums of the table above (``md5sum -c`` against the v1.0 build).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of 3bd7f4d passed
(exit 0) in 68 min 55 s on a quiet machine, against the 45 minutes that CI
should keep to. Its file times show where the time went on ``sbr3``, which
ended last: the bench 11.7 min, synthesis and the flow 10.8 min, the early
run and the floorplan checks 6.7 min, the routed checks 36 min, gating and
the routed-netlist proof 4.5 min, all one after another. Within the routed
checks, the routing check ran its nine tiles one after another, four
threads each, whatever cores the run was given, from 3 minutes after the
start to the end (33 min).

Commit 376cefc splits the routed checks into two sign-off runs,
``route-wiring`` (the routing check alone) and ``route-timing`` (sdc,
constrained, exceptions, macros, grid and slack), and runs design-test with
parallel jobs. Each design's flow and wiring check stay on CPUs of their own,
the flow with its fixed thread count, and the other targets run beside them
at nice 10 on any CPU. ``.ci/run`` on a clean clone of 376cefc passed (exit
0) in 48 min 11 s. The extra-rule DRC of ``sbr3`` ran beside it at nice 19 on
four CPUs for the first 29 minutes, and again, at nice 5 on CPUs 0 to 6,
from minute 40.

======================================  ==========  ==========
step                                    sbr         sbr3
======================================  ==========  ==========
final layout, from the start            9.9 min     15.9 min
wiring check                            1,372 s     1,929 s
the other routed checks                 1,250 s     1,645 s
bench, coverage and mutants             1,206 s     1,335 s
design's end, from the start            32.8 min    48.2 min
======================================  ==========  ==========

The longest path is ``sbr3``'s flow and then its wiring check, whose nine
tiles take about 3.4 minutes each: 11 minutes of flow on a quiet machine
(the run of 3bd7f4d) and 32 of wiring check make about 43 minutes, which no
parallel schedule can shorten without leaving a check out. Both routed
netlists were proved EQUIVALENT, and the log shows each damaged copy
refused with the message that its target looks for.

CI on the later machine (``ci-1.1-rerun``) was run on a clean clone of
0ce7a6f, whose CI files are those of 376cefc. ``.ci/run`` with an empty
``HOME`` passed (exit 0) in 1,652 s (27.5 min), from 01:12 to 01:40 on
24 December. Part 0 of the extra-rule DRC above ran beside it on one CPU
(7.8 GB) for its first 24 minutes, and nothing else did. Times from the
start, from the file times and each check's own line:

======================================  ==========  ==========
step                                    sbr         sbr3
======================================  ==========  ==========
final layout, from the start            5.5 min     9.1 min
wiring check                            570 s       926 s
the other routed checks                 817 s       1,099 s
bench, coverage and mutants             828 s       966 s
design's end, from the start            19.2 min    27.5 min
======================================  ==========  ==========

The schedule is unchanged. Here ``sbr3``'s other routed checks, which run at
low priority from the final layout on, ended last, 3 minutes after its wiring
check. The routing check on ``sbr3`` works in three strips of the die
at each of three tile sizes, nine runs one after another of four threads,
which took 1 to 1.6 minutes each here, against about 3.4 before. The same
commit took 48 min 11 s on the earlier machine (``ci-1.1-parallel``, with
the extra-rule DRC beside it), so the time is within the 45 minutes on this
machine by its speed, not by a change of the project. On a machine as slow
as the earlier one it would again be over.

A second run on a clean clone of 201f171 (``ci-1.1-rerun-2``, records only
changed since 0ce7a6f), with the machine to itself, passed in 1,650 s
(27.5 min), from 02:58 to 03:25. Both final DEFs had the md5 sums above, and
the routing check took 563 s on ``sbr`` and 964 s on ``sbr3``.
