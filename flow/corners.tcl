# Technology, cells and one library set a corner, shared by the routing sessions

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings/route.tcl

foreach name {LIB_LIST LAYOUT_DIR SDC_FILES} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
set slack_report $layout_dir/reports/route_slack.rpt
file mkdir $layout_dir/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# One library set a corner, from the lists beside LIB_LIST
define_corners {*}$timing_corners
set lib_dir [file dirname $::env(LIB_LIST)]
foreach corner $timing_corners {
    set list_file [open $lib_dir/$corner.list]
    set lib_files [split [string trim [read $list_file]] "\n"]
    close $list_file
    if {[llength $lib_files] == 0} {
        error "$lib_dir/$corner.list names no library"
    }
    foreach lib $lib_files {
        read_liberty -corner $corner $lib
    }
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc run_hook {name args} {
    if {[info procs hook_$name] ne ""} {
        hook_$name {*}$args
    }
}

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

