# Each SRAM gets a clock buffer at the mouth of its channel, on the net of
# its cluster, where it joins the leaf level as one of the cluster's loads.
# The SRAM views give each clock pin 25 fF, hence a large buffer.

set sram_clocks {}
foreach {iterm cluster_net} $sram_pins {
    dict lappend sram_clocks [[$iterm getInst] getName] $iterm $cluster_net
}
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set sram_clock_cells {}
dict for {name pins} $sram_clocks {
    set macro [[lindex $pins 0] getInst]
    set cluster_net [lindex $pins 1]
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $cluster_net
    [$buffer findITerm Y] connect $output
    foreach {iterm net} $pins {
        $iterm connect $output
    }
    set macro_box [$macro getBBox]
    if {[$macro_box yMin] > [$core yMin] + [$macro_box dy]} {
        set mouth [expr {[$macro_box yMin] - round(($macro_halo_um + 1.0) * $db_units)}]
    } else {
        set mouth [expr {[$macro_box yMax] + round($macro_halo_um * $db_units)}]
    }
    $buffer setLocation $x $mouth
    $buffer setPlacementStatus PLACED
    lappend sram_clock_cells $buffer
}
