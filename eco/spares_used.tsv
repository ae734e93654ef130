# Spares taken by metal-only changes, read by scripts/check_spares.py. Each row gives the release
# that took the spare, its instance name from eco/spares.tsv, its new function and the net of
# every signal pin as PIN=NET, separated by spaces. An input that stays tied names its tie net.
# A spare whose release is later than the one under check must still be unused.
release	spare	function	connections
1.2	spare_egress_flop_2	stall flag register, STATUS bit 3 (u_tone_egress.stall_seen)	CLK=clknet_leaf_43_clk D=stall_flag_data QN=stall_flag SE=net3477 SI=_06688_
1.2	spare_egress_aoi21_0	stall flag next value	A1=stall_flag A2=_09345_ B=net1765 Y=stall_flag_data
1.2	spare_egress_inv_1	stall flag, true polarity	A=stall_flag Y=stall_seen
1.2	spare_apb_flop_0	status hold register bit 19	CLK=_08697_ D=stall_seen QN=stall_status_hold SE=net1970 SI=_06305_
1.2	spare_apb_inv_2	status snapshot bit 19 data	A=stall_status_hold Y=stall_status_snapshot_data
1.2	spare_apb_flop_1	status snapshot register bit 19	CLK=_08696_ D=stall_status_snapshot_data QN=stall_status_snapshot SE=net2877 SI=_06279_
1.2	spare_apb_nor3_0	STATUS word selected	A=clip_read_no_access_out B=clip_read_address_middle_out C=clip_read_address_high_out Y=stall_read_select
1.2	spare_apb_nor3_1	read outside APB reset, address bit 2 low	A=_07384_ B=net248 C=net214 Y=stall_read_qualify
1.2	spare_apb_nand2_0	no STATUS read	A=stall_read_select B=stall_read_qualify Y=stall_read_none
1.2	spare_apb_nor2_0	STALL read term	A=stall_read_none B=stall_status_snapshot Y=stall_read
1.2	spare_apb_or2_0	read data bit 3	A=net453 B=stall_read Y=stall_read_data
