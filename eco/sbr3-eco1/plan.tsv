# Written by make DESIGN=sbr3-eco1 eco-plan from sbr3's final database: spares used,
# pins moved (instance, pin, net left, net joined) and nets routed again.
# Passed over after a trial route: spare_x11_y05_21, Metal Spacing on Metal1 at (3217.59, 1490.89)
# Passed over after a trial route: spare_x11_y05_22, Metal Spacing on Metal1 at (3217.59, 1490.89)
spare	spare_x04_y01_23	sg13g2_buf_4	spare_x04_y01	1267.68	315.63
spare	spare_x06_y06_23	sg13g2_buf_4	spare_x06_y06	1826.88	1759.59
spare	spare_x06_y08_00	sg13g2_inv_2	spare_x06_y08	1815.36	2292.57
spare	spare_x06_y08_14	sg13g2_a21oi_1	spare_x06_y08	1821.36	2296.35
spare	spare_x08_y05_23	sg13g2_buf_4	spare_x08_y05	2386.08	1498.77
spare	spare_x09_y05_21	sg13g2_mux2_2	spare_x09_y05	2655.60	1498.77
spare	spare_x09_y05_22	sg13g2_mux2_2	spare_x09_y05	2660.88	1498.77
spare	spare_x09_y06_21	sg13g2_mux2_2	spare_x09_y06	2655.60	1759.59
spare	spare_x09_y06_22	sg13g2_mux2_2	spare_x09_y06	2660.88	1759.59
spare	spare_x09_y08_21	sg13g2_mux2_2	spare_x09_y08	2655.60	2300.13
spare	spare_x09_y08_22	sg13g2_mux2_2	spare_x09_y08	2660.88	2300.13
spare	spare_x10_y04_21	sg13g2_mux2_2	spare_x10_y04	2959.92	1222.83
spare	spare_x10_y04_22	sg13g2_mux2_2	spare_x10_y04	2965.20	1222.83
spare	spare_x10_y05_21	sg13g2_mux2_2	spare_x10_y05	2935.44	1498.77
spare	spare_x10_y05_22	sg13g2_mux2_2	spare_x10_y05	2940.72	1498.77
spare	spare_x10_y06_21	sg13g2_mux2_2	spare_x10_y06	2935.44	1759.59
spare	spare_x10_y06_22	sg13g2_mux2_2	spare_x10_y06	2940.72	1759.59
spare	spare_x10_y07_21	sg13g2_mux2_2	spare_x10_y07	2959.92	2031.75
spare	spare_x10_y07_22	sg13g2_mux2_2	spare_x10_y07	2965.20	2031.75
spare	spare_x10_y08_21	sg13g2_mux2_2	spare_x10_y08	2935.44	2285.01
spare	spare_x10_y08_22	sg13g2_mux2_2	spare_x10_y08	2940.72	2285.01
spare	spare_x11_y04_21	sg13g2_mux2_2	spare_x11_y04	3214.80	1222.83
spare	spare_x11_y04_22	sg13g2_mux2_2	spare_x11_y04	3220.08	1222.83
spare	spare_x11_y06_21	sg13g2_mux2_2	spare_x11_y06	3214.80	1759.59
spare	spare_x11_y06_22	sg13g2_mux2_2	spare_x11_y06	3220.08	1759.59
spare	spare_x11_y07_21	sg13g2_mux2_2	spare_x11_y07	3214.80	2031.75
spare	spare_x11_y07_22	sg13g2_mux2_2	spare_x11_y07	3220.08	2031.75
spare	spare_x12_y05_21	sg13g2_mux2_2	spare_x12_y05	3494.64	1491.21
spare	spare_x12_y05_22	sg13g2_mux2_2	spare_x12_y05	3499.92	1491.21
pin	spare_x06_y06_23	A	spare_x06_y06_tie5	net79585
pin	spare_x06_y06_23	X	-	eco1_flag_p0
pin	spare_x10_y05_22	S	spare_x10_y05_tie4	eco1_flag_p0
pin	spare_x10_y05_22	A0	spare_x10_y05_tie4	_036046_
pin	spare_x10_y05_22	X	-	eco1_tag_p0_b0
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[0\]$_DFF_PP0_	D	_036046_	eco1_tag_p0_b0
pin	spare_x11_y06_21	S	spare_x11_y06_tie4	eco1_flag_p0
pin	spare_x11_y06_21	A0	spare_x11_y06_tie4	_016933_
pin	spare_x11_y06_21	X	-	eco1_tag_p0_b1
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[1\]$_DFF_PP0_	D	_016933_	eco1_tag_p0_b1
pin	spare_x10_y06_22	S	spare_x10_y06_tie4	eco1_flag_p0
pin	spare_x10_y06_22	A0	spare_x10_y06_tie4	_023387_
pin	spare_x10_y06_22	X	-	eco1_tag_p0_b2
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[2\]$_DFF_PP0_	D	_023387_	eco1_tag_p0_b2
pin	spare_x11_y06_22	S	spare_x11_y06_tie4	eco1_flag_p0
pin	spare_x11_y06_22	A0	spare_x11_y06_tie4	_016935_
pin	spare_x11_y06_22	X	-	eco1_tag_p0_b3
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[3\]$_DFF_PP0_	D	_016935_	eco1_tag_p0_b3
pin	spare_x10_y06_21	S	spare_x10_y06_tie4	eco1_flag_p0
pin	spare_x10_y06_21	A0	spare_x10_y06_tie4	_023373_
pin	spare_x10_y06_21	X	-	eco1_tag_p0_b4
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[4\]$_DFF_PP0_	D	_023373_	eco1_tag_p0_b4
pin	spare_x10_y07_21	S	spare_x10_y07_tie4	eco1_flag_p0
pin	spare_x10_y07_21	A0	spare_x10_y07_tie4	_023393_
pin	spare_x10_y07_21	X	-	eco1_tag_p0_b5
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[5\]$_DFF_PP0_	D	_023393_	eco1_tag_p0_b5
pin	spare_x09_y08_21	S	spare_x09_y08_tie4	eco1_flag_p0
pin	spare_x09_y08_21	A0	spare_x09_y08_tie4	_016937_
pin	spare_x09_y08_21	X	-	eco1_tag_p0_b6
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[6\]$_DFF_PP0_	D	_016937_	eco1_tag_p0_b6
pin	spare_x09_y08_22	S	spare_x09_y08_tie4	eco1_flag_p0
pin	spare_x09_y08_22	A0	spare_x09_y08_tie4	_023391_
pin	spare_x09_y08_22	X	-	eco1_tag_p0_b7
pin	gen_pipe\[0\].u_pipe.u_spread.can_tag\[7\]$_DFF_PP0_	D	_023391_	eco1_tag_p0_b7
pin	spare_x08_y05_23	A	spare_x08_y05_tie5	net79835
pin	spare_x08_y05_23	X	-	eco1_flag_p1
pin	spare_x12_y05_21	S	spare_x12_y05_tie4	eco1_flag_p1
pin	spare_x12_y05_21	A0	spare_x12_y05_tie4	_019030_
pin	spare_x12_y05_21	X	-	eco1_tag_p1_b0
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[0\]$_DFF_PP0_	D	_019030_	eco1_tag_p1_b0
pin	spare_x11_y07_22	S	spare_x11_y07_tie4	eco1_flag_p1
pin	spare_x11_y07_22	A0	spare_x11_y07_tie4	_016946_
pin	spare_x11_y07_22	X	-	eco1_tag_p1_b1
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[1\]$_DFF_PP0_	D	_016946_	eco1_tag_p1_b1
pin	spare_x12_y05_22	S	spare_x12_y05_tie4	eco1_flag_p1
pin	spare_x12_y05_22	A0	spare_x12_y05_tie4	_019032_
pin	spare_x12_y05_22	X	-	eco1_tag_p1_b2
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[2\]$_DFF_PP0_	D	_019032_	eco1_tag_p1_b2
pin	spare_x11_y07_21	S	spare_x11_y07_tie4	eco1_flag_p1
pin	spare_x11_y07_21	A0	spare_x11_y07_tie4	_016948_
pin	spare_x11_y07_21	X	-	eco1_tag_p1_b3
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[3\]$_DFF_PP0_	D	_016948_	eco1_tag_p1_b3
pin	spare_x11_y04_22	S	spare_x11_y04_tie4	eco1_flag_p1
pin	spare_x11_y04_22	A0	spare_x11_y04_tie4	_019034_
pin	spare_x11_y04_22	X	-	eco1_tag_p1_b4
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[4\]$_DFF_PP0_	D	_019034_	eco1_tag_p1_b4
pin	spare_x10_y08_21	S	spare_x10_y08_tie4	eco1_flag_p1
pin	spare_x10_y08_21	A0	spare_x10_y08_tie4	_019036_
pin	spare_x10_y08_21	X	-	eco1_tag_p1_b5
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[5\]$_DFF_PP0_	D	_019036_	eco1_tag_p1_b5
pin	spare_x10_y07_22	S	spare_x10_y07_tie4	eco1_flag_p1
pin	spare_x10_y07_22	A0	spare_x10_y07_tie4	_016949_
pin	spare_x10_y07_22	X	-	eco1_tag_p1_b6
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[6\]$_DFF_PP0_	D	_016949_	eco1_tag_p1_b6
pin	spare_x10_y08_22	S	spare_x10_y08_tie4	eco1_flag_p1
pin	spare_x10_y08_22	A0	spare_x10_y08_tie4	_019038_
pin	spare_x10_y08_22	X	-	eco1_tag_p1_b7
pin	gen_pipe\[1\].u_pipe.u_spread.can_tag\[7\]$_DFF_PP0_	D	_019038_	eco1_tag_p1_b7
pin	spare_x04_y01_23	A	spare_x04_y01_tie5	_017183_
pin	spare_x04_y01_23	X	-	eco1_flag_p2
pin	spare_x09_y06_22	S	spare_x09_y06_tie4	eco1_flag_p2
pin	spare_x09_y06_22	A0	spare_x09_y06_tie4	net79825
pin	spare_x09_y06_22	X	-	eco1_tag_p2_b0
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[0\]$_DFF_PP0_	D	net79825	eco1_tag_p2_b0
pin	spare_x09_y06_21	S	spare_x09_y06_tie4	eco1_flag_p2
pin	spare_x09_y06_21	A0	spare_x09_y06_tie4	_017175_
pin	spare_x09_y06_21	X	-	eco1_tag_p2_b1
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[1\]$_DFF_PP0_	D	_017175_	eco1_tag_p2_b1
pin	spare_x11_y04_21	S	spare_x11_y04_tie4	eco1_flag_p2
pin	spare_x11_y04_21	A0	spare_x11_y04_tie4	net79804
pin	spare_x11_y04_21	X	-	eco1_tag_p2_b2
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[2\]$_DFF_PP0_	D	net79804	eco1_tag_p2_b2
pin	spare_x09_y05_21	S	spare_x09_y05_tie4	eco1_flag_p2
pin	spare_x09_y05_21	A0	spare_x09_y05_tie4	_017176_
pin	spare_x09_y05_21	X	-	eco1_tag_p2_b3
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[3\]$_DFF_PP0_	D	_017176_	eco1_tag_p2_b3
pin	spare_x10_y04_21	S	spare_x10_y04_tie4	eco1_flag_p2
pin	spare_x10_y04_21	A0	spare_x10_y04_tie4	net79817
pin	spare_x10_y04_21	X	-	eco1_tag_p2_b4
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[4\]$_DFF_PP0_	D	net79817	eco1_tag_p2_b4
pin	spare_x09_y05_22	S	spare_x09_y05_tie4	eco1_flag_p2
pin	spare_x09_y05_22	A0	spare_x09_y05_tie4	net79851
pin	spare_x09_y05_22	X	-	eco1_tag_p2_b5
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[5\]$_DFF_PP0_	D	net79851	eco1_tag_p2_b5
pin	spare_x10_y04_22	S	spare_x10_y04_tie4	eco1_flag_p2
pin	spare_x10_y04_22	A0	spare_x10_y04_tie4	net79809
pin	spare_x10_y04_22	X	-	eco1_tag_p2_b6
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[6\]$_DFF_PP0_	D	net79809	eco1_tag_p2_b6
pin	spare_x10_y05_21	S	spare_x10_y05_tie4	eco1_flag_p2
pin	spare_x10_y05_21	A0	spare_x10_y05_tie4	_028529_
pin	spare_x10_y05_21	X	-	eco1_tag_p2_b7
pin	gen_pipe\[2\].u_pipe.u_spread.can_tag\[7\]$_DFF_PP0_	D	_028529_	eco1_tag_p2_b7
pin	spare_x06_y08_00	A	spare_x06_y08_tie0	net77401
pin	spare_x06_y08_00	Y	-	eco1_id_bit4_n
pin	spare_x06_y08_14	A1	spare_x06_y08_tie2	eco1_id_bit4_n
pin	spare_x06_y08_14	A2	spare_x06_y08_tie2	_016992_
pin	spare_x06_y08_14	Y	-	eco1_id_bit4
pin	u_ahb.ahb_hrdata\[4\]$_DFF_P_	D	net77401	eco1_id_bit4
route	_016933_
route	_016935_
route	_016937_
route	_016946_
route	_016948_
route	_016949_
route	_016992_
route	_017175_
route	_017176_
route	_017183_
route	_019030_
route	_019032_
route	_019034_
route	_019036_
route	_019038_
route	_023373_
route	_023387_
route	_023391_
route	_023393_
route	_028529_
route	_036046_
route	eco1_flag_p0
route	eco1_flag_p1
route	eco1_flag_p2
route	eco1_id_bit4
route	eco1_id_bit4_n
route	eco1_tag_p0_b0
route	eco1_tag_p0_b1
route	eco1_tag_p0_b2
route	eco1_tag_p0_b3
route	eco1_tag_p0_b4
route	eco1_tag_p0_b5
route	eco1_tag_p0_b6
route	eco1_tag_p0_b7
route	eco1_tag_p1_b0
route	eco1_tag_p1_b1
route	eco1_tag_p1_b2
route	eco1_tag_p1_b3
route	eco1_tag_p1_b4
route	eco1_tag_p1_b5
route	eco1_tag_p1_b6
route	eco1_tag_p1_b7
route	eco1_tag_p2_b0
route	eco1_tag_p2_b1
route	eco1_tag_p2_b2
route	eco1_tag_p2_b3
route	eco1_tag_p2_b4
route	eco1_tag_p2_b5
route	eco1_tag_p2_b6
route	eco1_tag_p2_b7
route	net77401
route	net79585
route	net79804
route	net79809
route	net79817
route	net79825
route	net79835
route	net79851
route	spare_x04_y01_tie5
route	spare_x06_y06_tie5
route	spare_x06_y08_tie0
route	spare_x06_y08_tie2
route	spare_x08_y05_tie5
route	spare_x09_y05_tie4
route	spare_x09_y06_tie4
route	spare_x09_y08_tie4
route	spare_x10_y04_tie4
route	spare_x10_y05_tie4
route	spare_x10_y06_tie4
route	spare_x10_y07_tie4
route	spare_x10_y08_tie4
route	spare_x11_y04_tie4
route	spare_x11_y06_tie4
route	spare_x11_y07_tie4
route	spare_x12_y05_tie4
