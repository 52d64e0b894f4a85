# Setup and hold slack at every port of the routed block under one SDC:
# SLACK_SDC=x.sdc SLACK_NETLIST=final.v SLACK_SPEF=final.spef SLACK_REPORT=x.txt openroad -exit sdc_slack.tcl

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {SLACK_SDC SLACK_NETLIST SLACK_SPEF SLACK_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_verilog $::env(SLACK_NETLIST)
link_design busselton_vbs
read_spef $::env(SLACK_SPEF)

# The project's SDC counts its budgets from the clock tree only once the
# session says that the tree stands. A hand-off SDC needs nothing of the kind.
if {[info exists ::env(SLACK_TREE_BUILT)] && $::env(SLACK_TREE_BUILT)} {
    set ::clock_tree_built 1
}

# The check reads every line between these two as said while reading the SDC
puts "sdc_slack: reading $::env(SLACK_SDC)"
read_sdc $::env(SLACK_SDC)
puts "sdc_slack: read $::env(SLACK_SDC)"

proc slack {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.4f $value]
}

set report [open $::env(SLACK_REPORT) w]
puts $report "design all setup [format %.4f [worst_slack -max]]"
puts $report "design all hold [format %.4f [worst_slack -min]]"
# Clock sources carry no budget and are left out
set ports [lmap object [concat [all_inputs -no_clocks] [all_outputs]] { list [get_full_name $object] $object }]
foreach pair [lsort -dictionary -index 0 $ports] {
    lassign $pair port object
    set direction [get_property $object direction]
    puts $report "port $port $direction setup [slack $object slack_max]"
    puts $report "port $port $direction hold [slack $object slack_min]"
}
close $report
puts "sdc_slack: [llength $ports] ports written to $::env(SLACK_REPORT)"
