# Macro rows along the north and south core edges

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $db_units}]
set core_ly [expr {double([$core yMin]) / $db_units}]
set core_ux [expr {double([$core xMax]) / $db_units}]
set core_uy [expr {double([$core yMax]) / $db_units}]
set core_w [expr {$core_ux - $core_lx}]

set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [expr {double([lindex [$m4_grid getGridY] 0]) / $db_units}]
set m4_pitch [expr {double([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / $db_units}]

# Macros by master and instance name
set records {}
set descriptors {}
set draw_state {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_64x64" && [regexp {u_records\W+bank\W+(\d+)\W+u_(lo|hi)\W} $name -> bank half]} {
        dict set records $bank $half $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_descriptors\W+bank\W+(\d+)\W} $name -> bank]} {
        dict set descriptors $bank $inst
    } elseif {$master eq "fakeram_256x64" && [string match u_draw_state* $name]} {
        lappend draw_state $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
if {[dict size $records] != 8 || [llength $draw_state] != 1 || [dict size $descriptors] != 8} {
    error "expected 8 record banks, 8 descriptor banks and 1 draw-state table"
}
dict for {bank halves} $records {
    if {[dict size $halves] != 2} {
        error "record bank $bank lacks a lo or hi macro"
    }
}

# Pins on M4 tracks. The first signal pin of the LEF gives the offset of the
# pin row inside the macro, and a mirror in y moves it to the far side.
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [$mterm getBBox]
            return [expr {double([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    error "[$master getName] has no signal pin"
}

proc track_y {master orient y north} {
    global db_units m4_origin m4_pitch
    set offset [expr {[pin_offset $master] / $db_units}]
    set height [expr {double([$master getHeight]) / $db_units}]
    if {$orient in {MX R180}} {
        set offset [expr {$height - $offset}]
    }
    set steps [expr {($y + $offset - $m4_origin) / $m4_pitch}]
    set steps [expr {$north ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$m4_origin + $steps * $m4_pitch - $offset}]]
}

# A pair faces across its channel: the west macro has its pins on the east
# edge and the east macro on the west edge. The north row is turned over, so
# that the clock and control pins lie toward the logic band on both rows.
# The SRAM views give each clock pin 25 fF, which a buffer at the channel
# mouth can drive within the 45 ps clock slew limit only over a short wire.
proc place_pair {west east x north} {
    global core_ly core_uy channel_um
    set master [$west getMaster]
    set width [expr {double([$master getWidth]) / $::db_units}]
    set height [expr {double([$master getHeight]) / $::db_units}]
    if {$north} {
        set orients {R180 MX}
        set y_target [expr {$core_uy - $height}]
    } else {
        set orients {MY R0}
        set y_target $core_ly
    }
    set x_east [expr {$x + $width + $channel_um}]
    foreach inst [list $west $east] orient $orients x_macro [list $x $x_east] {
        set y [track_y $master $orient $y_target $north]
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x_macro] $y] -orientation $orient -exact
    }
    return [list [expr {$x + $width}] $x_east]
}

proc region_x {share} {
    return [expr {$::core_lx + $share * $::core_w}]
}

set channels {}
set record_master [[dict get $records 0 lo] getMaster]
set macro_width [expr {double([$record_master getWidth]) / $db_units}]
set macro_height [expr {double([$record_master getHeight]) / $db_units}]
set pair_width [expr {2.0 * $macro_width + $channel_um}]

# Pairs spread evenly over their region, or packed pair_gap_um apart where the
# region is too narrow, in which case the next region starts later.
proc pair_slot {region start pairs} {
    set x0 [expr {max([region_x [lindex $region 0]], $start)}]
    set x1 [region_x [lindex $region 1]]
    set slot [expr {max(($x1 - $x0) / $pairs, $::pair_width + $::pair_gap_um)}]
    return [list $x0 $slot]
}

# Record banks 0 to 3 along the south edge, 4 to 7 along the north edge
lassign [pair_slot $record_region $core_lx 4] x0 slot
foreach bank {0 1 2 3 4 5 6 7} {
    set north [expr {$bank >= 4}]
    set x [expr {$x0 + ($bank % 4) * $slot + ($slot - $pair_width) / 2.0}]
    set channel [place_pair [dict get $records $bank lo] [dict get $records $bank hi] $x $north]
    lappend channels [concat $channel $north]
}
set records_end [expr {$x0 + 4 * $slot}]

# Descriptor banks in pairs, 0 to 3 south and 4 to 7 north
lassign [pair_slot $descriptor_region $records_end 2] x0 slot
foreach pair {0 1 2 3} {
    set north [expr {$pair >= 2}]
    set x [expr {$x0 + ($pair % 2) * $slot + ($slot - $pair_width) / 2.0}]
    set channel [place_pair [dict get $descriptors [expr {2 * $pair}]] \
                     [dict get $descriptors [expr {2 * $pair + 1}]] $x $north]
    lappend channels [concat $channel $north]
}
set descriptors_end [expr {$x0 + 2 * $slot}]

# Draw-state table at the northeast, pins toward the east edge and its clock
# pin toward the band
set table [lindex $draw_state 0]
set master [$table getMaster]
set height [expr {double([$master getHeight]) / $db_units}]
set x [expr {max([region_x [lindex $descriptor_region 1]], $descriptors_end) + $draw_state_gap_um}]
set y [track_y $master R180 [expr {$core_uy - $height}] 1]
place_macro -macro_name [$table getName] -location [list [format %.3f $x] $y] -orientation R180 -exact
set east_room [expr {$core_ux - $x - double([$master getWidth]) / $db_units}]
if {$east_room < $east_room_um} {
    error [format "the macro rows leave %.1f um at the east edge, less than %.1f" $east_room $east_room_um]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channels take no cells
foreach channel $channels {
    lassign $channel x1 x2 north
    if {$north} {
        set y1 [expr {$core_uy - $macro_height - $macro_halo_um}]
        set y2 $core_uy
    } else {
        set y1 $core_ly
        set y2 [expr {$core_ly + $macro_height + $macro_halo_um}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2]
}
