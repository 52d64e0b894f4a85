# ECO stage: the last setup, hold and slew misses repaired on the routed block

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/corners.tcl
source $flow_dir/settings/eco.tcl
set slack_report $layout_dir/reports/eco_slack.rpt
file delete $slack_report

read_db $layout_dir/route.odb
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
foreach corner $timing_corners {
    read_spef -corner $corner $layout_dir/route.spef
}
report_corners routed
set_max_transition $eco_slew_limit_ps [current_design]

# Misses on the extracted wires
# scan_en is held by case analysis in both modes, which hides its tree from the
# slew count and the repair. It is set free for those alone, because run r10
# found four clock-gate SE pins at 84.6 ps that this stage had not seen.
proc electrical_misses {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

# Input ports whose net reaches a cell other than a buffer
proc bare_ports {} {
    global eco_ports_held
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [$bterm getName] in $eco_ports_held} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# The other loads of a bare port move behind a buffer that the port already
# drives, so no cell moves and only the two nets are routed again. A port that
# drives no buffer gets a new one beside its pin, inside the core.
proc buffer_port {bterm} {
    global eco_port_buffer_cell eco_nets
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set buffer ""
    set others {}
    foreach iterm [$net getITerms] {
        if {$buffer eq "" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        } else {
            lappend others $iterm
        }
    }
    if {$buffer eq ""} {
        set name eco_port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
        set master [[ord::get_db] findMaster $eco_port_buffer_cell]
        set buffer [odb::dbInst_create $block $master $name]
        odb::dbNet_create $block ${name}_net
        [$buffer findITerm Y] connect [$block findNet ${name}_net]
        [$buffer findITerm A] connect $net
        set pin [$bterm getBBox]
        set core [$block getCoreArea]
        $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setPlacementStatus PLACED
    }
    set out ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $out
    }
    lappend eco_nets $net $out
    puts "eco: [llength $others] loads of [$bterm getName] moved behind [$buffer getName]"
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Rounds of repair and routing, until nothing misses. Nets that a round adds are
# repaired on estimates and can read slower once routed, hence a second round.
# The misses are counted again after the last round, and any left fail the
# stage.
set spef $layout_dir/route.spef
set round 0
while {1} {
    set setup_miss [expr {[worst_slack -max -corner $setup_corner] < $eco_setup_margin_ps}]
    set hold_miss [expr {[worst_slack -min -corner $hold_corner] < $eco_hold_margin_ps}]
    set electrical [electrical_misses]
    set bare [bare_ports]
    puts "eco misses after round $round: setup $setup_miss, hold $hold_miss, electrical $electrical, bare ports [llength $bare]"
    if {!$setup_miss && !$hold_miss && $electrical == 0 && $bare eq ""} {
        break
    }
    if {$round == $eco_rounds} {
        error "eco: misses left after $eco_rounds rounds: setup $setup_miss, hold $hold_miss, electrical $electrical, bare ports [llength $bare]"
    }
    incr round

    set before [cell_state]
    remove_fillers
    set eco_nets {}
    foreach bterm $bare {
        buffer_port $bterm
    }
    global_route -start_incremental

    # Slew repair buffers without regard to slack, so timing is repaired after it
    if {$electrical > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $eco_slew_margin_pct
        set_case_analysis 0 [get_ports scan_en]
    }
    # A port's buffer lengthens its paths, so a round that bare ports started
    # repairs setup up to the margin that the leakage recovery keeps
    set margin $eco_setup_margin_ps
    if {$bare ne ""} {
        set margin $vt_setup_margin_ps
    }
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
    repair_hold $eco_hold_margin_ps $eco_hold_buffer_percent
    detailed_placement
    check_placement -verbose

    # Nets of every new, resized or moved cell lose their wires, so that the
    # router takes them afresh and the rest keep theirs
    set after [cell_state]
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    set touched [dict create]
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $eco_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: [llength $changed] cells new or changed, [dict size $touched] nets to route again"

    global_route -end_incremental -congestion_report_file $layout_dir/reports/eco_congestion.rpt
    set drc_count [route_detailed $layout_dir/reports/eco_drc.rpt $eco_drc_iterations]
    if {$drc_count > 0} {
        error "the router left $drc_count violations after the ECO"
    }

    filler_placement $filler_cells
    global_connect
    check_placement -verbose

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $layout_dir/eco_$round.spef
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
    report_corners eco_$round
    report_checks -corner $setup_corner -path_delay max -group_path_count 3 -format full_clock_expanded > $layout_dir/reports/eco_${round}_setup.rpt
}
file copy -force $spef $layout_dir/eco.spef
report_corners eco

# Leakage recovery
# The setup repairs pick SLVT cells wherever a path needs speed at that moment,
# and keep them when later repairs leave the path slack. Off the clock tree, a
# cell whose worst path keeps more than a round's slack goes one flavour slower
# in that round (SLVT to LVT, LVT to RVT), while its output slew stays under the
# round's limit. The flavours share the footprint and the pin shapes, so no wire
# changes. Paths that end under the margins then get their cells back one
# flavour at a time, worst path first.
proc vt_flavour {master} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
    return $flavour
}

proc vt_other {master step} {
    set order {SL L R}
    set index [expr {[lsearch $order [vt_flavour $master]] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return [regsub {_(R|L|SL)$} $master _[lindex $order $index]]
}

# Cells that the recovery may change: logic and buffers off the clock tree
proc vt_candidate {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || ![regexp {_ASAP7_75t_(L|SL)$} $master]
        || [regexp {^(ICG|SDF|DFF|DHL|DLL|TAP|FILL|DECAP)} $master]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc vt_output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# The slowest slew on the net of an output pin, at its far loads as well as at
# the pin: a long wire reads its worst slew at the far end.
proc vt_net_slew {pin} {
    set worst 0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        set slew [get_property $load slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Cells on the paths under a margin that the recovery made slower go one
# flavour back. Returns how many did.
proc vt_restore_paths {kind corner margin_ps} {
    global vt_original
    set restored 0
    set ends [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
        -group_path_count 500 -endpoint_path_count 1 -slack_max $margin_ps]
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name [$pin instance]]
            if {![dict exists $vt_original $name]} {
                continue
            }
            set inst [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            if {$master eq [dict get $vt_original $name]} {
                continue
            }
            replace_cell $name [vt_other $master -1]
            incr restored
        }
    }
    return $restored
}

set vt_original [dict create]
# Hold may end no lower than it was, or than the margin where it was above that
set vt_hold_floor_ps [expr {min([worst_slack -min -corner $hold_corner], $vt_hold_margin_ps)}]
set vt_candidates [lmap inst [$block getInsts] {expr {[vt_candidate $inst] ? $inst : [continue]}}]
foreach {slack_ps slew_ps} $vt_recover_rounds {
    set changed 0
    foreach inst $vt_candidates {
        set master [[$inst getMaster] getName]
        if {[vt_flavour $master] eq "R"} {
            continue
        }
        set keep 0
        foreach pin [vt_output_pins $inst] {
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack eq "" || $slack <= $slack_ps || [vt_net_slew $pin] >= $slew_ps} {
                set keep 1
            }
        }
        if {$keep} {
            continue
        }
        if {![dict exists $vt_original [$inst getName]]} {
            dict set vt_original [$inst getName] $master
        }
        replace_cell [$inst getName] [vt_other $master 1]
        incr changed
    }
    puts "leakage recovery above $slack_ps ps of slack and under $slew_ps ps of slew: $changed cells one flavour slower"
}
set restored 0
for {set round 0} {$round < $vt_restore_rounds} {incr round} {
    set count [expr {[vt_restore_paths max $setup_corner $vt_setup_margin_ps]
                     + [vt_restore_paths min $hold_corner $vt_hold_floor_ps]}]
    if {$count == 0} {
        break
    }
    incr restored $count
}
# Outputs over the slew limit, scan_en's tree included, get their cells back too
for {set round 0} {$round < $vt_restore_rounds && [electrical_misses] > 0} {incr round} {
    unset_case_analysis [get_ports scan_en]
    dict for {name master} $vt_original {
        set inst [$block findInst $name]
        set now [[$inst getMaster] getName]
        if {$now eq $master} {
            continue
        }
        foreach pin [vt_output_pins $inst] {
            if {[vt_net_slew $pin] > $vt_slew_limit_ps} {
                replace_cell $name [vt_other $now -1]
                incr restored
                break
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
}
set flavours [dict create SL 0 L 0 R 0]
dict for {name master} $vt_original {
    dict incr flavours [vt_flavour [[[$block findInst $name] getMaster] getName]]
}
puts "leakage recovery: [dict size $vt_original] cells changed, $restored steps taken back, now [dict get $flavours SL] SLVT, [dict get $flavours L] LVT, [dict get $flavours R] RVT"
report_corners vt
if {[worst_slack -max -corner $setup_corner] < $vt_setup_margin_ps
    || [worst_slack -min -corner $hold_corner] < $vt_hold_floor_ps} {
    error "leakage recovery: slack left under the margins after $vt_restore_rounds rounds"
}
set electrical [electrical_misses]
puts "eco electrical misses: $electrical"
if {$electrical > 0} {
    error "leakage recovery: $electrical electrical misses left"
}

write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
write_verilog $layout_dir/eco.v
report_checks -corner $setup_corner -path_delay max -group_path_count 10 \
    > $layout_dir/reports/eco_setup.rpt
report_checks -corner $hold_corner -path_delay min -group_path_count 10 \
    > $layout_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/eco_electrical.rpt
