# Own checks: four-state reset simulation, targets, flat timing, buffer and hold classes

ifndef TOP_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/top.mk
endif

OWN_CHECKS_DIR ?= $(REVISION_DIR)/own-checks
CHECK_THREADS ?= 2

# Four-state reset simulation
# XCHECK_SOURCE is the tree whose rtl/ is simulated, so that a damaged copy can be run
# through the same rule.
XCHECK_SOURCE ?= $(PROJECT_ROOT)
XCHECK_DIR ?= $(OWN_CHECKS_DIR)/reset_xcheck
XCHECK_MODELS := $(sort $(wildcard $(PROJECT_ROOT)/tb/macros/*.sv $(PROJECT_ROOT)/tb/cells/*.sv \
	$(PROJECT_ROOT)/scripts/cells/*.sv))

reset-xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(PYTHON) -c 'import json,sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
		$(PROJECT_ROOT)/designs/sge_top$(REVISION_SUFFIX).json $(XCHECK_SOURCE) > $(XCHECK_DIR)/files.f
	printf '%s\n' $(XCHECK_MODELS) $(PROJECT_ROOT)/tb/reset_xcheck_tb.sv >> $(XCHECK_DIR)/files.f
	$(SIMULATE) $(call simulator_threads,$(CHECK_THREADS)) -f $(XCHECK_DIR)/files.f \
		--top reset_xcheck_tb --seed 1 > $(XCHECK_DIR)/simulation.log 2>&1 \
		|| { grep -v '^reset-xcheck:' $(XCHECK_DIR)/simulation.log | tail -n 20; \
		     grep '^reset-xcheck:' $(XCHECK_DIR)/simulation.log; exit 1; }
	grep '^reset-xcheck:' $(XCHECK_DIR)/simulation.log
	grep -q '^reset-xcheck: PASS' $(XCHECK_DIR)/simulation.log

# Targets that the sign-off command doesn't measure
# Placed layouts until the routed ones exist. Sign-off uses TARGETS_STAGE=6_final.
TARGETS_STAGE ?= 3_place
LANE_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/sge_lane$(REVISION_SUFFIX)
TOP_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/sge_top$(REVISION_SUFFIX)
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

check-targets:
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/check_targets.py \
		--lane-def $(LANE_RESULTS)/$(TARGETS_STAGE).def \
		--lane-netlist $(LANE_RESULTS)/1_2_yosys.v \
		--top-def $(TOP_RESULTS)/$(TARGETS_STAGE).def \
		--lane-signoff $(LANE_SIGNOFF_DIR) \
		--top-signoff $(TOP_SIGNOFF_DIR) \
		--package rtl/sge_pkg.sv \
		$(if $(REVISION_SUFFIX),--base-lane-netlist $(BASE_LANE_RESULTS)/1_2_yosys.v) \
		--lef $(CELL_LEFS) $(wildcard $(LANE_VIEWS)/sge_lane.lef)

# Flat timing across the hierarchy
# One session per corner, because a session with several corners loaded times every
# view with the slow clock-to-output.
FLAT_DIR ?= $(OWN_CHECKS_DIR)/flat_timing
FLAT_STAGE ?= 6_final
FLAT_WIRES ?= spef
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/$(FLAT_STAGE).v
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/$(FLAT_STAGE).spef
FLAT_LANE_SPEF ?= $(LANE_RESULTS)/$(FLAT_STAGE).spef
corner_liberty = $(subst _SS_,_$(1)_,$(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))) $(MACRO_LIBERTY)

flat_timing = mkdir -p $(FLAT_DIR) && \
	FLAT_CORNER=$(1) FLAT_REPORT=$(FLAT_DIR)/flat_$(1).rpt \
	FLAT_LIBERTY='$(call corner_liberty,$(1))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	FLAT_WIRES=$(FLAT_WIRES) FLAT_SDC=$(TOP_SDC) \
	$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl \
	> $(FLAT_DIR)/flat_$(1).log 2>&1; status=$$?; \
	grep '^flat-timing:' $(FLAT_DIR)/flat_$(1).log; \
	test $$status -eq 0 -a -s $(FLAT_DIR)/flat_$(1).rpt || { tail -n 5 $(FLAT_DIR)/flat_$(1).log; exit 1; }

flat-timing:
	rm -f $(FLAT_DIR)/flat_SS.rpt $(FLAT_DIR)/flat_FF.rpt
	$(call flat_timing,SS)
	$(call flat_timing,FF)

# Inserted cells by class, net group, span and layer, at one stage of each level
BUFFER_STAGE ?= 5_1_grt
BUFFER_DIR ?= $(OWN_CHECKS_DIR)/buffer_classes

buffer_classes = mkdir -p $(BUFFER_DIR) && \
	BUFFER_LEVEL=$(1) BUFFER_LAYOUT=$(2) \
	BUFFER_REPORT=$(BUFFER_DIR)/$(1)_$(BUFFER_STAGE).rpt BUFFER_TABLE=$(BUFFER_DIR)/$(1)_$(BUFFER_STAGE).tsv \
	$(OPENROAD_EXE) -threads 1 -exit $(PROJECT_ROOT)/scripts/buffer_classes.tcl \
	> $(BUFFER_DIR)/$(1)_$(BUFFER_STAGE).log 2>&1 || { tail -n 5 $(BUFFER_DIR)/$(1)_$(BUFFER_STAGE).log; exit 1; }; \
	sed -n '/^cells by class/,/^$$/p' $(BUFFER_DIR)/$(1)_$(BUFFER_STAGE).rpt

buffer-classes:
	$(call buffer_classes,lane,$(LANE_RESULTS)/$(BUFFER_STAGE).odb)
	$(call buffer_classes,top,$(TOP_RESULTS)/$(BUFFER_STAGE).odb)

# Hold slack by endpoint class, the flow's last repair against the sign-off at FF
# Both corners are loaded as in the flow, and the fast one is read.
HOLD_STAGE ?= 5_1_grt
HOLD_DIR ?= $(OWN_CHECKS_DIR)/hold_classes
hold_liberty = $(subst _SS_,_$(1)_,$(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt))))

hold_classes = mkdir -p $(HOLD_DIR) && \
	HOLD_DATABASE=$(2)/$(HOLD_STAGE).odb HOLD_SDC=$(2)/$(HOLD_STAGE).sdc HOLD_RC=$(PLATFORM_DIR)/setRC.tcl \
	HOLD_SLOW_LIBS='$(call hold_liberty,SS) $(3)' HOLD_FAST_LIBS='$(call hold_liberty,FF) $(4)' \
	HOLD_SIGNOFF_FUNC=$(5)/timing/func/FF/sta.tsv HOLD_SIGNOFF_SHIFT=$(5)/timing/shift/FF/sta.tsv \
	HOLD_OUTPUT=$(HOLD_DIR)/$(1)_$(HOLD_STAGE) \
	$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/scripts/hold_classes.tcl \
	> $(HOLD_DIR)/$(1)_$(HOLD_STAGE).log 2>&1 || { tail -n 5 $(HOLD_DIR)/$(1)_$(HOLD_STAGE).log; exit 1; }; \
	sed -n '/^class/,$$p' $(HOLD_DIR)/$(1)_$(HOLD_STAGE).rpt

hold-classes:
	$(call hold_classes,lane,$(LANE_RESULTS),$(MACRO_LIBERTY),$(MACRO_LIBERTY),$(LANE_SIGNOFF_DIR))
	$(call hold_classes,top,$(TOP_RESULTS),$(LANE_VIEWS)/sge_lane_SS.lib,$(LANE_VIEWS)/sge_lane_FF.lib,$(TOP_SIGNOFF_DIR))

# Supply feed points for the top's IR-drop check
bumps:
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/bump_sources.py --output signoff/sge_top.bumps.toml

.PHONY: reset-xcheck check-targets flat-timing buffer-classes hold-classes bumps
