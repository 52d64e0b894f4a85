# Insertion delay, skew and clock-pin slew of gpu_clk at SS with the derates

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

foreach name {CLOCK_DB CLOCK_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set insertion_limit_ps [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 380.0}]
set skew_limit_ps [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 60.0}]
set slew_limit_ps [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 45.0}]

# Layout and parasitics
# Without a SPEF the wires are estimated from placement, as in the clock
# tree stage. A routed layout should come with its extracted SPEF.
if {[file extension $::env(CLOCK_DB)] eq ".odb"} {
    read_db $::env(CLOCK_DB)
} else {
    read_def $::env(CLOCK_DB)
}
read_constraints
set_layout_rc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Sinks: register clock pins and SRAM clock pins
set block [ord::get_db_block]
set sinks {}
foreach pin [get_pins [all_registers -clock gpu_clk -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match -nocase clk* [[$iterm getMTerm] getName]]} {
            set name [$inst getName]/[[$iterm getMTerm] getName]
            dict set sinks $name [get_pins $name]
            set found 1
        }
    }
    if {!$found} {
        error "no clock pin found on [$inst getName]"
    }
    incr sram_count
}
if {[dict size $sinks] == 0 || $sram_count == 0} {
    error "gpu_clk reaches [dict size $sinks] sinks and $sram_count SRAMs"
}

# Branch of a sink: the first clock_cluster buffer on its way back to the
# root, and whether a clock gate lies between
proc trace_branch {pin_name} {
    global block
    set iterm [$block findITerm $pin_name]
    set gated 0
    set levels 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unconnected $gated $levels]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list port $gated $levels]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match clock_cluster_* [$inst getName]]} {
            return [list [$inst getName] $gated $levels]
        }
        if {[string match ICG* $master]} {
            set gated 1
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [list [$inst getName] $gated $levels]
        }
        incr levels
    }
}

set rows {}
set unclocked {}
dict for {name pin} $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF" || abs($late) > 1e6} {
        lappend unclocked $name
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $name $late $early $slew {*}[trace_branch $name]]
}
if {[llength $unclocked] > 0} {
    error "[llength $unclocked] sinks have no arrival, such as [lindex $unclocked 0]"
}

set late_sorted [lsort -real -index 1 $rows]
set insertion_min [lindex $late_sorted 0 1]
set insertion_max [lindex $late_sorted end 1]
set skew [expr {$insertion_max - $insertion_min}]
set early_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set slew_sorted [lsort -real -index 3 $rows]
set slew_max [lindex $slew_sorted end 3]
set slew_over 0
foreach row $rows {
    if {[lindex $row 3] > $slew_limit_ps} {
        incr slew_over
    }
}

# Input pins of the tree cells, from the port down to the clock gates: the
# cells on the port's own net (the root mux) and every buffer, inverter and
# gate below
set tree_pins {}
set port_net [[$block findBTerm gpu_clk] getNet]
set nets [list $port_net]
set seen [dict create]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || !($net eq $port_net || [regexp {^(BUF|INV|ICG)} [$master getName]])} {
            continue
        }
        lappend tree_pins [$inst getName]/[[$iterm getMTerm] getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
if {[llength $tree_pins] == 0} {
    error "no clock tree pin found behind gpu_clk"
}
set tree_slew_max 0.0
set tree_slew_pin {}
set tree_over 0
foreach name $tree_pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $tree_slew_max} {
        set tree_slew_max $slew
        set tree_slew_pin $name
    }
    if {$slew > $slew_limit_ps} {
        incr tree_over
    }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "gpu_clk at SS with the derates, [llength $rows] sinks, $sram_count of them SRAMs"
puts $report ""
puts $report [format "%-32s %9s %9s" figure value limit]
puts $report [format "%-32s %9.1f" "insertion min (late), ps" $insertion_min]
puts $report [format "%-32s %9.1f %9.1f" "insertion max (late), ps" $insertion_max $insertion_limit_ps]
puts $report [format "%-32s %9.1f %9.1f" "skew (late spread), ps" $skew $skew_limit_ps]
puts $report [format "%-32s %9.1f" "skew (late max - early min), ps" [expr {$insertion_max - $early_min}]]
puts $report [format "%-32s %9.1f %9.1f" "clock-pin slew max, ps" $slew_max $slew_limit_ps]
puts $report [format "%-32s %9d" "sinks over the slew limit" $slew_over]
puts $report [format "%-32s %9.1f %9.1f" "tree-pin slew max, ps" $tree_slew_max $slew_limit_ps]
puts $report [format "%-32s %9d" "tree pins over the slew limit" $tree_over]
puts $report "slowest tree pin: $tree_slew_pin, of [llength $tree_pins]"

# Spread by branch, split into gated and free sinks
puts $report ""
puts $report [format "%-22s %6s %6s %9s %9s %7s" branch gated sinks "min ps" "max ps" levels]
set groups [dict create]
foreach row $rows {
    lassign $row name late early slew branch gated levels
    dict lappend groups [list $branch $gated] [list $late $levels]
}
foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set lates [lmap entry $entries {lindex $entry 0}]
    set depths [lsort -unique -integer [lmap entry $entries {lindex $entry 1}]]
    puts $report [format "%-22s %6d %6d %9.1f %9.1f %7s" {*}$key [llength $entries] \
        [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [join $depths ,]]
}

puts $report ""
puts $report "earliest sinks"
foreach row [lrange $late_sorted 0 4] {
    puts $report [format "  %8.1f ps  %-12s gated %d  %s" [lindex $row 1] [lindex $row 4] [lindex $row 5] [lindex $row 0]]
}
puts $report "latest sinks"
foreach row [lrange $late_sorted end-4 end] {
    puts $report [format "  %8.1f ps  %-12s gated %d  %s" [lindex $row 1] [lindex $row 4] [lindex $row 5] [lindex $row 0]]
}
puts $report "highest clock-pin slew"
foreach row [lrange $slew_sorted end-9 end] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $row 0]]] -filter "direction == output"]
    puts $report [format "  %8.1f ps  %-12s gated %d  %s  from %s" [lindex $row 3] [lindex $row 4] [lindex $row 5] \
        [lindex $row 0] [get_full_name $driver]]
}

# Verdict
set failed 0
foreach {item value limit} [list insertion $insertion_max $insertion_limit_ps skew $skew $skew_limit_ps \
                                slew $slew_max $slew_limit_ps tree_slew $tree_slew_max $slew_limit_ps] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts $report [format "%s  %-10s %8.1f ps (limit %.1f)" $verdict $item $value $limit]
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if {$failed} {
    exit 1
}
