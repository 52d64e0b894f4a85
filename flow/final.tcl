# Final stage: the routed block checked and written for streaming, with its
# netlist and parasitics

source [file join [file dirname [info script]] load.tcl]

read_db $layout_dir/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rc

global_connect
check_placement -verbose
set opens [check_wiring]
if {$opens > 0} {
    error "$opens wiring faults in the routed block"
}

write_stage final
write_verilog $layout_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
