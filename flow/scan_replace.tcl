# every flip-flop becomes its scan twin before the power grid is built, since scan_replace crashes after it.
# The twin takes the register's name, so equivalence and chains keep the RTL's names.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

set plain_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

foreach inst $plain_flops {
    set name [$inst getName]
    set twin_master [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block $twin_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $scan_enable
}

# nothing plain may remain
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        utl::error FLW 902 "[$inst getName] ($master) has no scan twin"
    }
}
utl::info FLW 903 "[llength $plain_flops] flip-flops replaced by scan flip-flops"
