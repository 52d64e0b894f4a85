# LEF abstract of the routed block: ABSTRACT_LEF

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

if {![info exists ::env(ABSTRACT_LEF)]} {
    error "ABSTRACT_LEF is not set"
}

read_db $layout_dir/final.odb

# Every layer in use is blocked over the die, so the top routes nothing over
# the block; pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
