# Clock slew and trim on the routed wires, sourced by the ECO with the extracted parasitics loaded.
#
# The tree stage balances its branches on placement estimates. Once routed and extracted, a chain of
# sg13g2_buf_1 delay buffers comes out slower than estimated (0.01 to 0.02 ns a stage at the slow corner, where
# the extraction carries 12% more capacitance), so branches with long chains end late and branches with none end
# early (run9: 0.291 ns after the tree, 0.444 ns on the routed base). Here, at the slow corner:
#  - a leaf driver whose earliest register ends earlier than the clock's mean by more than DCE_ECO_CLOCK_WINDOW
#    gets a delay buffer at its input, as the tree stage gives them, where its latest register stays inside the
#    window with it;
#  - a register that ends later than the mean by more than the window loses the lowest delay buffer of a chain on
#    its clock path whose removal leaves every register below it inside the window: the next cell of the chain
#    takes its input from the buffer's input net. Making those buffers sg13g2_buf_2 gained 0.005 to 0.01 ns
#    each on run9's routed base, removing one gains its whole stage.
# Each step runs DCE_ECO_CLOCK_ROUNDS rounds at most, one change on a register's path a round.
# New nets carry placement estimates until the ECO's wires are extracted at sign-off.
source $::env(DCE_FLOW)/clock_procs.tcl

set trim_block [ord::get_db_block]
set trim_dbu [$trim_block getDbUnitsPerMicron]
set trim_window $::env(DCE_ECO_CLOCK_WINDOW)

# slow-corner arrival of each register clock pin of a clock, macros aside
proc ::trim_arrivals {clock} {
    # arrivals are read from the timing graph, which a slack query brings up to date
    sta::worst_slack -max
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set arrival [::slow_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals $iterm $arrival
        }
    }
    return $arrivals
}

# register clock pins below a net, through buffers and clock gates
proc ::trim_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[::is_register_clock $iterm]} {
            lappend pins $iterm
            continue
        }
        foreach name {X GCLK} {
            set output [$inst findITerm $name]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pins {*}[::trim_below [$output getNet]]
            }
        }
    }
    return $pins
}

# cells on a register's clock path, the nearest first
proc ::trim_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [::driver_of $net]] ne ""} {
        set inst [$driver getInst]
        lappend cells $inst
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}


# mean of a clock's arrivals
proc ::trim_mean {arrivals} {
    set values [dict values $arrivals]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a delay buffer of a chain: its output drives one buffer input and nothing else
proc ::trim_link {inst} {
    if {![string match ${::clock_prefix}_* [$inst getName]] && ![string match eco_clock_delay_* [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return 0
    }
    return [expr {[[[lindex $loads 0] getMTerm] getName] eq "A"}]
}

set ::clock_prefix clkdelay

foreach clock {core_clk apb_clk} {
    set arrivals [::trim_arrivals $clock]
    if {[dict size $arrivals] == 0} continue
    set mean [::trim_mean $arrivals]
    set lifted 0
    set removed 0

    # early leaves, lifted by one stage a round
    for {set round 0} {$round < $::env(DCE_ECO_CLOCK_ROUNDS)} {incr round} {
        set leaves [dict create]
        dict for {iterm arrival} $arrivals {
            dict lappend leaves [[::driver_of [$iterm getNet]] getInst] $arrival
        }
        set count 0
        foreach name [lsort [lmap inst [dict keys $leaves] {$inst getName}]] {
            set inst [$trim_block findInst $name]
            set values [dict get $leaves $inst]
            if {[tcl::mathfunc::min {*}$values] >= $mean - $trim_window} continue
            if {[tcl::mathfunc::max {*}$values] + $::env(DCE_CLOCK_DELAY_STAGE) > $mean + $trim_window} continue
            set input [::clock_input $inst]
            if {$input eq ""} continue
            set load [::sta_pin $input]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $::env(DCE_CLOCK_DELAY_BUFFER) -net [get_nets -of_objects $load] \
                -load_pins $load -location [list [expr {$x / double($trim_dbu)}] [expr {$y / double($trim_dbu)}]] \
                -buffer_name ${::eco_name}_clock_delay_${clock}_$lifted \
                -net_name ${::eco_name}_clock_delay_net_${clock}_$lifted
            incr lifted
            incr count
        }
        set arrivals [::trim_arrivals $clock]
        utl::info FLW 957 [format "%s trim round %d: %d early leaf drivers lifted, slow arrivals %.3f to %.3f ns" \
            $clock $round $count [tcl::mathfunc::min {*}[dict values $arrivals]] \
            [tcl::mathfunc::max {*}[dict values $arrivals]]]
        if {$count == 0} break
    }

    # late registers, one chain buffer fewer on their path a round
    for {set round 0} {$round < $::env(DCE_ECO_CLOCK_ROUNDS)} {incr round} {
        set late {}
        dict for {iterm arrival} $arrivals {
            if {$arrival > $mean + $trim_window} {
                lappend late [list $arrival $iterm]
            }
        }
        set chosen [dict create]
        set below_cache [dict create]
        # registers below a buffer chosen this round, whose arrivals no longer hold for another choice above them
        set moved [dict create]
        foreach entry [lsort -real -decreasing -index 0 $late] {
            set path [::trim_path [lindex $entry 1]]
            set covered 0
            foreach inst $path {
                if {[dict exists $chosen [$inst getName]]} {
                    set covered 1
                    break
                }
            }
            if {$covered} continue
            foreach inst $path {
                if {![::trim_link $inst]} continue
                set stage [expr {[::slow_arrival [::sta_pin [$inst findITerm X]]]
                    - [::slow_arrival [::sta_pin [$inst findITerm A]]]}]
                if {![dict exists $below_cache $inst]} {
                    set earliest inf
                    set pins [::trim_below [[$inst findITerm X] getNet]]
                    foreach pin $pins {
                        if {[dict exists $moved $pin]} {
                            set earliest -inf
                            break
                        }
                        if {[dict exists $arrivals $pin]} {
                            set earliest [expr {min($earliest, [dict get $arrivals $pin])}]
                        }
                    }
                    dict set below_cache $inst [list $earliest $pins]
                }
                lassign [dict get $below_cache $inst] earliest pins
                if {$earliest - $stage >= $mean - $trim_window} {
                    dict set chosen [$inst getName] $inst
                    foreach pin $pins {
                        dict set moved $pin 1
                    }
                    # earlier choices' cached sets no longer hold once these registers move
                    set below_cache [dict create]
                    break
                }
            }
        }
        foreach inst [dict values $chosen] {
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm X] getNet]
            set load [lindex [lmap iterm [$output_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0]
            $load disconnect
            [$inst findITerm A] disconnect
            [$inst findITerm X] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            $load connect $input_net
            incr removed
        }
        set arrivals [::trim_arrivals $clock]
        utl::info FLW 957 [format "%s trim round %d: %d chain buffers removed, slow arrivals %.3f to %.3f ns" \
            $clock $round [dict size $chosen] [tcl::mathfunc::min {*}[dict values $arrivals]] \
            [tcl::mathfunc::max {*}[dict values $arrivals]]]
        if {[dict size $chosen] == 0} break
    }
    utl::info FLW 958 [format "%s trim: mean %.3f ns, %d delay buffers added at early leaf drivers, %d chain buffers removed" \
        $clock $mean $lifted $removed]
}

# Last, register clock pins over DCE_ECO_CLOCK_SLEW at the slow corner: the net's driver goes up one size, among the
# leaf sizes or the delay buffers' sizes, for at most three rounds. Sign-off allows 150 ps at the typical
# corner, and on run9's views a slow slew of 0.308 ns read 0.182 ns there: three registers of one delay
# buffer's net, 260 um across. Resizing comes after the added buffers, since insert_buffer stops on
# the parasitics of a resized cell's nets (EST-0104).
set resized 0
for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(DCE_ECO_CLOCK_SLEW)} continue
        set driver [[::driver_of [$iterm getNet]] getInst]
        dict set drivers [$driver getName] $driver
    }
    set count 0
    foreach name [lsort [dict keys $drivers]] {
        set inst [dict get $drivers $name]
        set master [[$inst getMaster] getName]
        foreach sizes [list $::env(DCE_CLOCK_DELAY_SIZES) $::env(DCE_CLOCK_LEAF_SIZES)] {
            set index [lsearch $sizes $master]
            if {$index >= 0 && $index < [llength $sizes] - 1} {
                replace_cell $name [lindex $sizes [expr {$index + 1}]]
                incr count
                break
            }
        }
    }
    incr resized $count
    if {$count == 0} break
}
utl::info FLW 959 "$resized clock drivers of registers over $::env(DCE_ECO_CLOCK_SLEW) ns of clock slew made larger"
