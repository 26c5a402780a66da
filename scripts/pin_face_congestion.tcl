# global-route usage in the band in front of each macro's pin face, from the flow's own global route
set platform $::env(PLATFORM_DIR)
set band $::env(CONGESTION_BAND)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CONGESTION_ODB)
source $platform/setRC.tcl
source $::env(CONGESTION_FLOW)/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion

set csv $::env(CONGESTION_CSV)
gui::dump_heatmap Routing $csv

# cells of the map: x0, y0, x1, y1, value in percent of the tracks
set cells {}
set file [open $csv]
gets $file
while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 5} continue
    lappend cells [lrange $fields 0 4]
}
close $file
if {[llength $cells] == 0} {
    utl::error FLW 991 "the routing heatmap of $csv is empty"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set worst 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue

    # the pin face is the edge nearer the signal pins
    set bbox [$inst getBBox]
    set x0 [expr {[$bbox xMin] / double($dbu)}]
    set x1 [expr {[$bbox xMax] / double($dbu)}]
    set y0 [expr {[$bbox yMin] / double($dbu)}]
    set y1 [expr {[$bbox yMax] / double($dbu)}]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    if {$pins_mean > ($y0 + $y1) / 2.0} {
        set face north
        set region [list $x0 $y1 $x1 [expr {$y1 + $band}]]
    } else {
        set face south
        set region [list $x0 [expr {$y0 - $band}] $x1 $y0]
    }
    lassign $region rx0 ry0 rx1 ry1
    set values {}
    foreach cell $cells {
        lassign $cell cx0 cy0 cx1 cy1 value
        if {$cx1 <= $rx0 || $cx0 >= $rx1 || $cy1 <= $ry0 || $cy0 >= $ry1} continue
        lappend values $value
    }
    if {[llength $values] == 0} {
        utl::error FLW 992 "no heatmap cell in front of [$inst getName]"
    }
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [expr {max($worst, $high)}]
    puts [format "%-20s %-5s band %.0f..%.0f um: %3d cells, usage mean %.1f%%, highest %.1f%%" [$inst getName] $face \
        $ry0 $ry1 [llength $values] $mean $high]
}
puts [format "FIGURE pin_face_usage_max_pct %.1f" $worst]
