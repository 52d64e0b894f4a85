# Mixed-quad patch of the routed block of release 1.1: the new logic, its placement, clocks and scan
# Sourced by eco/eco1.tcl, with the patch loaded and the block open

set report [open $layout_dir/reports/eco1_patch.rpt w]

proc note {line} {
    puts $line
    puts $::report $line
}

# Instances by name, the routed block's names with escaped brackets
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed block"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

set added_cells {}
proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists already"
    }
    lappend ::added_cells $inst
    return $inst
}

# Nets and cells of the routed block that the patch starts from
set registers [dict get $patch registers]
set routed_names [dict get $patch routed_names]
set eco_nets [dict create]
set inverted_nets [dict create]
set inverter_count 0

proc routed_pin_net {pin} {
    lassign $pin kind name terminal
    switch $kind {
        pin {
            set iterm [[find_inst $name] findITerm $terminal]
            if {$iterm eq "NULL"} {
                error "no pin $terminal on $name"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "eco1_[regsub -all {[^A-Za-z0-9_]} $name.$terminal _]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [[$::block findBTerm $name] getNet]
        }
        default {
            error "no routed net for $pin"
        }
    }
}

# Net of the patch netlist's net NAME in the routed block
proc net_of {name} {
    global eco_nets patch inverted_nets inverter_count
    if {[dict exists $eco_nets $name]} {
        return [dict get $eco_nets $name]
    }
    set leaves [dict get $patch leaves]
    if {[dict exists $leaves $name]} {
        lassign [dict get $leaves $name] pin inverted
        lassign $pin kind
        if {$kind eq "new"} {
            set net [new_net "eco1_[regsub -all {[^A-Za-z0-9_]} [lindex $pin 1] _]"]
        } elseif {$kind eq "const"} {
            set tie [new_inst [expr {[lindex $pin 1] eq "1'b1" ? $::tie_high : $::tie_low}] "eco1_tie_[incr inverter_count]"]
            set net [new_net "eco1_tie_${inverter_count}_out"]
            [$tie findITerm [expr {[lindex $pin 1] eq "1'b1" ? "H" : "L"}]] connect $net
        } else {
            set net [routed_pin_net $pin]
            if {$inverted} {
                set key [$net getName]
                if {![dict exists $inverted_nets $key]} {
                    set inverter [new_inst $::eco_inverter "eco1_inv_[incr inverter_count]"]
                    set output [new_net "eco1_inv_${inverter_count}_out"]
                    [$inverter findITerm A] connect $net
                    [$inverter findITerm Y] connect $output
                    dict set inverted_nets $key $output
                }
                set net [dict get $inverted_nets $key]
            }
        }
    } else {
        set net [new_net "eco1_net[regsub -all {[^A-Za-z0-9_]} $name _]"]
    }
    dict set eco_nets $name $net
    return $net
}

# Clock and scan-enable nets are kept from repair; the patch joins them all the same
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc single_bit {bits} {
    if {[llength $bits] != 1} {
        error "bus pin with [llength $bits] bits in a copied cell"
    }
    return [lindex $bits 0]
}

# Cones of the new netlist
set output_pins [dict get $patch output_pins]
set spare_outputs 0
dict for {name cell} [dict get $patch cells] {
    set master [dict get $cell master]
    set inst [new_inst $master "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    dict for {pin bits} [dict get $cell pins] {
        set bit [single_bit $bits]
        if {$bit eq "null"} {
            continue
        }
        # an output whose value the routed block has already stays unloaded
        if {[lsearch -exact [dict get $output_pins $master] $pin] >= 0
                && [dict exists [dict get $patch leaves] $bit]} {
            [$inst findITerm $pin] connect [new_net "eco1_spare_[incr spare_outputs]"]
            continue
        }
        [$inst findITerm $pin] connect [net_of $bit]
    }
}
note "copied cells: [dict size [dict get $patch cells]], inverters on routed nets: [dict size $inverted_nets]"

# Rectified nets: the loads of a routed net take the new net that folds the
# change into it, and only the new logic still reads the old value
set moved_loads 0
dict for {name pin} [dict get $patch substitutions] {
    set old [routed_pin_net $pin]
    set new [net_of $name]
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && ![string match eco1_* [[$iterm getInst] getName]]} {
            $iterm disconnect
            join_net $iterm $new
            incr moved_loads
        }
    }
    if {[llength [$old getBTerms]] > 0} {
        error "rectified net [$old getName] drives a port"
    }
}
note "rectified nets: [dict size [dict get $patch substitutions]], loads moved: $moved_loads"

# New registers, as scan flops of the same drive and flavour
set new_flops {}
foreach name [dict get $patch added] {
    set register [dict get $registers $name]
    set master [dict get $register master]
    if {[string match ICG* $master]} {
        if {![dict exists [dict get $patch gate_family] $name]} {
            error "new clock gate $name has no gate of the same enable in the routed block"
        }
        continue
    }
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
        error "no scan twin for $master of $name"
    }
    set inst [new_inst SDFHx${drive}_$flavour [regsub -all {([][])} [dict get $register name] {\\\1}]]
    set pins [dict get $register pins]
    [$inst findITerm D] connect [net_of [single_bit [dict get $pins D]]]
    [$inst findITerm QN] connect [net_of [single_bit [dict get $pins QN]]]
    lappend new_flops $inst
}
note "new registers: [llength $new_flops]"

# Changed registers take the new cones on their D pins
set rewired 0
dict for {root net_name} [dict get $patch roots] {
    lassign $root name pin
    if {[lsearch -exact [dict get $patch added] $name] >= 0} {
        continue
    }
    if {$pin ne "D" || ![dict exists $routed_names $name]} {
        error "root $root is not the D pin of a routed register"
    }
    set iterm [[find_inst [dict get $routed_names $name]] findITerm D]
    set net [net_of $net_name]
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr rewired
    }
}
note "registers rewired: $rewired"

# Logic that nothing reads any more goes, cone by cone
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    foreach pattern {SDF* DFF* ICG* TAP* FILL* DECAP* TIE*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set removed_cells {}
proc sweep {} {
    set count 0
    set candidates [lmap inst [$::block getInsts] {$inst getName}]
    while {[llength $candidates] > 0} {
        set next {}
        foreach name $candidates {
            set inst [$::block findInst $name]
            if {$inst eq "NULL" || ![is_logic $inst] || ![unloaded $inst]} {
                continue
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} {
                    lappend inputs $net
                }
            }
            lappend ::removed_cells "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            incr count
            foreach net $inputs {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    lappend next [[$driver getInst] getName]
                }
            }
        }
        set candidates [lsort -unique $next]
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $count
}
note "cells swept: [sweep]"

# Scan chains: each from its scan_in port, flop by flop through the SI pins,
# hold cells on the links included
source eco/scan.tcl
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [chain_flops $chain]
}
note "chain lengths before: [lmap members $chains {llength $members}]"

# Registers that the change removes leave their chains, and then the block.
# Their loads went with the old cones, so afterwards no net may be left with
# loads but no driver.
set removed_registers 0
foreach name [dict get $patch removed] {
    set inst [find_inst [dict get $routed_names $name]]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set index [lsearch -exact [lindex $chains $chain] $inst]
        if {$index >= 0} {
            unlink_flop $inst
            lset chains $chain [lreplace [lindex $chains $chain] $index $index]
        }
    }
    lappend ::removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr removed_registers
}
note "registers removed: $removed_registers, cells swept after them: [sweep]"
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            error "net [$net getName] has loads but no driver after the removal"
        }
    }
}

# Placement of the new cells alone
# Each new cell starts at the mean place of the cells it connects to, found by
# a few passes from the routed block's cells inward, and the legalizer then
# moves only new cells, every start cell being locked.
set added_cells [lmap inst $added_cells {expr {[catch {$inst getName}] ? [continue] : $inst}}]
set new_names [dict create]
foreach inst $added_cells {
    dict set new_names [$inst getName] 1
}
# A new cell belongs between the drivers of its inputs and the loads of its
# outputs; the other loads of a net it reads say nothing about its place.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend found [$driver getInst]
            }
            continue
        }
        set members [$net getITerms]
        if {[llength $members] > $::placement_net_limit} {
            continue
        }
        foreach member $members {
            if {[$member getInst] ne $inst && [$member isInputSignal]} {
                lappend found [$member getInst]
            }
        }
    }
    return $found
}
set position [dict create]
for {set pass 0} {$pass < $placement_passes} {incr pass} {
    foreach inst $added_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            if {[dict exists $new_names [$other getName]]} {
                if {![dict exists $position [$other getName]]} {
                    continue
                }
                lassign [dict get $position [$other getName]] x y
            } else {
                lassign [$other getLocation] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $position [$inst getName]]} {
        error "no connected cell to place [$inst getName] by"
    }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::placement_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

proc group_by_place {insts size span_um} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $insts] <= $size && $width + $height <= $span_um * $::db_units} {
        return [list $insts]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $insts]
    set half [expr {[llength $ordered] / 2}]
    return [concat [group_by_place [lrange $ordered 0 [expr {$half - 1}]] $size $span_um] \
                   [group_by_place [lrange $ordered $half end] $size $span_um]]
}

# Clocks of the new registers. A register goes on a copy of the gate that the
# netlist gives it, or for an ungated one on a buffer of the registers of the
# same name stem, nearest first, where the cell's load limit of the release's
# clock tree leaves room. Failing that, a new copy of the gate goes on the
# nearest leaf net with room, so that no clock net carries more than the
# release's tree sized it for.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
# The load limit of a clock cell is that of the largest cell of the table that
# is no stronger, since the release's tree sizing moved some cells off the table
proc drive_of {cell} {
    if {![regexp {x(\d+)} $cell -> drive]} {
        return 0
    }
    return $drive
}
proc clock_room {net table} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set drive [drive_of [[[$driver getInst] getMaster] getName]]
    set limit 0
    foreach {loads cell} $table {
        if {[drive_of $cell] <= $drive} {
            set limit [expr {max($limit, $loads)}]
        }
    }
    return [expr {$limit - [load_count $net]}]
}
# Worst slew at a clock net's loads on the release's extracted wires
proc clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}
proc common_prefix {a b} {
    set length 0
    while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
        incr length
    }
    return $length
}
set clock_siblings [dict get $patch clock_siblings]
set join_span [expr {$eco_clock_join_um * $db_units}]
set new_gates 0
set waiting [dict create]
foreach inst $new_flops {
    set name [regsub {\$_\w+_$} [string map {\\[ [ \\] ]} [$inst getName]] {}]
    set nets [dict create]
    set gate {}
    foreach sibling [dict get $clock_siblings $name] {
        set net [[[find_inst $sibling] findITerm CLK] getNet]
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]] && $gate eq {}} {
            set gate [$block findInst [regsub {_copy\d+$} [$driver getName] {}]]
        }
        dict set nets [$net getName] [list $net $driver [common_prefix $sibling $name]]
    }
    set best {}
    dict for {net_name entry} $nets {
        lassign $entry net driver prefix
        set table [expr {$gate ne {} ? $clock_gate_sizes : $free_buffer_sizes}]
        if {[clock_room $net $table] <= 0 || ($gate eq {} && $prefix < $best_prefix_floor)
                || [clock_slew $net] > $eco_clock_slew_ps} {
            continue
        }
        if {[distance $driver $inst] > $join_span} {
            continue
        }
        set rank [list [expr {-$prefix}] [distance $driver $inst]]
        if {$best eq {} || [lindex $rank 0] < [lindex $best_rank 0]
                || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
            set best $net
            set best_rank $rank
        }
    }
    if {$best ne {}} {
        join_net [$inst findITerm CLK] $best
    } elseif {$gate ne {}} {
        dict lappend waiting [$gate getName] $inst
    } else {
        dict lappend waiting {} $inst
    }
}

# Leaf nets: the clock nets that feed gates and gate copies
set leaf_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict set leaf_nets [$net getName] $net
        }
    }
}
proc nearest_leaf {x y} {
    set best {}
    dict for {name net} $::leaf_nets {
        if {[clock_room $net $::leaf_buffer_sizes] <= 0 || [clock_slew $net] > $::eco_clock_slew_ps} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] lx ly
        set gap [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq {} || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq {}} {
        error "no leaf net with room for a gate copy"
    }
    return $best
}
dict for {family_name members} $waiting {
    set family [expr {$family_name eq {} ? {} : [$block findInst $family_name]}]
    set groups [group_by_place $members $gate_group_size $gate_group_span_um]
    foreach group $groups {
        incr new_gates
        if {$family eq {}} {
            # ungated registers: a register buffer of the smallest size, as the
            # release's tree gives registers without a gate
            set gate [new_inst [lindex $free_buffer_sizes 1] "clock_free_eco1_$new_gates"]
            set output_pin Y
            set output_name "clock_free_eco1_${new_gates}_out"
        } else {
            set gate [new_inst $eco_gate_cell "${family_name}_eco1_copy$new_gates"]
            set output_pin GCLK
            set output_name "[[[$family findITerm GCLK] getNet] getName]_eco1_copy$new_gates"
        }
        dict set new_names [$gate getName] 1
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$family eq {}} {
            join_net [$gate findITerm A] [nearest_leaf $x $y]
        } else {
            join_net [$gate findITerm CLK] [nearest_leaf $x $y]
            foreach pin {ENA SE} {
                join_net [$gate findITerm $pin] [[$family findITerm $pin] getNet]
            }
        }
        set output [new_net $output_name]
        $output setSigType CLOCK
        [$gate findITerm $output_pin] connect $output
        foreach inst $group {
            join_net [$inst findITerm CLK] $output
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
note "clock gate copies added: $new_gates"

# Every gate or register buffer that takes new registers goes one size up its
# ladder, as the release's tree sizing would for the extra load; the leaf
# buffers above them stay as they are.
# A larger cell may take the place only where the sites it grows into are free
proc fits_in_place {inst master} {
    set box [$inst getBBox]
    set grow [expr {[$master getWidth] - [$box getDX]}]
    set x_low [$box xMax]
    set x_high [expr {[$box xMax] + $grow}]
    if {$x_high > [[$::block getCoreArea] xMax]} {
        return 0
    }
    foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
                && [$other_box xMin] < $x_high && [$other_box xMax] > $x_low} {
            return 0
        }
    }
    return 1
}
proc size_up {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
        return 0
    }
    foreach ladder [list $::clock_gate_ladder $::clock_buffer_ladder] {
        set index [lsearch $ladder $size]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            set larger [$::db findMaster [lindex $ladder [expr {$index + 1}]]_$flavour]
            if {![fits_in_place $inst $larger]} {
                return 0
            }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $larger
            $inst setDoNotTouch $kept
            return 1
        }
    }
    return 0
}
set sized [dict create]
foreach inst $new_flops {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set gate [$driver getInst]
    if {![dict exists $new_names [$gate getName]] && ![dict exists $sized [$gate getName]]} {
        dict set sized [$gate getName] [size_up $gate]
    }
}
note "clock gates and register buffers sized up: [llength [lsearch -all [dict values $sized] 1]]"
foreach inst $new_flops {
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        error "no clock for [$inst getName]"
    }
}

# Scan: each new register behind the nearest flop of the nearest chain, then
# registers handed on between neighbouring strips, west to east, until the
# chains differ by one at most
proc chain_of {inst} {
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        if {[lsearch -exact [lindex $::chains $chain] $inst] >= 0} {
            return $chain
        }
    }
    return -1
}
proc nearest_member {inst members} {
    set best {}
    foreach member $members {
        if {$member ne $inst && ($best eq {} || [distance $member $inst] < [distance $best $inst])} {
            set best $member
        }
    }
    return $best
}
proc insert_into {chain inst} {
    set members [lindex $::chains $chain]
    set previous [nearest_member $inst $members]
    link_after $inst $previous
    set index [lsearch -exact $members $previous]
    lset ::chains $chain [linsert $members [expr {$index + 1}] $inst]
}
proc take_from {chain inst} {
    set members [lindex $::chains $chain]
    set index [lsearch -exact $members $inst]
    unlink_flop $inst
    lset ::chains $chain [lreplace $members $index $index]
}
set all_members [concat {*}$chains]
foreach inst $new_flops {
    set previous [nearest_member $inst $all_members]
    insert_into [chain_of $previous] $inst
}
note "chain lengths with the new registers: [lmap members $chains {llength $members}]"

# Chains run in strips from west to east, so surplus moves east or west one
# strip at a time, the flop of the giving chain nearest the other strip first
set total [llength [concat {*}$chains]]
set moved 0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set before 0
    for {set other 0} {$other <= $chain} {incr other} {
        incr before [llength [lindex $chains $other]]
    }
    set wanted [expr {($chain + 1) * $total / $scan_chains}]
    while {$before != $wanted} {
        if {$before > $wanted} {
            set from $chain
            set to [expr {$chain + 1}]
        } else {
            set from [expr {$chain + 1}]
            set to $chain
        }
        set target_members [lindex $chains $to]
        set best {}
        foreach inst [lindex $chains $from] {
            set candidate [nearest_member $inst $target_members]
            set gap [distance $inst $candidate]
            if {$best eq {} || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        take_from $from $best
        insert_into $to $best
        incr moved
        incr before [expr {$from == $chain ? -1 : 1}]
    }
}
note "registers moved between chains: $moved"
note "chain lengths after: [lmap members $chains {llength $members}]"

# Chain report of the ECO layout, in the release's form
set chain_report [open $layout_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    puts $chain_report "chain $chain  [llength $members] flops  [[lindex $members 0] getName] .. [[lindex $members end] getName]"
}
close $chain_report
note "cells swept after the chains: [sweep]"

# Gate copies and anything the chains moved into place
legalize_new
check_placement -verbose
global_connect

note "cells added: [llength [lmap inst $added_cells {expr {[catch {$inst getName}] ? [continue] : $inst}}]]"
note "cells removed: [llength $removed_cells]"
set removed_file [open $layout_dir/reports/eco1_removed.txt w]
puts $removed_file [join $removed_cells "\n"]
close $removed_file
close $report
