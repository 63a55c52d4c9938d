# Spare cells of both levels (plan, Spare cells and metal-only changes)
# A grid cluster serves any small change near it. Two counter clusters, one at
# each half of a status counter's flops, hold that counter's saturation change
# once between them. Gates are of the kit's LVT flavour in their strongest
# drives.
SPARE_LIB := ASAP7_75t_L
export SPARE_CLUSTER = NOR4xp75_$(SPARE_LIB) 4 NAND4xp75_$(SPARE_LIB) 1 NOR2x2_$(SPARE_LIB) 1 \
	NAND2x2_$(SPARE_LIB) 1 AND2x2_$(SPARE_LIB) 1 OR2x2_$(SPARE_LIB) 1 INVx2_$(SPARE_LIB) 1 \
	BUFx4_$(SPARE_LIB) 2 AOI21x1_$(SPARE_LIB) 1 OAI21x1_$(SPARE_LIB) 1
export SPARE_COUNTER_CLUSTER = NOR4xp75_$(SPARE_LIB) 4 NAND4xp75_$(SPARE_LIB) 1 NOR2x2_$(SPARE_LIB) 1 \
	AND2x2_$(SPARE_LIB) 1 OR2x2_$(SPARE_LIB) 1 NAND2x2_$(SPARE_LIB) 1 INVx2_$(SPARE_LIB) 1 BUFx4_$(SPARE_LIB) 1
# Inputs tied per tie cell, under the constraints' fanout limit of 32
export SPARE_TIE_FANOUT = 24
# A grid point takes a cluster where at least 20 cells lie within about 5 um.
export SPARE_LOGIC_REACH = 5
export SPARE_LOGIC_CELLS = 20
