# The repair after global routing may split a net that had a diode beside its macro pin or gate: such a pin gets
# a diode of its own again (flow/macro_diodes.tcl), and the router routes what the new diodes changed.
source $::env(DCE_FLOW)/macro_diodes.tcl
global_route -start_incremental
::dce_macro_diodes
global_route -end_incremental
source $::env(DCE_FLOW)/supplies.tcl
