# Place stage: global placement, scan stitch, repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

read_db $layout_dir/floorplan.odb
read_constraints
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set db_units [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

source $flow_dir/scan_stitch.tcl
source $flow_dir/macro_ties.tcl
global_connect

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_design

# The slew repair after the timing repair buffers long nets again, the reset
# net from rst_n among them, and left the path from rst_n to out_valid 92 ps
# short (runs r05 to r08). Timing is repaired once more on the repaired nets.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $layout_dir/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/place_electrical.rpt

write_stage place
write_verilog $layout_dir/place.v

# Congestion estimate from a global route that is not kept
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion -congestion_report_file $layout_dir/reports/place_congestion.rpt
