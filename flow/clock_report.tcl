# macro clock arrival against the mean register arrival at each corner, and the macros' input hold
proc ::rise_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> corner]} {
                dict lappend arrivals $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $arrivals {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

sta::worst_slack_cmd max
set required {slow 0.85 fast 0.35}
set short 0
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set arrivals [::rise_arrival $name/A_CLK]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival core_clk $corner]
        set arrival [sta::time_sta_ui [dict get $arrivals $corner]]
        set early [expr {$mean - $arrival}]
        utl::info FLW 941 [format "%s/A_CLK %s: macro %.3f ns, registers %.3f ns, early by %.3f ns" \
            $name $corner $arrival $mean $early]
        if {$early < [dict get $required $corner]} {
            incr short
        }
    }
    lappend macro_inputs {*}[get_pins $name/A_DIN*] {*}[get_pins $name/A_BM*] {*}[get_pins $name/A_ADDR*]
}
if {$short} {
    utl::warn FLW 942 "$short macro clock arrivals fall short of 0.85 ns early (slow) or 0.35 ns (fast)"
}
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -to $macro_inputs -format end -group_path_count 3
}
