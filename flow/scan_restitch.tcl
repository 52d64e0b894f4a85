# Scan chains stitched again once the tree stands
# Stitched by location alone, consecutive flops of a chain often sat under
# different leaf buffers and gates, and the derates on the clock paths that
# they don't share cost hold on their scan links in both modes. Each chain
# keeps its strip and length, and now runs through the registers of one gate,
# then the nearest gate of the same leaf buffer, then the next leaf buffer.

source $flow_dir/scan_procs.tcl

proc clock_driver_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    foreach pin {CLK A} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return $net
}

# Where a net starts: its driver, or its port
proc net_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Pin that takes the last flop's scan data toward the port: the input of the
# first cell of the port's own path, or the port. A cell that also drives
# functional loads stays where it is, and only its scan branch moves.
proc chain_tail {port} {
    set load $port
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {[$inst findITerm SI] ne "NULL" || $loads > 1} {
            return $load
        }
        set load [$inst findITerm A]
        if {$load eq "NULL" || [$load getNet] eq "NULL"} {
            break
        }
        set net [$load getNet]
    }
    error "no scan flop ahead of [$port getName]"
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set flop_count [llength $scan_flops]

# Ends of every chain, found before any chain changes
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [chain_head [$block findBTerm "scan_in\[$chain\]"]]
    lappend tails [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
}

set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $scan_flops]
set first 0
set restitch_report [open $layout_dir/reports/scan_chains.rpt w]
set removed 0
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set first [expr {$last + 1}]

    # Flops by gate, and gates by leaf buffer
    set gates [dict create]
    set gate_leaf [dict create]
    foreach inst $strip {
        set clock_net [[$inst findITerm CLK] getNet]
        set gate [$clock_net getName]
        dict lappend gates $gate $inst
        dict set gate_leaf $gate [[clock_driver_input $clock_net] getName]
    }
    set gate_count [dict size $gates]
    set leaf_count [llength [lsort -unique [dict values $gate_leaf]]]

    # Nearest first from the chain's head. The next gate is the one of the
    # same leaf buffer whose nearest register is closest, and a gate of
    # another leaf buffer follows only when this one has none left. Inside a
    # gate the registers follow one another by distance too.
    lassign [net_location [lindex $heads $chain]] x y
    set order {}
    set leaf {}
    while {[dict size $gates] > 0} {
        set best {}
        foreach same_leaf {1 0} {
            dict for {gate members} $gates {
                if {$same_leaf && [dict get $gate_leaf $gate] ne $leaf} {
                    continue
                }
                foreach inst $members {
                    set distance [expr {abs([inst_x $inst] - $x) + abs([inst_y $inst] - $y)}]
                    if {$best eq {} || $distance < $best_distance} {
                        set best $gate
                        set best_distance $distance
                    }
                }
            }
            if {$best ne {}} {
                break
            }
        }
        set members [dict get $gates $best]
        dict unset gates $best
        set leaf [dict get $gate_leaf $best]
        while {[llength $members] > 0} {
            set nearest 0
            set nearest_distance {}
            set index 0
            foreach inst $members {
                set distance [expr {abs([inst_x $inst] - $x) + abs([inst_y $inst] - $y)}]
                if {$nearest_distance eq {} || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
                incr index
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $inst
            set x [inst_x $inst]
            set y [inst_y $inst]
        }
    }

    # Rewire from the head net through SI and QN to the scan-out buffer
    set previous [lindex $heads $chain]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL" && [$si getNet] ne $previous} {
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $previous
        } elseif {[$si getNet] eq "NULL"} {
            $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [lindex $tails $chain]
    if {[$tail getNet] ne $previous} {
        lappend old_nets [$tail getNet]
        $tail disconnect
        $tail connect $previous
    }

    puts $restitch_report "chain $chain  [llength $order] flops  [[lindex $order 0] getName] ..\
 [[lindex $order end] getName]  $gate_count gates  $leaf_count leaf buffers"
}

# Buffers that only fed the old links, once every chain stands
while {[llength $old_nets] > 0} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend old_nets $input
    }
}
close $restitch_report
puts "scan restitch: $flop_count flops on $scan_chains chains, $removed buffers of the old links removed"
