# Power of a tree-stage database by group of cells, at the typical corner on placement estimates, with the
# switching activity of the workload as a sign-off power run recorded it (its activity.tcl, one density and duty
# per pin). Pins that the database and the record share take the recorded activity; the pins of cells that the
# record does not hold, such as a new tree's buffers, take what the timer propagates to them.
# This is the flow's estimate for comparing trials, not a sign-off figure.
source [file join [file dirname [info script]] tree_session.tcl]
::tree_session $::env(TREE_POWER_LIBS) $::env(TREE_POWER_ODB) $::env(TREE_POWER_PLATFORM) $::env(TREE_POWER_SDC) \
    $::env(TREE_POWER_FLOW)
set block [ord::get_db_block]
estimate_parasitics -placement

# only the record's lines of the form: set "::so::activity(instance.pin)" {density duty}
set activity [dict create]
set record [open $::env(TREE_POWER_ACTIVITY)]
while {[gets $record line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
        dict set activity [string map {\\ {}} $key] [list $density $duty]
    }
}
close $record
if {[dict size $activity] == 0} {
    error "no activity in $::env(TREE_POWER_ACTIVITY)"
}
# the record names pins as instance.pin, without the database's escapes, in transitions a second
set annotated 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set key $plain.[[$iterm getMTerm] getName]
        if {![dict exists $activity $key]} continue
        lassign [dict get $activity $key] density duty
        sta::set_power_pin_activity [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $density $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $key] && [get_property $port direction] eq "input"} {
        lassign [dict get $activity $key] density duty
        sta::set_power_input_port_activity $port $density $duty
    }
}

# The clock network is traced from the clock ports through buffers, inverters and clock gates
# (::clock_network of flow/clock_procs.tcl), as scripts/power_groups.py does on the sign-off table. Within it:
# the trunk, the macro branch, balancing (delay) buffers by name, the clock gates, and the tree builder's and
# repair's buffers as the tree.
set tree [dict create]
foreach cell [::clock_network] {
    dict set tree [[lindex $cell 0] getName] 1
}

proc group_of {inst tree} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macros }
    if {[regexp {^(clkbal|clkdelay|eco[0-9]*_clock_delay)_} $name]} { return balancing }
    if {[string match hold* $name] && [string match sg13g2_dlygate* $master]} { return hold }
    if {[string match *lgcp* $master]} { return clock_gates }
    if {[dict exists $tree $name]} {
        if {[string match clock_trunk_* $name]} { return trunk }
        if {[string match macro_clock* $name]} { return macro_branch }
        return tree
    }
    if {[regexp {^sg13g2_(sdf|df|dl)} $master]} { return registers }
    return other
}
set corner [sta::cmd_scene]
set groups {trunk tree balancing macro_branch clock_gates registers macros hold other}
foreach group $groups {
    set sums($group) 0.0
    set counts($group) 0
}
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} continue
    set group [group_of $inst $tree]
    set total [lindex [sta::instance_power $sta_inst $corner] 3]
    set sums($group) [expr {$sums($group) + $total}]
    incr counts($group)
}
puts "annotated $annotated pins from the record"
set all 0.0
set clock_network 0.0
foreach group $groups {
    set all [expr {$all + $sums($group)}]
    if {$group in {trunk tree balancing macro_branch clock_gates}} {
        set clock_network [expr {$clock_network + $sums($group)}]
    }
    puts [format "GROUP %-13s %6d cells %8.3f mW" $group $counts($group) [expr {$sums($group) * 1e3}]]
}
puts [format "CLOCK_NETWORK %8.3f mW" [expr {$clock_network * 1e3}]]
puts [format "TOTAL %8.3f mW" [expr {$all * 1e3}]]
