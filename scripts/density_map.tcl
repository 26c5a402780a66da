# openroad -exit scripts/density_map.tcl with DENSITY_ODB set: standard-cell density in 40 um bins of the spine
# and channel X, and where the splitter's cells lie
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine and channel X from the macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
set tops {}
set bottoms {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
    lappend tops [$box yMax]
    lappend bottoms [$box yMin]
}
set channel_y1 [tcl::mathfunc::max {*}$bottoms]
set channel_y0 [lindex [lsort -integer [lmap top $tops {expr {$top < $channel_y1 ? $top : [continue]}}]] end]
utl::info FLW 960 [format "spine x %.2f to %.2f um, channel X y %.2f to %.2f um" [expr {$spine_x0 / double($dbu)}] \
    [expr {$spine_x1 / double($dbu)}] [expr {$channel_y0 / double($dbu)}] [expr {$channel_y1 / double($dbu)}]]

# cell area in bins
set bin [expr {40 * $dbu}]
set area {}
set splitter {spine 0 channel 0 elsewhere 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict incr area "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match u_splitter.* [$inst getName]]} {
        if {$x >= $spine_x0 && $x <= $spine_x1} {
            dict incr splitter spine
        } elseif {$y >= $channel_y0 && $y <= $channel_y1} {
            dict incr splitter channel
        } else {
            dict incr splitter elsewhere
        }
    }
}

# bins wholly inside the spine below channel X, and inside channel X
foreach region {spine channel} {
    set densities {}
    dict for {key value} $area {
        lassign $key column row
        set x0 [expr {$column * $bin}]
        set y0 [expr {$row * $bin}]
        if {$region eq "spine"} {
            set inside [expr {$x0 >= $spine_x0 && $x0 + $bin <= $spine_x1 && $y0 + $bin <= $channel_y0}]
        } else {
            set inside [expr {$y0 >= $channel_y0 && $y0 + $bin <= $channel_y1}]
        }
        if {$inside} {
            lappend densities [expr {$value / double($bin) / $bin}]
        }
    }
    if {[llength $densities] == 0} {
        utl::error FLW 961 "no bin lies inside the $region"
    }
    set sorted [lsort -real $densities]
    set mean [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]
    puts [format "FIGURE %s_density_max %.3f" $region [lindex $sorted end]]
    puts [format "FIGURE %s_density_mean %.3f" $region $mean]
    puts [format "FIGURE %s_bins %d" $region [llength $densities]]
}
dict for {region count} $splitter {
    puts "FIGURE splitter_cells_$region $count"
}
