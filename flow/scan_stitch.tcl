# Scan chains stitched by location after global placement

source $flow_dir/scan_procs.tcl

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops for $scan_chains chains"
}

# Chains take vertical strips of equal flop counts, west to east. Inside a
# strip the chain snakes through an even number of columns, up and down, so
# that it starts and ends near the south edge, where its pins are.
set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $scan_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set first [expr {$last + 1}]

    set x_min [inst_x [lindex $strip 0]]
    set x_max [inst_x [lindex $strip end]]
    set width [expr {double($x_max - $x_min) / $db_units}]
    set columns [expr {2 * max(1, int(ceil($width / (2.0 * $scan_column_um))))}]
    set column_width [expr {max(1.0, double($x_max - $x_min + 1) / $columns)}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach inst $strip {
            if {min($columns - 1, int(([inst_x $inst] - $x_min) / $column_width)) == $column} {
                lappend members $inst
            }
        }
        set members [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $members]
        if {$column % 2} {
            set members [lreverse $members]
        }
        set order [concat $order $members]
    }
    lappend chains $order
}

# Wire each chain from scan_in through SI and QN to scan_out. SDFH has only
# QN, so the scan data is inverted at every stage.
set stitch_report [open $layout_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "no scan_in or scan_out port for chain $chain"
    }

    set previous [$port_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $previous
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # The RTL ties scan_out low; its driver is replaced by a buffer from the
    # last flop of the chain, and ties left without loads are removed.
    set out_net [$port_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        $port_out connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            set inputs {}
            foreach pin [$old getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            odb::dbInst_destroy $old
            foreach net $inputs {
                if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                    set tie [[lindex [$net getITerms] 0] getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $net
                    }
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [lindex $order end]
    $buffer setLocation [inst_x $last] [inst_y $last]
    $buffer setPlacementStatus PLACED

    puts $stitch_report "chain $chain  [llength $order] flops  [[lindex $order 0] getName] .. [$last getName]"
}
close $stitch_report
puts "scan stitch: $flop_count flops on $scan_chains chains"
