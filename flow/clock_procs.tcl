# late rise arrival at the slow corner
proc ::slow_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow } [$path tag]]} {
            set arrival [$path arrival]
        }
    }
    $paths finish
    if {$arrival eq ""} {
        return ""
    }
    return [sta::time_sta_ui $arrival]
}

proc ::sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc ::is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && ![string match *lgcp* [$master getName]]}]
}
