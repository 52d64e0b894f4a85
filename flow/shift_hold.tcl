# Hold repair in scan shift mode, ahead of the route stage

# The func constraints cut the scan inputs, and a session can't drop its
# constraints, so shift hold is repaired in a session of its own.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
set slack_report $layout_dir/reports/shift_hold_slack.rpt
file delete $slack_report

read_db $layout_dir/cts.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# scan_en is held by case analysis in both modes, which hides its tree from
# the slew repair. It is set free for that repair alone, so that its tree meets
# the 80 ps cap, and held again before hold repair, which would otherwise pad
# every scan enable for a hold check that no mode makes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $shift_slew_margin_pct
set_case_analysis 1 [get_ports scan_en]

# The scan inputs' minimum delay is lowered in this session alone, so that
# hold repair pads those 16 paths by the wider margin and no others.
set outside [at_mean_arrival scan_clk]
set port_extra_ps [expr {$shift_port_hold_margin_ps - $shift_hold_margin_ps}]
set_input_delay {*}$outside -min -$port_extra_ps [get_ports {scan_in[*]}]

estimate_parasitics -placement
report_corners shift_placed
repair_hold $shift_hold_margin_ps $hold_buffer_percent

# The scan inputs' paths are untimed in functional mode, where the later setup
# repairs resized their delay cells back to buffers and took 49 ps of hold from
# scan_in[3]. The cells from each scan_in port to its first flop are kept.
source $flow_dir/scan_procs.tcl
set block [ord::get_db_block]
set kept 0
foreach port [$block getBTerms] {
    if {![string match "scan_in*" [$port getName]]} {
        continue
    }
    foreach inst [lindex [scan_in_path $port] 1] {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "scan inputs: $kept cells kept from later repairs"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners shift_repaired

write_db $layout_dir/shift_hold.odb
