source $::env(DCE_FLOW)/macro_clock.tcl

# The tree builder puts a gated tree's root buffer at the middle of its registers. Where they lie on both sides
# of a macro row, the legalizer pushes that buffer out of the row, up to 380 um from its gate, and the gate's
# weak output drives the wire with over 1 ns of slew. The root buffer goes back beside its gate.
set roots 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [$inst getLocation] gate_x gate_y
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set root [$iterm getInst]
        if {$root eq $inst} continue
        lassign [$root getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > 50 * [[ord::get_db_block] getDbUnitsPerMicron]} {
            $root setLocation $gate_x $gate_y
            incr roots
        }
    }
}
utl::info FLW 953 "$roots gated tree roots moved beside their gates"
detailed_placement


# port budgets now count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(DCE_SDC)
estimate_parasitics -placement
source $::env(DCE_FLOW)/clock_report.tcl
source $::env(DCE_FLOW)/clock_tree.tcl
source $::env(DCE_FLOW)/clock_report.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(DCE_FLOW)/supplies.tcl
estimate_parasitics -placement
source $::env(DCE_FLOW)/clock_report.tcl
report_worst_slack -max
report_worst_slack -min
