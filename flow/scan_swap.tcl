# Scan flops in place of plain flops

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $master_name]} {
            lappend plain_flops $inst [string map [list $plain $scan] $master_name]
            break
        }
    }
}

set swapped 0
set kept {}
foreach {inst scan_master_name} $plain_flops {
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_keep_out {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
        error "no scan twin $scan_master_name for $name"
    }
    set pins {}
    foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set scan_report [open $layout_dir/reports/scan_swap.rpt w]
puts $scan_report "scan flops swapped in  $swapped"
puts $scan_report "plain flops kept       [llength $kept]"
foreach name $kept {
    puts $scan_report "  $name"
}
close $scan_report
puts "scan swap: $swapped flops, [llength $kept] kept"
