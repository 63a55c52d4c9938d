# Saturating counters (release 1.3): testbench patches and the saturation simulations

# Testbench patches
# They come from a list of exact edits of the frozen testbench and of the
# coalesce tree's, which must give the committed patches.
saturate-tb-patches: $(COALESCE_TREE)/applied
	$(PYTHON) $(SATURATE_ECO)/make_tb_patches.py --tb $(PROJECT_ROOT)/tb/sge_tb.sv \
		--coalesce-tb $(COALESCE_TREE)/tb/sge_tb.sv --output $(SATURATE_ECO)

saturate-tb-patches-check: $(COALESCE_TREE)/applied
	$(PYTHON) $(SATURATE_ECO)/make_tb_patches.py --tb $(PROJECT_ROOT)/tb/sge_tb.sv \
		--coalesce-tb $(COALESCE_TREE)/tb/sge_tb.sv --output $(SATURATE_ECO) --check

# Saturation simulation on the RTL
# The run saturate of the patched testbench, with a loader that presets the
# counters by hierarchy, in both revisions. SATURATE_RTL and
# COALESCE_SATURATE_RTL name the rtl/ folder under test, so that the run can be
# pointed at release 1.2's RTL (rtl/ and the coalesce tree's), where it must
# fail.
SATURATE_RTL ?= $(SATURATE_TREE)/rtl
COALESCE_SATURATE_RTL ?= $(COALESCE_SATURATE_TREE)/rtl
SATURATE_SIM_DIR := $(BUILD_DIR)/saturate-sim
SATURATE_RTL_LOADER := $(PROJECT_ROOT)/scripts/saturate_load_rtl.sv
SATURATE_MAX_CYCLES ?= 2000000

# $(call saturate_files,DESIGN_JSON,RTL_DIR,TREE) lists the design's RTL from
# RTL_DIR, then the tree's testbench and the models of macros and cells.
saturate_files = $(PYTHON) -c 'import json, os, sys; \
	print("\n".join(os.path.join(sys.argv[2], os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))' \
	$(1) $(2); \
	ls $(3)/tb/sge_tb.sv $(3)/tb/macros/*.sv $(3)/tb/cells/*.sv $(PROJECT_ROOT)/scripts/cells/*.sv

# $(call saturate_rtl_run,NAME,DESIGN_JSON,RTL_DIR,TREE,LANE_COUNTERS)
define saturate_rtl_run
rm -rf $(SATURATE_SIM_DIR)/$(1)
mkdir -p $(SATURATE_SIM_DIR)/$(1)
{ $(call saturate_files,$(2),$(3),$(4)); echo $(SATURATE_RTL_LOADER); } > $(SATURATE_SIM_DIR)/$(1)/files.f
cd $(SATURATE_SIM_DIR)/$(1) && $(SIMULATE) $(call simulator_threads,$(TOOL_THREADS)) -f files.f --top sge_tb --seed 1 \
	$(call simulator_define,SATURATE_LANE_COUNTERS=$(5)) +test=saturate +max_cycles=$(SATURATE_MAX_CYCLES) \
	+cases=$(PROJECT_ROOT)/tests/cases > simulation.log 2>&1 || { tail -n 30 simulation.log; exit 1; }
grep -E "read across|from [0-9a-f]+ reads|counts [0-9]+ after" $(SATURATE_SIM_DIR)/$(1)/simulation.log
grep -qx "BENCH PASS" $(SATURATE_SIM_DIR)/$(1)/simulation.log || { tail -n 30 $(SATURATE_SIM_DIR)/$(1)/simulation.log; exit 1; }
endef

saturate-sim-base: $(SATURATE_TREE)/applied $(SATURATE_RTL_LOADER)
	$(call saturate_rtl_run,base,$(PROJECT_ROOT)/designs/sge_top_saturate.json,$(SATURATE_RTL),$(SATURATE_TREE),6)

saturate-sim-coalesce: $(COALESCE_SATURATE_TREE)/applied $(SATURATE_RTL_LOADER)
	$(call saturate_rtl_run,coalesce,$(PROJECT_ROOT)/designs/sge_top_coalesce_saturate.json,$(COALESCE_SATURATE_RTL),$(COALESCE_SATURATE_TREE),7)

saturate-sim: saturate-sim-base saturate-sim-coalesce

.PHONY: saturate-tb-patches saturate-tb-patches-check saturate-sim saturate-sim-base saturate-sim-coalesce

# Saturation simulation on the netlists
# The routed top of each revision with its lane netlist runs the same
# testbench run, and the counters are loaded through the scan chains, whose
# order and inversions are traced from the two netlists. The variables name
# the netlists and the top's chain record from placement, so that the run can
# be pointed at release 1.2's layouts, where it must fail.
SATURATE_LANE_NETLIST ?= $(BUILD_DIR)/saturate/sge_lane/results/asap7/sge_lane/saturate/6_final.v
SATURATE_TOP_NETLIST ?= $(BUILD_DIR)/saturate/sge_top/results/asap7/sge_top/saturate/6_final.v
SATURATE_TOP_CHAINS ?= $(BUILD_DIR)/saturate/sge_top/reports/asap7/sge_top/saturate/3_scan_chains.rpt
COALESCE_SATURATE_LANE_NETLIST ?= \
	$(BUILD_DIR)/coalesce_saturate/sge_lane/results/asap7/sge_lane/coalesce_saturate/6_final.v
COALESCE_SATURATE_TOP_NETLIST ?= \
	$(BUILD_DIR)/coalesce_saturate/sge_top/results/asap7/sge_top/coalesce_saturate/6_final.v
COALESCE_SATURATE_TOP_CHAINS ?= \
	$(BUILD_DIR)/coalesce_saturate/sge_top/reports/asap7/sge_top/coalesce_saturate/3_scan_chains.rpt
SATURATE_GATES_DIR := $(BUILD_DIR)/saturate-gates
SATURATE_SCAN_LOADER := $(PROJECT_ROOT)/scripts/saturate_load_scan.sv
SATURATE_CHAIN_MAP := $(PROJECT_ROOT)/scripts/scan_chain_map.py

# $(call saturate_gate_run,NAME,TOP_NETLIST,LANE_NETLIST,CHAINS,TREE,LANE_COUNTERS)
define saturate_gate_run
rm -rf $(SATURATE_GATES_DIR)/$(1)
mkdir -p $(SATURATE_GATES_DIR)/$(1)
$(PYTHON) $(SATURATE_CHAIN_MAP) --top $(2) --lane $(3) --chain-report $(4) --lane-counters $(6) \
	--map $(SATURATE_GATES_DIR)/$(1)/chains.txt --watch $(SATURATE_GATES_DIR)/$(1)/counter_watch.sv
{ cat $(SCAN_DIR)/cells.f; ls $(5)/tb/macros/*.sv; \
  echo $(2); echo $(3); echo $(5)/rtl/sge_pkg.sv; echo $(5)/tb/sge_tb.sv; \
  echo $(SATURATE_GATES_DIR)/$(1)/counter_watch.sv; echo $(SATURATE_SCAN_LOADER); } > $(SATURATE_GATES_DIR)/$(1)/files.f
cd $(SATURATE_GATES_DIR)/$(1) && $(SIMULATE_GATES) $(call simulator_threads,$(TOOL_THREADS)) -f files.f --top sge_tb \
	--seed 1 +test=saturate +max_cycles=$(SATURATE_MAX_CYCLES) +cases=$(PROJECT_ROOT)/tests/cases \
	+scan_map=$(SATURATE_GATES_DIR)/$(1)/chains.txt > simulation.log 2>&1 || { tail -n 30 simulation.log; exit 1; }
grep -E "scan load|read across|from [0-9a-f]+ reads|counts [0-9]+ after" $(SATURATE_GATES_DIR)/$(1)/simulation.log
grep -qx "BENCH PASS" $(SATURATE_GATES_DIR)/$(1)/simulation.log || { tail -n 30 $(SATURATE_GATES_DIR)/$(1)/simulation.log; exit 1; }
endef

saturate-gates-base: $(SATURATE_TOP_NETLIST) $(SATURATE_LANE_NETLIST) $(SATURATE_TREE)/applied $(SCAN_DIR)/cells.f \
		$(SATURATE_SCAN_LOADER) $(SATURATE_CHAIN_MAP)
	$(call saturate_gate_run,base,$(SATURATE_TOP_NETLIST),$(SATURATE_LANE_NETLIST),$(SATURATE_TOP_CHAINS),$(SATURATE_TREE),6)

saturate-gates-coalesce: $(COALESCE_SATURATE_TOP_NETLIST) $(COALESCE_SATURATE_LANE_NETLIST) \
		$(COALESCE_SATURATE_TREE)/applied $(SCAN_DIR)/cells.f $(SATURATE_SCAN_LOADER) $(SATURATE_CHAIN_MAP)
	$(call saturate_gate_run,coalesce,$(COALESCE_SATURATE_TOP_NETLIST),$(COALESCE_SATURATE_LANE_NETLIST),$(COALESCE_SATURATE_TOP_CHAINS),$(COALESCE_SATURATE_TREE),7)

saturate-gates: saturate-gates-base saturate-gates-coalesce

.PHONY: saturate-gates saturate-gates-base saturate-gates-coalesce
