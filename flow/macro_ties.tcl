# Constant pins of the SRAM macros
# A macro input takes 5 fF and lies beyond a tie cell's reach, so the slew
# repair gave every constant macro pin a tie and a BUFx8 of its own (1,904
# pairs, mostly write masks tied high). The constant pins of one macro and
# value share one tie and a small buffer tree of their own instead, placed at
# the pins and kept from the repairs, which would otherwise take the buffers
# out of a constant net and give every pin its own tie again.
set tie_groups [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set tie_master [[$driver getInst] getMaster]
        if {[$tie_master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            dict lappend tie_groups [list [$inst getName] [$tie_master getName]] $iterm
        }
    }
}

set root_master [$db findMaster $macro_tie_root]
set leaf_master [$db findMaster $macro_tie_leaf]
set cells_added 0
set group_index 0

proc centre_of_pins {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc add_tie_cell {master name input_net output_net location} {
    set inst [odb::dbInst_create $::block $master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [expr {[$mterm getIoType] eq "INPUT" ? $input_net : $output_net}]
        [$inst findITerm [$mterm getName]] connect $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

dict for {key iterms} $tie_groups {
    lassign $key macro_name tie_name
    set name macro_tie_$group_index
    incr group_index

    foreach iterm $iterms {
        $iterm disconnect
    }

    # Tie and root buffer at the pins' centre, one leaf buffer for each run
    # of macro_tie_leaf_pins pins along the edge
    set centre [centre_of_pins $iterms]
    set constant [odb::dbNet_create $block ${name}_constant]
    set root_net [odb::dbNet_create $block ${name}_root]
    add_tie_cell [$db findMaster $tie_name] ${name}_tie NULL $constant $centre
    add_tie_cell $root_master ${name}_root_buffer $constant $root_net $centre
    incr cells_added 2
    set by_y [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $iterms]
    for {set first 0} {$first < [llength $by_y]} {incr first $macro_tie_leaf_pins} {
        set run [lrange $by_y $first [expr {$first + $macro_tie_leaf_pins - 1}]]
        set leaf_net [odb::dbNet_create $block ${name}_leaf_$first]
        add_tie_cell $leaf_master ${name}_leaf_buffer_$first $root_net $leaf_net [centre_of_pins $run]
        incr cells_added
        foreach iterm $run {
            $iterm connect $leaf_net
        }
        $leaf_net setDoNotTouch 1
    }
    $constant setDoNotTouch 1
    $root_net setDoNotTouch 1
}
puts "macro ties: [dict size $tie_groups] groups of constant macro pins, $cells_added cells added"
