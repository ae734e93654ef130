# The RTL registers that release 1.2's spare flops hold, as synthesis names them. With the spare
# names the equivalence checker found no partner for these flops and gave no answer in 13 minutes,
# so its proof of the routed block reads a copy of the netlist in which they carry these names.
spare	register
spare_egress_flop_2	u_tone_egress.stall_seen$_SDFFE_PP0P_
spare_apb_flop_0	u_apb_config.u_status_collect.status_hold[19]$_DFF_P_
spare_apb_flop_1	u_apb_config.u_status_fetch.status_snapshot[19]$_DFF_P_
