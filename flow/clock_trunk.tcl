# Clock trunk and H-tree of buffers from the root mux to the cluster buffers

# Root mux: the first cell behind gpu_clk that is no buffer
set net [[$block findBTerm gpu_clk] getNet]
set root_mux {}
while {$root_mux eq {}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "gpu_clk should reach exactly one clock mux"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
    } else {
        set root_mux $inst
    }
}

# The root mux in SLVT, since its RVT cell took 42 ps of every register's
# insertion at SS
set root_master [[$root_mux getMaster] getName]
regsub {_ASAP7_75t_[RL]$} $root_master _ASAP7_75t_SL root_master
$root_mux swapMaster [$db findMaster $root_master]
set root_net {}
foreach iterm [$root_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [$iterm getNet]
    }
}
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

set trunk_cells {}
set trunk_nets {}
set cluster_cells {}
set leaf_nets {}

# One buffer at x y (um), driven by the net given; returns its output net
proc add_clock_buffer {master_name name x y input} {
    global block db db_units trunk_cells trunk_nets
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $db_units - [$master getWidth] / 2)}] [expr {round($y * $db_units)}]
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    lappend trunk_nets [$output getName]
    return $output
}

# Trunk: north from the root along the west edge, then east to the centre
lassign [$root_mux getLocation] root_x root_y
set root_x [expr {double($root_x) / $db_units}]
set root_y [expr {double($root_y) / $db_units}]
set centre_x [expr {$core_lx + $core_w / 2.0}]
set centre_y [expr {$core_ly + $core_h / 2.0}]
set north [expr {$centre_y - $root_y}]
set east [expr {$centre_x - $root_x}]
set length [expr {$north + $east}]
set segments [expr {max(1, int(ceil($length / $trunk_spacing_um)))}]

# Repeaters and tree nodes may be inverters, so the trunk takes one more
# segment where the count of inverting stages would be odd
proc inverting {master_name} {
    return [string match *INV* $master_name]
}
set inversions [expr {($segments - 1) * [inverting $trunk_repeater] \
                          + [inverting $trunk_buffer] + [inverting $cluster_buffer]}]
foreach level $htree_buffered_levels {
    incr inversions [inverting [lindex $htree_buffers $level]]
}
if {$inversions % 2} {
    incr segments
}
set root_net_name [$root_net getName]

# The root keeps only the first repeater, right beside it, and the sinks go
# to the clusters below. Further repeaters split the trunk evenly.
foreach iterm $sinks {
    $iterm disconnect
}
set net $root_net
set repeaters $segments
for {set index 0} {$index < $repeaters} {incr index} {
    set along [expr {$index == 0 ? 1.0 : $index * $length / $segments}]
    if {$along <= $north} {
        set x [expr {$root_x + 1.0}]
        set y [expr {$root_y + $along}]
    } else {
        set x [expr {$root_x + 1.0 + $along - $north}]
        set y $centre_y
    }
    set net [add_clock_buffer [expr {$index == 0 ? $trunk_buffer : $trunk_repeater}] clock_trunk_$index $x $y $net]
}

# H-tree: the first split runs east and west, the second north and south,
# and each later one east and west at half the step before. A level without
# a buffer is a plain fork of the net above.
proc add_tree_node {level index x y input} {
    global htree_levels htree_buffered_levels htree_buffers cluster_buffer core_w core_h \
        cluster_cells leaf_nets trunk_nets
    if {$level == $htree_levels} {
        set output [add_clock_buffer $cluster_buffer clock_cluster_$index $x $y $input]
        set trunk_nets [lrange $trunk_nets 0 end-1]
        lappend cluster_cells [[lindex [$output getITerms] 0] getInst]
        lappend leaf_nets $output
        return
    }
    if {$level in $htree_buffered_levels} {
        set output [add_clock_buffer [lindex $htree_buffers $level] clock_tree_${level}_$index $x $y $input]
    } else {
        set output $input
    }
    if {$level == 1} {
        set children [list [list $x [expr {$y - $core_h / 4.0}]] [list $x [expr {$y + $core_h / 4.0}]]]
    } else {
        set step [expr {$core_w / pow(2, $level + ($level > 1 ? 1 : 2))}]
        set children [list [list [expr {$x - $step}] $y] [list [expr {$x + $step}] $y]]
    }
    foreach child $children side {0 1} {
        add_tree_node [expr {$level + 1}] [expr {2 * $index + $side}] {*}$child $output
    }
}
add_tree_node 0 0 $centre_x $centre_y $net

# Each sink joins its nearest cluster
set cluster_points {}
foreach inst $cluster_cells {
    lappend cluster_points [$inst getLocation]
}
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set best 0
    set best_distance {}
    foreach point $cluster_points net $leaf_nets {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    $iterm connect $best
}

set cluster_report [open $layout_dir/reports/cts_clusters.rpt w]
puts $cluster_report "root [$root_mux getName], trunk of $repeaters repeaters over [format %.1f $length] um"
foreach inst $cluster_cells net $leaf_nets {
    lassign [$inst getLocation] x y
    puts $cluster_report [format "%-18s at %7.2f %7.2f um  %5d sinks" [$inst getName] \
        [expr {double($x) / $db_units}] [expr {double($y) / $db_units}] [expr {[llength [$net getITerms]] - 1}]]
}
close $cluster_report
