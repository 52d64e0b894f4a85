# Clock gates next to their registers, each sized for its load

# Registers behind one gate are split into groups of at most
# gate_group_size within gate_group_span_um (half the box's perimeter), by
# halving the longer side at the median. The first group keeps the gate, and
# each other group gets a copy of it with the same enable and test pins.
# Every gate then stands at the centre of its group and drives the clock pins
# directly, with no buffer between.
proc group_pins {pins size span_um} {
    global db_units
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && $width + $height <= $span_um * $db_units} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered {}
    foreach iterm $pins {
        lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set low [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $ordered $half end] {lindex $entry 1}]
    return [concat [group_pins $low $size $span_um] [group_pins $high $size $span_um]]
}

proc centre_of {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# A clock buffer at the centre of the pins given, which it drives from the
# net given
proc add_clock_driver {master_name name input pins} {
    global block db
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    lassign [centre_of $pins] x y
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Size for a load count from a table of limits and cells
proc size_for {loads table} {
    foreach {limit candidate} $table {
        if {$loads <= $limit} {
            return $candidate
        }
    }
    return [lindex $table end]
}

proc gate_size {loads} {
    global clock_gate_sizes
    set size [lindex $clock_gate_sizes end]
    foreach {limit candidate} $clock_gate_sizes {
        if {$loads <= $limit} {
            return $candidate
        }
    }
    return $size
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}

set gates_copied 0
set gate_groups 0
foreach inst $gates {
    set suffix $clock_gate_vt
    set gated [[$inst findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set groups [group_pins $pins $gate_group_size $gate_group_span_um]
    set copy 0
    foreach group $groups {
        set size [gate_size [llength $group]]
        if {$copy == 0} {
            set gate $inst
            $gate swapMaster [$db findMaster ${size}_$suffix]
            set output $gated
        } else {
            set gate [odb::dbInst_create $block [$db findMaster ${size}_$suffix] "[$inst getName]_copy$copy"]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$gate findITerm $pin] connect $net
                }
            }
            set output [odb::dbNet_create $block "[$gated getName]_copy$copy"]
            $output setSigType CLOCK
            [$gate findITerm GCLK] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            incr gates_copied
        }
        lassign [centre_of $group] x y
        set master [$gate getMaster]
        $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
        $gate setPlacementStatus PLACED
        incr copy
        incr gate_groups
    }
}
puts "clock gates: [llength $gates] in the netlist, $gates_copied copies, $gate_groups in all"

# Cells of the leaf level and the gates, a size up where an output misses
# the slew limit or the registers behind are late, a size down where they
# are early. Each pass reads the arrivals afresh.
proc clock_ladder {master_name} {
    global clock_buffer_ladder clock_gate_ladder
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
        return {}
    }
    foreach ladder [list $clock_buffer_ladder $clock_gate_ladder] {
        set index [lsearch $ladder $size]
        if {$index >= 0} {
            return [list $ladder $index $suffix]
        }
    }
    return {}
}

# Clock output pin of a gate or buffer
proc clock_output {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}
}

proc sink_arrival {inst} {
    set latest {}
    foreach iterm [[[$inst findITerm [clock_output $inst]] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set name [$load getName]/[[$iterm getMTerm] getName]
        if {[llength [clock_ladder [[$load getMaster] getName]]] > 0 && ![$load isBlock]} {
            set arrival [sink_arrival $load]
        } else {
            set arrival [get_property [get_pins $name] arrival_max_rise]
        }
        if {$latest eq {} || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# Worst rising or falling slew at a clock cell's output and at its loads
proc clock_cell_slew {inst output} {
    set pin [get_pins [$inst getName]/$output]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
        }
    }
    return $slew
}

proc size_clock_cells {cells passes} {
    global block db clock_sizing_slew_ps clock_target_share clock_tolerance_ps
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set cells [concat $cells $gates]
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set arrivals {}
        foreach inst $cells {
            if {[llength [clock_ladder [[$inst getMaster] getName]]] > 0} {
                lappend arrivals [sink_arrival $inst]
            }
        }
        set arrivals [lsort -real $arrivals]
        set clock_target_ps [lindex $arrivals [expr {int([llength $arrivals] * $clock_target_share)}]]
        set changed 0
        foreach inst $cells {
            set step [clock_ladder [[$inst getMaster] getName]]
            if {$step eq {}} {
                continue
            }
            lassign $step ladder index suffix
            set output [clock_output $inst]
            set slew [clock_cell_slew $inst $output]
            set last_stage 1
            foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
                if {[$iterm isInputSignal] && [llength [clock_ladder [[[$iterm getInst] getMaster] getName]]] > 0} {
                    set last_stage 0
                }
            }
            set arrival [expr {$last_stage ? [sink_arrival $inst] : $clock_target_ps}]
            if {$slew > $clock_sizing_slew_ps || $arrival > $clock_target_ps + $clock_tolerance_ps} {
                set index [expr {min($index + 1, [llength $ladder] - 1)}]
            } elseif {$arrival < $clock_target_ps - $clock_tolerance_ps && $slew < 0.6 * $clock_sizing_slew_ps} {
                set index [expr {max($index - 1, 0)}]
            }
            set master_name [lindex $ladder $index]_$suffix
            if {$master_name ne [[$inst getMaster] getName]} {
                $inst swapMaster [$db findMaster $master_name]
                incr changed
            }
        }
        puts [format "clock sizing pass %d: %d cells resized toward %.1f ps" $pass $changed $clock_target_ps]
        if {$changed == 0} {
            break
        }
    }

    # The passes above may end on a step down, so slew gets the last word
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set changed 0
        foreach inst $cells {
            set step [clock_ladder [[$inst getMaster] getName]]
            if {$step eq {}} {
                continue
            }
            lassign $step ladder index suffix
            set output [clock_output $inst]
            if {[clock_cell_slew $inst $output] > $clock_sizing_slew_ps && $index < [llength $ladder] - 1} {
                $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]_$suffix]
                incr changed
            }
        }
        puts "clock slew pass $pass: $changed cells sized up"
        if {$changed == 0} {
            break
        }
    }
}
