# clock tree of the routed block at one corner, in the functional mode
set corner $::env(CLOCK_CORNER)

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set block [ord::get_db_block]

proc figure {name value {unit ""}} {
    puts "FIGURE [join [concat $name $::corner $unit] _] $value"
}

# A pin's latency is taken midway between its early and late arrival, so that the derates cancel.
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# skew and insertion delay over the flops of each clock, macros aside
set means {}
set clocks {}
foreach clock {core_clk apb_clk} {
    if {[get_clocks -quiet $clock] eq "" || ![get_property [get_clocks $clock] is_propagated]} {
        puts "$clock is not defined and propagated"
        continue
    }
    lappend clocks $clock
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend latencies [latency $pin]
    }
    if {![llength $latencies]} continue
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set means $clock $mean
    figure ${clock}_sinks [llength $latencies]
    figure ${clock}_insertion_mean [format %.3f $mean] ns
    figure ${clock}_insertion_min [format %.3f $low] ns
    figure ${clock}_insertion_max [format %.3f $high] ns
    figure ${clock}_skew [format %.3f [expr {$high - $low}]] ns
}

# macro clocks against the core_clk flops, and the worst hold slack at the macros' inputs
set macros 0
set earliest {}
set hold {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![dict exists $means core_clk]} continue
    set name [$inst getName]
    set early [expr {[dict get $means core_clk] - [latency [get_pins $name/A_CLK]]}]
    puts [format "%s/A_CLK %s: clocked %.3f ns ahead of the flops" $name $corner $early]
    lappend earliest $early
    foreach pin [get_pins -quiet $name/A_*] {
        if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$name/A_CLK"} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e30} {
            lappend hold $slack
        }
    }
    incr macros
}
if {$macros} {
    figure macros $macros
    figure macro_clock_ahead_min [format %.3f [tcl::mathfunc::min {*}$earliest]] ns
    figure macro_clock_ahead_max [format %.3f [tcl::mathfunc::max {*}$earliest]] ns
}
if {[llength $hold]} {
    figure macro_input_pins_timed [llength $hold]
    figure macro_input_hold_slack [format %.3f [tcl::mathfunc::min {*}$hold]] ns
}

# clock gates: a flop is gated when a gate lies between it and the clock port, through buffers and inverters
set gated_net {}
proc gated {net} {
    if {[dict exists $::gated_net $net]} {
        return [dict get $::gated_net $net]
    }
    set result 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            set result 1
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
            set input [[$iterm getInst] findITerm A]
            if {[$input getNet] ne "NULL"} {
                set result [gated [$input getNet]]
            }
        }
    }
    dict set ::gated_net $net $result
    return $result
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
puts "FIGURE clock_gates $gates"
foreach clock $clocks {
    set flops 0
    set behind 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        incr flops
        incr behind [gated [$iterm getNet]]
    }
    if {$flops && $gates} {
        puts "FIGURE ${clock}_gated_flops $behind"
        puts "FIGURE ${clock}_gated_share [format %.3f [expr {double($behind) / $flops}]]"
    }
}
