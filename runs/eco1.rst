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
