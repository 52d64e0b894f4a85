# Each SRAM gets a clock buffer at the mouth of its channel, fed from the
# input net of the nearest leaf buffer of its cluster, so that it sits at the
# depth of the registers. Buffers behind clock gates are never taken. The
# SRAM views give each clock pin 25 fF, hence a large buffer.

proc ungated_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend found $inst
            set found [concat $found [ungated_buffers [[$inst findITerm Y] getNet]]]
        }
    }
    return $found
}

set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_clocks {}
set sram_clock_nets {}
set sram_clock_cells {}
foreach {iterm cluster_net} $sram_pins {
    dict lappend sram_clocks [[$iterm getInst] getName] $iterm $cluster_net
}
dict for {name pins} $sram_clocks {
    set macro [[lindex $pins 0] getInst]
    set cluster_net [lindex $pins 1]
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach buffer [ungated_buffers $cluster_net] {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best $buffer
        }
    }
    if {$best eq {}} {
        error "no leaf buffer for the clock of $name"
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach {iterm net} $pins {
        $iterm connect $output
    }
    set macro_box [$macro getBBox]
    if {[$macro_box yMin] > [$core yMin] + [$macro_box dy]} {
        set mouth [expr {[$macro_box yMin] - round(($macro_halo_um + 1.0) * $db_units)}]
    } else {
        set mouth [expr {[$macro_box yMax] + round($macro_halo_um * $db_units)}]
    }
    $buffer setLocation $x $mouth
    $buffer setPlacementStatus PLACED
    lappend sram_clock_nets [$output getName]
    lappend sram_clock_cells [$buffer getName]
}
set_dont_touch [concat $sram_clock_nets $sram_clock_cells]
