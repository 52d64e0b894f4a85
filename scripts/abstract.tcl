# LEF abstract of the routed block: ABSTRACT_LEF

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

if {![info exists ::env(ABSTRACT_LEF)]} {
    error "ABSTRACT_LEF is not set"
}

source $flow_dir/settings/final.tcl

read_db $layout_dir/final.odb
write_abstract_lef {*}$abstract_options $::env(ABSTRACT_LEF)
