# Rivanna-SGE build: cases, bench, both levels' flows, checks

include flow/top.mk
include flow/release.mk
include scripts/checks.mk
include flow/change.mk
include flow/handoff.mk
include flow/sums.mk
include eco/coalesce/coalesce.mk
include eco/saturate/saturate.mk
include eco/saturate/saturate_tests.mk
include flow/saturate.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CI_DIR := $(BUILD_DIR)/ci
VENV := $(BUILD_DIR)/venv

.DEFAULT_GOAL := help

help:
	@echo "make cases        regenerate the testbench cases from the reference model"
	@echo "make test         model tests, case check, floorplan checker test"
	@echo "make bench        testbench, coverage and mutants on the RTL through the sign-off command"
	@echo "make bench-coalesce  the coalesce revision's testbench and coverage on its patched RTL"
	@echo "make coalesce-wrap  the coalesce revision's MERGES counter preset near its wrap and read over APB"
	@echo "make saturate-tree  release 1.3's patched RTL and testbench, both revisions (saturate-patches writes the RTL patches)"
	@echo "make saturate-sim  release 1.3's saturation simulation on the patched RTL of both revisions (SATURATE_RTL=, COALESCE_SATURATE_RTL=)"
	@echo "make saturate-gates  the same on the changed top and lane netlists of both revisions, counters loaded through the scan chains"
	@echo "make mutant-tests-saturate  mutants of the saturating counters against the saturation run"
	@echo "make change-layout REVISION=saturate|coalesce_saturate  the metal-only change on the routed 1.2 lanes"
	@echo "make lane-place   lane partition through placement"
	@echo "make top-place    top level through placement, lanes as blocks"
	@echo "make reset-xcheck  four-state check that no control output is unknown after reset"
	@echo "make check-targets utilization, SLVT share, channels, IR sum, cells as placed"
	@echo "make flat-timing  timing across the hierarchy at SS and FF (routed levels)"
	@echo "make buffer-classes  inserted cells by the step that put them in"
	@echo "make hold-classes  the flow's hold slack against the sign-off's, by endpoint class"
	@echo "make spare-report  spare cells, their reach to the counters and the metal revision pairs (SPARE_STAGE=, REVISION=)"
	@echo "make spare-report-faults  the spare report on damaged layout copies, each of which must fail"
	@echo "make spare-report-lane-check  the lane's spare report and its fault runs on the placed lane, as CI runs them"
	@echo "make bumps        regenerate the top's supply feed points"
	@echo "make release-1.0-floorplans  release 1.0's floorplans from its commit, for the frozen checks"
	@echo "make release-sums-check RELEASE=1.2  the layouts in build/ against a release's committed sums (release-sums writes them)"
	@echo "make -j2 signoff  1.2's and 1.3's lanes, the tops, the sign-off command and the own checks at both shipped revisions, hand-off"
	@echo "make handoff      GDS, LEF, Liberty, netlists, SPEF and constraints for chip integration"
	@echo "make ci           what CI runs"

# Python test tools
$(VENV)/bin/pytest:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest

# Cases and own tests
cases:
	$(PYTHON) model/gen_cases.py

test: $(VENV)/bin/pytest
	$(PYTHON) model/gen_cases.py --check
	$(VENV)/bin/pytest -q -p no:cacheprovider model tests

# Bench on the RTL, its coverage and mutants, at both levels, with lock and design checks
bench:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top-function
	$(SIGNOFF) run signoff/sge_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lane-function

# The coalesce revision's bench and coverage on its patched RTL
bench-coalesce: coalesce-tree
	$(SIGNOFF) run signoff/sge_top_coalesce.toml --only lock,design,bench,coverage --out $(CI_DIR)/top-coalesce-function
	$(SIGNOFF) run signoff/sge_lane_coalesce.toml --only lock,design,bench,coverage --out $(CI_DIR)/lane-coalesce-function

# Lane through global placement, its equivalence and the early sign-off checks
LANE_GP := $(LANE_RESULTS)/3_3_place_gp.odb

lane-gp: $(LANE_GP)

early-lane: $(LANE_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/sge_lane.toml --early $(LANE_RESULTS)/3_place.def --out $(CI_DIR)/lane-early

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/sge_top.toml --early $(TOP_NETLIST) --out $(CI_DIR)/top-early

check-floorplan: $(LANE_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --level lane --def $< --config flow/sge_lane/config.mk \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		      $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
		      $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		      $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The routed top against the plan, and a later revision's lanes against the base floorplan
N_LANES := $(shell sed -n 's/.*localparam *int *N_LANES *= *\([0-9]*\).*/\1/p' rtl/sge_pkg.sv)

$(BASE_TOP_RESULTS)/2_floorplan.def: $(BASE_TOP_RESULTS)/2_floorplan.odb
	$(call release_def,$<,$@)

check-floorplan-top: $(TOP_RESULTS)/6_final.def $(if $(REVISION_SUFFIX),$(BASE_TOP_RESULTS)/2_floorplan.def)
	$(PYTHON) scripts/check_floorplan.py --level top --lanes $(N_LANES) --def $< --config flow/sge_top/config.mk \
		$(if $(REVISION_SUFFIX),--base-def $(BASE_TOP_RESULTS)/2_floorplan.def) \
		--lef $(CELL_LEFS) $(LANE_VIEWS)/sge_lane.lef

# The README's picture: the placed lane at 0.2 um a pixel, in 16 colours
runs/img/sge_lane_place.png: $(LANE_RESULTS)/3_place.def flow/scripts/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LANE_DEF=$< LANE_IMAGE=$(BUILD_DIR)/readme_picture.png \
		IMAGE_RESOLUTION=0.2 PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -exit flow/scripts/image.tcl > $(BUILD_DIR)/readme_picture.log 2>&1
	convert $(BUILD_DIR)/readme_picture.png -colors 16 PNG8:$@

# The top's pictures, scaled to 1,000 pixels across
runs/img/sge_top_place.png runs/img/sge_top_final.png: runs/img/%.png: $(TOP_DIR)/%.png
	mkdir -p $(@D)
	convert $< -resize 1000x -colors 16 PNG8:$@

readme-picture: runs/img/sge_lane_place.png runs/img/sge_top_place.png runs/img/sge_top_final.png

# Sign-off from a clean checkout
# Release 1.2's lanes are built first, at both revisions, and checked against
# their committed sums, and the change's stage makes release 1.3's lanes from
# them, which are checked against theirs. The top of each shipped revision is
# then laid out from its patched RTL on the base top's floorplan. What both
# revisions read (the base floorplan's DEF and release 1.0's floorplans) is
# built here, before their sign-offs run side by side. Each revision is signed off on its own,
# the lane and then the top (which needs the lane's run), followed by the
# project's own checks, and at the end the hand-off of both is written. Any
# failure stops the target with its reason. Under make -j2 the two revisions'
# sign-offs run side by side, each into its own log in build/. One sign-off
# already keeps every core busy, and four at once starved the RTL check's
# reading of the design past its time-out.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
SIGNOFF_FLAGS ?=

# Only SIGNOFF PASS lets the target go on; an OPEN verdict stops it too.
signoff_level = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(BUILD_DIR)/signoff-$(1).log 2>&1; \
	status=$$?; grep -v '^        ' $(BUILD_DIR)/signoff-$(1).log; test $$status -eq 0 && \
	grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff-$(1).log

signoff-lane: tools-present lane-final lane-scan lane-views $(FROZEN_LANE_START)
	$(call signoff_level,sge_lane$(REVISION_SUFFIX))

signoff-top: signoff-lane top-final $(FROZEN_TOP_START)
	$(call signoff_level,sge_top$(REVISION_SUFFIX))

# The own checks read the routed layouts, so they follow the top's sign-off.
signoff-revision: signoff-top reset-xcheck
	$(MAKE) --no-print-directory top-scan flat-timing check-floorplan-top spare-report $(REVISION_CHECKS)
	$(MAKE) --no-print-directory check-targets TARGETS_STAGE=6_final

signoff-layouts: tools-present
	for revision in $(RELEASE_REVISIONS); do \
		$(MAKE) --no-print-directory lane-final lane-views REVISION=$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory release-sums-check RELEASE=1.2 SUM_LEVEL=sge_lane
	for revision in $(CHANGE_REVISIONS); do \
		$(MAKE) --no-print-directory lane-synth REVISION=$$revision && \
		$(MAKE) --no-print-directory change-layout REVISION=$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory release-sums-check RELEASE=1.3 SUM_LEVEL=sge_lane
	$(MAKE) --no-print-directory top-floorplan REVISION=base
	$(MAKE) --no-print-directory $(BASE_TOP_RESULTS)/2_floorplan.def release-1.0-floorplans
	for revision in $(CHANGE_REVISIONS); do \
		$(MAKE) --no-print-directory top-final REVISION=$$revision || exit 1; \
	done

REVISION_SIGNOFFS := $(addprefix signoff-revision-,$(CHANGE_REVISIONS))

$(REVISION_SIGNOFFS): signoff-revision-%: | signoff-layouts
	$(MAKE) --no-print-directory signoff-revision REVISION=$* > $(BUILD_DIR)/signoff-revision-$*.log 2>&1 \
		|| { tail -n 30 $(BUILD_DIR)/signoff-revision-$*.log; echo "signoff: revision $* failed"; exit 1; }
	grep -h '^SIGNOFF ' $(BUILD_DIR)/signoff-revision-$*.log

signoff: $(REVISION_SIGNOFFS)
	$(MAKE) --no-print-directory handoff REVISIONS="$(CHANGE_REVISIONS)"
	$(MAKE) --no-print-directory release-sums RELEASE=1.6 RELEASE_SUMS=$(BUILD_DIR)/release-1.6.sha256

ci: tools-present test reset-xcheck mutant-tests bench bench-coalesce coalesce-wrap saturate-tb-patches-check saturate-sim mutant-tests-saturate lane-place spare-report-lane-check lane-prove early-lane top-synth early-top check-floorplan

.PHONY: help cases test bench bench-coalesce readme-picture signoff signoff-revision signoff-lane signoff-top signoff-layouts $(REVISION_SIGNOFFS) lane-gp early-lane early-top check-floorplan check-floorplan-top ci
