# Left free, the placer split the full-band multiplier's carry-save tree across the west macro column (run8),
# and its nets and clock leaves went round the column's end. Its registers and the gates between them are kept
# in channel X instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::fence_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# registers, then their data cones back to the next register, port or macro
set members {}
set pending {}
foreach inst [$block getInsts] {
    if {[string match $::env(DCE_FENCE_REGISTERS) [$inst getName]] && [::fence_is_register $inst]} {
        dict set members [$inst getName] $inst
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            lappend pending [$data getNet]
        }
    }
}
set registers [dict size $members]
set visited {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [::fence_is_register $inst] || [dict exists $members [$inst getName]]} continue
        dict set members [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}

# the middle DCE_FENCE_HEIGHT um of channel X, from DCE_FENCE_WEST to DCE_FENCE_EAST um east of the column's
# west edge
set column [[$block findInst u_fb_bank1.u_macro] getBBox]
set upper [[$block findInst u_fb_bank0.u_macro] getBBox]
set channel_low [$column yMax]
set channel_high [$upper yMin]
set margin [expr {($channel_high - $channel_low - round($::env(DCE_FENCE_HEIGHT) * $dbu)) / 2}]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc ::fence_snap {value origin step direction} {
    return [expr {$origin + $step * int($direction eq "up" ? ceil(($value - $origin) / double($step))
        : floor(($value - $origin) / double($step)))}]
}
set fence [list \
    [::fence_snap [expr {[$column xMin] + round($::env(DCE_FENCE_WEST) * $dbu)}] [$core xMin] $site_width up] \
    [::fence_snap [expr {$channel_low + $margin}] [$core yMin] $row_height up] \
    [::fence_snap [expr {[$column xMin] + round($::env(DCE_FENCE_EAST) * $dbu)}] [$core xMin] $site_width down] \
    [::fence_snap [expr {$channel_high - $margin}] [$core yMin] $row_height down]]

set area 0.0
foreach inst [dict values $members] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
lassign $fence fence_lx fence_ly fence_ux fence_uy
set density [expr {$area / (double($fence_ux - $fence_lx) * ($fence_uy - $fence_ly))}]
utl::info FLW 930 [format "multiplier fence %.1f %.1f %.1f %.1f um: %d registers and %d gates, density %.2f" \
    [expr {$fence_lx / double($dbu)}] [expr {$fence_ly / double($dbu)}] [expr {$fence_ux / double($dbu)}] \
    [expr {$fence_uy / double($dbu)}] $registers [expr {[dict size $members] - $registers}] $density]
if {$registers == 0} {
    utl::error FLW 931 "no register matches $::env(DCE_FENCE_REGISTERS)"
}
if {$density > $::env(DCE_FENCE_DENSITY)} {
    utl::error FLW 932 [format "multiplier fence density %.2f above %s" $density $::env(DCE_FENCE_DENSITY)]
}

set region [odb::dbRegion_create $block multiplier_fence]
$region setRegionType $::env(DCE_FENCE_TYPE)
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region multiplier_fence]
foreach inst [dict values $members] {
    $group addInst $inst
}
