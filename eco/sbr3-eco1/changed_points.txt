# Registers that ECO 1 changes: the proof of its netlist against the released RTL must
# differ at exactly these.
gen_pipe[0].u_pipe.u_spread.can_tag[0]
gen_pipe[0].u_pipe.u_spread.can_tag[1]
gen_pipe[0].u_pipe.u_spread.can_tag[2]
gen_pipe[0].u_pipe.u_spread.can_tag[3]
gen_pipe[0].u_pipe.u_spread.can_tag[4]
gen_pipe[0].u_pipe.u_spread.can_tag[5]
gen_pipe[0].u_pipe.u_spread.can_tag[6]
gen_pipe[0].u_pipe.u_spread.can_tag[7]
gen_pipe[1].u_pipe.u_spread.can_tag[0]
gen_pipe[1].u_pipe.u_spread.can_tag[1]
gen_pipe[1].u_pipe.u_spread.can_tag[2]
gen_pipe[1].u_pipe.u_spread.can_tag[3]
gen_pipe[1].u_pipe.u_spread.can_tag[4]
gen_pipe[1].u_pipe.u_spread.can_tag[5]
gen_pipe[1].u_pipe.u_spread.can_tag[6]
gen_pipe[1].u_pipe.u_spread.can_tag[7]
gen_pipe[2].u_pipe.u_spread.can_tag[0]
gen_pipe[2].u_pipe.u_spread.can_tag[1]
gen_pipe[2].u_pipe.u_spread.can_tag[2]
gen_pipe[2].u_pipe.u_spread.can_tag[3]
gen_pipe[2].u_pipe.u_spread.can_tag[4]
gen_pipe[2].u_pipe.u_spread.can_tag[5]
gen_pipe[2].u_pipe.u_spread.can_tag[6]
gen_pipe[2].u_pipe.u_spread.can_tag[7]
u_ahb.ahb_hrdata[4]
