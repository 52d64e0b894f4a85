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

