# Each clock gate takes the size that its register count calls for

set gates_sized 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^ICGx\w+?_(ASAP7_75t_\w+)$} $master_name -> suffix]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads [expr {[llength [$gated getITerms]] - 1}]
    set size [lindex $clock_gate_sizes end]
    foreach {limit candidate} $clock_gate_sizes {
        if {$loads <= $limit} {
            set size $candidate
            break
        }
    }
    if {"${size}_$suffix" ne $master_name} {
        $inst swapMaster [$db findMaster ${size}_$suffix]
        incr gates_sized
    }
}
puts "clock gates resized: $gates_sized"

# After the tree, a gate that drives a long wire to its first buffer steps up
# a size until its clock output meets the slew limit
proc step_up_clock_gates {} {
    global block db clock_gate_sizes clock_slew_limit_ps
    set sizes {}
    foreach {limit size} $clock_gate_sizes {
        lappend sizes $size
    }
    set stepped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(ICGx\w+?)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
            continue
        }
        set slew [get_property [get_pins [$inst getName]/GCLK] slew_max_rise]
        set next [expr {[lsearch $sizes $size] + 1}]
        if {$slew > 0.95 * $clock_slew_limit_ps && $next > 0 && $next < [llength $sizes]} {
            $inst swapMaster [$db findMaster [lindex $sizes $next]_$suffix]
            incr stepped
        }
    }
    return $stepped
}
