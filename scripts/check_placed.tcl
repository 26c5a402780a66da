# a placed database against its constraints in one mode: no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro, no unconnected supply
set odb $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set failures {}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# both corners, the macros' views with them
define_corners slow fast
set corner_libs {slow {stdcell_slow_1p08V_125C slow_1p08V_125C} fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
dict for {corner names} $corner_libs {
    lassign $names cells macros
    read_liberty -corner $corner $platform/lib/sg13g2_$cells.lib
    foreach master [lsort -unique $macro_masters] {
        read_liberty -corner $corner $platform/lib/${master}_$macros.lib
    }
}

# every name in the constraints must match something, each pattern of a list on its own
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::strict_$command
    proc $command {args} [format {
        set found [::strict_%1$s {*}$args]
        if {"-quiet" ni $args && "-of_objects" ni $args} {
            foreach pattern [lindex $args end] {
                if {[::strict_%1$s -quiet {*}[lrange $args 0 end-1] [list $pattern]] eq ""} {
                    lappend ::failures "%1$s $pattern matches nothing"
                }
            }
        }
        return $found
    } $command]
}
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
source $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ""
    rename ::strict_$command $command
}

# unconstrained endpoints, inputs and outputs without a budget, clocks, loops
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend failures "[lindex $error 0] [lrange $error 1 10]"
}

# macros fixed, inside the core, on the manufacturing grid and apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net, every supply net one connected grid with block pins
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    lappend failures "[llength $loose] supply pins on no supply net, such as [lrange $loose 0 3]"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]] == 0} {
        lappend failures "supply [$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} connected] || !$connected} {
        lappend failures "supply [$net getName] is not one connected grid"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
puts "check_placed $mode: [expr {[llength $failures] ? "[llength $failures] failures" : "passed"}]"
exit [expr {[llength $failures] > 0}]
