# Timing model of the routed block at one corner: MODEL_CORNER, MODEL_SDC, MODEL_LIB

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {MODEL_CORNER MODEL_SDC MODEL_LIB} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner $::env(MODEL_CORNER)

read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name busselton_vbs_$corner -cell_name busselton_vbs $::env(MODEL_LIB)
if {![file exists $::env(MODEL_LIB)]} {
    error "no timing model written"
}
