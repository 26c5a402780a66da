# layers and adjustments for the global router, then a diode beside each macro input and each gate behind a
# macro output (flow/macro_diodes.tcl), placed before the router's first pass
source $::env(DCE_FLOW)/global_route.tcl
source $::env(DCE_FLOW)/macro_diodes.tcl
::dce_macro_diodes
