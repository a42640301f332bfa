source [file join [file dirname [info script]] sbr3.tcl]

# METAL-ONLY ECO 1
# Every cell stays where release 1.1 put it. The fix takes spare gates of the groups and moves
# pins between nets, and only the nets that it changes are routed again.
set eco_mux_cell sg13g2_mux2_2
set eco_buffer_cell sg13g2_buf_4
set eco_max_fanout 8             ;# the library's fanout limit, the existing loads counted
set eco_inverter_cell sg13g2_inv_2
set eco_id_gate_cell sg13g2_a21oi_1
