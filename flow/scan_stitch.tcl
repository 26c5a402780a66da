# the apb registers lead chain 7 and a lockup latch passes it into the core domain, so that every chain ends
# in the core domain, as the constraints time scan_in[7] on apb_clk and every scan_out on core_clk
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(DCE_SCAN_CHAINS)
set apb_chain [expr {$chain_count - 1}]

proc ::scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst]]
        }
    }
    return {}
}

# the clock port that a register pin follows, through clock gates and buffers
proc ::scan_clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [::scan_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "cell"} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set iterm $next
    }
    return ""
}

proc ::scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of 20 um, walked in alternate directions; north to south unless going north
proc ::scan_serpentine {flops north dbu} {
    set keyed {}
    foreach inst $flops {
        lassign [::scan_centre $inst] x y
        lappend keyed [list [expr {int($y / (20.0 * $dbu))}] $x $inst]
    }
    set order {}
    set bands [lsort -unique -integer [lmap item $keyed {lindex $item 0}]]
    if {!$north} {
        set bands [lreverse $bands]
    }
    set eastward 1
    foreach band $bands {
        set members [lsearch -all -inline -index 0 -integer $keyed $band]
        set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        foreach item $members {
            lappend order [lindex $item 2]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# registers by domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [::scan_clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk {lappend core_flops $inst}
        pclk {lappend apb_flops $inst}
        default {utl::error FLW 931 "[$inst getName] is clocked from '$port', not clk or pclk"}
    }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$total < 2 * $chain_count} {
    utl::error FLW 932 "$total scan flip-flops are too few for $chain_count chains"
}

# chain lengths differ by one at most
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend lengths [expr {$total / $chain_count + ($i < $total % $chain_count)}]
}
set apb_core_share [expr {[lindex $lengths $apb_chain] - [llength $apb_flops]}]
if {$apb_core_share < 1} {
    utl::error FLW 933 "[llength $apb_flops] apb registers do not fit one chain"
}

# core registers cut into strips west to east by count. Chain 7's strip is the one under the apb registers.
set apb_x 0.0
foreach inst $apb_flops {
    set apb_x [expr {$apb_x + [lindex [::scan_centre $inst] 0]}]
}
set apb_x [expr {[llength $apb_flops] ? $apb_x / [llength $apb_flops] : 0.0}]
set west_of_apb 0
foreach inst $core_flops {
    if {[lindex [::scan_centre $inst] 0] < $apb_x} {
        incr west_of_apb
    }
}
set best_position 0
set best_error inf
set before 0
for {set position 0} {$position < $chain_count} {incr position} {
    set error [expr {abs($before + $apb_core_share / 2.0 - $west_of_apb)}]
    if {$error < $best_error} {
        set best_error $error
        set best_position $position
    }
    if {$position < $chain_count - 1} {
        incr before [lindex $lengths $position]
    }
}
set strip_chains {}
for {set i 0} {$i < $chain_count - 1} {incr i} {
    if {$i == $best_position} {
        lappend strip_chains $apb_chain
    }
    lappend strip_chains $i
}
if {$best_position == $chain_count - 1} {
    lappend strip_chains $apb_chain
}

set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [::scan_centre $inst] 0] $inst}]]
set start 0
foreach chain $strip_chains {
    set size [expr {$chain == $apb_chain ? $apb_core_share : [lindex $lengths $chain]}]
    set strip [lmap item [lrange $by_x $start [expr {$start + $size - 1}]] {lindex $item 1}]
    incr start $size

    # down the west half and back up the east half, so both ends lie to the north
    set half [expr {[llength $strip] / 2}]
    set west [::scan_serpentine [lrange $strip 0 [expr {$half - 1}]] 1 $dbu]
    set east [::scan_serpentine [lrange $strip $half end] 0 $dbu]
    set chains($chain) [concat $west $east]
}
# the apb registers end on one that is no synchronizer's first stage, since the lockup latch follows them
set apb_order [::scan_serpentine $apb_flops 1 $dbu]
set index [expr {[llength $apb_order] - 1}]
while {$index >= 0 && [string match *.stage1* [[lindex $apb_order $index] getName]]} {
    incr index -1
}
if {$index < 0} {
    utl::error FLW 937 "no apb register may lead into the lockup latch"
}
set keeper [lindex $apb_order $index]
set apb_order [concat [lreplace $apb_order $index $index] [list $keeper]]
set chains($apb_chain) [concat $apb_order $chains($apb_chain)]

# no chain ends on a synchronizer's first stage (stage1 of sync_bits and reset_sync)
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chains($chain)
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0 && [string match *.stage1* [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index < 0 || ($chain == $apb_chain && $index < [llength $apb_flops])} {
        utl::error FLW 934 "chain $chain has no register that may end it"
    }
    if {$index != $last} {
        set keeper [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $keeper
        set chains($chain) $order
    }
}

# the flop's output net, made when its output is unused
proc ::scan_output_net {inst block} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# a buffer beside each scan pin, so that no port meets a flop's pin directly
proc ::scan_port_buffer {block master name from to bterm} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 10 * $dbu}]
    $buffer setPlacementStatus PLACED
}

set port_buffer [$db findMaster sg13g2_buf_2]
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set old_outputs {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    ::scan_port_buffer $block $port_buffer "scan_in_buffer_$chain" $port_net $previous $scan_in
    puts $report "chain $chain length [llength $chains($chain)]"
    set position 0
    foreach inst $chains($chain) {
        if {$chain == $apb_chain && $position == [llength $apb_flops]} {
            # lockup latch, transparent while the apb clock is low, behind the last apb register
            set last_apb [lindex $chains($chain) [expr {$position - 1}]]
            lassign [::scan_centre $last_apb] x y
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            set tie [odb::dbInst_create $block $tie_high "scan_lockup_${chain}_tie"]
            set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_reset_n"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$last_apb findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $latch_net
            puts $report "  lockup [$latch getName]"
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            utl::error FLW 935 "[$inst getName] is stitched twice"
        }
        $scd connect $previous
        set previous [::scan_output_net $inst $block]
        puts $report "  [$inst getName]"
        incr position
    }

    # the port was tied low in the RTL
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        lappend old_outputs $tied
    }
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
    $scan_out connect $out_net
    ::scan_port_buffer $block $port_buffer "scan_out_buffer_$chain" $previous $out_net $scan_out
}
close $report

# Drop the ties that held the scan outputs low, taken by name. A list of database handles sorts by heap
# address, so the ties would be freed in an order that changes from run to run, and the ids that placement
# repair gives its new buffers, and with them the router's net order, would follow it.
foreach name [lsort -unique [lmap net $old_outputs {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

source $::env(DCE_FLOW)/supplies.tcl

utl::info FLW 936 "$total scan flip-flops in $chain_count chains of [lsort -unique -integer $lengths], [llength $apb_flops] apb registers leading chain $apb_chain"
