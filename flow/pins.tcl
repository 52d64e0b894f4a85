# Pins from the committed pin order

set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $db_units}]
set die_h [expr {double([$die yMax]) / $db_units}]

proc expand_ports {word} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$base\[$bit\]"
        }
        return $names
    }
    return [list $word]
}

# Track positions across the edge: y on the west and east edges, x on the south
proc track_position {layer_name along across} {
    set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer_name]]
    set origins [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $origins 0]
    set pitch [expr {[lindex $origins 1] - $first}]
    set position [expr {round($along * $::db_units)}]
    set steps [expr {round(double($position - $first) / $pitch)}]
    return [expr {double($first + $steps * $pitch) / $::db_units}]
}

set placed {}
set order_file [open $pin_order_file]
while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set edge [lindex $line 0]
    set from [lindex $line 1]
    set to [lindex $line 2]
    set layers {}
    set ports {}
    foreach word [lrange $line 3 end] {
        if {[regexp {^M\d$} $word]} {
            lappend layers $word
        } else {
            set ports [concat $ports [expand_ports $word]]
        }
    }
    set count [llength $ports]
    switch $edge {
        west - east { set length $die_h }
        south - north { set length $die_w }
        default { error "unknown edge $edge in $pin_order_file" }
    }
    for {set index 0} {$index < $count} {incr index} {
        set port [lindex $ports $index]
        if {[dict exists $placed $port]} {
            error "$port is named twice in $pin_order_file"
        }
        if {[$block findBTerm $port] eq "NULL"} {
            error "$port in $pin_order_file is no port of the design"
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$length * ($from + ($to - $from) * ($index + 0.5) / $count)}]
        switch $edge {
            west { set location [list 0 [track_position $layer $along y]] }
            east { set location [list $die_w [track_position $layer $along y]] }
            south { set location [list [track_position $layer $along x] 0] }
            north { set location [list [track_position $layer $along x] $die_h] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        dict set placed $port $edge
    }
}
close $order_file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] is missing from $pin_order_file"
    }
}
