# Technology, cells and one library set a corner, for the routing sessions

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings/route.tcl

if {![info exists ::env(SDC_FILES)]} {
    error "SDC_FILES is not set"
}
set load_corners $timing_corners
source $flow_dir/load.tcl
set slack_report $layout_dir/reports/route_slack.rpt

# Slack at each corner, one line a corner
proc report_corners {label} {
    global timing_corners slack_report
    set report [open $slack_report a]
    foreach corner $timing_corners {
        set wns [worst_slack -max -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set line [format "%-14s %-3s wns %8.1f ps  tns %10.1f ps  hold %7.1f ps" \
            $label $corner $wns $tns $hold]
        puts $line
        puts $report $line
    }
    close $report
}


# Hold repair with the kit's delay cells, which the platform bars everywhere
# else. They give more delay for their area than the buffers, and their two
# pins leave the rows as easy to route as a buffer does.
proc repair_hold {margin_ps buffer_percent} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent
    set_dont_use $hold_cells
}

# Detailed routing, and the count of what the router left in its report
proc route_detailed {drc_report iterations} {
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $iterations
    set count 0
    set drc_file [open $drc_report]
    foreach line [split [read $drc_file] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $drc_file
    puts "router violations: $count"
    return $count
}
