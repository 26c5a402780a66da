# setup slack into the macros' functional input pins at the slow corner, by macro and pin group
set platform $::env(PLATFORM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(MACRO_ODB)
source $platform/setRC.tcl
set ::SIGNOFF_MODE func

# A placed database has ideal clocks, so the macro clock's advance over the registers, which the tree adds, is
# taken off as a fixed amount. A routed one is timed on its extraction with the tree's own arrivals.
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
    set ::clock_tree_built 1
    source $::env(MACRO_SDC)
    read_spef $::env(MACRO_SPEF)
    set advance 0.0
} else {
    source $::env(MACRO_SDC)
    estimate_parasitics -placement
    set advance $::env(MACRO_ADVANCE)
}
puts "macro clock advance taken off: $advance ns"

set groups {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN}
set worst {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set line [format "%-20s" $name]
    foreach group $groups {
        set pins [get_pins -quiet "$name/${group}*"]
        set slack ""
        foreach pin $pins {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack eq "" || $pin_slack == "INF"} continue
            if {$slack eq "" || $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack eq ""} {
            append line [format " %s n/a" $group]
            continue
        }
        set slack [expr {$slack - $advance}]
        append line [format " %s %.3f" $group $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $line
}
if {$worst eq ""} {
    utl::error FLW 981 "no timed macro input pin"
}
puts [format "FIGURE macro_input_setup_slack_slow_ns %.3f" $worst]
