# Power grid: M1 and M2 rails, sparse M5 straps, an M8 and M9 mesh, and
# straps over every SRAM

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 runs along the rails and feeds none of them, so the rails reach the mesh
# through M5 straps, which cross every M8 strap. The M9 straps carry the
# block's supply pins. One stands over every macro column, and more fill the
# gaps, so that no two stand over m9_pitch_limit_um apart, nor a strap
# farther than half that from a core edge.
set m9_pair [expr {2.0 * $m9_width_um + $wide_spacing_um}]
set m5_pair [expr {2.0 * $m5_width_um + $m5_spacing_um}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [expr {double([$box xMin] + [$box xMax]) / 2.0 / $db_units}]
    }
}
set m9_positions {}
foreach x [lsort -real $columns] {
    if {[llength $m9_positions] == 0 || $x - [lindex $m9_positions end] > 2.0 * $m9_pair} {
        lappend m9_positions $x
    }
}
set edges [concat [expr {$core_lx - $m9_pitch_limit_um / 2.0}] $m9_positions \
               [expr {$core_lx + $core_w + $m9_pitch_limit_um / 2.0}]]
set m9_fill {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set count [expr {int(ceil(($right - $left) / $m9_pitch_limit_um))}]
    for {set step 1} {$step < $count} {incr step} {
        lappend m9_fill [expr {$left + $step * ($right - $left) / $count}]
    }
}
set m9_positions [lsort -real [concat $m9_positions $m9_fill]]

# Rows that end at a macro's halo are fed from one side only, and the dense
# logic beside the north macro row dropped most there. An extra M5 pair just
# outside each macro edge feeds those row ends, unless a regular pair is too
# close for it.
set m5_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set reach [expr {$macro_halo_um + $m5_pair / 2.0 + $m5_edge_gap_um}]
        lappend m5_edges [expr {double([$box xMin]) / $db_units - $reach}] \
            [expr {double([$box xMax]) / $db_units + $reach}]
    }
}
set m5_extra {}
foreach x [lsort -real -unique $m5_edges] {
    set regular [expr {$core_lx + $m5_pitch_um / 2.0 + round(($x - $core_lx - $m5_pitch_um / 2.0) / $m5_pitch_um) * $m5_pitch_um}]
    if {$x - $m5_pair / 2.0 < $core_lx || $x + $m5_pair / 2.0 > $core_lx + $core_w
        || abs($x - $regular) < $m5_pair + $m5_spacing_um
        || ([llength $m5_extra] > 0 && $x - [lindex $m5_extra end] < $m5_pair + $m5_spacing_um)} {
        continue
    }
    lappend m5_extra $x
}
puts "M5 pairs beside macros: [llength $m5_extra]"

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width_um -spacing $m5_spacing_um \
    -pitch $m5_pitch_um -offset [expr {($m5_pitch_um - $m5_pair) / 2.0}]
foreach x $m5_extra {
    add_pdn_stripe -grid core -layer M5 -width $m5_width_um -spacing $m5_spacing_um \
        -pitch $core_w -offset [expr {$x - $core_lx - $m5_pair / 2.0}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width $m8_width_um -spacing $wide_spacing_um \
    -pitch $m8_pitch_um -offset [expr {$m8_pitch_um / 2.0}]
foreach x $m9_positions {
    add_pdn_stripe -grid core -layer M9 -width $m9_width_um -spacing $wide_spacing_um \
        -pitch $core_w -offset [expr {$x - $core_lx - $m9_pair / 2.0}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# A full via stack from M5 to the 1.6 um M8 straps leaves M6 pads 1.57 um
# tall, over the deck's 0.64 um width cap for M6 (M6.W.2), so the stacks
# from M5 to M8 keep to m5_m8_max_rows rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM pins on M4 take M5 straps, which meet the M8 straps over the SRAM
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {fakeregfile_64x64 fakeram_256x64} \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_stripe -grid sram -layer M5 -width $m5_width_um -spacing $m5_spacing_um \
    -pitch $m5_sram_pitch_um -offset [expr {$m5_sram_pitch_um / 2.0}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows

pdngen
