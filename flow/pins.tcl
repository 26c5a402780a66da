# streams on the south edge from the west corner, the rest north and centred on the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set track 0.48

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

set south_pins [concat [bits s_axis_tdata 32] s_axis_tlast s_axis_tvalid s_axis_tready \
    [bits m_axis_tdata 64] m_axis_tlast m_axis_tvalid m_axis_tready]
set north_pins [concat [bits paddr 12] psel penable pwrite [bits pwdata 32] \
    pclk presetn clk rst_n \
    [bits prdata 32] pready pslverr \
    test_mode scan_en [bits scan_in 8] [bits scan_out 8]]

# the spine lies between the west and east macro columns
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set spine_lx [expr {[$die xMin] / double($dbu)}]
set spine_ux [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    if {$ux < $middle} {
        set spine_lx [expr {max($spine_lx, $ux)}]
    } else {
        set spine_ux [expr {min($spine_ux, $lx)}]
    }
}

# eight tracks apart in the south, five in the spine
set south_pitch [expr {8 * $track}]
set north_pitch [expr {5 * $track}]
set south_start [expr {ceil(($core_lx + 10.0) / $track) * $track}]
set north_width [expr {([llength $north_pins] - 1) * $north_pitch}]
set north_start [expr {round(((($spine_lx + $spine_ux) - $north_width) / 2) / $track) * $track}]
if {$north_start < $spine_lx || $north_start + $north_width > $spine_ux} {
    utl::error FLW 921 "north pins do not fit the spine"
}

foreach {pins start pitch y} [list $south_pins $south_start $south_pitch 0 $north_pins $north_start $north_pitch $die_uy] {
    set x $start
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            utl::error FLW 922 "no port $pin"
        }
        place_pin -pin_name $pin -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$signal_ports != [llength $south_pins] + [llength $north_pins]} {
    utl::error FLW 923 "$signal_ports ports, but the pin order has [expr {[llength $south_pins] + [llength $north_pins]}]"
}
