# One round of the ECO: eco on the routed base, eco2 on eco's own routed and extracted result. Cells, nets and
# reports that a round adds carry its name.
set ::eco_name $::env(DCE_ECO_NAME)

# libraries at both corners, routed base database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DCE_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(DCE_FLOW)/global_route.tcl
remove_fillers

# parasitics of the routed wires come before the constraints, whose port budgets are measured on the tree.
# Nets that the repair changes are estimated from their placement: without the estimate underneath, they
# would carry no wire at all and the repair would trust paths that are slower once routed.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(DCE_ECO_SPEF)_$corner.spef
}
set ::clock_tree_built 1
source $::env(DCE_SDC)

proc ::eco_report {title} {
    foreach corner $::env(CORNERS) {
        foreach side {max min} {
            utl::info FLW 950 [format "%s, %s %s: worst slack %.3f ns, total negative slack %.3f ns" $title \
                $corner [dict get {max setup min hold} $side] [sta::worst_slack -corner $corner -$side] \
                [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
::eco_report "routed base"

# placement and connections before the repair
proc ::cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc ::net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [::cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [::net_pins $net]
    }
}

# repair
global_route -start_incremental

# Every net over a slew or capacitance limit once routed gets a strong buffer beside its driver. These are
# long wires that detour round the macro columns, which the repair's Steiner estimate cannot see.
# Sign-off's extraction read one net 0.3% over the slow corner's slew limit where the flow's read it 3.4% under
# (run9: 2.514 against 2.424 ns, an sg13g2_xnor2_1 driving 430 um), so a net counts as overloaded from
# DCE_ECO_SLEW_GUARD percent under the limit.
set_max_transition [expr {$::env(DCE_ECO_SLEW_LIMIT) * (1 - $::env(DCE_ECO_SLEW_GUARD) / 100.0)}] [current_design]
set violators $::env(REPORTS_DIR)/6_0_${::eco_name}_violators.rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $violators
set_max_transition $::env(DCE_ECO_SLEW_LIMIT) [current_design]
set overloaded {}
set stream [open $violators]
while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
        set net [get_nets -of_objects [sta::find_pin $name]]
        dict set overloaded [get_full_name $net] $net
    }
}
close $stream
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach name [lsort [dict keys $overloaded]] {
    set net [dict get $overloaded $name]
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
    set box [$driver getBBox]
    insert_buffer -buffer_cell $::env(DCE_ECO_BUFFER) -net $net -buffer_name ${::eco_name}_driver_$count \
        -net_name ${::eco_name}_driven_$count \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    incr count
}
utl::info FLW 952 "$count overloaded nets buffered at their drivers"

# A macro output loaded past DCE_ECO_MACRO_CAP gets the same buffer. Sign-off's extraction put one such net
# 0.4 fF over the outputs' 64 fF limit, where the flow's read it at the limit.
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        sta::redirect_string_begin
        report_net -digits 5 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)-?([0-9.]*)} $text -> low high]} {
            utl::error FLW 955 "no total capacitance for [get_full_name $net]"
        }
        if {max($low, $high eq "" ? 0 : $high) < $::env(DCE_ECO_MACRO_CAP)} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -buffer_cell $::env(DCE_ECO_BUFFER) -net $net -buffer_name ${::eco_name}_macro_driver_$count \
            -net_name ${::eco_name}_macro_driven_$count \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        incr count
    }
}
utl::info FLW 956 "$count macro outputs near their capacitance limit buffered at the pin"

# A register that the placer left far from the rest of its leaf cluster takes its clock over a wire across a
# macro row, with too much slew at its pin. Such registers get a buffer of their own beside them.
set far_sinks {}
foreach pin [all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set register [[sta::sta_to_db_pin $pin] getInst]
    if {[llength $driver] != 1 || [[$register getMaster] isBlock]} continue
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
    lassign [$register getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(DCE_ECO_CLOCK_REACH) * $dbu} {
        dict lappend far_sinks [get_full_name $net] $pin
    }
}
set count 0
foreach name [lsort [dict keys $far_sinks]] {
    set pins [lmap pin_name [lsort [lmap pin [dict get $far_sinks $name] {get_full_name $pin}]] {get_pins $pin_name}]
    lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(DCE_ECO_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -buffer_name ${::eco_name}_clock_$count -net_name ${::eco_name}_clock_net_$count -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    utl::info FLW 954 "[llength $pins] registers on $name buffered beside [get_full_name [lindex $pins 0]]"
    incr count
}

# the clock's branches trimmed on the extracted wires, ahead of the repair so that hold sees the final tree
source $::env(DCE_FLOW)/clock_trim.tcl

# The flow's timer counts the antenna diodes at a net's gates as loads, and sign-off does not. A net that is over
# the Liberty's fanout limit only by its diodes is held out of repair_design, which would otherwise put one
# more buffer stage on it: on run15's layout the SRAM bit-mask chains, four pins and four diodes for each
# buffer, got two more stages in the ECO and missed setup at sign-off.
set diode_held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [llength [$net getBTerms]]
    set diodes 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $::env(DCE_DIODE_CELL)} {
            incr diodes
        } else {
            incr loads
        }
    }
    if {$diodes > 0 && $loads <= $::env(DCE_ECO_FANOUT_LIMIT) && $loads + $diodes > $::env(DCE_ECO_FANOUT_LIMIT)} {
        lappend diode_held [get_nets [$net getName]]
    }
}
utl::info FLW 966 "[llength $diode_held] nets over the fanout limit only by their diodes held out of repair_design"
if {[llength $diode_held] > 0} {
    set_dont_touch $diode_held
}
repair_design -slew_margin $::env(DCE_ECO_SLEW_MARGIN) -cap_margin $::env(DCE_ECO_CAP_MARGIN) -verbose
if {[llength $diode_held] > 0} {
    unset_dont_touch $diode_held
}
# Buffers stay in: removing one merges two nets' global routes, which the router cannot do while its routes
# come from detailed wires (GRT-0703). Resizing still turns surplus hold delay cells into buffers.
repair_timing -setup -setup_margin $::env(DCE_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(DCE_ECO_HOLD_MARGIN) -verbose
::eco_report "repaired, changed nets estimated"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [::cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# a diode again beside each macro input and each gate behind a macro output whose net the repair split
source $::env(DCE_FLOW)/macro_diodes.tcl
::dce_macro_diodes

# wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [::cell_state $inst]} {
        dict set changed $name 1
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [::net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} break
        set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 951 "[dict size $changed] cells new, resized or moved, wires of $unrouted nets removed"
global_route -end_incremental

# the base routes with the router's default seed
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_${::eco_name}_drc.rpt -droute_end_iter 64 -or_seed -1 -verbose 1]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(DCE_CLOCK_TOP_LAYER)
detailed_route {*}$route_args

# antennas of the new wires, as the flow's route stage repairs them
set rounds 0
while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_${::eco_name}_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
