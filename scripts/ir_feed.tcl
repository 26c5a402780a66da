# static drop of the block's grid at the typical corner, fed either at its whole TopMetal1 pins or only where
# the chip's TopMetal2 straps cross them: east-west straps of IR_STRAP_WIDTH um at a pitch of IR_PITCH um for
# each net, VSS half a pitch from VDD
foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_ODB)
read_spef $::env(IR_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(IR_SDC)

# IR_ACTIVITY default keeps the tool's own activity, as the flow's report has it. A number sets that activity
# on every net but the clocks.
if {$::env(IR_ACTIVITY) ne "default"} {
    set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
}
report_power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set voltage 1.2
set block_amps [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] / $voltage}]
set pitch $::env(IR_PITCH)
set feed "every TopMetal1 pin shape"

# pins cut down to the crossings
set straps [dict create VDD 0 VSS 0]
if {$pitch ne "pins"} {
    set width $::env(IR_STRAP_WIDTH)
    if {!([string is double -strict $width] && $width > 0)} {
        utl::error FLW 971 "strap width $width um is not a positive number"
    }
    set feed "TopMetal2 straps $width um wide every $pitch um"
    foreach {net phase} {VDD 0.25 VSS 0.75} {
        set bterm [$block findBTerm $net]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        set crossings 0
        for {set y [expr {$phase * $pitch}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            dict incr straps $net
            set low [expr {round(($y - $width / 2.0) * $dbu)}]
            set high [expr {round(($y + $width / 2.0) * $dbu)}]
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {[$layer getName] ne "TopMetal1" || $y1 <= $low || $y0 >= $high} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]
                $bpin setPlacementStatus FIRM
                incr crossings
            }
        }
        puts "IR $net fed at $crossings crossings of [dict get $straps $net] straps"
    }
}

# Each strap of a net takes an equal share of the block's current, drawn evenly along the die's width, and is
# fed from both ends by the chip's grid. Its drop at mid-span is added to the worst drop of the block's grid,
# as if the two fell on one cell.
set sheet [[[ord::get_db_tech] findLayer TopMetal2] getResistance]
foreach {net level} [list VDD $voltage VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $level
    set csv [file join $::env(IR_OUT) ${net}_$pitch.csv]
    analyze_power_grid -net $net -voltage_file $csv
    set stream [open $csv]
    gets $stream
    set grid_drop 0.0
    set nodes 0
    while {[gets $stream line] >= 0} {
        set grid_drop [expr {max($grid_drop, abs([lindex [split $line ,] end] - $level))}]
        incr nodes
    }
    close $stream
    if {$nodes == 0} {
        utl::error FLW 970 "$csv holds no voltages"
    }
    set strap_drop 0.0
    if {$pitch ne "pins"} {
        set strap_ohms [expr {$sheet * $die_width / $width}]
        set strap_amps [expr {$block_amps / [dict get $straps $net]}]
        set strap_drop [expr {$strap_amps * $strap_ohms / 8.0}]
        puts [format "IR %s strap %.2f ohm (%.4f ohm/sq over %.1f um), %.1f mA of %.1f mA, drop %.2f mV" $net \
            $strap_ohms $sheet $die_width [expr {1e3 * $strap_amps}] [expr {1e3 * $block_amps}] [expr {1e3 * $strap_drop}]]
    }
    set total [expr {$grid_drop + $strap_drop}]
    puts [format "IR %s grid %.2f mV + TopMetal2 strap %.2f mV = %.2f mV (%.2f%%), fed at %s" $net \
        [expr {1e3 * $grid_drop}] [expr {1e3 * $strap_drop}] [expr {1e3 * $total}] [expr {100 * $total / $voltage}] $feed]
}
