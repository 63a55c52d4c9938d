# Saturating status counters as a metal-only change on the routed lanes of release 1.2

# The change is a flow variant of each revision, REVISION=saturate on base and
# REVISION=coalesce_saturate on coalesce, built in build/REVISION. The lane
# starts from the released database and never from this variant's own earlier
# stages, so no lane target here reaches 1_2_yosys.v to 5_route.odb. The top
# of these revisions is laid out by its own flow from the patched RTL.
ifneq ($(filter saturate coalesce_saturate,$(REVISION)),)

ifeq ($(REVISION),saturate)
START_REVISION := base
START_ROOT := $(BUILD_DIR)
else
START_REVISION := coalesce
START_ROOT := $(BUILD_DIR)/coalesce
endif

# Released layouts of the revision, only read
START_LANE_RESULTS := $(START_ROOT)/sge_lane/results/asap7/sge_lane/$(START_REVISION)
START_LANE_REPORTS := $(START_ROOT)/sge_lane/reports/asap7/sge_lane/$(START_REVISION)
START_LANE_VIEWS := $(START_ROOT)/sge_lane/abstract

# Copies of the released layouts that the change starts from, which the
# sign-off's frozen checks also read
START_COPY := $(REVISION_DIR)/start
START_FILES := 6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef 6_final.gds

SATURATE_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/top.mk -f $(PROJECT_ROOT)/flow/saturate.mk \
	REVISION=$(REVISION)

# Checksums of the released outputs
# The released lane layout and its views are summed before and after the
# change, also when it fails, to show that it wrote none of them. An empty
# views folder leaves the pattern unexpanded, so sha256sum fails.
RELEASED_OUTPUTS = $(addprefix $(START_LANE_RESULTS)/,$(START_FILES)) $(START_LANE_VIEWS)/*
RELEASED_SUMS := $(REVISION_DIR)/released_outputs

saturate-sums-before:
	mkdir -p $(REVISION_DIR)
	rm -f $(RELEASED_SUMS).*
	sha256sum $(RELEASED_OUTPUTS) > $(RELEASED_SUMS).before.sha256
	wc -l < $(RELEASED_SUMS).before.sha256

saturate-sums-after:
	sha256sum $(RELEASED_OUTPUTS) > $(RELEASED_SUMS).after.sha256
	sha256sum -c $(RELEASED_SUMS).before.sha256 > $(RELEASED_SUMS).check.txt 2>&1 \
		|| { cat $(RELEASED_SUMS).check.txt; exit 1; }
	cmp $(RELEASED_SUMS).before.sha256 $(RELEASED_SUMS).after.sha256
	echo "released outputs unchanged: $$(wc -l < $(RELEASED_SUMS).after.sha256) files" | tee -a $(RELEASED_SUMS).check.txt

with_sums = $(SATURATE_MAKE) saturate-sums-before && \
	{ $(SATURATE_MAKE) $(1); status=$$?; $(SATURATE_MAKE) saturate-sums-after || exit 1; exit $$status; }

saturate-lane-final change-layout:
	$(call with_sums,saturate-lane-steps)

# Start of each level
# The copy is checked against the sums of the released files, and the
# start's path is kept in a file, so that another start copies again.
# $(call copy_start,RESULTS,COPY)
define copy_start
rm -f $(2)/6_final.* $(2)/start.sha256
cd $(1) && sha256sum $(START_FILES) > $(2)/start.sha256
cp $(addprefix $(1)/,$(START_FILES)) $(2)/
cd $(2) && sha256sum --quiet -c start.sha256
endef

$(START_COPY)/%/origin: FORCE
	mkdir -p $(@D)
	echo "$(START_ROOT)" | cmp -s - $@ || echo "$(START_ROOT)" > $@

$(START_COPY)/sge_lane/6_final.odb: $(START_COPY)/sge_lane/origin $(START_LANE_RESULTS)/6_final.odb
	$(call copy_start,$(START_LANE_RESULTS),$(@D))


# Settings of the stage
# Wires are sized with the SS Liberty and the constraints' slew limit, as the
# spare report's reach rows are. The thread count is pinned for both the route
# and the rest, so that a run repeats.
ECO_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
ECO_STAGE := $(ECO_SCRIPTS)/eco_saturate.tcl $(ECO_SCRIPTS)/eco_wires.py $(PROJECT_ROOT)/scripts/spare_reach.py \
	$(PROJECT_ROOT)/scripts/spare_assignment.tcl
ECO_THREADS ?= $(TOOL_THREADS)
ECO_SS_LIBERTY := $(foreach vt,$(VT_FLAVOURS),$(call ss_liberty,$(vt)))
eco_predict = $(PYTHON) $(ECO_SCRIPTS)/eco_wires.py --liberty $(ECO_SS_LIBERTY) --sdc $(1) --rc $(PLATFORM_DIR)/setRC.tcl
eco_reach = $(PYTHON) $(PROJECT_ROOT)/scripts/spare_reach.py --liberty $(ECO_SS_LIBERTY) --sdc $(1) --rc $(PLATFORM_DIR)/setRC.tcl

# Counters as a name, the prefix of their 32 flops and the event's flop
# (lane) or the kept count-enable cell (top)
LANE_COUNTERS := segments u_status.counter[0][ u_intake.hin_valid \
	intersections u_status.counter[1][ u_merge.isect_event \
	out_beats u_status.counter[2][ u_trim.beat_event \
	errors u_status.counter[3][ u_delta.err_event \
	clashes u_status.counter[4][ u_payload.clash_event \
	batches u_status.counter[5][ u_ranges.batch_event \
	$(if $(filter coalesce_saturate,$(REVISION)),merges u_status.counter[6][ u_trim.merge_event)
# $(call eco_stage,LEVEL,START,RESULTS,LOGS,LIBERTY,SDC,COUNTERS,SIGNAL_LAYERS,CLOCK_LAYERS,REVISION_PAIR)
define eco_stage
rm -rf $(3) $(4)
mkdir -p $(3) $(4)
ECO_LEVEL=$(1) ECO_START=$(2) ECO_RESULTS=$(3) ECO_THREADS=$(ECO_THREADS) \
	ECO_LIBERTY='$(5)' ECO_COUNTERS='$(7)' ECO_REVISION_PAIR='$(10)' \
	ECO_PREDICT='$(call eco_predict,$(6))' ECO_REACH='$(call eco_reach,$(6))' \
	ECO_SIGNAL_LAYERS=$(8) ECO_CLOCK_LAYERS=$(9) \
	$(OPENROAD_EXE) -threads $(ECO_THREADS) -exit $(ECO_SCRIPTS)/eco_saturate.tcl \
	> $(4)/6_0_eco.log 2>&1 || { tail -n 30 $(4)/6_0_eco.log; exit 1; }
grep -e "^route time" -e "^cells unchanged" -e "^eco_wires.py" $(4)/6_0_eco.log
endef

# Routed nets of the change against the prediction
# $(call eco_routed,RESULTS,LIBERTY,LOG)
define eco_routed
ECO_LIBERTY='$(2)' ECO_LAYOUT=$(1)/6_final.odb ECO_SPEF=$(1)/6_final.spef ECO_SDC=$(1)/6_final.sdc \
	ECO_PREDICTION=$(1)/eco_prediction.tsv ECO_OUTPUT=$(1)/eco_routed.tsv \
	$(OPENROAD_EXE) -threads $(ECO_THREADS) -exit $(ECO_SCRIPTS)/eco_routed.tcl \
	> $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
tail -n 1 $(3)
endef

# Start's reports of the stages before routing, which the own checks read
# (scan chains and the spare record among them)
define copy_reports
mkdir -p $(2)
cp $(wildcard $(1)/[234]_*.rpt) $(2)/
endef

# The change keeps the start's placement, so the start's placed database
# stands for the variant's own, which the scan rules name. It is copied after
# the patched RTL's synthesis, so that make never takes it for older than the
# netlist and runs the flow's earlier stages in this folder.
define copy_placement
cp $(1)/3_place.odb $(2)/3_place.odb
endef

# Lane
LANE_ECO_LOGS := $(LANE_DIR)/logs/asap7/sge_lane/$(REVISION)

$(LANE_RESULTS)/6_1_fill.odb: $(START_COPY)/sge_lane/6_final.odb $(ECO_STAGE)
	$(call eco_stage,lane,$(START_COPY)/sge_lane,$(LANE_RESULTS),$(LANE_ECO_LOGS),$(ECO_SS_LIBERTY) $(MACRO_LIBERTY),$(LANE_SDC),$(LANE_COUNTERS),M2-M6,M4-M6,)

# The flow's final report, DEF, netlist and parasitics, then the layout with
# the pin shapes also on the drawn metal layers. The final report leaves the
# constraints out, which are the start's.
$(LANE_DIR)/final.done: $(LANE_RESULTS)/6_1_fill.odb $(LANE_SCRIPTS)/final_timing.tcl $(LANE_SCRIPTS)/gds_pins.py \
		$(ECO_SCRIPTS)/eco_routed.tcl $(LANE_NETLIST)
	rm -f $@
	$(call copy_reports,$(START_LANE_REPORTS),$(LANE_REPORTS))
	$(call copy_placement,$(START_LANE_RESULTS),$(LANE_RESULTS))
	$(LANE_FLOW) do-6_report
	cp $(LANE_RESULTS)/6_1_fill.sdc $(LANE_RESULTS)/6_final.sdc
	$(LANE_FLOW) do-gds
	klayout -b -rd gds=$(LANE_RESULTS)/6_final.gds -rd top=sge_lane -r $(LANE_SCRIPTS)/gds_pins.py \
		> $(LANE_DIR)/gds_pins.log 2>&1 || { tail -n 20 $(LANE_DIR)/gds_pins.log; exit 1; }
	tail -n 1 $(LANE_DIR)/gds_pins.log
	$(call eco_routed,$(LANE_RESULTS),$(ECO_SS_LIBERTY) $(MACRO_LIBERTY),$(LANE_ECO_LOGS)/6_2_routed.log)
	touch $@

# Views of the changed lane, one corner a session, in the variant's own folder
$(LANE_DIR)/views.done: $(LANE_DIR)/final.done $(LANE_SDC) $(VIEW_SCRIPT)
	rm -f $@
	rm -rf $(LANE_VIEWS)
	mkdir -p $(LANE_VIEWS)
	$(call lane_view,SS)
	$(call lane_view,TT)
	$(call lane_view,FF)
	touch $@

saturate-lane-steps: $(LANE_DIR)/views.done
	head -n 4 $(LANE_REPORTS)/6_final_timing.rpt

FORCE:

.PHONY: saturate-lane-final change-layout saturate-lane-steps \
	saturate-sums-before saturate-sums-after FORCE

endif
