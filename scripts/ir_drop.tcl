# Static IR drop of VDD and VSS at SS, fed over the M9 supply pins

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

foreach name {IR_DB IR_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.5}]
set sram_mw 1.5
set supply_v 0.63

read_db $::env(IR_DB)
read_constraints
set_layout_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform leaves M8 and M9 without resistance. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw / 1000.0}]
        incr sram_count
    }
}
if {$sram_count != 25} {
    error "expected 25 SRAMs, found $sram_count"
}

set report [open $::env(IR_REPORT) w]
set failed 0
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
    set csv $::env(IR_REPORT).$net.csv
    analyze_power_grid -net $net -source_type FULL -voltage_file $csv
    set worst 0.0
    set worst_at {}
    set file [open $csv]
    gets $file
    set pins 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 4} {
            continue
        }
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [lrange $fields end-3 end-1]
        }
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "no pin voltages read for $net"
    }
    set pct [expr {100.0 * $worst / $supply_v}]
    set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts $report [format "%s  %s worst drop %.2f mV (%.2f%%, limit %.2f%%) at %s, %d pins" \
        $verdict $net [expr {1000.0 * $worst}] $pct $limit_pct $worst_at $pins]
}
close $report
puts [exec cat $::env(IR_REPORT)]
if {$failed} {
    exit 1
}
