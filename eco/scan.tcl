# Scan chains of the routed block: tracing and rewiring by the SI pins

# Buffers, hold cells and the inverter pairs of repair
proc is_buffer {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}
}

proc scan_out_port {net} {
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            return $bterm
        }
    }
    return {}
}

# Pin on the port's own path that takes the last flop's data: the port, or the
# input of the first buffer ahead of it that drives nothing else
proc chain_tail_pin {port} {
    set pin $port
    set net [$port getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $pin
        }
        set inst [$driver getInst]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {![is_buffer $inst] || $loads > 1} {
            return $pin
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
}

# The pin that takes a flop's scan data: the next SI pin along buffers and
# hold cells, or the scan_out port's path
proc scan_successor {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 12 && [llength $queue] > 0} {incr depth} {
        set next {}
        foreach net $queue {
            set port [scan_out_port $net]
            if {$port ne {}} {
                return [chain_tail_pin $port]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[is_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    error "no scan successor of [$inst getName]"
}

# First flop of a chain, behind the scan_in port's buffers
proc chain_first {chain} {
    set queue [list [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    for {set depth 0} {$depth < 12 && [llength $queue] > 0} {incr depth} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[is_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    error "no SI pin behind scan_in\[$chain\]"
}

proc chain_flops {chain} {
    set flops {}
    set inst [chain_first $chain]
    while {1} {
        lappend flops $inst
        set pin [scan_successor $inst]
        if {![string match *dbITerm $pin] || [[$pin getMTerm] getName] ne "SI"} {
            return $flops
        }
        set inst [$pin getInst]
        if {[llength $flops] > 100000} {
            error "scan chain $chain does not end"
        }
    }
}

proc reconnect {pin net} {
    $pin disconnect
    join_net $pin $net
}

# A flop leaves its chain: what fed its SI pin feeds its successor
proc unlink_flop {inst} {
    set successor [scan_successor $inst]
    reconnect $successor [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
}

# A flop joins a chain behind another
proc link_after {inst previous} {
    set successor [scan_successor $previous]
    set feed [$successor getNet]
    join_net [$inst findITerm SI] $feed
    reconnect $successor [[$inst findITerm QN] getNet]
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        join_net [$inst findITerm SE] [[$previous findITerm SE] getNet]
    }
}
