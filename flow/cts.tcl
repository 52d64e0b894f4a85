# Clock tree stage: the trunk and H-tree of our own, then shallow leaf trees

source [file join [file dirname [info script]] load.tcl]

read_db $layout_dir/place.odb
read_constraints
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set db_units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $db_units}]
set core_ly [expr {double([$core yMin]) / $db_units}]
set core_w [expr {double([$core dx]) / $db_units}]
set core_h [expr {double([$core dy]) / $db_units}]

source $flow_dir/clock_trunk.tcl

# Legal places for the trunk, then keep it as built
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch $trunk_nets
run_hook trunk_layers $trunk_nets $trunk_layers

# Trunk alone, read at SS with the derates before the leaves are built
set_wire_rc -clock -layer [lindex $trunk_layers 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trunk_report [open $layout_dir/reports/cts_trunk.rpt w]
set arrivals {}
foreach inst $trunk_cells {
    set pin [get_pins [$inst getName]/A]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$inst in $cluster_cells} {
        lappend arrivals $arrival
    }
    puts $trunk_report [format "%-20s %8.1f ps  slew %5.1f ps" [$inst getName] $arrival $slew]
}
puts $trunk_report [format "cluster inputs: latest %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $trunk_report

# Clock gates sized for their registers, so that the trees behind them stay
# shallow
source $flow_dir/clock_gates.tcl

# Leaf trees under each cluster buffer and behind each clock gate. The SRAM clock pins wait off the
# tree, so that the builder puts them on no tree of their own, and then get
# a buffer beside a leaf buffer of their cluster.
set sram_pins {}
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            lappend sram_pins $iterm $net
            $iterm disconnect
        }
    }
}
set tree_nets {}
foreach net $leaf_nets {
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set_wire_rc -clock -layer $leaf_wire_layer
clock_tree_synthesis -clk_nets $tree_nets -buf_list $leaf_buffers -root_buf $cluster_buffer \
    -sink_clustering_enable -sink_clustering_size $leaf_cluster_size \
    -sink_clustering_max_diameter $leaf_cluster_diameter_um -balance_levels -apply_ndr none

source $flow_dir/sram_clocks.tcl
estimate_parasitics -placement
repair_clock_nets
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    if {[step_up_clock_gates] == 0} {
        break
    }
}
detailed_placement

global_connect

# Timing with the tree, port budgets from its mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $layout_dir/reports/cts_skew.rpt
report_clock_latency -include_internal_latency > $layout_dir/reports/cts_latency.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 > $layout_dir/reports/cts_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/cts_electrical.rpt

write_stage cts
write_verilog $layout_dir/cts.v
