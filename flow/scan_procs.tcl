# Procs of the scan steps in the place, clock tree and shift hold stages

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

# Cells from a scan_in port to the first SI pin of its chain, and the net
# that reaches that pin: {net cells}
proc scan_in_path {port} {
    set cells {}
    set net [$port getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $net $cells]
            }
            lappend cells [$iterm getInst]
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set next [$output getNet]
            }
        }
        if {$next eq {}} {
            break
        }
        set net $next
    }
    error "no SI pin behind [$port getName]"
}

# Net that feeds the first SI pin of a chain, behind the port's buffers
proc chain_head {port} {
    return [lindex [scan_in_path $port] 0]
}
