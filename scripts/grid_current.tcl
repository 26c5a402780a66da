define_corners slow
foreach library $::env(GRID_LIBS) {
    read_liberty -corner slow $library
}
read_db $::env(GRID_ODB)
read_sdc $::env(GRID_SDC)
if {[info exists ::env(GRID_SPEF)]} {
    read_spef $::env(GRID_SPEF)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set volts 1.2
set window $::env(GRID_WINDOW)
set step $::env(GRID_STEP)
set span [expr {int(round($window / $step))}]
set columns [expr {int(ceil([$die xMax] / $dbu / $step))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $step))}]

set core_y [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rails [expr {int([[$block getCoreArea] yMax] - $core_y) / $row_height + 1}]

# workload power by instance, from the sign-off power table
set workload {}
set stream [open $::env(GRID_WORKLOAD)]
gets $stream
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set workload [lindex $fields 0] [lindex $fields 5]
}
close $stream

proc add_to_bins {bins_name column row amps} {
    upvar $bins_name bins
    set key $column,$row
    if {[info exists bins($key)]} {
        set bins($key) [expr {$bins($key) + $amps}]
    } else {
        set bins($key) $amps
    }
}

# cell currents binned at their centres
set scene [sta::cmd_scene]
set total(default) 0.0
set total(workload) 0.0
set macro(default) 0.0
set missing 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} continue
    set default_amps [expr {[lindex [sta::instance_power $sta_inst $scene] 3] / $volts}]
    set plain [string map {\\ {}} $name]
    if {[dict exists $workload $plain]} {
        set workload_amps [expr {[dict get $workload $plain] / $volts}]
    } else {
        set workload_amps 0.0
        incr missing
    }
    set total(default) [expr {$total(default) + $default_amps}]
    set total(workload) [expr {$total(workload) + $workload_amps}]
    if {[[$inst getMaster] isBlock]} {
        set macro(default) [expr {$macro(default) + $default_amps}]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set column [expr {int($x / $dbu / $step)}]
    set row [expr {int($y / $dbu / $step)}]
    add_to_bins window_default $column $row $default_amps
    add_to_bins window_workload $column $row $workload_amps
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set net [[$inst getFirstOutput] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            add_to_bins window_clock $column $row $default_amps
        }
    }

    # a rail carries the cells of the rows on both sides of it
    set cell_row [expr {int(($y - $core_y) / $row_height)}]
    foreach rail [list $cell_row [expr {$cell_row + 1}]] {
        add_to_bins rail_default $column $rail $default_amps
        add_to_bins rail_workload $column $rail $workload_amps
    }
}
puts [format "GRID total current: default %.1f mA (macros %.1f mA), workload %.1f mA, %d instances without a workload figure" \
    [expr {1e3 * $total(default)}] [expr {1e3 * $macro(default)}] [expr {1e3 * $total(workload)}] $missing]
if {$total(default) == 0.0 || $total(workload) == 0.0} {
    puts "FAIL: no power at the default activity or no instance matched the workload table"
    exit 1
}

# sliding window by summed-area table
proc worst_window {bins_name} {
    upvar $bins_name bins
    upvar columns columns rows rows span span
    for {set c -1} {$c < $columns} {incr c} {
        set sum($c,-1) 0.0
    }
    for {set r 0} {$r < $rows} {incr r} {
        set sum(-1,$r) 0.0
        for {set c 0} {$c < $columns} {incr c} {
            set here [expr {[info exists bins($c,$r)] ? $bins($c,$r) : 0.0}]
            set sum($c,$r) [expr {$here + $sum([expr {$c - 1}],$r) + $sum($c,[expr {$r - 1}]) \
                - $sum([expr {$c - 1}],[expr {$r - 1}])}]
        }
    }
    set best 0.0
    set where {0 0}
    for {set r [expr {$span - 1}]} {$r < $rows} {incr r} {
        for {set c [expr {$span - 1}]} {$c < $columns} {incr c} {
            set c0 [expr {$c - $span}]
            set r0 [expr {$r - $span}]
            set amps [expr {$sum($c,$r) - $sum($c0,$r) - $sum($c,$r0) + $sum($c0,$r0)}]
            if {$amps > $best} {
                set best $amps
                set where [list [expr {$c0 + 1}] [expr {$r0 + 1}]]
            }
        }
    }
    return [list $best {*}$where]
}

proc window_sum {bins_name column row} {
    upvar $bins_name bins
    upvar span span
    set amps 0.0
    for {set c $column} {$c < $column + $span} {incr c} {
        for {set r $row} {$r < $row + $span} {incr r} {
            if {[info exists bins($c,$r)]} {
                set amps [expr {$amps + $bins($c,$r)}]
            }
        }
    }
    return $amps
}

foreach activity {default workload} {
    lassign [worst_window window_$activity] amps column row
    puts [format "GRID worst %g um window, %s activity: %.2f mA at x %.0f to %.0f um, y %.0f to %.0f um\
        (%.2f mA at the other activity, %.2f mA of clock buffers at the default)" $window $activity [expr {1e3 * $amps}] \
        [expr {$column * $step}] [expr {($column + $span) * $step}] [expr {$row * $step}] [expr {($row + $span) * $step}] \
        [expr {1e3 * [window_sum window_[expr {$activity eq "default" ? "workload" : "default"}] $column $row]}] \
        [expr {1e3 * [window_sum window_clock $column $row]}]]
}

# worst length of one rail
proc worst_rail {bins_name} {
    upvar $bins_name bins
    upvar columns columns rails rails span span
    set best 0.0
    set where {0 0}
    for {set r 0} {$r <= $rails} {incr r} {
        set amps 0.0
        for {set c 0} {$c < $columns} {incr c} {
            if {[info exists bins($c,$r)]} {
                set amps [expr {$amps + $bins($c,$r)}]
            }
            set tail [expr {$c - $span}]
            if {$tail >= 0 && [info exists bins($tail,$r)]} {
                set amps [expr {$amps - $bins($tail,$r)}]
            }
            if {$amps > $best} {
                set best $amps
                set where [list [expr {$tail + 1}] $r]
            }
        }
    }
    return [list $best {*}$where]
}

foreach activity {default workload} {
    lassign [worst_rail rail_$activity] amps column rail
    puts [format "GRID worst %g um of one rail, %s activity: %.3f mA at x %.0f to %.0f um, rail %d (y %.2f um)" \
        $window $activity [expr {1e3 * $amps}] [expr {$column * $step}] [expr {($column + $span) * $step}] $rail \
        [expr {($core_y + $rail * $row_height) / $dbu}]]
}
