# Lane partition flow

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3

BUILD_DIR := $(PROJECT_ROOT)/build

# Revisions
# The base revision builds in build/, a later one in build/REVISION/ from its
# own design files, on the base revision's floorplans.
REVISION ?= base
BASE_LANE_DIR := $(BUILD_DIR)/sge_lane
BASE_LANE_RESULTS := $(BASE_LANE_DIR)/results/asap7/sge_lane/base
ifeq ($(REVISION),base)
REVISION_DIR := $(BUILD_DIR)
REVISION_SUFFIX :=
else
REVISION_DIR := $(BUILD_DIR)/$(REVISION)
REVISION_SUFFIX := _$(REVISION)
endif

LANE_DIR := $(REVISION_DIR)/sge_lane
LANE_RESULTS := $(LANE_DIR)/results/asap7/sge_lane/$(REVISION)
LANE_REPORTS := $(LANE_DIR)/reports/asap7/sge_lane/$(REVISION)
LANE_DESIGN := $(PROJECT_ROOT)/designs/sge_lane$(REVISION_SUFFIX).json

LANE_RTL := $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(LANE_DESIGN)))

# A later revision's sources are a patched copy of rtl/ and tb/ in
# build/REVISION/tree, made by the revision's own rules (eco/REVISION).
ifneq ($(REVISION),base)
# The files keep their own dates, so a tree made again with the same content
# rebuilds nothing.
$(REVISION_DIR)/tree/rtl/% $(REVISION_DIR)/tree/tb/%: $(REVISION_DIR)/tree/applied
	@test -e $@
endif
LANE_SDC ?= $(PROJECT_ROOT)/constraints/sge_lane.func.sdc
LANE_NETLIST := $(LANE_DIR)/synth/sge_lane.v

# Cell libraries
# LVT is the base flavour, SLVT goes where paths need it and RVT where slack allows.
VT_FLAVOURS := LVT SLVT RVT
ss_liberty = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
MACRO_LIBERTY := $(LIB_DIR)/fakeram7_64x256.lib \
	$(LIB_DIR)/fakeregfile_128x64.lib \
	$(LIB_DIR)/fakeregfile_64x64.lib

# Cells left out
# The platform's list, plus DFFHQx4, which has no scan twin. Instantiated clock
# gates are ICG cells, so synthesis may keep them while placement repair may not
# add any. Flops are LVT, the base flavour.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF*
OTHER_FLAVOUR_FLOPS := DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
LANE_DONT_USE := $(PLATFORM_DONT_USE) ICG* DFFHQx4* $(OTHER_FLAVOUR_FLOPS)

# Synthesis
$(LANE_NETLIST): export SYNTH_FILES = $(LANE_RTL)
$(LANE_NETLIST): export SYNTH_SDC = $(LANE_SDC)
$(LANE_NETLIST): export SYNTH_SDC_DIR = /opt/signoff
$(LANE_NETLIST): export SYNTH_LIBERTY = $(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))
$(LANE_NETLIST): export SYNTH_MACRO_LIBERTY = $(MACRO_LIBERTY)
$(LANE_NETLIST): export SYNTH_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4* $(OTHER_FLAVOUR_FLOPS)
$(LANE_NETLIST): export SYNTH_TIE_CELLS = TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
$(LANE_NETLIST): $(LANE_RTL) $(LANE_SDC) $(TOOLS_DIR)/synth.tcl $(PROJECT_ROOT)/flow/flow.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize_level,sge_lane,$(@D))

# Outline
# The base revision takes the outline of release 1.0 and reports its
# utilization in it. A later revision takes the base outline, and its floorplan
# stage copies the pins and macros from the base floorplan and checks its power
# grid against it.
ifneq ($(REVISION),base)
$(LANE_DIR)/floorplan.mk: $(BASE_LANE_DIR)/floorplan.mk $(LANE_DIR)/base_floorplan.txt
	cp $< $@
	echo "export BASE_FLOORPLAN = $(LANE_DIR)/base_floorplan.txt" >> $@

$(LANE_DIR)/base_floorplan.txt: $(BASE_LANE_RESULTS)/2_floorplan.odb $(PROJECT_ROOT)/flow/scripts/dump_floorplan.tcl \
		$(PROJECT_ROOT)/flow/scripts/base_floorplan.tcl
	mkdir -p $(@D)
	DUMP_LAYOUT=$< DUMP_RECORDS=$@ $(OPENROAD_EXE) -exit $(PROJECT_ROOT)/flow/scripts/dump_floorplan.tcl \
		> $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
else
$(LANE_DIR)/floorplan.mk: $(LANE_NETLIST) $(PROJECT_ROOT)/flow/floorplan.py
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py \
		--netlist $(LANE_NETLIST) \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
		--output $@
endif

# Placement flow
# Each stage leaves its database in LANE_RESULTS, and the next one starts from it.
# The flow's own steps run one at a time, also under make -j.
LANE_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/sge_lane/config.mk \
	WORK_HOME=$(LANE_DIR) \
	LANE_BUILD=$(LANE_DIR) \
	FLOW_VARIANT=$(REVISION) \
	LANE_SDC=$(LANE_SDC) \
	NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
LANE_HOOKS := $(addprefix $(LANE_SCRIPTS)/,pre_floorplan.tcl post_floorplan.tcl scan_swap.tcl \
	macros.tcl taps.tcl pdn.tcl post_pdn.tcl pins.tcl checks.tcl) \
	$(PROJECT_ROOT)/flow/sge_lane/config.mk \
	$(if $(REVISION_SUFFIX),$(addprefix $(LANE_SCRIPTS)/,base_floorplan.tcl base_macros.tcl base_post_pdn.tcl))

$(LANE_RESULTS)/1_2_yosys.v: $(LANE_NETLIST) $(LANE_SDC)
	$(LANE_FLOW) do-yosys

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_DIR)/floorplan.mk $(LANE_HOOKS)
	$(LANE_FLOW) do-1_synth do-floorplan

# Spare cells are made after the first global placement at both levels.
SPARE_HOOKS := $(addprefix $(LANE_SCRIPTS)/,post_global_place.tcl spares.tcl metal_pairs.tcl) \
	$(PROJECT_ROOT)/flow/spares.mk

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_SCRIPTS)/scan_stitch.tcl \
		$(LANE_SCRIPTS)/post_place.tcl $(SPARE_HOOKS)
	$(LANE_FLOW) do-place

# Clock tree, with timing repair against the built tree
$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_SCRIPTS)/pre_cts.tcl $(LANE_SCRIPTS)/post_cts.tcl \
		$(LANE_SCRIPTS)/scan_restitch.tcl $(LANE_SDC)
	$(LANE_FLOW) do-cts

# Global and detailed routing, then fill cells
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) do-route

# Extraction, final timing at both corners, DEF and netlist
$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef &: \
		$(LANE_RESULTS)/5_route.odb $(LANE_SCRIPTS)/final_timing.tcl
	$(LANE_FLOW) do-finish

# Layout, with the pin shapes also on the drawn metal layers
$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def $(LANE_SCRIPTS)/gds_pins.py
	$(LANE_FLOW) do-gds
	klayout -b -rd gds=$@ -rd top=sge_lane -r $(LANE_SCRIPTS)/gds_pins.py > $(LANE_DIR)/gds_pins.log 2>&1 \
		|| { tail -n 20 $(LANE_DIR)/gds_pins.log; exit 1; }
	tail -n 1 $(LANE_DIR)/gds_pins.log

# Reports of the placed lane
# The DEF is for the open tools, which can't read the router's database, and
# the netlist is for the equivalence check.
$(LANE_RESULTS)/3_place.def $(LANE_RESULTS)/3_place.v $(LANE_REPORTS)/place_timing.rpt &: $(LANE_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/scripts/report_place.tcl
	$(LANE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Placed netlist against the RTL, with the scan path shut
$(LANE_DIR)/prove/proved: $(LANE_RESULTS)/3_place.v $(PROJECT_ROOT)/scripts/drop_outputs.py
	$(call prove_level,sge_lane,$(LANE_DIR)/synth,$<,$(LANE_DIR)/prove,\
		$(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt))) $(MACRO_LIBERTY),scan_en: 0,scan_out)

$(LANE_DIR)/sge_lane_place.png: $(LANE_RESULTS)/3_place.def $(PROJECT_ROOT)/flow/scripts/image.tcl
	QT_QPA_PLATFORM=offscreen LANE_DEF=$< LANE_IMAGE=$@ \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit $(PROJECT_ROOT)/flow/scripts/image.tcl > $(LANE_DIR)/image.log 2>&1

# Scan shift simulation of the lane netlist
# The placement writes the chain lengths. The kit ships its cell models for
# RVT only, so each flavour gets a copy under its own names, made at run time
# in the build folder.
SCAN_DIR := $(LANE_DIR)/scan
SCAN_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_CHAINS ?= $(LANE_REPORTS)/3_scan_chains.rpt
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

$(SCAN_DIR)/cells.f: $(KIT_CELL_MODELS)
	rm -rf $(SCAN_DIR)/cells
	mkdir -p $(SCAN_DIR)/cells
	for model in $(KIT_CELL_MODELS); do \
		for flavour in R L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(SCAN_DIR)/cells/$${flavour}_$$(basename $$model); \
		done; \
	done
	ls $(SCAN_DIR)/cells/*.v > $@

SCAN_BENCH := $(addprefix $(PROJECT_ROOT)/scripts/,scan_shift_macros.sv scan_shift_check.sv scan_shift_tb.sv)

$(SCAN_DIR)/passed: $(SCAN_NETLIST) $(LANE_RESULTS)/3_place.odb $(SCAN_DIR)/cells.f $(SCAN_BENCH)
	rm -f $@
	cd $(SCAN_DIR) && $(SIMULATE_GATES) $(call simulator_threads,$(TOOL_THREADS)) \
		-f cells.f $(SCAN_NETLIST) $(SCAN_BENCH) --top scan_shift_tb \
		$$(awk '/^chain/ {printf "+chain%s=%s ", $$2, $$4}' $(SCAN_CHAINS)) > shift.log 2>&1 \
		|| { tail -n 20 shift.log; exit 1; }
	grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/shift.log || { tail -n 20 $(SCAN_DIR)/shift.log; exit 1; }
	grep "^chain" $(SCAN_DIR)/shift.log
	touch $@

.PHONY: lane-synth lane-floorplan lane-place lane-prove lane-image lane-cts lane-route lane-final lane-scan lane-clean
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.def $(LANE_RESULTS)/3_place.v \
	$(LANE_REPORTS)/place_timing.rpt
lane-prove: $(LANE_DIR)/prove/proved
lane-image: $(LANE_DIR)/sge_lane_place.png
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds
lane-scan: $(SCAN_DIR)/passed

lane-clean:
	rm -rf $(LANE_DIR)
