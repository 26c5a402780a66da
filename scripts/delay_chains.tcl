# Chains of balancing buffers in a database by what they stand in front of: a buffer of the tree (inside a
# subtree), a clock gate, a trunk node, a group of registers (a chain whose last buffer drives several pins)
# or a single register.
read_db $::env(DELAY_CHAINS_ODB)
set block [ord::get_db_block]
set classes [dict create]
proc ::is_chain {inst} {
    return [regexp {^(clkdelay|eco[0-9]*_clock_delay)_} [$inst getName]]
}
foreach inst [$block getInsts] {
    if {![::is_chain $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    # chain starts only
    if {$driver ne "" && [::is_chain $driver]} continue
    set length 1
    set current $inst
    while 1 {
        set loads [lmap iterm [[[$current findITerm X] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {[llength $loads] == 1 && [::is_chain [[lindex $loads 0] getInst]]} {
            set current [[lindex $loads 0] getInst]
            incr length
            continue
        }
        break
    }
    set load [[lindex $loads 0] getInst]
    set master [[$load getMaster] getName]
    if {[llength $loads] > 1} {
        set class "registers"
    } elseif {[string match *lgcp* $master]} {
        set class "clock gate"
    } elseif {[string match clock_trunk_* [$load getName]]} {
        set class "trunk node"
    } elseif {[string match sg13g2_buf_* $master]} {
        set class "tree buffer"
    } else {
        set class "one register"
    }
    dict lappend classes $class $length
}
dict for {class lengths} $classes {
    puts [format "CHAINS %-13s %4d chains %4d buffers" $class [llength $lengths] [tcl::mathop::+ {*}$lengths]]
}
