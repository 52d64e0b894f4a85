# Hand-off SDC of one mode, with the port budgets counted from numbers:
# HANDOFF_FROM=constraints/func.sdc HANDOFF_SDC=x.sdc HANDOFF_NETLIST=final.v HANDOFF_SPEF=final.spef

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {HANDOFF_FROM HANDOFF_SDC HANDOFF_NETLIST HANDOFF_SPEF} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set source_sdc $::env(HANDOFF_FROM)
set corner [file rootname [file tail $::env(LIB_LIST)]]

read_verilog $::env(HANDOFF_NETLIST)
link_design busselton_vbs
read_spef $::env(HANDOFF_SPEF)

# Commands of the project's SDC, a multi-line one (an if) as one entry
proc sdc_commands {text} {
    set commands {}
    set pending ""
    foreach line [split $text "\n"] {
        append pending $line "\n"
        if {[info complete $pending]} {
            lappend commands [string trimright $pending "\n"]
            set pending ""
        }
    }
    if {[string trim $pending] ne ""} {
        error "unfinished command at the end: $pending"
    }
    return $commands
}

set file [open $source_sdc]
set commands [sdc_commands [read $file]]
close $file

# Clocks, case analysis, derates and loads come before the budgets, and set
# the clock arrivals at the registers. They are read alone first.
set head {}
foreach command $commands {
    if {[regexp {^\s*source\s} $command]} {
        break
    }
    lappend head $command
}
if {[llength $head] == [llength $commands]} {
    error "$source_sdc sources no procedure file, so it needs no hand-off copy"
}
set head_sdc $layout_dir/[file tail $::env(HANDOFF_SDC)].head
set file [open $head_sdc w]
puts $file [join $head "\n"]
close $file
read_sdc $head_sdc
file delete $head_sdc
set_propagated_clock [all_clocks]

# Edges of a clock as its create_clock gives them
proc clock_waveform {clock} {
    global commands
    foreach command $commands {
        if {[regexp "^create_clock .*-name $clock\\M" $command]} {
            if {[regexp {\-waveform \{([^\}]*)\}} $command -> waveform]} {
                return $waveform
            }
            return [list 0 [expr {[get_property [get_clocks $clock] period] / 2.0}]]
        }
    }
    error "no create_clock names $clock"
}

# The register whose clock arrival lies nearest the mean over the clock's
# registers, SRAMs left out, and its early and late arrival at this corner.
# The rising edge is the active one of every register here.
proc mean_reference {clock} {
    set edge [lindex [clock_waveform $clock] 0]
    set registers {}
    set unreached 0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e20 || abs($late) > 1e20} {
            incr unreached
            continue
        }
        lappend registers [list [get_full_name $pin] [expr {$early - $edge}] [expr {$late - $edge}]]
    }
    if {[llength $registers] == 0} {
        error "the rising edge of $clock reaches no register"
    }
    if {[llength [all_registers -clock_pins -fall_clock $clock]] > 0} {
        error "$clock has falling-edge registers, which this script does not weigh"
    }

    set sum 0.0
    foreach register $registers {
        lassign $register name early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    set mean [expr {$sum / [llength $registers]}]

    set best {}
    foreach register [lsort -index 0 $registers] {
        lassign $register name early late
        set offset [expr {abs(($early + $late) / 2.0 - $mean)}]
        if {$best eq {} || $offset < $best_offset} {
            set best $register
            set best_offset $offset
        }
    }
    return [concat $best $mean [llength $registers] $unreached]
}

proc ps {value} {
    return [format %.4f $value]
}

# Neighbours' clocks for one real clock, whose source latency is the
# reference register's arrival
proc neighbour_clocks {clock indent} {
    global corner commands
    lassign [mean_reference $clock] pin early late mean count unreached
    set period [format %g [get_property [get_clocks $clock] period]]
    set waveform [lmap time [clock_waveform $clock] { format %g $time }]
    puts "reference $clock $pin early [ps $early] late [ps $late] mean [ps $mean] of $count registers, $unreached unreached"

    set lines [list \
        "# The rising edge of $clock reaches $count registers at $corner, SRAMs left out," \
        "# at a mean of [format %.1f $mean] ps."]
    if {$unreached > 0} {
        lappend lines "# $unreached more registers see no rising edge and are left out too."
    }
    lappend lines \
        "# Nearest the mean is" \
        "#   $pin" \
        "# at [ps $early] ps early and [ps $late] ps late. The neighbours' clocks carry" \
        "# these as source latency. Setup checks take the late arrival at inputs and" \
        "# outputs alike and hold checks the early one, so the outputs' clock, which" \
        "# captures, has the two swapped. Only the block's own clock is propagated." \
        "set_propagated_clock \[get_clocks $clock\]"
    foreach {side first second} [list inputs $early $late outputs $late $early] {
        lappend lines "create_clock -name ${clock}_$side -period $period -waveform {$waveform}"
        foreach command $commands {
            if {[regexp "^set_clock_uncertainty (.*) \\\[get_clocks $clock\\\]\$" [string trim $command] -> options]} {
                lappend lines "set_clock_uncertainty $options \[get_clocks ${clock}_$side\]"
            }
        }
        lappend lines "set_clock_latency -source -early [ps $first] \[get_clocks ${clock}_$side\]"
        lappend lines "set_clock_latency -source -late [ps $second] \[get_clocks ${clock}_$side\]"
    }
    return [lmap line $lines { string cat $indent $line }]
}

# Plain lines for one command: variables written out, the budgets' reference
# replaced by the neighbours' clocks, an if decided on this layout
proc plain_lines {command} {
    global variables references
    set text [string trim $command]
    regexp {^\s*} $command indent
    regexp {^\S*} $text word

    if {$text eq "" || [string index $text 0] eq "#"} {
        return [list $command]
    }
    if {[regexp {^source\s} $text]} {
        return {}
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
        dict set references $name $clock
        return [neighbour_clocks $clock $indent]
    }
    if {[regexp {^set (\w+) (\[get_\w+ .*\])$} $text -> name value]} {
        dict set variables $name $value
        return {}
    }
    if {$word eq "if" && [llength $text] == 3} {
        if {![uplevel #0 [list expr [lindex $text 1]]]} {
            return {}
        }
        set lines {}
        foreach inner [sdc_commands [string trim [lindex $text 2] "\n"]] {
            foreach line [plain_lines $inner] {
                lappend lines [regsub {^    } $line ""]
            }
        }
        return $lines
    }
    if {$word in {if set proc foreach for while eval}} {
        error "no plain form for: $text"
    }
    return [list [string cat $indent [resolve $text]]]
}

# Variables written out, a reference as the neighbours' clock of its side
proc resolve {text} {
    global variables references
    set side [expr {[string match "set_output_delay *" $text] ? "outputs" : "inputs"}]
    dict for {name clock} $references {
        set text [string map [list "{*}\$$name" "-clock ${clock}_$side"] $text]
    }
    dict for {name value} $variables {
        set text [regsub -all "\\\$$name\\M" $text [string map {\\ \\\\ & \\&} $value]]
    }
    if {[string first "\$" $text] >= 0} {
        error "a variable left in: $text"
    }
    return $text
}

set variables {}
set references {}
set out [list \
    [lindex $commands 0] \
    "# Generated by scripts/handoff_sdc.tcl from $source_sdc and the routed block at $corner."]
foreach command [lrange $commands 1 end] {
    set out [concat $out [plain_lines $command]]
}

# Blank lines run together where commands were dropped
set text [regsub -all {\n{3,}} "[join $out "\n"]\n" "\n\n"]
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file
puts "wrote $::env(HANDOFF_SDC) from $source_sdc"
