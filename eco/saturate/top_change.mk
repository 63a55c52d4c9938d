# Release 1.3's metal-only change of the top, out of the build
#
# Release 1.4 lays the top out anew from the patched RTL, so these rules are
# no longer included. They run at commit f47c2ab, where flow/saturate.mk holds
# them beside the lane's change.

START_TOP_RESULTS := $(START_ROOT)/sge_top/results/asap7/sge_top/$(START_REVISION)
START_TOP_REPORTS := $(START_ROOT)/sge_top/reports/asap7/sge_top/$(START_REVISION)

$(START_COPY)/sge_top/6_final.odb: $(START_COPY)/sge_top/origin $(START_TOP_RESULTS)/6_final.odb
	$(call copy_start,$(START_TOP_RESULTS),$(@D))

# Counters of the top as a name, the prefix of their 32 flops and the kept
# count-enable cell
TOP_COUNTERS := drops u_seg_in.drops[ u_seg_in.u_drop_enable.u_cell \
	sel_errors u_sel_decode.errors[ u_sel_decode.u_error_enable.u_cell
# Bit 0 of the metal revision moves from the tie-low cell to the tie-high one.
TOP_REVISION_PAIR := u_regs.g_metal_revision[0].u_bit.u_tie_low L u_regs.g_metal_revision[0].u_bit.u_tie_high H


# Top, on the changed lane's views and layout
TOP_ECO_LOGS := $(TOP_DIR)/logs/asap7/sge_top/$(REVISION)

$(TOP_RESULTS)/6_1_fill.odb: $(START_COPY)/sge_top/6_final.odb $(LANE_DIR)/views.done $(ECO_STAGE)
	$(call eco_stage,top,$(START_COPY)/sge_top,$(TOP_RESULTS),$(TOP_ECO_LOGS),$(ECO_SS_LIBERTY) $(LANE_VIEWS)/sge_lane_SS.lib,$(TOP_SDC),$(TOP_COUNTERS),M2-M7,M4-M7,$(TOP_REVISION_PAIR))

$(TOP_DIR)/final.done: $(TOP_RESULTS)/6_1_fill.odb $(LANE_DIR)/final.done $(TOP_SCRIPTS)/pre_final.tcl \
		$(PROJECT_ROOT)/flow/scripts/final_timing.tcl $(PROJECT_ROOT)/flow/scripts/gds_pins.py $(ECO_SCRIPTS)/eco_routed.tcl \
		$(TOP_NETLIST)
	rm -f $@
	$(call copy_reports,$(START_TOP_REPORTS),$(TOP_REPORTS))
	$(call copy_placement,$(START_TOP_RESULTS),$(TOP_RESULTS))
	$(TOP_FLOW) do-6_report
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	$(TOP_FLOW) do-gds LANE_GDS=$(LANE_RESULTS)/6_final.gds
	klayout -b -rd gds=$(TOP_RESULTS)/6_final.gds -rd top=sge_top -r $(PROJECT_ROOT)/flow/scripts/gds_pins.py \
		> $(TOP_DIR)/gds_pins.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds_pins.log; exit 1; }
	tail -n 1 $(TOP_DIR)/gds_pins.log
	$(call eco_routed,$(TOP_RESULTS),$(ECO_SS_LIBERTY) $(LANE_VIEWS)/sge_lane_SS.lib,$(TOP_ECO_LOGS)/6_2_routed.log)
	touch $@

saturate-top-steps: $(TOP_DIR)/final.done
	head -n 4 $(TOP_REPORTS)/6_final_timing.rpt


saturate-top-final:
	$(call with_sums,saturate-top-steps)
