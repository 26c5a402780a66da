# constraints of one mode as the final layout resolves them, both corners loaded
set views $::env(VIEWS_DIR)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $views/dce_$corner.spef
}

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp $views/dce_$::SIGNOFF_MODE.sdc
