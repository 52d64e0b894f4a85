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

# Clock gates split and placed beside their registers first, so that every
# copy joins the cluster nearest to it and not the one of its original gate
source $flow_dir/clock_gates.tcl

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

# SRAM clock pins come off the cluster nets and get buffers of their own
set sram_pins {}
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            lappend sram_pins $iterm $net
            $iterm disconnect
        }
    }
}
source $flow_dir/sram_clocks.tcl

# Leaf level
# Registers without a gate sit behind a buffer in its place, so that every
# sink sees the same depth. Below each cluster buffer, one level of leaf
# buffers then drives the gates and these buffers. The SRAM buffers stand
# beside the leaf buffers, because their 50 fF of clock pins take as long as
# a gate and its registers. A cluster with more leaves than one buffer should
# drive gets further cluster buffers on the same H-tree net. Every cluster
# buffer then moves to the centre of its share of the leaves, the first
# keeping the share nearest to it, and is sized with the leaf level.
set leaf_cells $sram_clock_cells
set leaf_count 0
set free_count 0
set cluster_copies 0
set cluster_drivers {}
set sram_inputs {}
foreach cluster $cluster_cells net $leaf_nets {
    set free {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
            set master_name [[[$iterm getInst] getMaster] getName]
            if {![string match ICG* $master_name] && ![string match BUF* $master_name]} {
                lappend free $iterm
            }
        }
    }
    if {[llength $free] > 0} {
        foreach group [group_pins $free $gate_group_size $gate_group_span_um] {
            lappend leaf_cells [add_clock_driver [size_for [llength $group] $free_buffer_sizes] \
                clock_free_$free_count $net $group]
            incr free_count
        }
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getInst] in $sram_clock_cells} {
            lappend sram_inputs $iterm
        } else {
            lappend sinks $iterm
        }
    }
    set leaf_pins {}
    foreach group [group_pins $sinks $leaf_group_size $leaf_group_span_um] {
        set leaf [add_clock_driver [size_for [llength $group] $leaf_buffer_sizes] clock_leaf_$leaf_count $net $group]
        lappend leaf_cells $leaf
        lappend leaf_pins [$leaf findITerm A]
        incr leaf_count
    }
    set input [[$cluster findITerm A] getNet]
    lassign [$cluster getLocation] cluster_x cluster_y
    set parts {}
    foreach part [group_pins $leaf_pins $cluster_leaves 1e6] {
        lassign [centre_of $part] x y
        lappend parts [list [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}] $part]
    }
    set parts [lmap entry [lsort -real -index 0 $parts] {lindex $entry 1}]
    lappend cluster_drivers $cluster
    foreach part [lrange $parts 1 end] {
        $input setDoNotTouch 0
        set copy [add_clock_driver [[$cluster getMaster] getName] [$cluster getName]_$cluster_copies $input $part]
        $input setDoNotTouch 1
        lappend leaf_cells $copy
        lappend cluster_drivers $copy
        incr cluster_copies
    }
    set master [$cluster getMaster]
    lassign [centre_of [lindex $parts 0]] x y
    $cluster setPlacementStatus PLACED
    $cluster setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    lappend leaf_cells $cluster
}

# SRAM buffers take no part in the shares, which they would pull toward the
# macro rows and so stretch the H-tree end nets. Each hangs on the nearest
# cluster buffer of any cluster, all of which see the same arrival, because
# its own cluster buffer can stand 50 um away.
foreach iterm $sram_inputs {
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    foreach driver $cluster_drivers {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
}
puts "leaf level: $leaf_count leaf buffers, $free_count buffers for free registers, $cluster_copies more cluster buffers"

# H-tree ends that drive more cluster buffers than htree_end_loads get
# copies of their buffer, each at the centre of its share, on the same net
set end_nets [dict create]
foreach cluster $cluster_cells {
    set net [[$cluster findITerm A] getNet]
    dict set end_nets [$net getName] $net
}
set end_copies 0
set end_copy_nets {}
dict for {name net} $end_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    lassign [$driver getLocation] driver_x driver_y
    set parts {}
    foreach part [group_pins $loads $htree_end_loads 1e6] {
        lassign [centre_of $part] x y
        lappend parts [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $part]
    }
    set parts [lmap entry [lsort -real -index 0 $parts] {lindex $entry 1}]

    # The end buffer moves from its H-tree point to the centre of its own
    # share, because the cluster buffers of one region can spread over 50 um
    # and left up to 55 ps at the far inputs.
    set master [$driver getMaster]
    lassign [centre_of [lindex $parts 0]] x y
    $driver setPlacementStatus PLACED
    $driver setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    if {[llength $parts] == 1} {
        continue
    }

    $input setDoNotTouch 0
    $net setDoNotTouch 0
    foreach part [lrange $parts 1 end] {
        set copy [add_clock_driver [lindex $htree_buffers end] [$driver getName]_$end_copies $input $part]
        lappend end_copy_nets [[[$copy findITerm Y] getNet] getName]
        incr end_copies
    }
    $input setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "H-tree ends: $end_copies more end buffers"

# End copies belong to the H-tree, with its layers and wire
if {[llength $end_copy_nets] > 0} {
    set_dont_touch $end_copy_nets
    run_hook trunk_layers $end_copy_nets $trunk_layers
}
detailed_placement

# Sizes of the leaf level and the gates: first for the slew limit, then
# toward one arrival at the registers
set_wire_rc -clock -layer $leaf_wire_layer
size_clock_cells $leaf_cells $clock_sizing_passes
detailed_placement
set clock_nets {}
foreach inst $leaf_cells {
    lappend clock_nets [[[$inst findITerm Y] getNet] getName]
}
set_dont_touch [get_cells [lmap inst $leaf_cells {$inst getName}]]
set_dont_touch [get_nets $clock_nets]

# Registers and clock cells stay where the tree was sized for them. Left free,
# registers moved up to 10 um in the later legalizing, and the registers of
# one gate then saw 47.8 ps of routed clock slew. Fixing the clock cells alone
# pushed registers further, up to 20 um.
set fixed_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {$inst in $leaf_cells || [regexp {^(ICG|SDFH|DFF)} $master_name]} {
        $inst setPlacementStatus FIRM
        incr fixed_count
    }
}
puts "registers and clock cells fixed in place: $fixed_count"

source $flow_dir/scan_restitch.tcl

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
