# Trial of the metal-only change: the lane's batch counter saturates, wired from spare cells

# The trial runs as the lane revision saturate_trial, in build/saturate_trial,
# in a make of its own that reads only the lane's rules.
ifneq ($(REVISION),saturate_trial)

TRIAL_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk -f $(PROJECT_ROOT)/flow/eco_trial.mk \
	REVISION=saturate_trial

# The start's outputs are summed before and after the trial, also when the
# trial fails, to show that it wrote none of them.
eco-trial:
	$(TRIAL_MAKE) eco-trial-sums-before
	$(TRIAL_MAKE) eco-trial; status=$$?; $(TRIAL_MAKE) eco-trial-sums-after || exit 1; exit $$status

.PHONY: eco-trial

else

TRIAL_ECO := $(PROJECT_ROOT)/eco/saturate_trial
TRIAL_TREE := $(REVISION_DIR)/tree
TRIAL_START := $(REVISION_DIR)/start
TRIAL_LOGS := $(LANE_DIR)/logs/asap7/sge_lane/$(REVISION)

# Routed lane that the change starts from, and its abstract views. Both
# folders are only read: the database, DEF and constraints are copied to
# build/saturate_trial/start.
ECO_START_RESULTS ?= $(BASE_LANE_RESULTS)
ECO_START_VIEWS ?= $(abspath $(ECO_START_RESULTS)/../../../../abstract)
ECO_THREADS ?= $(TOOL_THREADS)

# Counter, its event flop and its spare cluster
ECO_COUNTER := u_status.counter[5][
ECO_EVENT := u_ranges.batch_event
ECO_CLUSTER := batches

# Patched tree
TRIAL_SOURCES := $(shell find $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb -type f)

$(TRIAL_TREE)/applied: $(TRIAL_SOURCES) $(TRIAL_ECO)/rtl.patch
	rm -rf $(TRIAL_TREE)
	mkdir -p $(TRIAL_TREE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(TRIAL_TREE)/
	patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- \
		-d $(TRIAL_TREE) -i $(TRIAL_ECO)/rtl.patch
	touch $@

# Start of the change
# The start's path is kept in a file, so that another start copies again.
START_FILES := 6_final.odb 6_final.def 6_final.sdc 6_final.v 6_final.spef 6_final.gds

$(TRIAL_START)/origin: FORCE
	mkdir -p $(@D)
	echo "$(abspath $(ECO_START_RESULTS))" | cmp -s - $@ || echo "$(abspath $(ECO_START_RESULTS))" > $@

$(TRIAL_START)/6_final.odb: $(TRIAL_START)/origin $(ECO_START_RESULTS)/6_final.odb
	rm -f $(TRIAL_START)/6_final.* $(TRIAL_START)/start.sha256
	cd $(ECO_START_RESULTS) && sha256sum $(START_FILES) > $(TRIAL_START)/start.sha256
	cp $(addprefix $(ECO_START_RESULTS)/,$(START_FILES)) $(TRIAL_START)/
	cd $(TRIAL_START) && sha256sum --quiet -c start.sha256

# Checksums of the start's outputs
# An empty views folder leaves the pattern unexpanded, so sha256sum fails.
START_SUMS := $(REVISION_DIR)/start_outputs
START_OUTPUTS = $(addprefix $(ECO_START_RESULTS)/,$(START_FILES)) $(ECO_START_VIEWS)/*

eco-trial-sums-before:
	mkdir -p $(REVISION_DIR)
	rm -f $(START_SUMS).*
	sha256sum $(START_OUTPUTS) > $(START_SUMS).before.sha256
	wc -l < $(START_SUMS).before.sha256

eco-trial-sums-after:
	sha256sum $(START_OUTPUTS) > $(START_SUMS).after.sha256
	sha256sum -c $(START_SUMS).before.sha256 > $(START_SUMS).check.txt 2>&1 \
		|| { cat $(START_SUMS).check.txt; exit 1; }
	cmp $(START_SUMS).before.sha256 $(START_SUMS).after.sha256
	echo "start outputs unchanged: $$(wc -l < $(START_SUMS).after.sha256) files" | tee -a $(START_SUMS).check.txt

# Rewiring and routing
# The change is written as the fill stage of this revision, so the flow's own
# final report and layout merge follow from it.
$(LANE_RESULTS)/6_1_fill.odb: $(TRIAL_START)/6_final.odb $(LANE_SCRIPTS)/eco_saturate.tcl
	rm -rf $(LANE_RESULTS) $(TRIAL_LOGS)
	mkdir -p $(LANE_RESULTS) $(TRIAL_LOGS)
	ECO_START=$(TRIAL_START) ECO_RESULTS=$(LANE_RESULTS) ECO_RECORD=$(LANE_RESULTS)/eco_saturate.txt \
		ECO_COUNTER='$(ECO_COUNTER)' ECO_EVENT=$(ECO_EVENT) ECO_CLUSTER=$(ECO_CLUSTER) \
		ECO_ROUTE_THREADS=$(ECO_THREADS) \
		$(OPENROAD_EXE) -threads $(ECO_THREADS) -exit $(LANE_SCRIPTS)/eco_saturate.tcl \
		> $(TRIAL_LOGS)/6_0_eco.log 2>&1 || { tail -n 30 $(TRIAL_LOGS)/6_0_eco.log; exit 1; }
	grep "^route time" $(TRIAL_LOGS)/6_0_eco.log

# Final report, DEF, netlist, parasitics and layout
$(LANE_DIR)/final.done: $(LANE_RESULTS)/6_1_fill.odb $(LANE_SCRIPTS)/final_timing.tcl $(LANE_SCRIPTS)/gds_pins.py
	rm -f $@
	$(LANE_FLOW) do-6_report
	$(LANE_FLOW) do-gds
	klayout -b -rd gds=$(LANE_RESULTS)/6_final.gds -rd top=sge_lane -r $(LANE_SCRIPTS)/gds_pins.py \
		> $(LANE_DIR)/gds_pins.log 2>&1 || { tail -n 20 $(LANE_DIR)/gds_pins.log; exit 1; }
	tail -n 1 $(LANE_DIR)/gds_pins.log
	touch $@

eco-trial: $(TRIAL_TREE)/applied $(LANE_NETLIST) $(LANE_DIR)/final.done
	head -n 4 $(LANE_REPORTS)/6_final_timing.rpt

FORCE:

.PHONY: eco-trial eco-trial-sums-before eco-trial-sums-after FORCE

endif
