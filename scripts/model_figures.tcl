# Arrivals of the flat routed block at one corner, timed as the sign-off
# times it, for scripts/finish_model.py

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

foreach name {FIGURES_SDC FIGURES_NETLIST FIGURES_SPEF FIGURES_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_verilog $::env(FIGURES_NETLIST)
link_design busselton_vbs
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)

# The port budgets count from the register that the SDC picked when it was
# read. Asked again in the same state, at_mean_arrival picks the same one.
set outside [at_mean_arrival gpu_clk]
if {[llength $outside] != 4} {
    error "at_mean_arrival named no reference register: $outside"
}
set reference [lindex $outside end]

set_propagated_clock [get_clocks gpu_clk]
read_spef $::env(FIGURES_SPEF)

proc arrival_lines {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set lines {}
    foreach line [split $text "\n"] {
        if {[string trim $line] ne ""} {
            lappend lines [string trim $line]
        }
    }
    return $lines
}

proc record {kind ports} {
    foreach port $ports {
        foreach line [arrival_lines [get_ports $port]] {
            puts $::figures "$kind $port $line"
        }
    }
}

set figures [open $::env(FIGURES_OUT) w]
set clock [lindex [get_clocks gpu_clk] 0]
puts $figures "reference [get_full_name $reference]"
puts $figures "mean [mean_clock_arrival gpu_clk]"
puts $figures "period [sta::time_sta_ui [$clock period]]"
puts $figures "waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]"

# Outputs with their loads
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
record derated $outputs

# Insertion at the reference register against the clock pin's transition
foreach transition {0 5 10 20 40 80} {
    set_input_transition $transition [get_ports gpu_clk]
    foreach line [arrival_lines $reference] {
        puts $figures "insertion $transition $line"
    }
}

set_input_transition 0 [get_ports gpu_clk]

# The same without derates
foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
}
record plain $outputs
close $figures
