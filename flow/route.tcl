# Route stage: timing repair at two corners, global and detailed routing, fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl

read_db $layout_dir/shift_hold.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $slack_report

set block [ord::get_db_block]

# Trunk and H-tree nets were fixed by the clock tree stage and keep to the
# trunk layers. Every other clock net, the leaf nets below the cluster
# buffers and the gates' nets, stays within the clock layers.
set trunk_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[regexp {^clock_(trunk|tree)_} [[$iterm getInst] getName]]} {
            lappend trunk_nets [$net getName]
            break
        }
    }
}
if {[llength $trunk_nets] == 0} {
    error "the clock tree stage left no trunk nets"
}
run_hook trunk_layers $trunk_nets $trunk_layers

# Repair on placement estimates
# Setup repair takes out no buffers. This session cannot see the shift
# session's buffers, on the scan-enable tree that case analysis holds and on
# the scan paths that it leaves untimed, and removal stripped some of them:
# 4,975 scan-enable pins then saw up to 318 ps, and scan_in[2] lost its
# input buffer and hold padding.
estimate_parasitics -placement
report_corners placed
repair_timing -setup -setup_margin $route_setup_margin_ps -skip_buffer_removal
repair_hold $hold_margin_ps $hold_buffer_percent
detailed_placement
check_placement -verbose

# Global route, then repair on its estimates
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $layout_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners global
global_route -start_incremental

# The scan-enable tree is repaired again on global-route wires, set free of
# its case analysis for that alone: repaired on placement estimates with a
# margin, two of its pins still came out at 81.8 ps against 80 (run r06).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin_ps -skip_buffer_removal
repair_hold $hold_margin_ps $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/route_congestion.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corners repaired

# Detailed route
set drc_count [route_detailed $layout_dir/reports/route_drc.rpt $drc_iterations]

# Fill, taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $layout_dir/route.odb
write_def $layout_dir/route.def
write_verilog $layout_dir/route.v

# Slack on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
foreach corner $timing_corners {
    read_spef -corner $corner $layout_dir/route.spef
}
report_corners extracted
set summary [open $layout_dir/reports/route_summary.rpt w]
puts $summary "router_violations $drc_count"
close $summary
report_checks -corner $setup_corner -path_delay max -group_path_count 10 \
    > $layout_dir/reports/route_setup.rpt
report_checks -corner $hold_corner -path_delay min -group_path_count 10 \
    > $layout_dir/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/route_electrical.rpt
if {$drc_count > 0} {
    error "the router left $drc_count violations"
}
