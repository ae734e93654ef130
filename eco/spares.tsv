# Spare cells of the release 1.1 change, read by eco/spares.tcl and scripts/check_spares.py.
# Each cluster row gives the region that holds its centre (logic: west of the SRAM row, north:
# above it), the centre in um and the number of spares of each kind, and the master row names the
# cell of each kind. The library has no multiplexer cell, so a mux is an AO22 that takes its
# inverted select from a spare inverter.
# The centres follow route-5's placement of the units' registers: the APB slave by the west pins,
# the word pipe, the egress in the north-west corner, lane 0, the meeting of the two lanes, the
# register file, the read select and capture beside the SRAM row, the read control, the loader,
# the scale unit, and in the north strip lane 1 and the tone ingress, since two thirds of lane 1's
# registers were placed there.
cluster	region	x_um	y_um	inv	buf	nand2	nor2	nand3	nor3	and2	or2	aoi21	oai21	aoi22	oai22	mux	xor2	xnor2	flop
master	-	-	-	INVx2_ASAP7_75t_L	BUFx2_ASAP7_75t_L	NAND2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_L	NAND3x1_ASAP7_75t_L	NOR3x1_ASAP7_75t_L	AND2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_L	AOI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_L	AOI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L	SDFHx1_ASAP7_75t_L
apb	logic	10	62	3	2	2	2	2	2	1	1	2	2	2	1	3	1	2	4
pipe	logic	25	80	3	2	2	2	1	1	1	1	2	2	2	1	2	1	1	2
egress	logic	30	108	3	2	2	2	1	1	1	1	2	2	2	1	2	1	1	3
lane0	logic	55	98	3	2	2	2	1	1	1	1	2	2	2	1	3	2	1	2
lanes	logic	85	96	3	2	2	2	1	1	1	1	2	2	2	1	3	2	1	2
regfile	logic	60	60	3	2	2	2	1	1	1	1	2	2	2	1	3	1	2	2
capture	logic	86	42	3	2	2	2	1	1	1	1	2	2	2	1	3	1	1	2
read	logic	40	42	3	2	2	2	1	1	1	1	2	2	2	1	2	1	1	2
loader	logic	20	25	3	2	2	2	1	1	1	1	2	2	2	1	2	1	1	3
scale	logic	55	20	3	2	2	2	1	1	1	1	2	2	2	1	2	2	1	2
lane1	north	140	100	3	2	2	2	1	1	1	1	2	2	2	1	3	2	1	2
ingress	north	190	102	3	2	2	2	1	1	1	1	2	2	2	1	2	1	1	3
