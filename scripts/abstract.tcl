# LEF abstract of the routed block: ABSTRACT_LEF

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {ABSTRACT_DB ABSTRACT_LEF} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

source $flow_dir/settings/final.tcl

read_db $::env(ABSTRACT_DB)
write_abstract_lef {*}$abstract_options $::env(ABSTRACT_LEF)
