# Lane partition settings for OpenROAD-flow-scripts

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_BUILD ?= $(LANE_ROOT)/build/sge_lane
include $(LANE_ROOT)/tools/tools.mk

export PLATFORM = asap7
export DESIGN_NAME = sge_lane
export DESIGN_NICKNAME = sge_lane
export FLOW_VARIANT = base
export FLOW_SCRIPTS = $(LANE_ROOT)/flow/scripts

# Synthesis
# The netlist comes from the project's own synthesis step, and the flow only takes it in.
LANE_SDC ?= $(LANE_ROOT)/constraints/sge_lane.func.sdc
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/sge_lane.v
export SDC_FILE = $(LANE_SDC)

# Scan enable and test mode stay free in the flow, so that shift paths get hold
# repair. Sign-off holds them by case analysis in each mode.
export SDC_SCAN_FREE = 1

# Corners
# The platform defaults to the fast corner, so single-corner steps are told to
# take the slow one. Setup and hold repair see both.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT SLVT RVT
LANE_MACROS = fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64
LANE_MACRO_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(LANE_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_MACRO_LIBS)

# Floorplan
# Die and core are release 1.0's (flow/floorplan.py), so every release fits
# the same place in the top.
-include $(LANE_BUILD)/floorplan.mk
export LANE_MACRO_HALO = 2
export MACRO_PLACE_HALO = $(LANE_MACRO_HALO) $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(LANE_MACRO_HALO)
# Pins are placed with the power grid (POST_PDN_TCL), clear of its straps. An
# empty footprint script keeps the flow's own pin placer from moving them.
export FOOTPRINT_TCL = $(SCRIPTS_DIR)/noop.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
# A later revision takes macros and pins from the base floorplan (BASE_FLOORPLAN)
# and checks its grid against it.
ifdef BASE_FLOORPLAN
export BASE_FLOORPLAN
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/base_macros.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/base_post_pdn.tcl
else
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
endif
export MAX_ROUTING_LAYER = M6

# Placement
# The chains are stitched after the first global placement, so that their
# order follows where the flops landed, and the spare cells are made after
# them, on a grid over the core and beside each status counter.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
include $(LANE_ROOT)/flow/spares.mk
export SPARE_PITCH = 26 22
# Counter groups: a name and the prefix of the flops' names, one for each
# status counter of the revision.
export SPARE_COUNTER_GROUPS = segments u_status.counter[0][ intersections u_status.counter[1][ \
	out_beats u_status.counter[2][ errors u_status.counter[3][ clashes u_status.counter[4][ \
	batches u_status.counter[5][ $(if $(filter coalesce,$(FLOW_VARIANT)),merges u_status.counter[6][)
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# against the built tree. The skew bound keeps every port register within
# 30 ps of the mean arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC_FILE = $(LANE_SDC)
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30
# Hold is repaired at both corners with 10 ps in hand. In release 1.0 the
# sign-off read the lane's hold up to 4.8 ps worse than the flow's global
# route on ports, registers and SRAM inputs and 6.0 ps on scan links, so 8 ps
# would do inside the lane. With 8 the lane's outputs left about 2 ps earlier,
# and the top's gather entries took about 950 more hold buffers than with 10,
# against about 450 that the six lanes saved (run r17), so the lane keeps 10.
export HOLD_SLACK_MARGIN = 10

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# Layout merge
# The register files ship without GDS.
export GDS_ALLOW_EMPTY = fake.*
