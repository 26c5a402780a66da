# rows north to south: A (line-buffer bank 0), channel X, B (bank 1), C (accumulators), south band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
foreach wrapper {u_fb_bank0 u_fb_bank1 u_sl_bank0 u_sl_bank1 u_acc_ping u_acc_pong} {
    if {![dict exists $macros $wrapper]} {
        utl::error FLW 911 "no macro under $wrapper"
    }
}
if {[dict size $macros] != 6} {
    utl::error FLW 912 "expected six macros, found [dict keys $macros]"
}

set bank_master [[dict get $macros u_fb_bank0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set sum_height [expr {[[[dict get $macros u_acc_ping] getMaster] getHeight] / double($dbu)}]

# columns 40 to 60 um in from the core edges, on the Metal2 track grid, the spine between them
set gap $::env(DCE_COLUMN_GAP)
set west_x [expr {ceil(($core_lx + $gap) / $site_width) * $site_width}]
set east_x [expr {floor(($core_ux - $gap - $bank_width) / $site_width) * $site_width}]
set west_gap [expr {$west_x - $core_lx}]
set east_gap [expr {$core_ux - $east_x - $bank_width}]
set spine [expr {$east_x - $west_x - $bank_width}]
utl::info FLW 913 [format "column gaps %.2f and %.2f um, spine %.2f um" $west_gap $east_gap $spine]
if {$west_gap < 40 || $west_gap > 60 || $east_gap < 40 || $east_gap > 60} {
    utl::error FLW 914 "column gaps outside 40 to 60 um"
}
if {$spine < 200} {
    utl::error FLW 915 "spine below 200 um, the floorplan must be redrawn"
}

# row A flush with the north edge, B below channel X facing it, C back to back with B
set channel $::env(DCE_CHANNEL_X)
set a_y [expr {$core_uy - $bank_height}]
set b_y [expr {$a_y - $channel - $bank_height}]
set c_y [expr {$b_y - $::env(DCE_HALO) - $sum_height}]
set south_band [expr {$c_y - $core_ly}]
utl::info FLW 916 [format "channel X %.2f um, south band %.2f um" $channel $south_band]

set placements [list \
    u_fb_bank0 $west_x $a_y R0 \
    u_sl_bank0 $east_x $a_y R0 \
    u_fb_bank1 $west_x $b_y MX \
    u_sl_bank1 $east_x $b_y MX \
    u_acc_ping $west_x $c_y R0 \
    u_acc_pong $east_x $c_y R0]
foreach {wrapper x y orientation} $placements {
    set inst [dict get $macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# the gaps beside the columns carry the sample bus and the macros' side wiring, so cells stay out of them and
# of their mouths into channel X and the south band
set mouth $::env(DCE_HALO)
set b_top [expr {$b_y + $bank_height}]
foreach {lx ux} [list $core_lx $west_x [expr {$east_x + $bank_width}] $core_ux] {
    create_blockage -region [list $lx [expr {$a_y - $mouth}] $ux $core_uy] -soft
    create_blockage -region [list $lx [expr {$c_y - $mouth}] $ux [expr {$b_top + $mouth}]] -soft
}
source $::env(DCE_FLOW)/fences.tcl
