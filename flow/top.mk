# Top level flow: lane views, synthesis, floorplan, placement

ifndef LANE_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP_DIR := $(REVISION_DIR)/sge_top
TOP_RESULTS := $(TOP_DIR)/results/asap7/sge_top/$(REVISION)
TOP_REPORTS := $(TOP_DIR)/reports/asap7/sge_top/$(REVISION)
BASE_TOP_DIR := $(BUILD_DIR)/sge_top
BASE_TOP_RESULTS := $(BASE_TOP_DIR)/results/asap7/sge_top/base
TOP_SDC ?= $(PROJECT_ROOT)/constraints/sge_top.func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/sge_top.v
TOP_RTL := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(PROJECT_ROOT)/designs/sge_top$(REVISION_SUFFIX).json))

# Lane views
# Written from the lane's final layout and its SPEF. LANE_VIEW_STAGE=3_place
# gives early views from the placed lane, with estimated wires and an ideal
# clock, so that the top can start before the lane is routed.
LANE_VIEWS ?= $(LANE_DIR)/abstract
LANE_VIEW_STAGE ?= 6_final
VIEW_SCRIPT := $(PROJECT_ROOT)/flow/scripts/views.tcl
lane_view = VIEW_DESIGN=sge_lane VIEW_CORNER=$(1) VIEW_DIR=$(LANE_VIEWS) \
	VIEW_LAYOUT=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb \
	VIEW_SPEF=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).spef \
	VIEW_CLOCK_TREE=$(if $(filter 2_% 3_%,$(LANE_VIEW_STAGE)),0,1) \
	VIEW_SDC=$(LANE_SDC) SDC_NO_DRIVER=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_EXE) -threads $(TOOL_THREADS) -exit $(VIEW_SCRIPT) \
	> $(LANE_VIEWS)/view_$(1).log 2>&1 || { tail -n 30 $(LANE_VIEWS)/view_$(1).log; exit 1; }

$(LANE_VIEWS)/sge_lane.lef $(LANE_VIEWS)/sge_lane_SS.lib &: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE_SDC) $(VIEW_SCRIPT)
	mkdir -p $(LANE_VIEWS)
	$(call lane_view,SS)

$(LANE_VIEWS)/sge_lane_TT.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE_SDC) $(VIEW_SCRIPT)
	mkdir -p $(LANE_VIEWS)
	$(call lane_view,TT)

$(LANE_VIEWS)/sge_lane_FF.lib: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE_SDC) $(VIEW_SCRIPT)
	mkdir -p $(LANE_VIEWS)
	$(call lane_view,FF)

LANE_VIEW_FILES := $(LANE_VIEWS)/sge_lane.lef $(foreach corner,SS TT FF,$(LANE_VIEWS)/sge_lane_$(corner).lib)

# Synthesis, with the lanes as black boxes
$(TOP_NETLIST): export SYNTH_FILES = $(TOP_RTL)
$(TOP_NETLIST): export SYNTH_SDC = $(TOP_SDC)
$(TOP_NETLIST): export SYNTH_SDC_DIR = /opt/signoff
$(TOP_NETLIST): export SYNTH_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))
$(TOP_NETLIST): export SYNTH_MACRO_LIBERTY =
$(TOP_NETLIST): export SYNTH_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4*
$(TOP_NETLIST): export SYNTH_TIE_CELLS = TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
$(TOP_NETLIST): export SYNTH_BLACKBOXES = sge_lane
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize_level,sge_top,$(@D))

# Outline
# The base revision takes the outline of release 1.0, which only a lane of
# release 1.0's size fits. A later revision takes the base outline.
ifneq ($(REVISION),base)
$(TOP_DIR)/floorplan.mk: $(BASE_TOP_DIR)/floorplan.mk $(TOP_DIR)/base_floorplan.txt
	cp $< $@
	echo "export BASE_FLOORPLAN = $(TOP_DIR)/base_floorplan.txt" >> $@

$(TOP_DIR)/base_floorplan.txt: $(BASE_TOP_RESULTS)/2_floorplan.odb $(PROJECT_ROOT)/flow/scripts/dump_floorplan.tcl \
		$(PROJECT_ROOT)/flow/scripts/base_floorplan.tcl
	mkdir -p $(@D)
	DUMP_LAYOUT=$< DUMP_RECORDS=$@ $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/scripts/dump_floorplan.tcl \
		> $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
else
$(TOP_DIR)/floorplan.mk: $(TOP_NETLIST) $(LANE_VIEWS)/sge_lane.lef $(PROJECT_ROOT)/rtl/sge_pkg.sv \
		$(PROJECT_ROOT)/flow/top_floorplan.py $(PROJECT_ROOT)/flow/floorplan.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/flow/top_floorplan.py \
		--package $(PROJECT_ROOT)/rtl/sge_pkg.sv \
		--netlist $(TOP_NETLIST) \
		$(foreach flavour,L SL R,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		--lane-lef $(LANE_VIEWS)/sge_lane.lef \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--output $@
endif

# Placement flow
TOP_FINAL_SWAPS := $(wildcard $(PROJECT_ROOT)/flow/sge_top/final_swaps_$(REVISION).txt)
TOP_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/sge_top/config.mk \
	WORK_HOME=$(TOP_DIR) \
	TOP_BUILD=$(TOP_DIR) \
	FLOW_VARIANT=$(REVISION) \
	LANE_SCAN_CHAINS=$(LANE_REPORTS)/3_scan_chains.rpt \
	TOP_SDC=$(TOP_SDC) \
	LANE_VIEWS=$(LANE_VIEWS) \
	NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)' \
	$(if $(TOP_FINAL_SWAPS),PRE_FINAL_REPORT_TCL=$(TOP_SCRIPTS)/final_swaps.tcl TOP_FINAL_SWAPS=$(TOP_FINAL_SWAPS))

# Each stage depends on its own hooks, so that a change restarts the flow
# from the stage that it touches.
TOP_SCRIPTS := $(PROJECT_ROOT)/flow/sge_top
TOP_HOOKS := $(addprefix $(TOP_SCRIPTS)/,pins.tcl lanes.tcl pre_floorplan.tcl post_floorplan.tcl scan_swap.tcl \
	pdn.tcl post_pdn.tcl config.mk) $(addprefix $(PROJECT_ROOT)/flow/scripts/,checks.tcl metal_pairs.tcl) \
	$(if $(REVISION_SUFFIX),$(TOP_SCRIPTS)/base_pins.tcl $(TOP_SCRIPTS)/base_post_pdn.tcl \
		$(PROJECT_ROOT)/flow/scripts/base_floorplan.tcl)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEW_FILES)
	$(TOP_FLOW) do-yosys

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_DIR)/floorplan.mk $(LANE_VIEW_FILES) $(TOP_HOOKS)
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SCRIPTS)/scan_stitch.tcl $(SPARE_HOOKS)
	$(TOP_FLOW) do-place

# Clock trees for clk and pclk, with timing repair against the built trees
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_SCRIPTS)/pre_cts.tcl $(TOP_SCRIPTS)/post_cts.tcl $(TOP_SDC)
	$(TOP_FLOW) do-cts

# Global and detailed routing, then fill cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-route

# Extraction, final timing at both corners, DEF and netlist
# A revision with a list of cells to swap changes them before the report, as
# the last timing repair of its routed top (flow/sge_top/final_swaps_REVISION.txt).
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef &: \
		$(TOP_RESULTS)/5_route.odb $(TOP_SCRIPTS)/pre_final.tcl $(PROJECT_ROOT)/flow/scripts/final_timing.tcl \
		$(if $(TOP_FINAL_SWAPS),$(TOP_FINAL_SWAPS) $(TOP_SCRIPTS)/final_swaps.tcl)
	$(TOP_FLOW) do-finish

# Layout, merged with the lanes' own, with the top's pin shapes also on the
# drawn metal layers
TOP_LANE_GDS ?= $(LANE_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_LANE_GDS) $(PROJECT_ROOT)/flow/scripts/gds_pins.py
	$(TOP_FLOW) do-gds LANE_GDS=$(TOP_LANE_GDS)
	klayout -b -rd gds=$@ -rd top=sge_top -r $(PROJECT_ROOT)/flow/scripts/gds_pins.py > $(TOP_DIR)/gds_pins.log 2>&1 \
		|| { tail -n 20 $(TOP_DIR)/gds_pins.log; exit 1; }
	tail -n 1 $(TOP_DIR)/gds_pins.log

# Timing, utilization, a DEF and a picture of the placed top
$(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/place_timing.rpt &: $(TOP_RESULTS)/3_place.odb \
		$(PROJECT_ROOT)/flow/sge_top/report_place.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/sge_top/report_place.tcl RUN_LOG_NAME_STEM=3_report

top_image = QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_IMAGE=$@ LANE_LEF=$(LANE_VIEWS)/sge_lane.lef \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -exit $(PROJECT_ROOT)/flow/sge_top/image.tcl > $(@:.png=.log) 2>&1

$(TOP_DIR)/sge_top_place.png: $(TOP_RESULTS)/3_place.def $(PROJECT_ROOT)/flow/sge_top/image.tcl $(LANE_VIEWS)/sge_lane.lef
	$(top_image)

$(TOP_DIR)/sge_top_final.png: $(TOP_RESULTS)/6_final.def $(PROJECT_ROOT)/flow/sge_top/image.tcl $(LANE_VIEWS)/sge_lane.lef
	$(top_image)

# Scan shift simulation of the top netlist with the six lane netlists
# The top's chains run through the lanes' chains, so the lanes' routed netlist
# is simulated inside it.
TOP_SCAN_DIR := $(TOP_DIR)/scan
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_CHAINS ?= $(TOP_REPORTS)/3_scan_chains.rpt
TOP_SCAN_BENCH := $(addprefix $(PROJECT_ROOT)/scripts/,scan_shift_macros.sv scan_shift_check.sv scan_shift_top_tb.sv)

# The placement writes the chain lengths beside its database.
$(TOP_REPORTS)/3_scan_chains.rpt: $(TOP_RESULTS)/3_place.odb ;

$(TOP_SCAN_DIR)/passed: $(TOP_SCAN_NETLIST) $(SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(SCAN_DIR)/cells.f $(TOP_SCAN_BENCH)
	rm -f $@
	mkdir -p $(TOP_SCAN_DIR)
	grep -q '^chain' $(TOP_SCAN_CHAINS)
	! grep '^chain' $(TOP_SCAN_CHAINS) | grep -q 'length unknown'
	cd $(TOP_SCAN_DIR) && $(SIMULATE_GATES) $(call simulator_threads,$(TOOL_THREADS)) \
		-f $(SCAN_DIR)/cells.f $(TOP_SCAN_NETLIST) $(SCAN_NETLIST) $(TOP_SCAN_BENCH) --top scan_shift_top_tb \
		$$(awk '/^chain/ {printf "+chain%s=%s ", $$2, $$4}' $(TOP_SCAN_CHAINS)) > shift.log 2>&1 \
		|| { tail -n 20 shift.log; exit 1; }
	grep -q "SCAN SHIFT PASS" $(TOP_SCAN_DIR)/shift.log || { tail -n 20 $(TOP_SCAN_DIR)/shift.log; exit 1; }
	grep "^chain" $(TOP_SCAN_DIR)/shift.log
	touch $@

.PHONY: lane-views top-synth top-floorplan top-place top-image top-cts top-route top-final top-scan top-clean
lane-views: $(LANE_VIEW_FILES)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/place_timing.rpt
top-image: $(TOP_DIR)/sge_top_place.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
top-scan: $(TOP_SCAN_DIR)/passed

top-clean:
	rm -rf $(TOP_DIR)
