# Clock buffers of a database by role: the trunk's nodes, balancing (delay) buffers, leaves (buffers that drive
# register clock pins) and branches (every other buffer of the tree), traced from the clock ports through
# buffers, inverters and clock gates; the macro branch is counted apart.
read_db $::env(CLOCK_ROLES_ODB)
source $::env(CLOCK_ROLES_FLOW)/clock_procs.tcl
# the macro branch: every cell below the branch's root
set macro_branch [dict create]
set roles [dict create]
foreach cell [::clock_network] {
    lassign $cell inst driven
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match macro_clock* $name]} {
        dict set macro_branch $name 1
    }
    if {[dict exists $macro_branch $name] && $driven ne "NULL"} {
        foreach load [$driven getITerms] {
            dict set macro_branch [[$load getInst] getName] 1
        }
    }
    if {[string match *lgcp* $master]} {
        set role gate
    } elseif {[string match sg13g2_inv_* $master]} {
        set role "dummy load"
    } elseif {[string match clock_trunk_* $name]} {
        set role trunk
    } elseif {[dict exists $macro_branch $name]} {
        set role "macro branch"
    } elseif {[regexp {^(clkdelay|clkbal|eco[0-9]*_clock_delay)_} $name]} {
        set role delay
    } else {
        set role branch
        if {$driven ne "NULL"} {
            foreach load [$driven getITerms] {
                if {![$load isOutputSignal] && [::is_register_clock $load] && ![[[$load getInst] getMaster] isBlock]} {
                    set role leaf
                    break
                }
            }
        }
    }
    dict incr roles "$role $master"
}
set totals [dict create]
foreach key [lsort [dict keys $roles]] {
    puts [format "ROLE %-34s %5d" $key [dict get $roles $key]]
    dict incr totals [lrange $key 0 end-1] [dict get $roles $key]
}
dict for {role count} $totals {
    puts [format "TOTAL %-14s %5d" $role $count]
}
