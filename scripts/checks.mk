# Own checks: four-state reset simulation, targets, flat timing, buffer and hold classes, spare cells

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

TARGETS_LANE_NETLIST ?= $(LANE_RESULTS)/1_2_yosys.v
TARGETS_BASE_LANE_NETLIST ?= $(if $(REVISION_SUFFIX),$(BASE_LANE_RESULTS)/1_2_yosys.v)

check-targets:
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/check_targets.py \
		--lane-def $(LANE_RESULTS)/$(TARGETS_STAGE).def \
		--lane-netlist $(TARGETS_LANE_NETLIST) \
		--top-def $(TOP_RESULTS)/$(TARGETS_STAGE).def \
		--lane-signoff $(LANE_SIGNOFF_DIR) \
		--top-signoff $(TOP_SIGNOFF_DIR) \
		--package rtl/sge_pkg.sv \
		$(if $(TARGETS_BASE_LANE_NETLIST),--base-lane-netlist $(TARGETS_BASE_LANE_NETLIST)) \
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

# Spare cells and metal revision pairs against the plan of record
# The fabric's settings are read from each level's flow, as the flow sees them
# for the revision. Wires come from the SPEF at 6_final and from the placement
# at any other stage.
SPARE_STAGE ?= 6_final
SPARE_LEVELS ?= lane top
SPARE_DIR ?= $(OWN_CHECKS_DIR)/spares/$(SPARE_STAGE)
SPARE_REACH ?= $(SPARE_DIR)/reach.txt
SPARE_LANE_LAYOUT ?= $(LANE_RESULTS)/$(SPARE_STAGE).odb
SPARE_TOP_LAYOUT ?= $(TOP_RESULTS)/$(SPARE_STAGE).odb
SPARE_LANE_SPEF ?= $(if $(filter 6_final,$(SPARE_STAGE)),$(LANE_RESULTS)/6_final.spef)
SPARE_TOP_SPEF ?= $(if $(filter 6_final,$(SPARE_STAGE)),$(TOP_RESULTS)/6_final.spef)
SPARE_LANE_RECORD ?= $(LANE_REPORTS)/3_spares.rpt
SPARE_TOP_RECORD ?= $(TOP_REPORTS)/3_spares.rpt
SPARE_LANE_REPORT ?= $(SPARE_DIR)/sge_lane.rpt
SPARE_TOP_REPORT ?= $(SPARE_DIR)/sge_top.rpt
SPARE_PAIR_CELLS := TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H

# A metal-only change's lane is judged against the change's record of the
# connections that it set, written beside its results, and both levels against
# the revision's metal revision. The lane's spares and counters are those of
# the released revision that the change started from, so the fabric's settings
# are read as that one's.
SPARE_CHANGED_REVISIONS := saturate coalesce_saturate
ifneq ($(filter $(SPARE_CHANGED_REVISIONS),$(REVISION)),)
SPARE_LANE_CONNECTIONS ?= $(LANE_RESULTS)/eco_connections.tsv
SPARE_METAL_REVISION ?= 0x01
SPARE_SETTINGS_VARIANT := $(if $(filter coalesce_saturate,$(REVISION)),coalesce,base)
endif
SPARE_METAL_REVISION ?= 0x00
SPARE_SETTINGS_VARIANT ?= $(REVISION)
SPARE_FLOPS := SDFHx[1-4]_ASAP7_75t_*
SPARE_LIBERTY := $(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))

# A level's flow setting in a recipe, $(call flow_setting,LANE_FLOW,NAME)
flow_setting = $$($($(1)) FLOW_VARIANT=$(SPARE_SETTINGS_VARIANT) print-$(2) | sed -n 's/^$(2): //p')

# The reach table holds the drivers of the counters' saturation change: the
# counter cluster's gates and the scan flops of every flavour.
$(SPARE_REACH): FORCE
	mkdir -p $(@D)
	cluster="$(call flow_setting,LANE_FLOW,SPARE_COUNTER_CLUSTER)"; \
	test -n "$$cluster" || { echo "spare-report: FAIL, the lane flow has no SPARE_COUNTER_CLUSTER"; exit 1; }; \
	$(PYTHON) $(PROJECT_ROOT)/scripts/spare_reach.py --liberty $(call ss_liberty,LVT) \
		$(foreach vt,SLVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
		--masters $$(printf '%s %s\n' $$cluster | cut -d ' ' -f 1) '$(SPARE_FLOPS)' \
		--sdc $(LANE_SDC) --rc $(PLATFORM_DIR)/setRC.tcl --output $@

# $(call spare_report,LEVEL,FLOW,LAYOUT,SPEF,RECORD,SDC,EXTRA_LIBERTY,REPORT,CONNECTIONS)
spare_report = mkdir -p $(dir $(8)) && \
	SPARE_LEVEL=$(1) SPARE_LAYOUT=$(3) SPARE_SPEF=$(4) SPARE_RECORD=$(5) SPARE_SDC=$(6) \
	SPARE_CONNECTIONS=$(9) METAL_REVISION=$(SPARE_METAL_REVISION) \
	SPARE_LIBERTY='$(SPARE_LIBERTY) $(7)' SPARE_RC=$(PLATFORM_DIR)/setRC.tcl \
	SPARE_REACH=$(SPARE_REACH) SPARE_OUTPUT=$(8) \
	SPARE_COUNTER_GROUPS="$(call flow_setting,$(2),SPARE_COUNTER_GROUPS)" \
	SPARE_COUNTER_CLUSTER="$(call flow_setting,$(2),SPARE_COUNTER_CLUSTER)" \
	METAL_PAIR_NAME="$(call flow_setting,$(2),METAL_PAIR_NAME)" \
	METAL_PAIR_BITS="$(call flow_setting,$(2),METAL_PAIR_BITS)" \
	METAL_PAIR_CELLS='$(SPARE_PAIR_CELLS)' \
	$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/scripts/spare_report.tcl \
	> $(basename $(8)).log 2>&1; status=$$?; \
	grep '^spare-report:' $(basename $(8)).log; \
	test $$status -eq 0 -a -s $(8) || { grep -q '^spare-report:' $(basename $(8)).log || tail -n 5 $(basename $(8)).log; exit 1; }

spare-report-lane: $(SPARE_REACH)
	$(call spare_report,lane,LANE_FLOW,$(SPARE_LANE_LAYOUT),$(SPARE_LANE_SPEF),$(SPARE_LANE_RECORD),$(LANE_SDC),$(MACRO_LIBERTY),$(SPARE_LANE_REPORT),$(SPARE_LANE_CONNECTIONS))

spare-report-top: $(SPARE_REACH)
	$(call spare_report,top,TOP_FLOW,$(SPARE_TOP_LAYOUT),$(SPARE_TOP_SPEF),$(SPARE_TOP_RECORD),$(TOP_SDC),$(LANE_VIEWS)/sge_lane_SS.lib,$(SPARE_TOP_REPORT),$(SPARE_TOP_CONNECTIONS))

spare-report: $(addprefix spare-report-,$(SPARE_LEVELS))

# Fault runs: damaged copies of the layouts, each of which the report must fail
# with its problem named. The lane loses its first planned spare gate, the
# second has an input cut from its tie, the third NOR4 of the counter clusters
# goes to the far corner of the core, and the top loses the tie-high cell of
# revision bit 0.
SPARE_FAULT_DIR ?= $(SPARE_DIR)/faults
spare_gate = $$(awk '!/^\#/ && $$3 !~ /^TIE/ {if (++n == $(2)) {print $$2; exit}}' $(1))
spare_counter_nor4 = $$(awk '$$1 ~ /_[ab]$$/ && $$3 ~ /^NOR4/ {if (++n == $(2)) {print $$2; exit}}' $(1))

# A changed layout instead gets one connection that the change's record does
# not give: the first spare gate that the change left unused takes an input
# from the net of the first spare output that the change set, or else from
# the first net that it gave a spare input.
spare_unused_gate = $$(awk 'NR == FNR {used[$$1] = 1; next} !/^\#/ && $$3 !~ /^TIE/ && !($$2 in used) {print $$2; exit}' $(1) $(2))
spare_set_net = $$(awk -F '\t' '$$1 ~ /^spare_/ && $$3 != "-" {if ($$2 ~ /^[YLH]$$/) {print $$3; found = 1; exit} if (first == "") first = $$3} \
	END {if (!found) print first}' $(1))

# $(call spare_fault,LAYOUT,KIND,INSTANCE,COPY,NET)
spare_fault = instance=$(3); net=$(5); \
	SPARE_FAULT=$(2) SPARE_FAULT_INSTANCE="$$instance" SPARE_FAULT_NET="$$net" \
	SPARE_FAULT_LAYOUT=$(1) SPARE_FAULT_OUTPUT=$(4) \
	$(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/scripts/spare_fault.tcl > $(basename $(4)).log 2>&1 \
	|| { tail -n 5 $(basename $(4)).log; exit 1; }; \
	grep '^spare-fault:' $(basename $(4)).log

# $(call spare_fault_run,LEVEL,COPY,EXPECTED), with the copy's name without its suffix
spare_fault_run = level=$(if $(filter lane,$(1)),LANE,TOP); \
	$(MAKE) --no-print-directory spare-report-$(1) SPARE_DIR=$(SPARE_DIR) \
		SPARE_$${level}_LAYOUT=$(SPARE_FAULT_DIR)/$(2).odb SPARE_$${level}_REPORT=$(SPARE_FAULT_DIR)/$(2).rpt \
		> $(SPARE_FAULT_DIR)/$(2).make.log 2>&1 \
	&& { echo "spare-report-faults: FAIL, the report passed $(2)"; exit 1; }; \
	grep '^spare-report: ' $(SPARE_FAULT_DIR)/$(2).make.log | grep -F -q -e "$(3)" \
	|| { tail -n 20 $(SPARE_FAULT_DIR)/$(2).make.log; echo "spare-report-faults: FAIL, $(2) without '$(3)'"; exit 1; }; \
	echo "spare-report-faults: $(2) fails with '$(3)'"

spare-report-faults: $(SPARE_REACH)
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	$(if $(filter lane,$(SPARE_LEVELS)),$(if $(SPARE_LANE_CONNECTIONS),, \
	$(call spare_fault,$(SPARE_LANE_LAYOUT),delete,$(call spare_gate,$(SPARE_LANE_RECORD),1),$(SPARE_FAULT_DIR)/lane_deleted.odb) && \
	$(call spare_fault_run,lane,lane_deleted,$$instance is missing)))
	$(if $(filter lane,$(SPARE_LEVELS)),$(if $(SPARE_LANE_CONNECTIONS),, \
	$(call spare_fault,$(SPARE_LANE_LAYOUT),untie,$(call spare_gate,$(SPARE_LANE_RECORD),2),$(SPARE_FAULT_DIR)/lane_untied.odb) && \
	$(call spare_fault_run,lane,lane_untied,$$instance/A is not tied)))
	$(if $(filter lane,$(SPARE_LEVELS)),$(if $(SPARE_LANE_CONNECTIONS),, \
	$(call spare_fault,$(SPARE_LANE_LAYOUT),move,$(call spare_counter_nor4,$(SPARE_LANE_RECORD),3),$(SPARE_FAULT_DIR)/lane_moved.odb) && \
	$(call spare_fault_run,lane,lane_moved,to $$instance is)))
	$(if $(filter top,$(SPARE_LEVELS)),$(if $(SPARE_TOP_CONNECTIONS),, \
	$(call spare_fault,$(SPARE_TOP_LAYOUT),delete,"$$(printf "$(call flow_setting,TOP_FLOW,METAL_PAIR_NAME)" 0 high)",$(SPARE_FAULT_DIR)/top_pair.odb) && \
	$(call spare_fault_run,top,top_pair,metal revision bit 0: no high cell $$instance)))
	$(if $(filter lane,$(SPARE_LEVELS)),$(if $(SPARE_LANE_CONNECTIONS), \
	$(call spare_fault,$(SPARE_LANE_LAYOUT),connect,$(call spare_unused_gate,$(SPARE_LANE_CONNECTIONS),$(SPARE_LANE_RECORD)),$(SPARE_FAULT_DIR)/lane_unrecorded.odb,$(call spare_set_net,$(SPARE_LANE_CONNECTIONS))) && \
	$(call spare_fault_run,lane,lane_unrecorded,$$instance/)))
	$(if $(filter top,$(SPARE_LEVELS)),$(if $(SPARE_TOP_CONNECTIONS), \
	$(call spare_fault,$(SPARE_TOP_LAYOUT),connect,$(call spare_unused_gate,$(SPARE_TOP_CONNECTIONS),$(SPARE_TOP_RECORD)),$(SPARE_FAULT_DIR)/top_unrecorded.odb,$(call spare_set_net,$(SPARE_TOP_CONNECTIONS))) && \
	$(call spare_fault_run,top,top_unrecorded,$$instance/)))

# CI runs the lane's report on the placed lane, as built and on its fault copies.
spare-report-lane-check:
	$(MAKE) --no-print-directory spare-report SPARE_LEVELS=lane SPARE_STAGE=3_place
	$(MAKE) --no-print-directory spare-report-faults SPARE_LEVELS=lane SPARE_STAGE=3_place

# Supply feed points for the top's IR-drop check
bumps:
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/bump_sources.py --output signoff/sge_top.bumps.toml

FORCE:

.PHONY: reset-xcheck check-targets flat-timing buffer-classes hold-classes bumps \
	spare-report spare-report-lane spare-report-top spare-report-faults spare-report-lane-check FORCE
