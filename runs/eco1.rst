Metal-only ECO 1 on sbr3
========================

ECO 1 changes release 1.1 of ``sbr3`` in the metal and via layers alone. A
TTI flagged long, short or bad context now carries ``can_tag`` = 0 on all of
its beats, and ID reads 0x5342_5213 (revision 1). The start is 1.1's final
database as ``make DESIGN=sbr3`` rebuilds it from the frozen RTL and scripts
(final DEF md5 39344004802e14b107f2ae10749252ff), and everything of the ECO
builds with ``make DESIGN=sbr3-eco1`` under ``build/sbr3-eco1``.

The fix in the layout
---------------------

Tag of a flagged TTI. Each of the 24 ``can_tag`` registers gets a MUX2 in
front of its D pin: S on the flag, A0 on the register's old D net (the
``out_tag`` half select) and A1 left on its tie-low. The flag is the net on
the ``squash`` register's D pin, never its output, which holds the previous
TTI's flag and has no reset. That net already drives the ``squash`` register,
and eight selects would take it to nine loads, so one spare ``buf_4`` from the
group nearest the flag's driver carries it to the eight selects. The flag leg
gains two cell stages (buffer and MUX2) and the tag leg one.

Revision in ID. ``ahb_hrdata[9]`` is 1 in ID alone, and its D is a NAND2 of
the core read data term and an active-low ID read term (``_016992_``, the
input whose cone holds no ``u_core.read_data`` register). Bit 4 becomes its
old D or the ID read: an A21OI of the inverted old D and ``_016992_``, with B1
left on its tie-low, from the group nearest ``ahb_hrdata[4]``. The old D path
gains two stages and the ID read one.

Every net and cell is found by query on the start database
(``flow/metal_eco_plan.tcl``): registers by their RTL names, nets by the pins
on them, groups by their coordinates. The flags of the three pipelines come
from the ingest, up to 4 mm from the ``can_tag`` registers, which lie
together near the east edge with their ``out_tag`` drivers. So the flag's
slew binds, where each tag leg has one load and over 4 ns of slack. A bit
takes the free MUX2 nearest its flag buffer within a window of whole group
pitches round all tag drivers and registers, the smallest (from two pitches)
that holds a MUX2 for every bit, and the pipeline whose flag runs farthest
chooses first.

The plan is then routed as a trial with every other net held. A spare that
the router cannot reach without moving a held wire leaves a violation, and is
passed over in a new plan. On the first trial the output of
``spare_x11_y05_21`` beside ``spare_x11_y05_22`` kept a Metal1 spacing
violation, because the wire of ``_058282_`` crosses the group there. Both were
passed over, the window grew from two pitches to three, and the second trial
routed clean.

Slack before the ECO
--------------------

Sign-off's slow-corner slack on the 1.1 layout, read with sign-off's
parasitics (``sbr3-1.1-slack``: ``signoff run signoff/sbr3.toml --only slack``
on the rebuilt 1.1 layout) by ``make DESIGN=sbr3-eco1 eco-legs``:

=========================  ==============  ==========================================
leg                        slack (ns)      start, worst path
=========================  ==============  ==========================================
tag legs, pipeline 0       +4.198 (b5)     ``descriptor[27]``
tag legs, pipeline 1       +3.978 (b7)     ``descriptor[29]``
tag legs, pipeline 2       +4.111 (b4)     ``descriptor[26]``
flag, pipeline 0           +4.221          ``descriptor[161]``, to ``squash``
flag, pipeline 1           +4.170          ``descriptor[161]``, to ``squash``
flag, pipeline 2           +3.860          ``descriptor[161]``, to ``squash``
AHB ports to bit 4         +3.207          ``ahb_htrans[1]``
AHB ports to bit 9 (ID)    +2.859          ``ahb_haddr[12]``
worst path                 +0.067          ``u_ctx.memory_address[2]`` to ``A_ADDR[2]``
=========================  ==============  ==========================================

The register-to-register figures equal sign-off's own per-endpoint slack of
the same run to the picosecond. The two port paths read 5 ps under sign-off's
(+3.212 and +2.864), because the session reads the port budgets from its own
arrivals.

The worst setup path is 1.1's +0.067 ns from ``u_ctx.memory_address[2]`` to
the context macro's ``A_ADDR[2]``, far from every net of the plan. The tag and
flag legs have over 3.8 ns, and the ID path over 2.8 ns.

Slack after the ECO
-------------------

``make DESIGN=sbr3-eco1 eco-legs`` within ``release-1.2-eco``, on sign-off's
slow parasitics of 1.1 (``release-1.2-build``) and of the ECO:

=========================  ==============  ==============  ========================
leg                        before (ns)     after (ns)      worst after
=========================  ==============  ==============  ========================
tag legs, pipeline 0       +4.198          +2.585          b7
tag legs, pipeline 1       +3.978          +2.584          b4
tag legs, pipeline 2       +4.111          +1.752          b0
flag, pipeline 0           +4.221          +1.991          to ``can_tag``
flag, pipeline 1           +4.170          +2.186          to ``can_tag``
flag, pipeline 2           +3.860          +0.865          to ``can_tag``
flag to ``squash``, worst  +3.860          +3.553          pipeline 2
AHB ports to bit 4 (ID)    +3.207          +2.623          ``ahb_haddr``
AHB ports to bit 9 (ID)    +2.859          +2.751          ``ahb_haddr``
1.1's worst path           +0.067          +0.067          ``A_ADDR[2]``
=========================  ==============  ==============  ========================

Pipeline 2's flag, which runs from the ingest in the south-west to the MUX2
groups, binds among the new legs at +0.865 ns. The worst path of the design
is still 1.1's, now +0.0670 ns (+0.0673 before), and hold on the new legs
only grew. The full table is ``build/sbr3-eco1/checks/legs.rst`` of the run.

The plan
--------

``eco/sbr3-eco1/plan.tsv`` is the plan, written by ``make DESIGN=sbr3-eco1
eco-plan`` from the start database and committed before the ECO ran. The ECO
stage derives it again and stops if the two differ. The tables below are
written from it by ``python3 scripts/eco_plan_tables.py
eco/sbr3-eco1/plan.tsv``. The ECO uses 29 spares: 24 ``mux2_2``, three
``buf_4``, one ``inv_2`` and one ``a21oi_1``.

================  =======  =============  =======  =======
spare             cell     group          x (um)   y (um)
================  =======  =============  =======  =======
spare_x04_y01_23  buf_4    spare_x04_y01  1267.68  315.63
spare_x06_y06_23  buf_4    spare_x06_y06  1826.88  1759.59
spare_x06_y08_00  inv_2    spare_x06_y08  1815.36  2292.57
spare_x06_y08_14  a21oi_1  spare_x06_y08  1821.36  2296.35
spare_x08_y05_23  buf_4    spare_x08_y05  2386.08  1498.77
spare_x09_y05_21  mux2_2   spare_x09_y05  2655.60  1498.77
spare_x09_y05_22  mux2_2   spare_x09_y05  2660.88  1498.77
spare_x09_y06_21  mux2_2   spare_x09_y06  2655.60  1759.59
spare_x09_y06_22  mux2_2   spare_x09_y06  2660.88  1759.59
spare_x09_y08_21  mux2_2   spare_x09_y08  2655.60  2300.13
spare_x09_y08_22  mux2_2   spare_x09_y08  2660.88  2300.13
spare_x10_y04_21  mux2_2   spare_x10_y04  2959.92  1222.83
spare_x10_y04_22  mux2_2   spare_x10_y04  2965.20  1222.83
spare_x10_y05_21  mux2_2   spare_x10_y05  2935.44  1498.77
spare_x10_y05_22  mux2_2   spare_x10_y05  2940.72  1498.77
spare_x10_y06_21  mux2_2   spare_x10_y06  2935.44  1759.59
spare_x10_y06_22  mux2_2   spare_x10_y06  2940.72  1759.59
spare_x10_y07_21  mux2_2   spare_x10_y07  2959.92  2031.75
spare_x10_y07_22  mux2_2   spare_x10_y07  2965.20  2031.75
spare_x10_y08_21  mux2_2   spare_x10_y08  2935.44  2285.01
spare_x10_y08_22  mux2_2   spare_x10_y08  2940.72  2285.01
spare_x11_y04_21  mux2_2   spare_x11_y04  3214.80  1222.83
spare_x11_y04_22  mux2_2   spare_x11_y04  3220.08  1222.83
spare_x11_y06_21  mux2_2   spare_x11_y06  3214.80  1759.59
spare_x11_y06_22  mux2_2   spare_x11_y06  3220.08  1759.59
spare_x11_y07_21  mux2_2   spare_x11_y07  3214.80  2031.75
spare_x11_y07_22  mux2_2   spare_x11_y07  3220.08  2031.75
spare_x12_y05_21  mux2_2   spare_x12_y05  3494.64  1491.21
spare_x12_y05_22  mux2_2   spare_x12_y05  3499.92  1491.21
================  =======  =============  =======  =======

====================================================  ===  ======================  ==================
instance                                              pin  leaves                  joins
====================================================  ===  ======================  ==================
``spare_x06_y06_23``                                  A    ``spare_x06_y06_tie5``  ``net79585``
``spare_x06_y06_23``                                  X    open                    ``eco1_flag_p0``
``spare_x10_y05_22``                                  S    ``spare_x10_y05_tie4``  ``eco1_flag_p0``
``spare_x10_y05_22``                                  A0   ``spare_x10_y05_tie4``  ``_036046_``
``spare_x10_y05_22``                                  X    open                    ``eco1_tag_p0_b0``
``gen_pipe[0].u_pipe.u_spread.can_tag[0]$_DFF_PP0_``  D    ``_036046_``            ``eco1_tag_p0_b0``
``spare_x11_y06_21``                                  S    ``spare_x11_y06_tie4``  ``eco1_flag_p0``
``spare_x11_y06_21``                                  A0   ``spare_x11_y06_tie4``  ``_016933_``
``spare_x11_y06_21``                                  X    open                    ``eco1_tag_p0_b1``
``gen_pipe[0].u_pipe.u_spread.can_tag[1]$_DFF_PP0_``  D    ``_016933_``            ``eco1_tag_p0_b1``
``spare_x10_y06_22``                                  S    ``spare_x10_y06_tie4``  ``eco1_flag_p0``
``spare_x10_y06_22``                                  A0   ``spare_x10_y06_tie4``  ``_023387_``
``spare_x10_y06_22``                                  X    open                    ``eco1_tag_p0_b2``
``gen_pipe[0].u_pipe.u_spread.can_tag[2]$_DFF_PP0_``  D    ``_023387_``            ``eco1_tag_p0_b2``
``spare_x11_y06_22``                                  S    ``spare_x11_y06_tie4``  ``eco1_flag_p0``
``spare_x11_y06_22``                                  A0   ``spare_x11_y06_tie4``  ``_016935_``
``spare_x11_y06_22``                                  X    open                    ``eco1_tag_p0_b3``
``gen_pipe[0].u_pipe.u_spread.can_tag[3]$_DFF_PP0_``  D    ``_016935_``            ``eco1_tag_p0_b3``
``spare_x10_y06_21``                                  S    ``spare_x10_y06_tie4``  ``eco1_flag_p0``
``spare_x10_y06_21``                                  A0   ``spare_x10_y06_tie4``  ``_023373_``
``spare_x10_y06_21``                                  X    open                    ``eco1_tag_p0_b4``
``gen_pipe[0].u_pipe.u_spread.can_tag[4]$_DFF_PP0_``  D    ``_023373_``            ``eco1_tag_p0_b4``
``spare_x10_y07_21``                                  S    ``spare_x10_y07_tie4``  ``eco1_flag_p0``
``spare_x10_y07_21``                                  A0   ``spare_x10_y07_tie4``  ``_023393_``
``spare_x10_y07_21``                                  X    open                    ``eco1_tag_p0_b5``
``gen_pipe[0].u_pipe.u_spread.can_tag[5]$_DFF_PP0_``  D    ``_023393_``            ``eco1_tag_p0_b5``
``spare_x09_y08_21``                                  S    ``spare_x09_y08_tie4``  ``eco1_flag_p0``
``spare_x09_y08_21``                                  A0   ``spare_x09_y08_tie4``  ``_016937_``
``spare_x09_y08_21``                                  X    open                    ``eco1_tag_p0_b6``
``gen_pipe[0].u_pipe.u_spread.can_tag[6]$_DFF_PP0_``  D    ``_016937_``            ``eco1_tag_p0_b6``
``spare_x09_y08_22``                                  S    ``spare_x09_y08_tie4``  ``eco1_flag_p0``
``spare_x09_y08_22``                                  A0   ``spare_x09_y08_tie4``  ``_023391_``
``spare_x09_y08_22``                                  X    open                    ``eco1_tag_p0_b7``
``gen_pipe[0].u_pipe.u_spread.can_tag[7]$_DFF_PP0_``  D    ``_023391_``            ``eco1_tag_p0_b7``
``spare_x08_y05_23``                                  A    ``spare_x08_y05_tie5``  ``net79835``
``spare_x08_y05_23``                                  X    open                    ``eco1_flag_p1``
``spare_x12_y05_21``                                  S    ``spare_x12_y05_tie4``  ``eco1_flag_p1``
``spare_x12_y05_21``                                  A0   ``spare_x12_y05_tie4``  ``_019030_``
``spare_x12_y05_21``                                  X    open                    ``eco1_tag_p1_b0``
``gen_pipe[1].u_pipe.u_spread.can_tag[0]$_DFF_PP0_``  D    ``_019030_``            ``eco1_tag_p1_b0``
``spare_x11_y07_22``                                  S    ``spare_x11_y07_tie4``  ``eco1_flag_p1``
``spare_x11_y07_22``                                  A0   ``spare_x11_y07_tie4``  ``_016946_``
``spare_x11_y07_22``                                  X    open                    ``eco1_tag_p1_b1``
``gen_pipe[1].u_pipe.u_spread.can_tag[1]$_DFF_PP0_``  D    ``_016946_``            ``eco1_tag_p1_b1``
``spare_x12_y05_22``                                  S    ``spare_x12_y05_tie4``  ``eco1_flag_p1``
``spare_x12_y05_22``                                  A0   ``spare_x12_y05_tie4``  ``_019032_``
``spare_x12_y05_22``                                  X    open                    ``eco1_tag_p1_b2``
``gen_pipe[1].u_pipe.u_spread.can_tag[2]$_DFF_PP0_``  D    ``_019032_``            ``eco1_tag_p1_b2``
``spare_x11_y07_21``                                  S    ``spare_x11_y07_tie4``  ``eco1_flag_p1``
``spare_x11_y07_21``                                  A0   ``spare_x11_y07_tie4``  ``_016948_``
``spare_x11_y07_21``                                  X    open                    ``eco1_tag_p1_b3``
``gen_pipe[1].u_pipe.u_spread.can_tag[3]$_DFF_PP0_``  D    ``_016948_``            ``eco1_tag_p1_b3``
``spare_x11_y04_22``                                  S    ``spare_x11_y04_tie4``  ``eco1_flag_p1``
``spare_x11_y04_22``                                  A0   ``spare_x11_y04_tie4``  ``_019034_``
``spare_x11_y04_22``                                  X    open                    ``eco1_tag_p1_b4``
``gen_pipe[1].u_pipe.u_spread.can_tag[4]$_DFF_PP0_``  D    ``_019034_``            ``eco1_tag_p1_b4``
``spare_x10_y08_21``                                  S    ``spare_x10_y08_tie4``  ``eco1_flag_p1``
``spare_x10_y08_21``                                  A0   ``spare_x10_y08_tie4``  ``_019036_``
``spare_x10_y08_21``                                  X    open                    ``eco1_tag_p1_b5``
``gen_pipe[1].u_pipe.u_spread.can_tag[5]$_DFF_PP0_``  D    ``_019036_``            ``eco1_tag_p1_b5``
``spare_x10_y07_22``                                  S    ``spare_x10_y07_tie4``  ``eco1_flag_p1``
``spare_x10_y07_22``                                  A0   ``spare_x10_y07_tie4``  ``_016949_``
``spare_x10_y07_22``                                  X    open                    ``eco1_tag_p1_b6``
``gen_pipe[1].u_pipe.u_spread.can_tag[6]$_DFF_PP0_``  D    ``_016949_``            ``eco1_tag_p1_b6``
``spare_x10_y08_22``                                  S    ``spare_x10_y08_tie4``  ``eco1_flag_p1``
``spare_x10_y08_22``                                  A0   ``spare_x10_y08_tie4``  ``_019038_``
``spare_x10_y08_22``                                  X    open                    ``eco1_tag_p1_b7``
``gen_pipe[1].u_pipe.u_spread.can_tag[7]$_DFF_PP0_``  D    ``_019038_``            ``eco1_tag_p1_b7``
``spare_x04_y01_23``                                  A    ``spare_x04_y01_tie5``  ``_017183_``
``spare_x04_y01_23``                                  X    open                    ``eco1_flag_p2``
``spare_x09_y06_22``                                  S    ``spare_x09_y06_tie4``  ``eco1_flag_p2``
``spare_x09_y06_22``                                  A0   ``spare_x09_y06_tie4``  ``net79825``
``spare_x09_y06_22``                                  X    open                    ``eco1_tag_p2_b0``
``gen_pipe[2].u_pipe.u_spread.can_tag[0]$_DFF_PP0_``  D    ``net79825``            ``eco1_tag_p2_b0``
``spare_x09_y06_21``                                  S    ``spare_x09_y06_tie4``  ``eco1_flag_p2``
``spare_x09_y06_21``                                  A0   ``spare_x09_y06_tie4``  ``_017175_``
``spare_x09_y06_21``                                  X    open                    ``eco1_tag_p2_b1``
``gen_pipe[2].u_pipe.u_spread.can_tag[1]$_DFF_PP0_``  D    ``_017175_``            ``eco1_tag_p2_b1``
``spare_x11_y04_21``                                  S    ``spare_x11_y04_tie4``  ``eco1_flag_p2``
``spare_x11_y04_21``                                  A0   ``spare_x11_y04_tie4``  ``net79804``
``spare_x11_y04_21``                                  X    open                    ``eco1_tag_p2_b2``
``gen_pipe[2].u_pipe.u_spread.can_tag[2]$_DFF_PP0_``  D    ``net79804``            ``eco1_tag_p2_b2``
``spare_x09_y05_21``                                  S    ``spare_x09_y05_tie4``  ``eco1_flag_p2``
``spare_x09_y05_21``                                  A0   ``spare_x09_y05_tie4``  ``_017176_``
``spare_x09_y05_21``                                  X    open                    ``eco1_tag_p2_b3``
``gen_pipe[2].u_pipe.u_spread.can_tag[3]$_DFF_PP0_``  D    ``_017176_``            ``eco1_tag_p2_b3``
``spare_x10_y04_21``                                  S    ``spare_x10_y04_tie4``  ``eco1_flag_p2``
``spare_x10_y04_21``                                  A0   ``spare_x10_y04_tie4``  ``net79817``
``spare_x10_y04_21``                                  X    open                    ``eco1_tag_p2_b4``
``gen_pipe[2].u_pipe.u_spread.can_tag[4]$_DFF_PP0_``  D    ``net79817``            ``eco1_tag_p2_b4``
``spare_x09_y05_22``                                  S    ``spare_x09_y05_tie4``  ``eco1_flag_p2``
``spare_x09_y05_22``                                  A0   ``spare_x09_y05_tie4``  ``net79851``
``spare_x09_y05_22``                                  X    open                    ``eco1_tag_p2_b5``
``gen_pipe[2].u_pipe.u_spread.can_tag[5]$_DFF_PP0_``  D    ``net79851``            ``eco1_tag_p2_b5``
``spare_x10_y04_22``                                  S    ``spare_x10_y04_tie4``  ``eco1_flag_p2``
``spare_x10_y04_22``                                  A0   ``spare_x10_y04_tie4``  ``net79809``
``spare_x10_y04_22``                                  X    open                    ``eco1_tag_p2_b6``
``gen_pipe[2].u_pipe.u_spread.can_tag[6]$_DFF_PP0_``  D    ``net79809``            ``eco1_tag_p2_b6``
``spare_x10_y05_21``                                  S    ``spare_x10_y05_tie4``  ``eco1_flag_p2``
``spare_x10_y05_21``                                  A0   ``spare_x10_y05_tie4``  ``_028529_``
``spare_x10_y05_21``                                  X    open                    ``eco1_tag_p2_b7``
``gen_pipe[2].u_pipe.u_spread.can_tag[7]$_DFF_PP0_``  D    ``_028529_``            ``eco1_tag_p2_b7``
``spare_x06_y08_00``                                  A    ``spare_x06_y08_tie0``  ``net77401``
``spare_x06_y08_00``                                  Y    open                    ``eco1_id_bit4_n``
``spare_x06_y08_14``                                  A1   ``spare_x06_y08_tie2``  ``eco1_id_bit4_n``
``spare_x06_y08_14``                                  A2   ``spare_x06_y08_tie2``  ``_016992_``
``spare_x06_y08_14``                                  Y    open                    ``eco1_id_bit4``
``u_ahb.ahb_hrdata[4]$_DFF_P_``                       D    ``net77401``            ``eco1_id_bit4``
====================================================  ===  ======================  ==================

75 nets are routed again:

- ``_016933_``
- ``_016935_``
- ``_016937_``
- ``_016946_``
- ``_016948_``
- ``_016949_``
- ``_016992_``
- ``_017175_``
- ``_017176_``
- ``_017183_``
- ``_019030_``
- ``_019032_``
- ``_019034_``
- ``_019036_``
- ``_019038_``
- ``_023373_``
- ``_023387_``
- ``_023391_``
- ``_023393_``
- ``_028529_``
- ``_036046_``
- ``eco1_flag_p0``
- ``eco1_flag_p1``
- ``eco1_flag_p2``
- ``eco1_id_bit4``
- ``eco1_id_bit4_n``
- ``eco1_tag_p0_b0``
- ``eco1_tag_p0_b1``
- ``eco1_tag_p0_b2``
- ``eco1_tag_p0_b3``
- ``eco1_tag_p0_b4``
- ``eco1_tag_p0_b5``
- ``eco1_tag_p0_b6``
- ``eco1_tag_p0_b7``
- ``eco1_tag_p1_b0``
- ``eco1_tag_p1_b1``
- ``eco1_tag_p1_b2``
- ``eco1_tag_p1_b3``
- ``eco1_tag_p1_b4``
- ``eco1_tag_p1_b5``
- ``eco1_tag_p1_b6``
- ``eco1_tag_p1_b7``
- ``eco1_tag_p2_b0``
- ``eco1_tag_p2_b1``
- ``eco1_tag_p2_b2``
- ``eco1_tag_p2_b3``
- ``eco1_tag_p2_b4``
- ``eco1_tag_p2_b5``
- ``eco1_tag_p2_b6``
- ``eco1_tag_p2_b7``
- ``net77401``
- ``net79585``
- ``net79804``
- ``net79809``
- ``net79817``
- ``net79825``
- ``net79835``
- ``net79851``
- ``spare_x04_y01_tie5``
- ``spare_x06_y06_tie5``
- ``spare_x06_y08_tie0``
- ``spare_x06_y08_tie2``
- ``spare_x08_y05_tie5``
- ``spare_x09_y05_tie4``
- ``spare_x09_y06_tie4``
- ``spare_x09_y08_tie4``
- ``spare_x10_y04_tie4``
- ``spare_x10_y05_tie4``
- ``spare_x10_y06_tie4``
- ``spare_x10_y07_tie4``
- ``spare_x10_y08_tie4``
- ``spare_x11_y04_tie4``
- ``spare_x11_y06_tie4``
- ``spare_x11_y07_tie4``
- ``spare_x12_y05_tie4``

Passed over after a trial route: spare_x11_y05_21, Metal Spacing on Metal1 at (3217.59, 1490.89).

Passed over after a trial route: spare_x11_y05_22, Metal Spacing on Metal1 at (3217.59, 1490.89).

The ECO run
-----------

``make signoff`` ran on a clean clone of 3df1115 (run ``release-1.2-build``):
``sbr`` and ``sbr3`` were built side by side and each gave SIGNOFF PASS, 30
checks, with 1.0's final DEF (md5 e84d0bc2a594061c1a344cdb9d123d2b) and 1.1's
(39344004802e14b107f2ae10749252ff). Their project checks passed. The ECO's
sign-off in that run stopped without the patched netlist and with 13 bench
runs against sign-off's twelve. After dee9f07 fixed both, ``make signoff
SIGNOFF_DESIGNS=sbr3-eco1 SIGNOFF_FLAGS=--record`` on the same clone
(``release-1.2-eco``) built the ECO and signed it off.

The ECO stage derived the plan again, found it equal to the committed one,
and routed its 75 nets with 161,915 other nets held. The router left no
violation and no antenna violation. Global routing bridged 13 nets for
antennas in metal, and no cell was added. The final DEF has md5
9873c70745558c5a51c401406aa81bd9 in the clean clone and in the working
build. The router's own extraction, before and after:

============  ======  =============  =============
clock         corner  setup before   setup after
============  ======  =============  =============
clk_core      slow    +0.149 ns      +0.149 ns
hclk          slow    +2.759 ns      +2.608 ns
clk_quarter   slow    +1.267 ns      +0.920 ns
clk_half      slow    +0.297 ns      +0.296 ns
============  ======  =============  =============

Hold did not change at any corner by more than 0.2 ps. The router's
extraction reads one pin over its capacitance limit, ``rebuffer5130/Y`` at
0.300 pF, a neighbour of an ECO wire. Sign-off's extraction finds no pin over.

Sign-off
--------

``release-1.2-eco``: SIGNOFF PASS, 30 checks, in 27.5 minutes. ``lock`` was
not applicable in the clone, which has no lock beside it, and the release run
below ran it. The figures, beside 1.1's (``signoff-sbr3-1.1``):

===================================  ==============================  ==============================
figure                               1.1                             ECO 1
===================================  ==============================  ==============================
setup, func, slow                    +0.067 ns                       +0.067 ns
setup, func, typical                 +1.616 ns                       +1.615 ns
setup, func, fast                    +2.312 ns                       +2.306 ns
hold, func, slow                     +0.315 ns                       +0.315 ns
hold, func, typical                  +0.171 ns                       +0.171 ns
hold, func, fast                     +0.092 ns                       +0.092 ns
setup, shift, slow / typical / fast  +23.892 / +25.753 / +26.806 ns  +23.869 / +25.739 / +26.798 ns
hold, shift, slow / typical / fast   +0.315 / +0.171 / +0.092 ns     +0.315 / +0.171 / +0.092 ns
power, sustained workload            56.42 mW                        56.43 mW
static IR drop                       0.090% (1.078 mV)               0.090% (1.078 mV)
synthesized cells                    126,917                         128,238
===================================  ==============================  ==============================

The frozen figures are cells added, removed, resized and moved 0 each, and 75
nets rerouted against the plan's 75. The frozen check passed all 11 items:
ports, pins, pin order, outline, placement, base layers, clock tree and the
four layers above the signal stack. Equivalence of the ECO netlist with the
patched RTL's netlist, the RTL check, the netlist bench (24 runs) and the
mutants (100%, 95% in control logic) passed. DRC and LVS passed with no
marker.

Project checks
--------------

``make DESIGN=sbr3-eco1 checks`` and the ECO's own checks ran within
``release-1.2-eco`` on sign-off's parasitics of the ECO layout:

- Cross-domain timing, targets and scan enable passed. Scan shift passed
  through all 16 chains (1,917 shift cycles), and the four-state reset
  simulation passed on the patched RTL, its netlist and the ECO netlist.
  The gating count passed (99.7%, 100.0% and 99.1% of the registers with an
  enable, as 1.1).
- Clock arrival, against 1.1's on the same clone:

  ============  =========================  =========================
  domain        1.1 insertion / spread     ECO insertion / spread
  ============  =========================  =========================
  clk_core      2.975 / 0.466 ns           2.975 / 0.466 ns
  clk_half      2.843 / 0.401 ns           2.846 / 0.404 ns
  clk_quarter   2.860 / 0.386 ns           2.860 / 0.386 ns
  hclk          2.679 / 0.019 ns           2.679 / 0.019 ns
  ratio domains 0.532 ns                   0.532 ns
  ============  =========================  =========================

  No clock wire changed (the frozen clock tree and the rerouted nets show
  it), so the 3 ps on ``clk_half`` is coupling from ECO wires beside its
  leaves.
- The spare check against the plan passed: the 29 listed spares are
  connected as planned, every other spare is tied and open, and 2,860 spares
  are left (190 ``mux2_2``, 104 ``buf_4``, 106 ``a21oi_1``, 427 ``inv_2``).
- The model check passed on the ECO's views: every timed port within 40 ps
  of the flat block.
- The spare check failed on its damaged copy, as it must, with these lines::

    FAIL: planned pin spare_x04_y01_23/A is on spare_x04_y01_tie5, not on its planned net _017183_
    FAIL: spare output spare_x00_y00_00/Y drives _129095_/A1

- The mask-layer XOR of the ECO's GDS against 1.1's (``make base-layers``,
  350 s, 1.7 GB) compared 34 layers: no base layer differs, and the nine
  drawing layers Metal1 to Metal5 and Via1 to Via4 do. On a copy with one
  ``inv_1`` moved by 2.4 um it failed on Activ, GatPoly, Cont, pSD and NWell.

Views
-----

``make DESIGN=sbr3-eco1 views`` gives an abstract byte for byte equal to
1.1's ``views/sbr3/sbr_top.lef``, which the configuration holds it to. The
timing models differ: 322 of 686 pins at the slow corner have a figure that
moved by more than 0.5 ps, the most the AHB control inputs (``ahb_hready``,
``ahb_hsel``, ``ahb_hwrite``, ``ahb_htrans[1]``, 0.51 ns), which now reach
the ID read term of bit 4. Both models are committed under
``views/sbr3-eco1/`` and held to a fresh build.

Release runs and CI
-------------------

- ``release-sbr3-eco1``: ``signoff run signoff/sbr3-eco1.toml --release`` in
  the working checkout, on the layout of ``release-1.2-eco`` (same final DEF
  md5), 31 min 51 s: SIGNOFF PASS, 32 checks, the lock and the record
  included.
- ``ci-1.2``: ``.ci/run`` with an empty HOME on a clean clone of dee9f07
  passed in 29 min 45 s. ``sbr3``'s final layout came at 10 minutes, the ECO
  stage took 1.5 minutes after it, and the ECO's bench, frozen check and
  slack passed beside ``sbr3``'s routed checks. The project checks of
  ``release-1.2-eco`` ran on light single-thread sessions beside it.

The lines of ``release-sbr3-eco1``, its figures line cut::

  PASS  lock         1 of 1 items passed, 2 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  placement    3 of 3 items passed, 76 s
  PASS  structure    7 of 7 items passed, 104 s
  PASS  bench        16 of 16 items passed, 130 s
  PASS  antenna      1 of 1 items passed, 168 s
  PASS  grid         7 of 7 items passed, 181 s
  PASS  crossings    8 of 8 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 363 s
  PASS  macros       11 of 11 items passed, 367 s
  PASS  coverage     3 of 3 items passed, 379 s
  PASS  parasitics   3 of 3 items passed, 470 s
  PASS  electrical   19 of 19 items passed, 478 s
  PASS  corners      12 of 12 items passed, 493 s
  PASS  slack        42 of 42 items passed, 496 s
  PASS  mutants      2 of 2 items passed, 876 s
  PASS  exceptions   3 of 3 items passed, 924 s
  PASS  constrained  19 of 19 items passed, 932 s
  PASS  clocks       22 of 22 items passed, 933 s
  PASS  sdc          21 of 21 items passed, 950 s
  PASS  gatesim      24 of 24 items passed, 978 s
  PASS  frozen       11 of 11 items passed, 984 s
  PASS  rtl          6 of 6 items passed, 1047 s
  PASS  power        4 of 4 items passed, 1102 s
  PASS  ir           2 of 2 items passed, 1391 s
  PASS  routing      6 of 6 items passed, 1505 s
  PASS  lvs          11 of 11 items passed, 1824 s
  PASS  drc          3 of 3 items passed, 1888 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tti_in_cycles=5785 bench_tti_out_cycles=960 synth_cells=1.2824e+05 die_area_um2=8.9176e+06 core
  SIGNOFF PASS sbr3-eco1: 32 passed; not applicable: levels, faults


Bench and equivalence
---------------------

- Sign-off's bench passed all twelve runs on the patched RTL, the flag test
  with its good, flagged and good TTIs on every pipeline among them, and its
  gate-level runs passed on the patched RTL's netlist and the ECO netlist
  from three random starts and from all ones (``release-1.2-eco``).
- ``eco-bench-netlist``: the patched bench's flag test on the ECO netlist
  passed in 3 s.
- ``eco-bench-old-on-eco``: the 1.1 bench on the ECO netlist failed at its
  first ID read::

    ERROR 207.700 ns: ID reads 0x53425213

- ``eco-bench-new-on-old``: the patched bench with ``+id_revision=0`` on the
  1.1 netlist went past ID and failed at the first beat of the flagged TTI on
  each pipeline, and nowhere else::

    ERROR 37666.860 ns: pipe 0 TTI 2 beat 0: can_tag 0x35, model 0x00, first beat of the flagged TTI on pipe 0 (long)
    ERROR 37666.860 ns: pipe 1 TTI 2 beat 0: can_tag 0x35, model 0x00, first beat of the flagged TTI on pipe 1 (short)
    ERROR 37666.860 ns: pipe 2 TTI 2 beat 0: can_tag 0x35, model 0x00, first beat of the flagged TTI on pipe 2 (bad context)

- The four-state reset simulation on the ECO netlist passed (above).
- Sign-off's ``equiv`` proved the ECO netlist equal to the patched RTL's
  netlist, and the project's proof of the routed netlist against the patched
  RTL (``make equiv-final``) ended EQUIVALENT in CI.
- Against the released RTL, the whole proof answered NOT-EQUIVALENT at
  ``ahb_hrdata[4]`` after 25 minutes (``equiv-released-whole``, on the
  netlist of the ECO's trial layout with the same connections). ``make
  equiv-released`` sweeps the points with registers paired by name: 29
  compare points differ from the released RTL and 4 from the patched RTL.
  Named by register, 27 differ from the released RTL, and the two of them
  that also differ from the patched RTL are ``ahb_hreadyout`` and its
  register, which the pairing without the proof's free registers marks. The
  other 25 are exactly the 24 ``can_tag`` registers and ``ahb_hrdata[4]``.
  With ``ahb_hrdata[4]`` left out of the expected list, the comparison
  failed (``make equiv-released-fails``).

What failed on the way
----------------------

Each of these was seen on a layout of the ECO before the plan above, in the
working build.

- The first fix of ID bit 4 took its constant one from the group's
  ``tiehi``, whose output was open in 1.1. Sign-off's ``frozen`` check
  (``eco-frozen-try1``) then counted one added cell, because a tie cell with
  no connection is not in the start netlist. The fix now takes the one from
  logic: an A21OI of the inverted old D and the active-low ID read.
- The router moves other nets' sound wires to make way. With only the plan's
  nets unrouted, 82 nets changed against the plan's 74 (``eco-frozen-try1``,
  eight neighbours such as ``_058282_`` and ``net8310``), and holding the
  other nets by ``dont_touch`` still changed nine. Holding every other net
  as a special net while the plan's nets are routed changed exactly the
  plan's nets.
- With the other nets held, a plan that took MUX2 nearest the tag drivers
  left pipeline 2's flag 4.8 mm long on one ``buf_4``: a slew of 2.89 ns at
  eight selects against the library's 2.51 ns, in the router's extraction.
  Taking the MUX2 nearest each flag buffer, within a window round the tag
  bits, brought the flag's run under 3.4 mm and the slew under the limit.
- With the other nets held, ``spare_x11_y05_21``'s output kept a Metal1
  spacing violation against ``spare_x11_y05_22`` through every iteration of
  the router, because the wire of ``_058282_`` crosses the group there. The
  plan is therefore routed as a trial first, and spares at a violation are
  passed over.
- The sign-off configuration first named Metal1 to Metal5 and Via1 to Via4 in
  ``[frozen] layers``, as the ECO's layers. The check holds the named layers
  unchanged, so it failed on all nine (``eco-frozen-try1``). The
  configuration now names the layers above the signal stack, TopMetal1,
  TopMetal2 and their vias, which must not change, and ``base_layers`` holds
  the cells.
- The whole proof of the ECO netlist against the released RTL answered not
  equivalent at ``ahb_hrdata[4]`` after 25 minutes (``equiv-released-whole``)
  and lists only that first difference. The point sweeps of ``make
  equiv-released`` list every point instead.
- The project's session for the legs first read the kit's copy of the
  standard-cell Liberty, and read every register path 83 ps under sign-off
  (1.1's worst path at -0.016 ns against +0.067). Read with the flow's
  libraries, as sign-off reads them, it gives sign-off's figures.

Open
----

- Sign-off's ``[frozen] layers`` holds the layers that it names unchanged, so
  the configuration names TopMetal1, TopMetal2 and their vias, not the signal
  layers that the plan's targets list. ``base_layers`` and the mask-layer XOR
  cover the cells and every base layer.
- The proof against the released RTL rests on the point sweeps, with
  ``ahb_hreadyout`` set apart as a mark of the pairing. The whole proof found
  only its first difference.
- The ECO's bench leaves out the third seed of ``+test=mixed``.
- The project's timing checks read the kit's copy of the standard-cell
  Liberty, 83 ps pessimistic on register paths against sign-off's.
- Pipeline 2's flag leg has +0.865 ns, the least of the new legs, and its
  one buffer drives about 3.4 mm.
- The density rules were not run. No spare flip-flop exists.
