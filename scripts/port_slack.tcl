# Worst slack at each port group, for the flat routed block or for the top
# that holds its timing model alone

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {SLACK_NETLIST SLACK_TOP SLACK_SDC SLACK_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set model [expr {[info exists ::env(SLACK_MODEL)] && $::env(SLACK_MODEL) ne ""}]

if {$model} {
    read_lef $::env(SLACK_MODEL_LEF)
    read_liberty $::env(SLACK_MODEL)
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
if {!$model} {
    set reference [get_full_name [lindex [at_mean_arrival gpu_clk] end]]
}
set_propagated_clock [get_clocks gpu_clk]
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
}

set report [open $::env(SLACK_REPORT) w]

# Neighbours' clocks
# In the top, the port budgets count from the block's insertion: the clock's
# arrival at the block's pin plus the model's clock tree path.
if {$model} {
    with_output_to_variable text {report_clock_latency -clock gpu_clk -include_internal_latency -digits 4}
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
        error "no latency in report_clock_latency:\n$text"
    }
    set_clock_latency -source -early $early [get_clocks gpu_clk_inputs]
    set_clock_latency -source -late $late [get_clocks gpu_clk_inputs]
    set_clock_latency -source -early $late [get_clocks gpu_clk_outputs]
    set_clock_latency -source -late $early [get_clocks gpu_clk_outputs]
    puts $report "neighbours $early $late"
} else {
    puts $report "reference $reference"
}

# Port groups
# Clock, scan and test-mode ports carry no functional path; every other port
# must fall in a group.
set groups {in_* out_* rst_n}
set left_out {gpu_clk scan_clk scan_en test_mode scan_in* scan_out*}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set covered 0
    foreach pattern [concat $groups $left_out] {
        if {[string match $pattern $name]} {
            set covered 1
        }
    }
    if {!$covered} {
        error "port $name is in no group"
    }
}

set paths [open $::env(SLACK_REPORT).paths w]

proc worst_slack {direction ports side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne ""} {
        with_output_to_variable text [list report_checks $option $ports -path_delay $side -format full_clock_expanded]
        puts $::paths $text
    }
    return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

foreach group $groups {
    foreach direction {input output} {
        set ports [get_ports -quiet $group -filter "direction == $direction"]
        if {[llength $ports] == 0} {
            continue
        }
        foreach {check side} {setup max hold min} {
            puts $report "slack $group $direction $check [worst_slack $direction $ports $side]"
        }
    }
}
close $report
close $paths
