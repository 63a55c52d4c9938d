# Top level settings for OpenROAD-flow-scripts

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/sge_top
LANE_VIEWS ?= $(TOP_ROOT)/build/sge_lane/abstract
include $(TOP_ROOT)/tools/tools.mk

export PLATFORM = asap7
export DESIGN_NAME = sge_top
export DESIGN_NICKNAME = sge_top
export FLOW_VARIANT = base
export FLOW_SCRIPTS = $(TOP_ROOT)/flow/scripts
export TOP_SCRIPTS = $(TOP_ROOT)/flow/sge_top

# Synthesis
# The netlist comes from the project's own synthesis step, with the lanes as
# black boxes. The scan enable stays free in the flow, so that shift paths get
# hold repair; sign-off holds them per mode.
TOP_SDC ?= $(TOP_ROOT)/constraints/sge_top.func.sdc
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/sge_top.v
export SDC_FILE = $(TOP_SDC)
export SDC_SCAN_FREE = 1

# Corners
# BUFx4_ASAP7_75t_R, the ports' driver, needs RVT among the flavours.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT SLVT RVT

# Lanes as hardened blocks, from the lane's abstract
export ADDITIONAL_LEFS = $(LANE_VIEWS)/sge_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sge_lane_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/sge_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/sge_lane_FF.lib

# Floorplan
# Die, core, channels and spine are release 1.0's (flow/top_floorplan.py). The
# halo around each lane is read by the checks too.
-include $(TOP_BUILD)/floorplan.mk
export LANE_MACRO_HALO = 1
export MACRO_ROWS_HALO_X = $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(LANE_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/lanes.tcl
# The metal revision's tie pairs are kept from the floorplan's first step.
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/pre_floorplan.tcl
export METAL_PAIR_NAME = u_regs.g_metal_revision[%d].u_bit.u_tie_%s
export METAL_PAIR_BITS = 8
# So are the count enables of DROPS and SEL_ERRORS.
export KEPT_CELLS = u_seg_in.u_drop_enable.u_cell u_sel_decode.u_error_enable.u_cell
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/post_floorplan.tcl
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
# A later revision takes its pins from the base floorplan (BASE_FLOORPLAN) and
# checks its lanes and grid against it.
ifdef BASE_FLOORPLAN
export BASE_FLOORPLAN
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/base_pins.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/base_post_pdn.tcl
else
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/pins.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/post_pdn.tcl
endif
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The spine and channels hold the top's own logic beside the lanes. The
# chains are stitched after the first global placement, so that their order
# follows where the flops landed. The revision's tie pairs are then put side
# by side, and the spare cells made on a grid where the top's logic lies and
# beside its two status counters.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_STITCH_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
include $(TOP_ROOT)/flow/spares.mk
export SPARE_PITCH = 36 36
export SPARE_COUNTER_GROUPS = drops u_seg_in.drops[ sel_errors u_sel_decode.errors[
export LANE_SCAN_CHAINS ?= $(TOP_ROOT)/build/sge_lane/reports/asap7/sge_lane/base/3_scan_chains.rpt

# Clock tree
# The builder balances the lanes' clock pins by the insertion delay that
# their views carry. Timing is repaired in POST_CTS_TCL, after the
# constraints are read again against the built tree, and the skew bound keeps
# the port registers within 30 ps of the mean arrival.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(TOP_SDC)
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
export HOLD_SLACK_MARGIN = 10
# Routed wires came out slower than the estimates that the repairs at
# placement and global route work from. With 10% of each limit in hand the
# test_mode net to the reset bypasses still reached 160 ps at SS against
# 150 (release 1.2's first run), so those repairs keep 20%.
export SLEW_MARGIN = 20
# Setup repair at global route would otherwise take out the hold buffers that
# the tree step put in, and hold repair then put in several times as many.
export SKIP_BUFFER_REMOVAL = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# Layout merge
# The lanes come in as their own layout. Their register files ship without GDS.
LANE_GDS ?= $(TOP_ROOT)/build/sge_lane/results/asap7/sge_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
