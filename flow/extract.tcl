# routed parasitics of each corner, from a session of their own, because extraction drops the router's
# patches from the database that it reads
read_db $::env(DCE_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the rules are the kit's nominal interconnect, and each corner scales its capacitance
dict for {corner scale} $::env(DCE_CAP_SCALE) {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(DCE_EXTRACT_SPEF)_$corner.spef
}
