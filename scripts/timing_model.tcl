# Timing model of the routed block at one corner, as the router writes it

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {MODEL_DB MODEL_SPEF MODEL_LIBRARY MODEL_SDC MODEL_RAW} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_db $::env(MODEL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name busselton_vbs $::env(MODEL_RAW)
if {![file exists $::env(MODEL_RAW)]} {
    error "no timing model written"
}
