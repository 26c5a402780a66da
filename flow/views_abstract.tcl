# abstract and netlists of the final layout
set views $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $views/dce.lef

# netlists without the cells that have no signal pin (fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
puts "left out of the netlists: [lsort $physical]"
write_verilog -remove_cells $physical $views/dce.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/dce_pwr.v
