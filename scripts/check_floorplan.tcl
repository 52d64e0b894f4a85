# Floorplan and scan targets of a layout: CHECK_DEF=x.def openroad -exit check_floorplan.tcl
#
# A DEF whose standard cells are not yet placed is held to the starting
# utilization, a placed or routed one to channels, keep-outs and scan chains.
# Both are held to the outline, pin sides, macro orientation and layers.

set def_file $::env(CHECK_DEF)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc result {name ok detail} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Settings that the targets fix
result settings [expr {$core_utilization == 0.62 && $core_aspect == 2.0 && $scan_chains == 16 \
                           && [lindex $signal_layers end] eq "M7"}] \
    "utilization $core_utilization, aspect $core_aspect, $scan_chains chains, signals $signal_layers"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
result outline [expr {abs($die_w - 2.0 * $die_h) < 0.06}] [format "die %.3f x %.3f um" $die_w $die_h]

set macros {}
set cells {}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[$inst isPlaced]} {
            incr placed
        }
    }
}
set in_place [expr {$placed > 0.9 * [llength $cells]}]

set cell_area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$in_place} {
    result utilization [expr {$utilization < 80.0}] [format "%.1f %% placed, %d cells" $utilization $placed]
} else {
    # The outline was fixed at RTL freeze from that synthesis at the planned
    # utilization. A later netlist must fit it at that utilization or less.
    set start_limit [expr {100.0 * $core_utilization + 1.0}]
    result utilization [expr {$utilization <= $start_limit}] \
        [format "%.1f %% at the start, at most %.0f" $utilization $start_limit]
}

# Macros: upright, flush with the north or south core edge, pins facing the
# partner across an open channel. A macro in R0 or MX has its pins on the west.
set row_height 0.27
set pin_west {R0 1 MX 1 MY 0 R180 0}
set partners {}
set macro_faults {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    lassign [box_of $inst] x1 y1 x2 y2
    if {![dict exists $pin_west $orient]} {
        lappend macro_faults "$name is turned ($orient)"
        continue
    }
    set south [expr {[um [expr {$y1 - [$core yMin]}]] < $row_height}]
    set north [expr {[um [expr {[$core yMax] - $y2}]] < $row_height}]
    if {!$south && !$north} {
        lappend macro_faults "$name is off the core edges"
    }
    if {[regexp {u_records\W+bank\W+(\d+)\W+u_(lo|hi)\W} $name -> bank half]} {
        dict set partners "r$bank" $half $inst
    } elseif {[regexp {u_descriptors\W+bank\W+(\d+)\W} $name -> bank]} {
        dict set partners "d[expr {$bank / 2}]" [expr {$bank % 2 ? "hi" : "lo"}] $inst
    } elseif {[string match u_draw_state* $name]} {
        if {[dict get $pin_west $orient] || !$north} {
            lappend macro_faults "$name must stand at the north edge with its pins east"
        }
    } else {
        lappend macro_faults "$name is no known macro"
    }
}
set channels {}
dict for {pair halves} $partners {
    if {[dict size $halves] != 2} {
        lappend macro_faults "pair $pair is incomplete"
        continue
    }
    set west [dict get $halves lo]
    set east [dict get $halves hi]
    lassign [box_of $west] wx1 wy1 wx2 wy2
    lassign [box_of $east] ex1 ey1 ex2 ey2
    set gap [um [expr {$ex1 - $wx2}]]
    if {[dict get $pin_west [$west getOrient]] || ![dict get $pin_west [$east getOrient]]} {
        lappend macro_faults "pair $pair does not face its channel"
    }
    if {abs($gap - $channel_um) > 0.01 || $wy1 != $ey1} {
        lappend macro_faults [format "pair %s is %.3f um apart, not %.1f" $pair $gap $channel_um]
    }
    lappend channels [list $wx2 $wy1 $ex1 $wy2]
}
result macros [expr {[llength $macros] == 25 && [llength $macro_faults] == 0}] \
    "[llength $macros] macros, [llength $channels] channels [join [lrange $macro_faults 0 3] {; }]"

# Channels carry hard placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set open_channels 0
foreach channel $channels {
    lassign $channel cx1 cy1 cx2 cy2
    set covered 0
    foreach box $blockages {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $cx1 && $bx2 >= $cx2 && $by1 <= $cy1 && $by2 >= $cy2} {
            set covered 1
        }
    }
    if {!$covered} {
        incr open_channels
    }
}
result channel_blockages [expr {[llength $channels] == 12 && $open_channels == 0}] \
    "$open_channels of [llength $channels] channels without a hard blockage"

# Keep-outs: no cell in a channel or within the halo of a macro
if {$in_place} {
    set halo [expr {round($macro_halo_um * $units)}]
    set keep_outs $channels
    foreach inst $macros {
        lassign [box_of $inst] x1 y1 x2 y2
        lappend keep_outs [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
    set intruders {}
    foreach inst $cells {
        set box [box_of $inst]
        foreach keep_out $keep_outs {
            if {[overlap $box $keep_out]} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    result keep_outs [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells in channels or halos [join [lrange $intruders 0 3] { }]"
}

# Pins on their edges and layers, in the order of the pin-order file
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

set pin_faults {}
set listed {}
set order_file [open $pin_order_file]
while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set edge [lindex $line 0]
    set layers {}
    set ports {}
    foreach word [lrange $line 3 end] {
        if {[regexp {^M\d$} $word]} {
            lappend layers $word
        } else {
            set ports [concat $ports [expand_ports $word]]
        }
    }
    set previous -1
    foreach port $ports {
        dict set listed $port 1
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend pin_faults "$port has no pin"
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $edge {
            west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $cy }
            east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $cy }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $cx }
            north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $cx }
        }
        if {!$on_edge || $layer ni $layers} {
            lappend pin_faults "$port is on $layer off the $edge edge"
        } elseif {$along <= $previous} {
            lappend pin_faults "$port is out of order"
        }
        set previous $along
    }
}
close $order_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        lappend pin_faults "[$bterm getName] is not in the pin order"
    }
}
result pins [expr {[llength $pin_faults] == 0}] \
    "[dict size $listed] ports [join [lrange $pin_faults 0 3] {; }]"

# Layers: signals on M7 and below, supplies with pins on M9
set top_signal [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend high "[$bterm getName] pin on [[$box getTechLayer] getName]"
                }
            } elseif {$level > $top_signal} {
                lappend high "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            lappend high "[$net getName] on [$layer getName]"
            break
        }
    }
}
result layers [expr {[llength $high] == 0}] "[llength $high] faults [join [lrange $high 0 3] {; }]"

# Scan chains: from scan_in through buffers and SI pins to scan_out. Every
# flop but the reset synchronizer is a scan flop on exactly one chain.
proc is_flop {master} {
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}
proc is_buffer {master} {
    return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# Next stage of a chain from a net: the one SI pin among its loads, found
# through buffers (hold repair strings a dozen or more on the scan inputs), or
# the scan_out port
proc next_stage {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_buffer $master] && $depth < 64} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [concat $found [next_stage [$out getNet] [expr {$depth + 1}]]]
                }
            }
        }
    }
    return $found
}

set sync_pattern [lindex $scan_keep_out 0]
set on_chain {}
set lengths {}
set chain_faults {}
if {$in_place} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend chain_faults "scan_in\[$chain\] drives nothing"
            lappend lengths 0
            continue
        }
        set net [$port getNet]
        set length 0
        set last {}
        while {1} {
            set next [next_stage $net 0]
            if {[llength $next] != 1} {
                lappend chain_faults "chain $chain forks or stops after $length flops"
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    lappend chain_faults "chain $chain ends at $item"
                }
                break
            }
            set name [$item getName]
            if {[dict exists $on_chain $name]} {
                lappend chain_faults "$name is on two chains or a loop"
                break
            }
            dict set on_chain $name $chain
            incr length
            set last $name
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "$name has no QN net"
                break
            }
        }
        if {[string match $sync_pattern $last]} {
            lappend chain_faults "chain $chain ends on the synchronizer"
        }
        lappend lengths $length
    }
    set missing {}
    set plain {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![is_flop $master] || [string match $sync_pattern [$inst getName]]} {
            continue
        }
        if {![string match SDF* [$master getName]]} {
            lappend plain [$inst getName]
        } elseif {![dict exists $on_chain [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    result scan_chains [expr {[llength $chain_faults] == 0 && $longest - $shortest <= 1 && $shortest > 0}] \
        "$scan_chains chains of $shortest to $longest flops [join [lrange $chain_faults 0 3] {; }]"
    result scan_flops [expr {[llength $missing] == 0 && [llength $plain] == 0}] \
        "[dict size $on_chain] on chains, [llength $missing] scan flops off them, [llength $plain] plain flops [join [lrange [concat $plain $missing] 0 3] { }]"
}

puts "check_floorplan: $checks checks, $failures failed, $def_file"
if {$failures > 0} {
    exit 1
}
