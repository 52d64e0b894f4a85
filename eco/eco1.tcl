# ECO stage of the mixed-quad change: patch, routing and repair on the routed block of release 1.1

source flow/corners.tcl
source eco/settings.tcl
set slack_report $layout_dir/reports/eco1_slack.rpt
file delete $slack_report

read_db $::env(ECO_START)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set db_units [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# The release's extracted wires, so that new registers join clock nets with
# slew in hand
foreach corner $timing_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Pins of every signal net, so that the nets whose pins the patch changes lose
# their wires and the rest keep theirs
proc net_members {} {
    set members [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set members [$net getName] [lsort $pins]
    }
    return $members
}

proc reroute_changed {before} {
    set count 0
    dict for {name pins} [net_members] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc route_round {label} {
    global layout_dir block eco1_drc_iterations filler_cells timing_corners platform_dir
    global_route -end_incremental -congestion_report_file $layout_dir/reports/eco1_congestion.rpt
    set drc_count [route_detailed $layout_dir/reports/eco1_drc.rpt $eco1_drc_iterations]
    if {$drc_count > 0} {
        error "the router left $drc_count violations after $label"
    }
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $layout_dir/eco1_$label.spef
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
    report_corners eco1_$label
    return $spef
}

# Legalizing the repairs: cells that a repair neither added, sized nor moved
# are locked, so that the legalizer moves only those
proc legalize_repairs {masters} {
    set locked {}
    dict for {name master} $masters {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $master 0]
                && [$inst getLocation] eq [lindex $master 1]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc placed_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $masters
}

set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}

# The patch, globally routed
remove_fillers
set members_before [net_members]
global_route -start_incremental
source eco/mixed_quads.tcl
puts "eco1 patch: [reroute_changed $members_before] nets to route"
global_route -end_incremental -congestion_report_file $layout_dir/reports/eco1_congestion.rpt
write_verilog $layout_dir/eco1_patch.v

# Repair on global routes first, so that the detailed router runs once for
# most of the change.
for {set pass 1} {$pass <= $eco1_global_passes} {incr pass} {
    estimate_parasitics -global_routing
    report_corners eco1_global_$pass
    set members_before [net_members]
    set masters [placed_masters]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco1_slew_margin_pct
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin [expr {$eco1_setup_margin_ps + $eco1_extraction_loss_ps}] {*}$eco1_setup_options
    repair_hold $eco1_hold_margin_ps $eco1_hold_buffer_percent
    legalize_repairs $masters
    puts "eco1 global pass $pass: [reroute_changed $members_before] nets to route"
    global_route -end_incremental -congestion_report_file $layout_dir/reports/eco1_congestion.rpt
}
estimate_parasitics -global_routing
report_corners eco1_global

global_route -start_incremental
set spef [route_round patch]
write_db $layout_dir/eco1_patch.odb

# Misses on the extracted wires, repaired in rounds as in the release's ECO
# stage. Repairs aim at the margins of this change, with the extraction's loss
# on top for setup, since they work on estimates for the nets they change. A
# miss is counted against the ECO's targets, +10 ps of setup and +5 ps of hold;
# the release's own paths read +12.7 ps on these wires.
proc electrical_misses {} {
    unset_case_analysis [get_ports scan_en]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

set round 0
while {1} {
    set setup [worst_slack -max -corner $setup_corner]
    set hold [worst_slack -min -corner $hold_corner]
    set electrical [electrical_misses]
    puts [format "eco1 after round %d: setup %.1f ps, hold %.1f ps, electrical %d" $round $setup $hold $electrical]
    if {$electrical > 0} {
        unset_case_analysis [get_ports scan_en]
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            > $layout_dir/reports/eco1_electrical_$round.rpt
        set_case_analysis 0 [get_ports scan_en]
    }
    if {$setup >= $eco1_setup_target_ps && $hold >= $eco1_hold_margin_ps && $electrical == 0} {
        break
    }
    if {$round == $eco1_rounds} {
        write_db $layout_dir/eco1_failed.odb
        error [format "eco1: misses left after %d rounds: setup %.1f ps, hold %.1f ps, electrical %d" \
            $eco1_rounds $setup $hold $electrical]
    }
    incr round

    remove_fillers
    set members_before [net_members]
    set masters [placed_masters]
    global_route -start_incremental
    if {$electrical > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $eco1_slew_margin_pct
        set_case_analysis 0 [get_ports scan_en]
    }
    # Setup and hold are repaired only where they miss: on routed wires a setup
    # repair that aimed at its margin from +21.8 ps left -169.8 ps (run e1)
    if {$setup < $eco1_setup_target_ps} {
        repair_timing -setup -setup_margin [expr {$eco1_setup_margin_ps + $eco1_extraction_loss_ps}] {*}$eco1_setup_options
    }
    if {$hold < $eco1_hold_margin_ps} {
        repair_hold $eco1_hold_margin_ps $eco1_hold_buffer_percent

        # the delay cells of hold repair are weak, and their slew is repaired too
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin $eco1_slew_margin_pct
        set_case_analysis 0 [get_ports scan_en]
    }
    legalize_repairs $masters
    puts "eco1 round $round: [reroute_changed $members_before] nets to route"
    set spef [route_round $round]
}
file copy -force $spef $layout_dir/eco1.spef
report_corners eco1
puts "eco1 electrical misses: [electrical_misses]"

set added_file [open $layout_dir/reports/eco1_added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $added_file "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $added_file
write_db $layout_dir/eco1.odb
write_def $layout_dir/eco1.def
write_verilog $layout_dir/eco1.v
report_checks -corner $setup_corner -path_delay max -group_path_count 10 \
    > $layout_dir/reports/eco1_setup.rpt
report_checks -corner $hold_corner -path_delay min -group_path_count 10 \
    > $layout_dir/reports/eco1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $layout_dir/reports/eco1_electrical.rpt
