$(RESULTS_DIR)/2_1_floorplan.odb: $(DCE_FLOW)/config.mk $(DCE_FLOW)/outline.mk $(DCE_FLOW)/scan_replace.tcl $(DCE_FLOW)/tracks.tcl $(DCE_FLOW)/fastroute.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(DCE_FLOW)/pins.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(DCE_FLOW)/scan_stitch.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(DCE_FLOW)/pre_cts.tcl $(DCE_FLOW)/macro_clock.tcl $(DCE_FLOW)/clock_report.tcl $(DCE_FLOW)/post_cts.tcl $(DCE_FLOW)/dce.sdc
