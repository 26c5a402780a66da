# the macros' clock pins leave the register tree's net and get their own branch from the root once the tree
# is built, so that they are clocked ahead of the registers for their input hold
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
    }
}
