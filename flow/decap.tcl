# Decap is placed after routing, so that it takes no room from placement or repair. Each cell is LOCKED,
# because remove_fillers deletes every spacer cell that is not, and the ECO calls it.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(DCE_DECAP_REACH) * $dbu)}]
set pin_band [expr {round($::env(DCE_DECAP_PIN_BAND) * $dbu)}]
set halo [expr {round($::env(DCE_HALO) * $dbu)}]
set decaps [lmap name $::env(DCE_DECAP_CELLS) {$db findMaster $name}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# target areas: clock buffers and inverters
set areas {}
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    incr buffers
}

# target areas: the band of rows that faces each macro's signal pins
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr count
    }
    if {$count == 0} continue
    if {$pin_y / $count < ([$box yMin] + [$box yMax]) / 2} {
        set low [expr {[$box yMin] - $halo - $pin_band}]
        set high [expr {[$box yMin] - $halo}]
    } else {
        set low [expr {[$box yMax] + $halo}]
        set high [expr {[$box yMax] + $halo + $pin_band}]
    }
    lappend areas [list [$box xMin] $low [$box xMax] $high]
    incr macros
}

# cells by row
set row_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fill_gap {y orientation left right} {
    upvar block block decaps decaps site_width site_width count count area area
    set x $left
    foreach master $decaps {
        set width [$master getWidth]
        while {$x + $width <= $right} {
            set inst [odb::dbInst_create $block $master DECAP_$count]
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            set x [expr {$x + $width}]
            set area [expr {$area + $width}]
            incr count
        }
    }
}

# free sites of each row inside a target area
set count 0
set area 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set top [$row_box yMax]
    set spans {}
    foreach target $areas {
        lassign $target x0 y0 x1 y1
        if {$y1 <= $y || $y0 >= $top} continue
        lappend spans [list [expr {max($x0, [$row_box xMin])}] [expr {min($x1, [$row_box xMax])}]]
    }
    if {$spans eq ""} continue
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_left span_right
        if {$merged ne "" && $span_left <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $span_right)}]
        } else {
            lappend merged $span
        }
    }
    set occupied [lsort -integer -index 0 [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]]
    set origin [$row_box xMin]
    foreach span $merged {
        lassign $span span_left span_right
        set left [expr {$origin + (($span_left - $origin + $site_width - 1) / $site_width) * $site_width}]
        foreach cell [concat $occupied [list [list $span_right $span_right]]] {
            lassign $cell cell_left cell_right
            if {$cell_right <= $left} continue
            set right [expr {min($cell_left, $span_right)}]
            if {$right > $left} {
                fill_gap $y [$row getOrient] $left $right
            }
            set left [expr {max($left, $cell_right)}]
            if {$left >= $span_right} break
        }
    }
}
if {$count == 0} {
    utl::error FLW 961 "no free site for decap beside $buffers clock buffers and $macros macro pin rows"
}
utl::info FLW 960 [format "%d decap cells, %.0f um2, beside %d clock buffers and %d macro pin rows" $count \
    [expr {$area * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) / $dbu}] $buffers $macros]
global_connect
check_placement
