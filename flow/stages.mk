$(RESULTS_DIR)/2_1_floorplan.odb: $(DCE_FLOW)/config.mk $(DCE_FLOW)/outline.mk $(DCE_FLOW)/scan_replace.tcl $(DCE_FLOW)/tracks.tcl $(DCE_FLOW)/fastroute.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(DCE_FLOW)/pins.tcl $(DCE_FLOW)/macros.tcl $(DCE_FLOW)/fences.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(DCE_FLOW)/scan_stitch.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(DCE_FLOW)/pre_cts.tcl $(DCE_FLOW)/clock_trunk.tcl $(DCE_FLOW)/trunk_parasitics.tcl $(DCE_FLOW)/clock_fanout.tcl $(DCE_FLOW)/macro_clock.tcl $(DCE_FLOW)/clock_report.tcl $(DCE_FLOW)/post_cts.tcl $(DCE_FLOW)/clock_tree.tcl $(DCE_FLOW)/clock_branches.tcl $(DCE_FLOW)/clock_procs.tcl $(DCE_FLOW)/dce.sdc
$(RESULTS_DIR)/5_1_grt.odb: $(DCE_FLOW)/pre_global_route.tcl $(DCE_FLOW)/post_global_route.tcl $(DCE_FLOW)/global_route.tcl $(DCE_FLOW)/macro_diodes.tcl $(DCE_FLOW)/supplies.tcl
$(RESULTS_DIR)/5_2_route.odb: $(DCE_FLOW)/pre_detail_route.tcl
$(RESULTS_DIR)/5_3_fillcell.odb: $(DCE_FLOW)/decap.tcl

# ECO on the routed base database, written as the fill stage of its own variant, in two rounds. The first
# times the nets that it changes from their placement, so the second repairs again on the first's routed and
# extracted wires. The clock trim runs in the first round only: its removal of a chain buffer joins a load to
# an extracted net, on which the second round's repair stops (EST-0104). The ECO's settings stay out of
# config.mk, on which every stage of the base variant depends.
DCE_ECO_START ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.odb
export DCE_ECO_SLEW_MARGIN ?= 20
export DCE_ECO_CAP_MARGIN ?= 20
export DCE_ECO_SETUP_MARGIN ?= 0.15
export DCE_ECO_HOLD_MARGIN ?= 0.05
export DCE_ECO_BUFFER ?= sg13g2_buf_8
export DCE_ECO_CLOCK_REACH ?= 300
# the clock trim of flow/clock_trim.tcl: registers end within this many ns of their clock's mean at the slow corner
export DCE_ECO_CLOCK_WINDOW ?= 0.15
export DCE_ECO_CLOCK_ROUNDS ?= 6
# register clock pins over this slew at the slow corner get a larger driver (sign-off: 150 ps at typical)
export DCE_ECO_CLOCK_SLEW ?= 0.22
# the slow Liberty's max_transition, and how far under it a net counts as overloaded, in percent
export DCE_ECO_SLEW_LIMIT ?= 2.5074
export DCE_ECO_SLEW_GUARD ?= 5
# 95% of the macros' 64 fF output limit, in pF
export DCE_ECO_MACRO_CAP ?= 0.0608
# the Liberty's max_fanout of every cell
export DCE_ECO_FANOUT_LIMIT ?= 8

# sign-off times the slow corner with 12% more capacitance than the rules' nominal and the fast corner with
# 12% less, at nominal resistance
export DCE_CAP_SCALE = slow 1.12 fast 0.88

.PHONY: do-eco
do-eco:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	(DCE_EXTRACT_ODB=$(DCE_ECO_START) DCE_EXTRACT_SPEF=$(RESULTS_DIR)/6_0_eco \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(DCE_FLOW)/extract.tcl) 2>&1 | tee $(LOG_DIR)/6_0_extract.log
	(DCE_ECO_NAME=eco DCE_ECO_START=$(DCE_ECO_START) DCE_ECO_SPEF=$(RESULTS_DIR)/6_0_eco \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(DCE_FLOW)/eco.tcl) 2>&1 | tee $(LOG_DIR)/6_0_eco.log
	mv $(RESULTS_DIR)/6_1_fill.odb $(RESULTS_DIR)/6_0_eco.odb
	(DCE_EXTRACT_ODB=$(RESULTS_DIR)/6_0_eco.odb DCE_EXTRACT_SPEF=$(RESULTS_DIR)/6_0_eco2 \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(DCE_FLOW)/extract.tcl) 2>&1 | tee $(LOG_DIR)/6_0_extract2.log
	(DCE_ECO_NAME=eco2 DCE_ECO_CLOCK_ROUNDS=0 DCE_ECO_START=$(RESULTS_DIR)/6_0_eco.odb DCE_ECO_SPEF=$(RESULTS_DIR)/6_0_eco2 \
		$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(DCE_FLOW)/eco.tcl) 2>&1 | tee $(LOG_DIR)/6_0_eco2.log
	cp $(RESULTS_DIR)/6_1_fill.sdc $(RESULTS_DIR)/6_final.sdc
