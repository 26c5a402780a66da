# parasitics and timing model of one corner, with only that corner's libraries loaded
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# extraction
# The platform's rules are the kit's nominal interconnect, so the corner's capacitance is scaled from them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set scale $::env(VIEWS_CAP_SCALE)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $views/dce_$corner.spef
read_spef $views/dce_$corner.spef

# constraints
# The flow's mode sets no case analysis, so the model keeps the scan and test arcs. Inputs are left undriven,
# because write_timing_model counts a port's driving cell into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

write_timing_model -library_name dce_$corner -cell_name dce $views/dce_$corner.lib
